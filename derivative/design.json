{
  "top": "noise_cut_met",
  "files": [
    "build/lanes8/tree/rtl/clock_gate.sv",
    "build/lanes8/tree/rtl/bit_synchronizer.sv",
    "build/lanes8/tree/rtl/reset_synchronizer.sv",
    "build/lanes8/tree/rtl/sram_256x64.sv",
    "build/lanes8/tree/rtl/config_crossing.sv",
    "build/lanes8/tree/rtl/status_crossing.sv",
    "build/lanes8/tree/rtl/apb_registers.sv",
    "build/lanes8/tree/rtl/region_statistics.sv",
    "build/lanes8/tree/rtl/threshold_unit.sv",
    "build/lanes8/tree/rtl/result_unit.sv",
    "build/lanes8/tree/rtl/tower_input.sv",
    "build/lanes8/tree/rtl/event_context.sv",
    "build/lanes8/tree/rtl/event_sequencer.sv",
    "build/lanes8/tree/rtl/threshold_file.sv",
    "build/lanes8/tree/rtl/buffer_channel.sv",
    "build/lanes8/tree/rtl/projection_lane.sv",
    "build/lanes8/tree/rtl/lane_group_sum.sv",
    "build/lanes8/tree/rtl/noise_cut_met.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.674,
      "target_ns": 0.674
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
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
    "top": "noise_cut_met_tb",
    "files": [
      "build/lanes8/tree/tb/noise_cut_met_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes8/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained +cases=build/lanes8/tree/tests/cases",
      "+test=partial +cases=build/lanes8/tree/tests/cases",
      "+test=idle +cases=build/lanes8/tree/tests/cases",
      "+test=random +seed=1 +cases=build/lanes8/tree/tests/cases",
      "+test=random +seed=2 +cases=build/lanes8/tree/tests/cases",
      "+test=review +cases=build/lanes8/tree/tests/cases",
      "+test=malformed +cases=build/lanes8/tree/tests/cases",
      "+test=resets +cases=build/lanes8/tree/tests/cases",
      "+test=apb +cases=build/lanes8/tree/tests/cases",
      "+test=gate +cases=build/lanes8/tree/tests/cases",
      "+test=crossing +cases=build/lanes8/tree/tests/cases",
      "+test=overrun +cases=build/lanes8/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes8/tree/model/noise_cut_met_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/lanes8/tree/constraints/func.sdc"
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
