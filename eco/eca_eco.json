{
  "top": "eca",
  "files": [
    "build/eco/src/rtl/eca_pkg.sv",
    "build/eco/src/rtl/lib/eca_psum_ram.sv",
    "build/eco/src/rtl/lib/eca_coef_ram.sv",
    "build/eco/src/rtl/lib/eca_clock_gate.sv",
    "build/eco/src/rtl/lib/eca_sync.sv",
    "build/eco/src/rtl/lib/eca_reset_sync.sv",
    "build/eco/src/rtl/bank/eca_gf_mul.sv",
    "build/eco/src/rtl/bank/eca_bank_input.sv",
    "build/eco/src/rtl/bank/eca_bank_stage.sv",
    "build/eco/src/rtl/bank/eca_bank_row.sv",
    "build/eco/src/rtl/bank/eca_bank_drain.sv",
    "build/eco/src/rtl/bank/eca_bank_correct.sv",
    "build/eco/src/rtl/bank/eca_bank_wait.sv",
    "build/eco/src/rtl/bank/eca_bank_control.sv",
    "build/eco/src/rtl/bank/eca_bank.sv",
    "build/eco/src/rtl/top/eca_ingress.sv",
    "build/eco/src/rtl/top/eca_crossbar.sv",
    "build/eco/src/rtl/top/eca_stripe_table.sv",
    "build/eco/src/rtl/top/eca_egress.sv",
    "build/eco/src/rtl/top/eca_apb.sv",
    "build/eco/src/rtl/top/eca_apb_bridge.sv",
    "build/eco/src/rtl/top/eca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eca_tb",
    "files": [
      "build/eco/src/model/eca_ref_pkg.sv",
      "build/eco/src/tb/eca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=coef",
      "+test=correct",
      "+test=correct_traffic",
      "+test=abort",
      "+test=excess",
      "+test=refuse",
      "+test=drain_apb",
      "+test=reset_core",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/eca_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "eca_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/eca.sdc"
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
