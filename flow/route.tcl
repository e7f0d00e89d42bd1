# Routing of noise_cut_met: global route and repair, detailed route and fill
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries at the slow and fast corners
define_corners slow fast
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $::env(VT_FLAVORS) {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        dict for {group date} $library_dates {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_db $results/cts.odb
set ::scan_paths_timed 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers
# Signals and clocks stay on M7 and below, since the chip's M8 and M9 carry the top's grid.
# M1 holds the cells' pins and is left to pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# Without -allow_congestion any overflow that is left stops the stage here.
global_route -congestion_iterations 30 -congestion_report_file $results/congestion.rpt -verbose

# Repair on global routes
# Slew and load first, then setup and hold at both corners. The hold margin of 5 ps is what
# hold inside a block loses when the top times it flat.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

write_db $results/global_route.odb

estimate_parasitics -global_routing
set report [open $results/route.rpt w]
puts $report "flow constraints (scan_en free), global route parasitics, propagated clocks"
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report

# Routed wires gave back only a few ps of setup over the global routes. A run that misses by
# more than this stops here, since the ECO stage after detailed routing is meant for small repairs.
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
if {$setup_slack < -10.0 || $hold_slack < -5.0} {
    error "global route: setup slack $setup_slack ps, hold slack $hold_slack ps; not routed in detail"
}

# Detailed route
# The thread count is fixed by the Makefile, since the router's result depends on it.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/route_drc.rpt -verbose 1

# Fill
# Every gap of every row gets a filler, so each n-well reaches a tap. Each threshold flavor
# needs fillers of its own implant beside its cells.
set fillers [concat {*}[lmap flavor $::env(VT_FLAVORS) { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fillers
global_connect
check_placement

# Results
# The databases are written before extraction, which drops the router's patches.
write_db $results/route.odb
write_def $results/route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef

# Router violations
# A report that holds text but no violation in the known form counts as a failure too.
set drc_count 0
set drc_file [open $results/route_drc.rpt]
while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
}
close $drc_file
if {!$drc_count && [file size $results/route_drc.rpt]} {
    error "$results/route_drc.rpt holds no violation in the known form; read it"
}

set cells 0
set cell_area 0.0
set filler_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match FILLER* [$master getName]]} {
        incr filler_count
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $results/route.rpt a]
puts $report ""
puts $report "flow constraints (scan_en free), extracted parasitics, propagated clocks"
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report "router DRC violations $drc_count"
puts $report [format "standard cells %d, area %.1f um2 without taps and fillers, %d fillers" $cells $cell_area $filler_count]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $results/route.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/route.rpt
report_design_area
if {$drc_count} {
    error "detailed route left $drc_count violations; see $results/route_drc.rpt"
}
