# Noise-cut MET unit, faster speed grade at 40 times the bunch clock (1.603 GHz): the
# specification's limits, for its one flat level
kind = "block"
kit = "asap7"

# Planned size: the sixteen-lane block's 56,141 cells at its first synthesis, since the function is
# the same. The size check allows 1.5 times this, 112,282 synthesized cells, which is twice the
# planned size, because synthesis settings alone move the count by half.
cells = 74855

[limits]
ir_drop_pct = 3.0

# Power and IR analysis add 3.25 mW to each SRAM's own Liberty power, all eight active: the 3 mW at
# 1.483 GHz scaled to the faster clock (674 / 623)
[power]
macro_mw.fakeram_256x64 = 3.25

# Signals on M1 to M7; M8 and M9 belong to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.623
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Tower stream on the west edge
[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 0.270]

# Result on the east edge
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.340]

# APB on the north edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Eight 256x64 tower-buffer SRAMs of 702.24 um2 each
[[goal]]
figure = "macro_area_um2"
min = 5600

# Sustained throughput: a result for every event sent in each 666-cycle slot, from the bench's line
# 'FIGURE results_per_slot N'. At this clock 18 bunch crossings are 720 cycles, so the slot is kept
# at the stricter 666
[[goal]]
figure = "bench_min_results_per_slot"
min = 1.0

# The speed grade's lane count
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

# From an event's last input beat to its result: at most 4096/L + 48 cycles
[[goal]]
figure = "latency_over_bound_cycles"
value = "bench_max_latency_cycles - 4096 / bench_lanes - 48"
max = 0

# The speed grade takes the sixteen-lane block's place on the chip: its die is at most that block's
# 187.272 x 128.520 um, 24,068 um2
[[goal]]
figure = "die_area_um2"
max = 24070
