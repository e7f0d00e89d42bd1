# Sign-off configuration of the one flat level
include = ["signoff/noise_cut_met.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/noise_cut_met/synth.v"
def = "build/noise_cut_met/final.def"
gds = "build/noise_cut_met/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Power from the sustained run's steady state, which the bench marks with two figures
[power]
workload = "test=sustained"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
