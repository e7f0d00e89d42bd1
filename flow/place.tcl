# Placement of noise_cut_met: timing-driven global placement, repair, legal placement
source flow/libraries.tcl
read_db $results/scan_stitch.odb
set ::scan_paths_timed 1
read_sdc $::env(FUNC_SDC)

set_thread_count $::env(THREADS)

# Wire estimates
# The platform's clock wire figure (51 ohm/um) is far above M5's 19, on which the tree is routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# It starts from the placement that the chains were stitched on.
global_placement -timing_driven -skip_initial_place -density 0.70 -pad_left 1 -pad_right 1

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
# Repair aims 20 ps past the clock, which the tree's skew and derates will take back.
repair_timing -setup -setup_margin 20

# Legal placement
detailed_placement
improve_placement
check_placement

# Results
write_db $results/place.odb
write_def $results/place.def

estimate_parasitics -placement
set report [open $results/place.rpt w]
puts $report "flow constraints (scan_en free), placement parasitics, ideal clocks"
puts $report [format "setup WNS %8.1f ps  TNS %10.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold  WNS %8.1f ps  TNS %10.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_design_area
