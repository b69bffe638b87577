{
  "top": "dundalk_kpr",
  "files": [
    "rtl/kpr_schedule_pkg.sv",
    "rtl/kpr_sync.sv",
    "rtl/kpr_clock_gate.sv",
    "rtl/kpr_reset_sync.sv",
    "rtl/kpr_sram.sv",
    "rtl/kpr_bank.sv",
    "rtl/kpr_loader.sv",
    "rtl/kpr_queue.sv",
    "rtl/kpr_issue.sv",
    "rtl/kpr_gather.sv",
    "rtl/kpr_deriv.sv",
    "rtl/kpr_multiplier.sv",
    "rtl/kpr_reciprocal_table.sv",
    "rtl/kpr_solver.sv",
    "rtl/kpr_test.sv",
    "rtl/kpr_outfifo.sv",
    "rtl/kpr_push.sv",
    "rtl/kpr_counter_sync.sv",
    "rtl/kpr_ahb.sv",
    "rtl/dundalk_kpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dundalk_kpr_tb",
    "files": [
      "tb/dundalk_kpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=relocation",
      "+test=backtoback",
      "+test=drops",
      "+test=backpressure",
      "+test=tiles",
      "+test=tile_errors",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=3",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
