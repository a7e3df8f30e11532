{
  "top": "stencil_pipe",
  "files": ["rtl/zrop_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/stencil_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/stencil_pipe.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
