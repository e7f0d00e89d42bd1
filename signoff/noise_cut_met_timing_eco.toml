# Sign-off configuration of release 1.4: release 1.2's layout under the corrected SRAM derate
include = ["signoff/noise_cut_met.limits.toml", "signoff/feed_points.toml"]
name = "noise_cut_met_timing_eco"
design = "timing_eco/design.json"
[files]
synth = "build/timing_eco/tree/build/noise_cut_met/synth.v"
def = "build/timing_eco/tree/build/noise_cut_met/final.def"
gds = "build/timing_eco/tree/build/noise_cut_met/final.gds"

[[mode]]
name = "func"
sdc = ["build/timing_eco/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/timing_eco/tree/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# Chain ends in functional mode, where scan_en is held low: half a period of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Power from the sustained run's steady state, which the bench marks with two figures. The bench
# runs of release 1.4 name their case folder, and the sign-off command names each run by its
# plusargs without the folder.
[power]
workload = "test=sustained,cases=cases"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# The widest writable field ends at bit 11 (STATUS flags), so the upper write-data bits are unread
[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB write data is 32 bits wide and no register field lies above bit 11"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_crossing.acknowledge", "u_registers.u_config_crossing.request", "u_registers.u_status_crossing.acknowledge", "u_registers.u_status_crossing.request"]
reason = "four-phase handshake requests and acknowledges, each into a two-flop bit_synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_reset_n"]
to = ["u_core_reset.stage1", "u_registers.u_core_reset_sync.stage1"]
reason = "asynchronous reset pin into a reset_synchronizer in each domain that sees a core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "asynchronous reset pin into the pclk reset_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status_crossing.hold_word"]
to = ["u_registers.u_status_crossing.mirror_word"]
reason = "status word held stable while its request is high; captured when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_crossing.hold_k_factor", "u_registers.u_config_crossing.hold_enable"]
to = ["u_registers.u_config_crossing.core_k_factor", "u_registers.u_config_crossing.core_enable"]
reason = "configuration word held stable while its request is high; captured when the synchronized request is seen"

# The timing ECO, judged against the frozen layout
# Every ECO of the sixteen-lane line is compared with release 1.1's final database, so the
# exceptions are release 1.2's: the gates that its sweep removed and the flops that it added,
# each a clock tree leaf. Ports, pins, outline, every other placed cell and the clock tree stay.
# The goals then bound releases 1.2 and 1.4 together.
[frozen]
start = "build/noise_cut_met/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Exceptions written by scripts/frozen_except.py from the two final DEFs; do not edit
except = ["_067815_", "_075909_", "_075910_", "_075958_", "_075959_", "_075960_", "_076226_", "_076227_", "_078230_", "_078231_", "_079724_", "_079725_", "_088536_", "_091885_", "_092469_", "_092470_", "_092471_", "_094800_", "_094801_", "_094802_", "_094804_", "_094805_", "_094806_", "_094807_", "_094808_", "_094809_", "_098341_", "_098342_", "rebuffer1985", "remap4356", "remap4357", "u_registers.error_flags[3]$_DFFE_PP_", "u_registers.error_pulses[3]$_DFF_P_", "u_registers.u_status_crossing.hold_word[157]$_DFFE_PP_", "u_registers.u_status_crossing.mirror_word[157]$_DFFE_PP_", "u_registers.u_status_crossing.pending_errors[3]$_DFFE_PP_", "u_result.field_saturated$_DFF_P_", "u_result.result_saturated$_DFF_P_", "u_result.scalar_saturated$_DFF_P_"]
reason = "release 1.4 is release 1.2's layout re-timed on its routed database, and release 1.2 is the functional ECO of release 1.1: the swept gates are removed and the new flops are clock tree leaves"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200
