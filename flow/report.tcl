# Timing and design figures of the placed noise_cut_met, in one mode (REPORT_MODE)
source flow/libraries.tcl
read_db $results/place.odb

# Timing at SS with the derates of the SDC, as sign-off reads the mode (scan_en held)
set mode $::env(REPORT_MODE)
read_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)

estimate_parasitics -placement

set report [open $results/report_$mode.rpt w]
puts $report "mode $mode, slow corner, placement parasitics, ideal clocks"
puts $report [format "setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max]]
puts $report [format "hold  WNS %8.1f ps  TNS %10.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $results/report_$mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $results/report_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/report_$mode.rpt

proc clock_driver {iterm} {
    # Walks back from a clock pin through buffers and inverters to the cell that makes the clock.
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return port }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return $master }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { set iterm $pin }
        }
    }
}

# Design figures and congestion, once, with the functional mode
if {$mode eq "func"} {
    # Cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flavors [dict create R 0 L 0 SL 0]
    set cells 0
    set cell_area 0.0
    set flops 0
    set gated_flops 0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr flavors $flavor }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr flops
            if {[string match ICG* [clock_driver [$inst findITerm CLK]]]} { incr gated_flops }
        }
    }

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
        }
    }

    set report [open $results/report_$mode.rpt a]
    puts $report ""
    puts $report [format "standard cells %d, area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f %%" \
        $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict for {flavor count} $flavors {
        puts $report [format "  %-3s %7d cells  %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
    }
    puts $report [format "flops %d, behind a clock gate %d (%.1f %%)" $flops $gated_flops [expr {100.0 * $gated_flops / $flops}]]

    # scan_en tree
    set nets [list [[$block findBTerm scan_en] getNet]]
    set tree_buffers 0
    set widest 0
    set sinks 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$load getMaster] getName]]} {
                incr tree_buffers
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts $report "scan_en tree: $sinks sinks, $tree_buffers buffers and inverters, at most $widest loads on a net"
    close $report

    # Congestion
    # A global route of the placed design tells whether the floorplan can be routed.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 30 -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
}
