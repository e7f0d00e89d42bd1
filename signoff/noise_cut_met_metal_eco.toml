# Sign-off configuration of release 1.8.1: release 1.7's layout with CONTROL.cut_bypass and the
# configuration sender held idle through a core reset, made from its spare cells by a metal-only ECO.
# files.synth is the patched RTL synthesized at 623 ps, for the equivalence check; the layout is the
# ECO's.
include = ["signoff/noise_cut_met_fast.limits.toml", "signoff/feed_points.toml"]
name = "noise_cut_met_metal_eco"
design = "metal_eco/design.json"
[files]
synth = "build/metal_eco/tree/build/noise_cut_met/synth.v"
def = "build/metal_eco/tree/build/noise_cut_met/final.def"
gds = "build/metal_eco/tree/build/noise_cut_met/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal_eco/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal_eco/tree/constraints/shift.sdc"]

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

# The bench runs at the design's 623 ps, except the crossing run (metal_eco/design.json): its
# write-1-to-clear replay is recorded at 674 ps, and the bench refuses any other period for it.

# The spare cells that the fix leaves free still have constant outputs that nothing reads. The
# structure check judges constant outputs at ports only, so no [[allow]] entry names them.

# Power from the sustained run's steady state, which the bench marks with two figures. The bench
# runs of release 1.7 name their case folder, and the sign-off command names each run by its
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
from = ["u_registers.u_config_crossing.hold_k_factor", "u_registers.u_config_crossing.hold_enable", "spare_e0_dff_2"]
to = ["u_registers.u_config_crossing.core_k_factor", "u_registers.u_config_crossing.core_enable", "spare_c3_dff_1"]
reason = "configuration word held stable while its request is high; captured when the synchronized request is seen. The spare flops spare_e0_dff_2 and spare_c3_dff_1 are the held and core copies of cut_bypass, clocked by the gates of hold_k_factor and core_k_factor"


# Metal-only change
# Release 1.7's cells, fill included, stay as they are, and so do the pins and the outline. The
# fix routes signals on M2 to M7 only, and every new connection lands on a spare's M1 pin through a
# V1 via, whose M1 enclosure is a change on M1. The cells' own V0, the chip's grid layers above
# M7 and the pad layer are not drawn again.
[frozen]
start = "build/fast/tree/build/noise_cut_met/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.8.1 connects release 1.7's spare cells and routes only the nets that change, on M2 to M7 with V1 vias onto the cells' M1 pins; V0 inside the cells, V7 to M9 and V9 of the chip's grid, and Pad are not drawn again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
