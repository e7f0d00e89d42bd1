{
  "top": "noise_cut_met",
  "files": [
    "build/metal_eco/tree/rtl/clock_gate.sv",
    "build/metal_eco/tree/rtl/bit_synchronizer.sv",
    "build/metal_eco/tree/rtl/reset_synchronizer.sv",
    "build/metal_eco/tree/rtl/sram_256x64.sv",
    "build/metal_eco/tree/rtl/config_crossing.sv",
    "build/metal_eco/tree/rtl/status_crossing.sv",
    "build/metal_eco/tree/rtl/apb_registers.sv",
    "build/metal_eco/tree/rtl/region_statistics.sv",
    "build/metal_eco/tree/rtl/threshold_unit.sv",
    "build/metal_eco/tree/rtl/result_unit.sv",
    "build/metal_eco/tree/rtl/tower_input.sv",
    "build/metal_eco/tree/rtl/event_context.sv",
    "build/metal_eco/tree/rtl/event_sequencer.sv",
    "build/metal_eco/tree/rtl/threshold_file.sv",
    "build/metal_eco/tree/rtl/buffer_channel.sv",
    "build/metal_eco/tree/rtl/projection_lane.sv",
    "build/metal_eco/tree/rtl/lane_group_sum.sv",
    "build/metal_eco/tree/rtl/noise_cut_met.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.623,
      "target_ns": 0.623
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
      "build/metal_eco/tree/tb/noise_cut_met_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal_eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained +cases=build/metal_eco/tree/tests/cases",
      "+test=partial +cases=build/metal_eco/tree/tests/cases",
      "+test=idle +cases=build/metal_eco/tree/tests/cases",
      "+test=random +seed=1 +cases=build/metal_eco/tree/tests/cases",
      "+test=random +seed=2 +cases=build/metal_eco/tree/tests/cases",
      "+test=review +cases=build/metal_eco/tree/tests/cases",
      "+test=malformed +cases=build/metal_eco/tree/tests/cases",
      "+test=resets +cases=build/metal_eco/tree/tests/cases",
      "+test=apb +cases=build/metal_eco/tree/tests/cases",
      "+test=gate +cases=build/metal_eco/tree/tests/cases",
      "+test=crossing +cases=build/metal_eco/tree/tests/cases +period_ns=0.674",
      "+test=overrun +cases=build/metal_eco/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal_eco/tree/model/noise_cut_met_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/metal_eco/tree/constraints/func.sdc"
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
