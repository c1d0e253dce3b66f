{
  "top": "dfe_lane",
  "files": [
    "rtl/veranda_pkg.sv",
    "rtl/lib/clock_gate.sv",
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
    "rtl/lane/spec_thresholds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "veranda_dfe_tb",
    "files": [
      "rtl/veranda_pkg.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sram_64x64_1r1w.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/cfg_cdc.sv",
      "rtl/top/cfg_master.sv",
      "rtl/top/delay_line.sv",
      "rtl/top/erasure_mark.sv",
      "rtl/top/fec_gearbox.sv",
      "rtl/top/ffe_feeder.sv",
      "rtl/top/lane_output.sv",
      "rtl/top/valid_feeder.sv",
      "rtl/top/veranda_dfe.sv",
      "tb/veranda_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reflect",
      "+test=extremes",
      "+test=gaps",
      "+test=resets",
      "+test=adapt",
      "+test=regs",
      "+test=lock",
      "+test=ahb",
      "+test=cdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/veranda_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/dfe_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
