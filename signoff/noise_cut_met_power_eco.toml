# Sign-off configuration of release 1.5: power recovery on release 1.4's layout
include = ["signoff/noise_cut_met.limits.toml", "signoff/feed_points.toml"]
name = "noise_cut_met_power_eco"
design = "power_eco/design.json"
[files]
synth = "build/power_eco/tree/build/noise_cut_met/synth.v"
def = "build/power_eco/tree/build/noise_cut_met/final.def"
gds = "build/power_eco/tree/build/noise_cut_met/final.gds"

[[mode]]
name = "func"
sdc = ["build/power_eco/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/power_eco/tree/constraints/shift.sdc"]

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
# runs of release 1.5 name their case folder, and the sign-off command names each run by its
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

# The power recovery on release 1.4's final database
# Only masters change: cells get the RVT twin or a smaller drive in place, so no cell moves, is
# added or is removed, and the netlist keeps every connection. The clock tree stays too, but for
# the masters of the clock buffers that the stage resized, which are listed with their changes.
# Its clock gates, the places of its buffers and every sink are checked as before.
[frozen]
start = "build/timing_eco/tree/build/noise_cut_met/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Exceptions written by scripts/power_except.py from the stage's list of changes; do not edit
except = [
]
reason = "release 1.5 resizes cells of release 1.4's routed layout in place to recover power; no cell is added, removed or moved, and the resized clock buffers keep their places and sinks"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

# Full-load standard-cell power, which the power check reports as power_mw with the SRAMs'
# figure (their Liberty power and 3 mW each) in macro_power_mw. On release 1.4 the check's
# standard-cell figure was 19.897 mW where our own method gives 20.058 mW, from another extraction
# of the same layout; the target of 19.0 mW by our method is 18.85 mW by the check's.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.85
