{
  "top": "noise_cut_met",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/apb_registers.sv",
    "rtl/region_statistics.sv",
    "rtl/threshold_unit.sv",
    "rtl/result_unit.sv",
    "rtl/tower_input.sv",
    "rtl/event_context.sv",
    "rtl/event_sequencer.sv",
    "rtl/threshold_file.sv",
    "rtl/buffer_channel.sv",
    "rtl/projection_lane.sv",
    "rtl/lane_group_sum.sv",
    "rtl/noise_cut_met.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.674, "target_ns": 0.674},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_reset_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "noise_cut_met_tb",
    "files": ["tb/noise_cut_met_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=partial",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=malformed",
      "+test=resets",
      "+test=apb",
      "+test=gate",
      "+test=crossing",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noise_cut_met_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
