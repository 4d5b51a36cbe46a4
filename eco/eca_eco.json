{
  "top": "eca",
  "files": [
    "rtl/eca_pkg.sv",
    "rtl/lib/eca_psum_ram.sv",
    "rtl/lib/eca_coef_ram.sv",
    "rtl/lib/eca_clock_gate.sv",
    "rtl/lib/eca_sync.sv",
    "rtl/lib/eca_reset_sync.sv",
    "rtl/bank/eca_gf_mul.sv",
    "rtl/bank/eca_bank_input.sv",
    "rtl/bank/eca_bank_stage.sv",
    "rtl/bank/eca_bank_row.sv",
    "rtl/bank/eca_bank_drain.sv",
    "rtl/bank/eca_bank_correct.sv",
    "rtl/bank/eca_bank_wait.sv",
    "rtl/bank/eca_bank_control.sv",
    "rtl/bank/eca_bank.sv",
    "rtl/top/eca_ingress.sv",
    "rtl/top/eca_crossbar.sv",
    "rtl/top/eca_stripe_table.sv",
    "rtl/top/eca_egress.sv",
    "build/eco/src/rtl/top/eca_apb.sv",
    "rtl/top/eca_apb_bridge.sv",
    "rtl/top/eca.sv"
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
