{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_regfile.sv",
    "rtl/tsu_completion.sv",
    "rtl/tsu_store_buffer.sv",
    "rtl/tsu_load_buffer.sv",
    "rtl/tsu_busy_counter.sv",
    "rtl/tsu_pmc_port.sv",
    "rtl/tsu_intake.sv",
    "rtl/tsu_rename.sv",
    "rtl/tsu_scoreboard.sv",
    "rtl/tsu_issue_queue.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_operand_stage.sv",
    "rtl/tsu_clock_control.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.29,
      "target_ns": 1.29
    },
    {
      "port": "pmc_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pmc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_pmc",
      "+test=config",
      "+test=backpressure",
      "+test=latency_long",
      "+test=latency_random",
      "+test=bank_pairs",
      "+test=phases",
      "+test=rename",
      "+test=shapes",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tsu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "product_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
