{
  "top": "l1d_bank",
  "files": [
    "build/rev3/src/rtl/l1d_pkg.sv",
    "build/rev3/src/rtl/l1d_clock_gate.sv",
    "build/rev3/src/rtl/l1d_sram_256x128.sv",
    "build/rev3/src/rtl/l1d_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1d_tb",
    "files": [
      "build/rev3/src/rtl/l1d_sync.sv",
      "build/rev3/src/rtl/l1d_reset_sync.sv",
      "build/rev3/src/rtl/l1d_sram_256x32.sv",
      "build/rev3/src/rtl/l1d_reg_port.sv",
      "build/rev3/src/rtl/l1d_tie.sv",
      "build/rev3/src/rtl/l1d_registers.sv",
      "build/rev3/src/rtl/l1d_tag_ctrl.sv",
      "build/rev3/src/rtl/l1d_line_buffers.sv",
      "build/rev3/src/rtl/l1d_load_ctrl.sv",
      "build/rev3/src/rtl/l1d_store_queue.sv",
      "build/rev3/src/rtl/l1d_fill_ctrl.sv",
      "build/rev3/src/rtl/l1d_return.sv",
      "build/rev3/src/rtl/l1d_cache.sv",
      "build/rev3/src/model/l1d_model_pkg.sv",
      "build/rev3/src/tb/l1d_tb_pkg.sv",
      "build/rev3/src/tb/l1d_tb.sv"
    ],
    "inc": [
      "build/rev3/src/tb"
    ],
    "data": [
      "build/rev3/src/tests/cases"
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/microarchitecture.rst",
  "model": "build/rev3/src/model/l1d_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_bank/config.mk",
    "sdc": [
      "constraints/l1d_bank.sdc"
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
