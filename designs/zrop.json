{
  "top": "zrop",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_counter.sv",
    "rtl/pipe_input_queue.sv",
    "rtl/tag_table.sv",
    "rtl/tile_transfer.sv",
    "rtl/fill_queue.sv",
    "rtl/write_buffer.sv",
    "rtl/bank_scheduler.sv",
    "rtl/stencil_bank.sv",
    "rtl/stencil_sample.sv",
    "rtl/stencil_alu.sv",
    "rtl/draw_state.sv",
    "rtl/stencil_pipe.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/west_port.sv",
    "rtl/dist_queue.sv",
    "rtl/distributor.sv",
    "rtl/pipe_link.sv",
    "rtl/collector.sv",
    "rtl/east_port.sv",
    "rtl/staging_buffer.sv",
    "rtl/fill_port.sv",
    "rtl/evict_port.sv",
    "rtl/fill_evict_engine.sv",
    "rtl/reg_port.sv",
    "rtl/reg_block.sv",
    "rtl/zrop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "tb/zrop_tb_pkg.sv",
      "tb/l2_link_model.sv",
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=forward",
      "+test=collide",
      "+test=slots",
      "+test=flush",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stencil_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "stencil_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_zrop.tcl",
    "sdc": [
      "constraints/zrop.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
