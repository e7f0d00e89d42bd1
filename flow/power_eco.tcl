# Power recovery on the routed database of release 1.4
# Cells get the RVT twin or a smaller drive where the slack allows it. Each step of a class is
# made in full, and every path that then misses a margin gets its changed cells back, round by
# round, until all six scenes meet. Nothing is inserted, moved or removed. A Vt twin has the
# same outline and pins, so its wires stay; a smaller drive has other pin shapes, and its nets
# are routed again.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries at the slow, fast and typical corners
define_corners slow fast typical
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {slow SS fast FF typical TT} {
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

# Modes, each with a scene for each corner. The sign-off command times TT as well, so this stage
# does too. scan_en is held as the sign-off command holds it, since no buffer is inserted here.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [dict get $corner_libraries slow]
define_scene shift_fast -mode shift -liberty [dict get $corner_libraries fast]
define_scene shift_typical -mode shift -liberty [dict get $corner_libraries typical]
set scenes {func slow slow func fast fast func typical typical shift slow shift_slow shift fast shift_fast
    shift typical shift_typical}

read_spef $results/route.spef
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# find as they are read. Changes to the clock tree move that mean, so they are read again after
# each step.
proc read_constraints {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift constraints/shift.sdc
}
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# The flow's extraction reads setup at SS about 4 ps below the sign-off command's, and hold at FF
# the same, except at the SRAM inputs, where it reads 4 ps better. The SRAMs' leaf buffers are
# therefore left as they are (see Classes). The margins leave room for the new wires of resized
# cells, and a class stands if every path keeps the smaller accepted margins.
set margins {setup 2.0 hold 3.0}
set accepted {setup 1.0 hold 2.0}
set max_rounds 40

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

proc limit_counts {} {
    list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc limit_line {counts} {
    format "max slew violations %d, max capacitance violations %d, max fanout violations %d" \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]
}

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

proc report_line {text} {
    set stream [open $::results/eco.rpt a]
    puts $stream $text
    close $stream
}

# Clock network
# The tree's buffers and the clock gates, and for each clock pin the cells that bring it the clock
set clock_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells $name 1
    }
}

proc clock_path {iterm} {
    set cells {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![dict exists $::clock_cells [$inst getName]]} break
        lappend cells [$inst getName]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    return $cells
}

proc clock_pin_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# The clock cells on the way to each SRAM. A later SRAM clock takes hold from the write data and
# address, where the flow's extraction reads hold better than the sign-off command's, so they stay.
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name [clock_path [clock_pin_of $inst]] { dict set macro_leaves $name 1 }
}
if {![dict size $macro_leaves]} { error "power eco: no clock cell found on the way to an SRAM" }

# Changes
# ::changed holds for each changed instance its changes in order, each as {class, master before}.
# A revert takes back the last of them.
set changed {}

# A swap to a narrower master moves a cell mirrored about its y axis by the difference in width,
# so every changed cell gets its lower left corner back and stays inside its old outline.
proc set_master {name master} {
    set inst [$::block findInst $name]
    set target [$::db findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} { error "power eco: no instance $name or master $master" }
    lassign [$inst getLocation] x y
    if {![$inst swapMaster $target]} { error "power eco: $name cannot take the master $master" }
    $inst setLocation $x $y
}

proc change {name master class} {
    set old [[[$::block findInst $name] getMaster] getName]
    if {$old eq $master} return
    dict lappend ::changed $name [list $class $old]
    set_master $name $master
}

proc revert {name} {
    set steps [dict get $::changed $name]
    set_master $name [lindex $steps end 1]
    if {[llength $steps] > 1} {
        dict set ::changed $name [lrange $steps 0 end-1]
    } else {
        dict unset ::changed $name
    }
}

proc change_class {name} { lindex [dict get $::changed $name] end 0 }
proc original_master {name} { lindex [dict get $::changed $name] 0 1 }

# Cells of a path that a revert may help: its data path, and the clock cells that lead to one of
# its registers but not to the other. Undoing a clock cell makes its branch earlier, which helps
# setup on the launching side and hold on the capturing side.
proc path_cells {path min_max} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
    }
    set sides {}
    foreach {side end} [list launch [get_property $path startpoint] capture [get_property $path endpoint]] {
        dict set sides $side {}
        if {[get_property $end is_port]} continue
        set inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
        if {$inst ne "NULL"} { dict set sides $side [clock_path [clock_pin_of $inst]] }
    }
    lassign [expr {$min_max eq "max" ? {launch capture} : {capture launch}}] own other
    foreach name [dict get $sides $own] {
        if {$name ni [dict get $sides $other]} { dict set cells $name 1 }
    }
    return [dict keys $cells]
}

# Cells of the fan-in cone of a path's endpoint, back to the registers and ports that start it
proc fanin_cone {path} {
    set cells {}
    foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells -levels 60] {
        dict set cells [get_full_name $cell] 1
    }
    return [dict keys $cells]
}

# Cells on the nets of a path, which load its drivers, and on the clock nets of its two registers,
# whose clock pins load the last clock buffers
proc path_neighbours {path} {
    set cells {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} continue
        set inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
        if {$inst eq "NULL"} continue
        set clock_pin [clock_pin_of $inst]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach iterm [[$clock_pin getNet] getITerms] { dict set cells [[$iterm getInst] getName] 1 }
    }
    return [dict keys $cells]
}

proc failing_paths {{margins {}}} {
    if {$margins eq ""} { set margins $::margins }
    set paths {}
    foreach {mode corner scene} $::scenes {
        foreach {min_max margin} [list max [dict get $margins setup] min [dict get $margins hold]] {
            foreach path [find_timing_paths -path_delay $min_max -scene $scene -slack_max $margin \
                    -group_path_count 400 -endpoint_path_count 1] {
                lappend paths [list $path $min_max]
            }
        }
    }
    return $paths
}

# Drivers of the nets whose pins break a slew or capacitance limit. The checks' own report is
# read, since it names the pins; a violating line that names no pin stops the stage.
proc limit_cells {} {
    set file $::results/power_eco_limits.rpt
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set cells {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} { error "power eco: no pin in the limit report line '$line'" }
        set net [get_nets -quiet -of_objects $pin]
        set drivers [expr {$net eq "" ? $pin : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        foreach driver $drivers { dict set cells [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    close $stream
    return [dict keys $cells]
}

proc limits_exceeded {} { expr {[tcl::mathop::+ {*}[dict values [limit_counts]]] > 0} }

# Settle
# Paths below a margin and nets over a limit get their changed cells of the class back: those on
# the path itself, else those loading its nets, else those of its endpoint's fan-in cone. A class
# that still misses the accepted margins after the last round is undone as a whole. Returns the
# count of reverted cells.
proc settle {class} {
    set reverted 0
    for {set round 0} {$round < $::max_rounds} {incr round} {
        set names {}
        set failing [failing_paths]
        foreach item $failing {
            lassign $item path min_max
            set found 0
            foreach candidates [list [path_cells $path $min_max] [path_neighbours $path] [fanin_cone $path]] {
                foreach name $candidates {
                    if {[dict exists $::changed $name] && [change_class $name] eq $class} {
                        dict set names $name 1
                        set found 1
                    }
                }
                if {$found} break
            }
            if {!$found} {
                puts "power eco: $class: [get_full_name [get_property $path endpoint]] at\
                    [format %.1f [get_property $path slack]] ps ($min_max) has no cell of the class on its path, its nets or its fan-in cone"
            }
        }
        if {[limits_exceeded]} {
            foreach name [limit_cells] {
                if {[dict exists $::changed $name]} { dict set names $name 1 }
            }
        }
        if {![dict size $names]} break
        puts "power eco: $class round $round: [llength $failing] failing paths, [dict size $names] cells changed back"
        foreach name [dict keys $names] { revert $name; incr reverted }
    }
    # The loop works to the margins, and a class stands if every path then keeps the smaller
    # accepted margins, since changes that were taken back also move their neighbours a little.
    if {[llength [failing_paths $::accepted]] || [limits_exceeded]} {
        puts "power eco: $class: margins still missed after $round rounds, so the class is undone"
        foreach name [dict keys $::changed] {
            if {[change_class $name] eq $class} { revert $name; incr reverted }
        }
        if {[llength [failing_paths $::accepted]] || [limits_exceeded]} {
            error "power eco: undoing the $class class did not restore the margins"
        }
    }
    return $reverted
}

# Worst setup slack of a cell's outputs over every scene
proc output_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
    set twin ${base}_ASAP7_75t_R
    if {[$::db findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# One drive down, among masters of the same function and flavor that the flow may use. BUFx6f and
# BUFx3 have a larger input capacitance than BUFx8 and BUFx4, so those two steps are left out.
set smaller {
    BUFx24 BUFx16f BUFx16f BUFx12f BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2
    SDFHx4 SDFHx1 SDFHx3 SDFHx1 SDFHx2 SDFHx1
}
proc smaller_drive {master} {
    if {![regexp {^([^_]+)_ASAP7_75t_(R|L)$} $master -> base flavor]} { return "" }
    if {![dict exists $::smaller $base]} { return "" }
    return [dict get $::smaller $base]_ASAP7_75t_$flavor
}

# Classes
# In order of the power that each gives for the slack that it takes, on release 1.4's full-load
# activity (run record Release 1.5). Data cells go in steps of falling slack, so that those with
# the most slack change first and later steps see their delays. POWER_CLASSES may name a subset
# in another order.
set classes {
    clock_leaf_drive {cells clock_leaf rule drive steps {{}}}
    clock_leaf_vt {cells clock_leaf rule vt steps {{}}}
    clock_trunk_vt {cells clock_trunk rule vt steps {{}}}
    data_vt {cells data rule vt steps {100.0 50.0 25.0}}
    flop_drive {cells flop rule drive steps {50.0}}
}
if {[info exists ::env(POWER_CLASSES)]} {
    set chosen {}
    foreach class $::env(POWER_CLASSES) {
        if {![dict exists $classes $class]} { error "power eco: no class $class" }
        dict set chosen $class [dict get $classes $class]
    }
    set classes $chosen
}

proc class_cells {kind} {
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
        if {[$inst isDoNotTouch]} continue
        set clock [dict exists $::clock_cells $name]
        switch $kind {
            clock_leaf { set take [expr {$clock && [string match clkbuf_leaf* $name] && ![dict exists $::macro_leaves $name]}] }
            clock_trunk { set take [expr {$clock && [string match clkbuf* $name] && ![string match clkbuf_leaf* $name]
                && ![dict exists $::macro_leaves $name]}] }
            data { set take [expr {!$clock}] }
            flop { set take [expr {!$clock && [string match SDFH* $master]}] }
        }
        if {$take} { lappend names $name }
    }
    return $names
}

# Before
set before_timing [timing_lines]
set before_limits [limit_counts]
set before_router [router_violations $results/route_drc.rpt]
foreach {mode corner scene} $scenes {
    if {[sta::worst_slack -max -scene $scene] < [dict get $margins setup] || [sta::worst_slack -min -scene $scene] < [dict get $margins hold]} {
        error "power eco: the routed database misses a margin in the $mode $corner scene before any change"
    }
}
if {[limits_exceeded]} { error "power eco: the routed database breaks a limit before any change" }

set report [open $results/eco.rpt w]
puts $report "Power recovery on release 1.4's routed database, flow constraints of both modes, extracted parasitics, propagated clocks"
puts $report "margins: setup [dict get $margins setup] ps, hold [dict get $margins hold] ps, accepted after a class: setup [dict get $accepted setup] ps, hold [dict get $accepted hold] ps"
puts $report "changes: [join [dict keys $classes] {, }]"
puts $report ""
puts $report "before (route.odb, route.spef)"
puts $report [join $before_timing \n]
puts $report [limit_line $before_limits]
puts $report "router violations $before_router"
puts $report ""
close $report

set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

dict for {class settings} $classes {
    set start [clock seconds]
    set names [class_cells [dict get $settings cells]]
    set tried 0
    set reverted 0
    foreach step [dict get $settings steps] {
        set label [string trimright "$class/$step" /]
        foreach name $names {
            if {[dict exists $changed $name] && [string match $class* [change_class $name]]} continue
            set master [get_property [get_cells $name] ref_name]
            set target [expr {[dict get $settings rule] eq "vt" ? [vt_twin $master] : [smaller_drive $master]}]
            if {$target eq ""} continue
            if {$step ne "" && [output_slack $name] < $step} continue
            change $name $target $label
            incr tried
        }
        incr reverted [settle $label]
        read_constraints
        incr reverted [settle $label]
    }
    set kept [llength [lmap name [dict keys $changed] {
        if {![llength [lsearch -all -glob [lmap step [dict get $changed $name] { lindex $step 0 }] $class*]]} continue
        set name
    }]]
    report_line [format "%-15s %6d cells changed, %6d changed back, %6d kept, %4d s" $class $tried $reverted $kept \
        [expr {[clock seconds] - $start}]]
    report_line "  [join [timing_lines] "\n  "]"
}
report_line ""

# Changes
set stream [open $results/power_eco_changes.tsv w]
puts $stream "instance\tfrom\tto\tclass"
foreach name [lsort [dict keys $changed]] {
    set classes_of [join [lmap step [dict get $changed $name] { lindex [split [lindex $step 0] /] 0 }] +]
    puts $stream "$name\t[original_master $name]\t[[[$block findInst $name] getMaster] getName]\t$classes_of"
}
close $stream

# Wires
# A Vt twin has the outline and pins of its master, so its nets keep their wires. A smaller
# drive keeps its origin inside the old outline, and every net at its pins is routed again.
set rerouted {}
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    set old [$db findMaster [original_master $name]]
    if {[$old getWidth] == [[$inst getMaster] getWidth] && [vt_twin [$old getName]] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/eco_drc.rpt -verbose 1]
if {[dict size $rerouted]} {
    if {[catch { detailed_route {*}$route_args } message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set retried 0
        foreach word [regexp -all -inline {\S+/\S+} $message] {
            set iterm [$block findITerm [string trim $word "',.()"]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set rerouted [$net getName] $net
            incr retried
        }
        if {!$retried} { error "detailed route: $message, and no pin of a net could be read from it" }
        detailed_route {*}$route_args
    }
} else {
    file copy -force $results/route_drc.rpt $results/eco_drc.rpt
}

# Fill
set fillers [concat {*}[lmap flavor $::env(VT_FLAVORS) { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fillers
global_connect
check_placement

# Cells against the start
set resized 0
set moved 0
set inserted 0
set new_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set new_names $name 1
    if {![dict exists $old_cells $name]} { incr inserted; continue }
    lassign [dict get $old_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
dict for {name state} $old_cells {
    if {![string match FILLER* [lindex $state 0]] && ![dict exists $new_names $name]} { incr removed }
}

# Results
write_db $results/eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

set after_router [router_violations $results/eco_drc.rpt]
set report [open $results/eco.rpt a]
puts $report "after (final.odb, final.spef)"
puts $report [join [timing_lines] \n]
puts $report [limit_line [limit_counts]]
puts $report [format "cells resized %d, cells inserted %d, cells removed %d, cells moved %d, nets rerouted %d" \
    $resized $inserted $removed $moved [dict size $rerouted]]
puts $report "router violations $after_router"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $results/eco.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/eco.rpt
if {$after_router} {
    error "power eco: routing left $after_router violations; see $results/eco_drc.rpt"
}
if {$moved || $inserted || $removed} {
    error "power eco: $moved cells moved, $inserted inserted and $removed removed; only resizing was planned"
}

# The new wires change the slack by a picosecond or two. After extraction every scene must keep
# positive setup slack and 1 ps of hold, or the stage fails.
foreach {mode corner scene} $scenes {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    if {$setup < 0.0 || $hold < 1.0} {
        error [format "power eco: after routing, %s %s has %.1f ps of setup and %.1f ps of hold" $mode $corner $setup $hold]
    }
}
