# Post-route repair and changes of noise_cut_met, on the routed database
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries at the slow and fast corners
define_corners slow fast
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach flavor $::env(VT_FLAVORS) {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        dict for {group date} $library_dates {
            lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x64.lib
    foreach file $files { read_liberty -corner $corner $file }
    dict set corner_libraries $corner $files
}
set_dont_use $::env(DONT_USE_CELLS)

read_db $results/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count $::env(THREADS)

# Modes
# Both modes are held in one session, each with a scene for each corner, and the checks that
# decide on a repair take the worst of all four scenes. The scenes must all exist before
# read_spef, which gives parasitics only to the scenes already defined, so shift scenes defined
# later would be timed without wires.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [dict get $corner_libraries slow]
define_scene shift_fast -mode shift -liberty [dict get $corner_libraries fast]
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

read_spef $results/route.spef
set ::scan_paths_timed 1
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift constraints/shift.sdc

set block [ord::get_db_block]

# Figures
proc timing_lines {} {
    set lines {}
    foreach {mode corner scene} $::scenes {
        lappend lines [format "%-5s %-4s  setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
            $mode $corner [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    return $lines
}

proc scene_worst_slack {min_max} {
    tcl::mathfunc::min {*}[lmap {mode corner scene} $::scenes { sta::worst_slack -$min_max -scene $scene }]
}

proc limit_counts {} {
    list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc limit_line {counts} {
    format "max slew violations %d, max capacitance violations %d, max fanout violations %d" \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]
}

# A report that holds text but no violation in the known form counts as a failure too.
proc router_violations {file} {
    set count 0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $stream
    if {!$count && [file size $file]} {
        error "$file holds no violation in the known form; read it"
    }
    return $count
}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

# Before
set margins {setup 0 hold 5}
set before_timing [timing_lines]
set before_limits [limit_counts]
set before_router [router_violations $results/route_drc.rpt]

set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set repair_needed [expr {[scene_worst_slack max] < [dict get $margins setup] || [scene_worst_slack min] < [dict get $margins hold]
    || [tcl::mathop::+ {*}[dict values $before_limits]] > 0}]

set report [open $results/eco.rpt w]
puts $report "ECO stage, flow constraints of both modes (scan_en free in func), extracted parasitics, propagated clocks"
puts $report "margins: setup [dict get $margins setup] ps, hold [dict get $margins hold] ps"
puts $report "changes: [expr {$changes eq "" ? "none" : $changes}]"
puts $report ""
puts $report "before (route.odb, route.spef)"
puts $report [join $before_timing \n]
puts $report [limit_line $before_limits]
puts $report "router violations $before_router"
puts $report ""
close $report

set edited [expr {$repair_needed || $changes ne ""}]
if {$edited} {
    # Edits
    set old_cells [cell_state]
    set old_nets {}
    foreach net [signal_nets] { dict set old_nets [$net getName] [net_pins $net] }

    remove_fillers
    global_route -start_incremental

    # A changes file is Tcl that edits the netlist (replace_cell, insert_buffer, connections by odb).
    # It sets ::eco_repair to 0 where no repair may follow, as for a metal-only change on spares.
    set ::eco_repair 1
    if {$changes ne ""} { source $changes }

    # Repair
    # Same order and margins as on global routes. Each repair runs only where its own check
    # fails, because hold repair also pads endpoints that meet the margin narrowly: in a trial
    # that needed only setup repair it added 1,199 buffers.
    set repairs {}
    if {$::eco_repair} {
        if {[tcl::mathop::+ {*}[dict values [limit_counts]]] > 0} {
            repair_design
            lappend repairs design
        }
        if {[scene_worst_slack max] < [dict get $margins setup]} {
            repair_timing -setup -setup_margin [dict get $margins setup]
            lappend repairs setup
        }
        if {[scene_worst_slack min] < [dict get $margins hold]} {
            repair_timing -hold -hold_margin [dict get $margins hold]
            lappend repairs hold
        }
    }
    set report [open $results/eco.rpt a]
    puts $report "changes file: [expr {$changes eq "" ? "none" : "sourced"}], repair: [expr {!$::eco_repair ? "off" :
        [llength $repairs] ? [join $repairs ", "] : "nothing failed after the changes"}]"
    puts $report ""
    close $report

    # Legal placement
    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Changed cells and nets
    set new_cells [cell_state]
    set resized 0
    set moved 0
    set inserted 0
    set touched {}
    dict for {name state} $new_cells {
        if {![dict exists $old_cells $name]} {
            incr inserted
            dict set touched $name 1
        } elseif {[lindex $state 0] ne [lindex [dict get $old_cells $name] 0]} {
            incr resized
            dict set touched $name 1
        } elseif {$state ne [dict get $old_cells $name]} {
            incr moved
            dict set touched $name 1
        }
    }
    set removed [llength [lmap name [dict keys $old_cells] { if {[dict exists $new_cells $name]} continue; set name }]]

    # Old wires go on every net whose pins changed or moved, so the router builds it afresh.
    set rerouted {}
    foreach net [signal_nets] {
        set name [$net getName]
        set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1; break }
            }
        }
        if {!$changed} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $net
    }

    global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt

    # Detailed route
    # The router can stop on a pin without an access point (DRT-1231) on a net that was not
    # touched. The wires of the nets at the pins it names are then destroyed too and it runs once more.
    set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/eco_drc.rpt -verbose 1]
    if {[catch { detailed_route {*}$route_args } message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set retried 0
        foreach word [regexp -all -inline {\S+/\S+} $message] {
            set iterm [$block findITerm [string trim $word "',.()"]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend rerouted $net
            incr retried
        }
        if {!$retried} { error "detailed route: $message, and no pin of a net could be read from it" }
        detailed_route {*}$route_args
    }

    # Fill
    set fillers [concat {*}[lmap flavor $::env(VT_FLAVORS) { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
    filler_placement $fillers
    global_connect
    check_placement
}

# Results
# With no edit the routed files are copied, not written again, so that the final database is
# byte for byte the routed one. A copy keeps the time of its source, which make would take for
# an outdated target, so each copy is given the current time. After an edit the databases are
# written before extraction, which drops the router's patches.
if {$edited} {
    write_db $results/eco.odb
    write_db $results/final.odb
    write_def $results/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/final.spef
    read_spef $results/final.spef
} else {
    write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
    foreach {source target} {route.odb eco.odb route.odb final.odb route.spef final.spef route.def final.def} {
        file copy -force $results/$source $results/$target
        file mtime $results/$target [clock seconds]
    }
}

# After
set report [open $results/eco.rpt a]
if {$edited} {
    set after_router [router_violations $results/eco_drc.rpt]
    puts $report "after (final.odb, final.spef)"
    puts $report [join [timing_lines] \n]
    puts $report [limit_line [limit_counts]]
    puts $report [format "cells resized %d, cells inserted %d, cells removed %d, cells moved %d, nets rerouted %d" \
        $resized $inserted $removed $moved [llength [lsort -unique $rerouted]]]
} else {
    set after_router $before_router
    puts $report "Nothing to repair: every scene meets both margins, no limit is exceeded and no change was"
    puts $report "given. No cell was changed and nothing was routed again, so the final layout is the routed one."
    puts $report ""
    puts $report "after (final.odb, final.spef, the routed files unchanged)"
    puts $report [join $before_timing \n]
    puts $report [limit_line $before_limits]
    puts $report "cells resized 0, cells inserted 0, cells removed 0, cells moved 0, nets rerouted 0"
}
puts $report "router violations $after_router"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $results/eco.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/eco.rpt
if {$after_router} {
    error "ECO route left $after_router violations; see $results/eco_drc.rpt"
}
