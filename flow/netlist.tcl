# Verilog netlist of the placed design
source flow/libraries.tcl
read_db $results/place.odb

# Tap cells have no logic and no timing model, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL*} $results/place.v
