{
  "top": "cpr16",
  "files": [
    "rtl/cpr.sv",
    "rtl/cpr_broadcast.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_column.sv",
    "rtl/cpr_combine.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_delay_line.sv",
    "rtl/cpr_estimator.sv",
    "rtl/cpr_gain.sv",
    "rtl/cpr_lane_capture.sv",
    "rtl/cpr_loop_filter.sv",
    "rtl/cpr_multiplier.sv",
    "rtl/cpr_normalise.sv",
    "rtl/cpr_reciprocal.sv",
    "rtl/cpr_registers.sv",
    "rtl/cpr_reset.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_sram.sv",
    "rtl/cpr_tracker.sv",
    "rtl/cpr_weight_sum.sv",
    "rtl/cpr16.sv"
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
      "model/cpr_model.sv",
      "tb/cpr_tb.sv"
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
      "+test=loop +seed=11"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "CPR_TOP": "cpr16",
      "CPR_SUBCARRIERS": 16
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/cpr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cpr_func.sdc"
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
