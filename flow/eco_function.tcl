# Functional ECO on the routed database of the frozen release
# The edits come from scripts/eco_cones.py. Cells of the frozen layout stay where they are: new
# cells go into free sites beside the cells they connect to, and only nets whose pins changed are
# routed again.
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

read_db $::env(ECO_START)
source $::env(ECO_EDITS)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database escapes the brackets of bus bits in instance and net names.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name what} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: $what $name of the patched netlist is not in the database"
    }
    return $inst
}

# Registers that the edits name
set added_names [lmap entry $eco_registers_added { lindex $entry 0 }]
foreach entry $eco_registers_changed {
    find_instance [lindex $entry 0] "register or clock gate"
}
foreach name $eco_registers_removed {
    find_instance $name "removed register"
}
foreach entry $eco_clock_neighbours {
    foreach mate [lindex $entry 1] { find_instance $mate "clock neighbour" }
}

# Fillers go, and come back after placement
remove_fillers
global_route -start_incremental

# New registers: the scan twin of the synthesized flop
set created {}
foreach entry $eco_registers_added {
    lassign $entry name master
    if {[string match ICG* $master]} {
        error "eco: the patch adds the clock gate $name, and this stage adds none"
    }
    if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavor]} {
        error "eco: added register $name is a $master, which has no scan twin"
    }
    set master SDF${edge}${drive}_ASAP7_75t_$flavor
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend created $inst
}

# Nets of the new logic
set new_nets [dict create]
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    }
    return [dict get $new_nets $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco_n_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Logic meets an input port only through its input buffer. A port that nothing read before the
# ECO gets one, placed at its pin.
set port_buffers {}
proc port_net {bterm} {
    global created port_buffers
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT"} { return $net }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[llength $loads]} { return $net }
    set name "input_eco_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    set output [new_net "${name}_Y"]
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    lappend port_buffers $buffer
    return $output
}

# A source names the net that drives an input: a new net, a register's output, an input port,
# or a net of the database that carries the same function.
proc source_net {source} {
    set block [ord::get_db_block]
    switch [lindex $source 0] {
        new { return [new_net [lindex $source 1]] }
        reg {
            return [output_net [find_instance [lindex $source 1] register] [lindex $source 2]]
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: port [lindex $source 1] not found" }
            return [port_net $bterm]
        }
        old {
            set name [lindex $source 1]
            foreach candidate [list [db_name $name] $name] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} { return $net }
            }
            error "eco: net $name of the database netlist is not in the database"
        }
    }
    error "eco: unknown source $source"
}

# New gates
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
    lappend created $inst
    foreach output $outputs {
        [$inst findITerm [lindex $output 0]] connect [new_net [lindex $output 1]]
    }
}
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [$block findInst [db_name $name]]
    foreach input $inputs {
        [$inst findITerm [lindex $input 0]] connect [source_net [lrange $input 1 end]]
    }
}

# Flavor
# The patched synthesis mapped the new gates without the wires and the loads they meet here,
# where they hang off registers that already drive the frozen logic, so every new gate takes its
# LVT twin, as repair would on a failing path.
set swapped_flavor 0
foreach inst $created {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG|BUF)} $master] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped_flavor
}

# Roots
# An output port keeps its output buffer, whose input moves to the new logic. Old nets that lose
# a load are kept for the sweep.
set loosened {}
foreach entry $eco_roots {
    lassign $entry kind name pin
    set source [lrange $entry 3 end]
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco: port $name has no driver" }
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm A]
            lappend loosened [$iterm getNet]
            $iterm disconnect
            $iterm connect [source_net $source]
        } else {
            $driver disconnect
            lappend loosened [$driver getNet]
            [$block findBTerm $name] disconnect
            [$block findBTerm $name] connect [source_net $source]
        }
        continue
    }
    if {$pin eq "CLK" && $name in $added_names} continue
    set iterm [[find_instance $name register] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend loosened [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [source_net $source]
}

# Sweep
# Gates whose outputs no longer drive anything go, back through their inputs.
proc is_sink_free {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}
set removed {}
set pending $loosened
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}] || ![is_sink_free $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAP|FILLER)} $master]} continue
    set outputs_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_sink_free [$iterm getNet]]} { set outputs_free 0 }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set output_nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend output_nets [$iterm getNet] }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach output $output_nets {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend pending {*}$inputs
}

# Places
# Each new cell starts at the mean of the placed cells it connects to; chains of new cells
# settle over a few rounds. The legalizer then moves only the new cells.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
foreach buffer $port_buffers { dict set placed [$buffer getName] 1 }
for {set round 0} {$round < 6} {incr round} {
    foreach inst $created {
        if {[lsearch -exact $port_buffers $inst] >= 0} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set mate [$other getInst]
                if {$mate eq $inst} continue
                if {[lsearch -exact $created $mate] >= 0 && ![dict exists $placed [$mate getName]]} continue
                lassign [center $mate] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $created {
    if {![dict exists $placed [$inst getName]]} { error "eco: no place found for [$inst getName]" }
}

# Clocks and scan chains of new flops
# A new flop takes the clock net of its nearest neighbour on the same clock, and goes into the
# scan chain just ahead of it.
set chained {}
foreach entry $eco_clock_neighbours {
    lassign $entry name mates
    set inst [$block findInst [db_name $name]]
    lassign [center $inst] x y
    set nearest ""
    foreach mate_name $mates {
        set mate [$block findInst [db_name $mate_name]]
        lassign [center $mate] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $mate
            set best $distance
        }
    }
    if {$nearest eq ""} { error "eco: new flop $name has no clock neighbour" }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_input [$nearest findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $chain_net
    $scan_input connect [output_net $inst QN]
    lappend chained "$name ahead of [$nearest getName]"
}

# Legalization of the new cells alone
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Wires of nets whose pins changed or moved are taken up before the incremental route.
set touched [dict create]
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net $loosened {
    if {![catch {$net getName}]} { dict set touched [$net getName] $net }
}
foreach entry $eco_roots {
    lassign $entry kind name pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/route_drc.rpt -verbose 1

# Fill
set fill_masters [concat {*}[lmap flavor $::env(VT_FLAVORS) { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fill_masters
global_connect
check_placement

write_db $results/route.odb
write_def $results/route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
set ::scan_paths_timed 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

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

# Record
set report [open $results/eco_function.rpt w]
puts $report "start database $::env(ECO_START)"
puts $report "cells added [llength $created]"
foreach inst $created {
    lassign [center $inst] x y
    puts $report [format "    %-60s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "cells removed [llength $removed]"
foreach line $removed { puts $report "    $line" }
puts $report "new gates swapped to LVT $swapped_flavor"
puts $report "scan chain insertions [llength $chained]"
foreach line $chained { puts $report "    $line" }
puts $report "nets rerouted [dict size $touched]"
close $report

set cells 0
set filler_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    if {[string match FILLER* $master]} {
        incr filler_count
        continue
    }
    incr cells
}
set report [open $results/route.rpt w]
puts $report "flow constraints (scan_en free), extracted parasitics, propagated clocks, after the functional ECO"
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report "router DRC violations $drc_count"
puts $report "standard cells $cells, $filler_count fillers"
close $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $created { $inst getName }]]] \
    -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/route.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap inst $created { $inst getName }]]] \
    -group_path_count 10 -digits 1 >> $results/route.rpt
if {$drc_count} {
    error "detailed route left $drc_count violations; see $results/route_drc.rpt"
}
