{
  "top": "zrop",
  "files": ["rtl/zrop_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/stencil_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "stencil_pipe"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/zrop.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
