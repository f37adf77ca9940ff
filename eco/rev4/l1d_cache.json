{
  "top": "l1d_cache",
  "files": [
    "build/rev4/src/rtl/l1d_pkg.sv",
    "build/rev4/src/rtl/l1d_sync.sv",
    "build/rev4/src/rtl/l1d_reset_sync.sv",
    "build/rev4/src/rtl/l1d_clock_gate.sv",
    "build/rev4/src/rtl/l1d_sram_256x128.sv",
    "build/rev4/src/rtl/l1d_sram_256x32.sv",
    "build/rev4/src/rtl/l1d_bank.sv",
    "build/rev4/src/rtl/l1d_reg_port.sv",
    "build/rev4/src/rtl/l1d_tie.sv",
    "build/rev4/src/rtl/l1d_registers.sv",
    "build/rev4/src/rtl/l1d_tag_ctrl.sv",
    "build/rev4/src/rtl/l1d_line_buffers.sv",
    "build/rev4/src/rtl/l1d_load_ctrl.sv",
    "build/rev4/src/rtl/l1d_store_queue.sv",
    "build/rev4/src/rtl/l1d_fill_ctrl.sv",
    "build/rev4/src/rtl/l1d_return.sv",
    "build/rev4/src/rtl/l1d_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "l1d_tb",
    "files": [
      "build/rev4/src/model/l1d_model_pkg.sv",
      "build/rev4/src/tb/l1d_tb_pkg.sv",
      "build/rev4/src/tb/l1d_tb.sv"
    ],
    "inc": [
      "build/rev4/src/tb"
    ],
    "data": [
      "build/rev4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=hazards",
      "+test=cases",
      "+test=regs",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev4/src/model/l1d_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "l1d_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_cache/config.mk",
    "sdc": [
      "constraints/l1d_cache.sdc"
    ]
  },
  "goal": {
    "figure": "load_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
