# Sign-off configuration of release 1.3.2: the eight-lane derivative, release 1.2's function with the
# configuration sender held idle through a core reset, laid out in an outline of its own
include = ["signoff/noise_cut_met_lanes8.limits.toml", "signoff/feed_points_lanes8.toml"]
name = "noise_cut_met_lanes8"
design = "derivative/design.json"

[files]
synth = "build/lanes8/tree/build/noise_cut_met/synth.v"
def = "build/lanes8/tree/build/noise_cut_met/final.def"
gds = "build/lanes8/tree/build/noise_cut_met/final.gds"

[[mode]]
name = "func"
sdc = ["build/lanes8/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lanes8/tree/constraints/shift.sdc"]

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
# runs of releases 1.2 and 1.3 name their case folder, and the sign-off command names each run by its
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

