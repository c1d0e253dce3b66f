{
  "top": "veranda_dfe",
  "files": [
    "rtl/veranda_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_fanout.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_64x64_1r1w.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lane/corrected_sum.sv",
    "rtl/lane/decision_select.sv",
    "rtl/lane/dfe_lane.sv",
    "rtl/lane/error_reliability.sv",
    "rtl/lane/float_taps.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_lms.sv",
    "rtl/lane/level_multiples.sv",
    "rtl/lane/slicer_bank.sv",
    "rtl/lane/spec_thresholds.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/cfg_cdc.sv",
    "rtl/top/cfg_master.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/erasure_mark.sv",
    "rtl/top/fec_gearbox.sv",
    "rtl/top/ffe_feeder.sv",
    "rtl/top/lane_output.sv",
    "rtl/top/valid_feeder.sv",
    "rtl/top/veranda_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "veranda_dfe_tb",
    "files": [
      "tb/veranda_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reflect",
      "+test=extremes",
      "+test=gaps",
      "+test=resets",
      "+test=adapt",
      "+test=regs",
      "+test=laneerase",
      "+test=lock",
      "+test=ahb",
      "+test=unmapped",
      "+test=cdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/veranda_model.py",
  "macros": [
    "fakeregfile_64x64",
    "dfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/veranda_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
