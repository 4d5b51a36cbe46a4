{
  "top": "eca_bank",
  "files": [
    "rtl/eca_pkg.sv",
    "rtl/lib/eca_psum_ram.sv",
    "rtl/lib/eca_clock_gate.sv",
    "rtl/bank/eca_gf_mul.sv",
    "rtl/bank/eca_bank_input.sv",
    "rtl/bank/eca_bank_stage.sv",
    "rtl/bank/eca_bank_row.sv",
    "rtl/bank/eca_bank_drain.sv",
    "rtl/bank/eca_bank_correct.sv",
    "rtl/bank/eca_bank_wait.sv",
    "rtl/bank/eca_bank_control.sv",
    "rtl/bank/eca_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eca_bank_tb",
    "files": [
      "model/eca_ref_pkg.sv",
      "tb/eca_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=traffic",
      "+test=backpressure",
      "+test=correct",
      "+test=drain",
      "+test=hazard",
      "+test=forced",
      "+test=report",
      "+test=wait",
      "+test=starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eca_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/eca_bank.sdc"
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