{
  "top": "cpr20",
  "files": [
    "build/cpr20/src/rtl/cpr.sv",
    "build/cpr20/src/rtl/cpr_broadcast.sv",
    "build/cpr20/src/rtl/cpr_clock_gate.sv",
    "build/cpr20/src/rtl/cpr_column.sv",
    "build/cpr20/src/rtl/cpr_combine.sv",
    "build/cpr20/src/rtl/cpr_config.sv",
    "build/cpr20/src/rtl/cpr_delay_line.sv",
    "build/cpr20/src/rtl/cpr_estimator.sv",
    "build/cpr20/src/rtl/cpr_gain.sv",
    "build/cpr20/src/rtl/cpr_lane_capture.sv",
    "build/cpr20/src/rtl/cpr_loop_filter.sv",
    "build/cpr20/src/rtl/cpr_multiplier.sv",
    "build/cpr20/src/rtl/cpr_normalise.sv",
    "build/cpr20/src/rtl/cpr_reciprocal.sv",
    "build/cpr20/src/rtl/cpr_registers.sv",
    "build/cpr20/src/rtl/cpr_reset.sv",
    "build/cpr20/src/rtl/cpr_reset_sync.sv",
    "build/cpr20/src/rtl/cpr_sram.sv",
    "build/cpr20/src/rtl/cpr_tracker.sv",
    "build/cpr20/src/rtl/cpr_weight_sum.sv",
    "build/cpr20/src/rtl/cpr20.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/ICGx1_ASAP7_75t_R.sv",
      "build/cpr20/src/model/cpr_model.sv",
      "build/cpr20/src/tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=short_reset +seed=3",
      "+test=delay +seed=4",
      "+test=gaps +seed=5",
      "+test=epoch +seed=6",
      "+test=readback +seed=7",
      "+test=extremes +seed=8",
      "+test=equal +seed=9",
      "+test=refill +seed=10",
      "+test=loop +seed=11",
      "+test=limit_flag +seed=12"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "CPR_TOP": "cpr20",
      "CPR_SUBCARRIERS": 20
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/cpr20/src/model/cpr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cpr_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
