# Agreement of the hand-off views with each other and with the RTL top, and their port timing against flat timing
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set facts_dir $::env(CHECK_FACTS_DIR)
set noise $::env(CHECK_NOISE_PS)
set pessimism $::env(CHECK_PESSIMISM_PS)
set failures 0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

proc facts {name} {
    set path $::facts_dir/$name.tcl
    if {![file exists $path]} {
        puts "check_views: FAIL no timing facts $path"
        exit 1
    }
    source $path
}

# Ports as {name {direction width}}, from bit or bus names
proc add_port {portsVar name direction} {
    upvar $portsVar ports
    set direction [string tolower $direction]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
        dict set ports $base [list $direction [expr {abs($high - $low) + 1}]]
    } elseif {[regexp {^(\w+)\[\d+\]$} $name -> base]} {
        set width [expr {[dict exists $ports $base] ? [lindex [dict get $ports $base] 1] + 1 : 1}]
        dict set ports $base [list $direction $width]
    } else {
        dict set ports $name [list $direction 1]
    }
}

proc compare_ports {view ports reference} {
    dict for {name shape} $reference {
        if {![dict exists $ports $name]} {
            fail "$view lacks port $name ($shape)"
        } elseif {[dict get $ports $name] ne $shape} {
            fail "$view has $name as [dict get $ports $name], the RTL as $shape"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $reference $name]} { fail "$view has port $name, which the RTL lacks" }
    }
    puts "check_views: $view: [dict size $ports] ports compared with the RTL top"
}

# RTL top and netlist, as the flat session read them
set flat_ss [facts flat_func_ss]
set rtl {}
dict for {name direction} [dict get $flat_ss rtl_ports] { add_port rtl $name $direction }
set netlist {}
dict for {name direction} [dict get $flat_ss netlist_ports] { add_port netlist $name $direction }
compare_ports netlist $netlist $rtl

# Abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff/noise_cut_met.lef
set master [[ord::get_db] findMaster noise_cut_met]
if {$master eq "NULL"} {
    puts "check_views: FAIL no macro noise_cut_met in $handoff/noise_cut_met.lef"
    exit 1
}
set abstract {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$mterm getSigType]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        if {$layers ne "M7"} { fail "supply pin $name is on [join $layers {, }], not on M7 alone" }
    } else {
        add_port abstract $name [$mterm getIoType]
    }
}
if {[dict keys $supplies] ne {VDD VSS} && [dict keys $supplies] ne {VSS VDD}} {
    fail "the abstract's supply pins are [dict keys $supplies], not VDD and VSS"
}
puts "check_views: abstract: supply pins [join [lsort [dict keys $supplies]] { and }] checked for M7"
compare_ports abstract $abstract $rtl

# Keep-out
# The share of the 30 x 30 um square at the south-east corner that each layer's obstructions cover,
# from a sweep over the x edges of the shapes. M1 to M4 must be blocked whole and M5 to M7 not.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set keepout_size [expr {round(30.0 * $dbu)}]
set keepout [list [expr {[$master getWidth] - $keepout_size}] 0 [$master getWidth] $keepout_size]
set shapes {}
foreach box [$master getObstructions] {
    lassign $keepout left bottom right top
    set x0 [expr {max([$box xMin], $left)}]
    set x1 [expr {min([$box xMax], $right)}]
    set y0 [expr {max([$box yMin], $bottom)}]
    set y1 [expr {min([$box yMax], $top)}]
    if {$x0 < $x1 && $y0 < $y1} { dict lappend shapes [[$box getTechLayer] getName] [list $x0 $y0 $x1 $y1] }
}
proc covered_share {rects keepout} {
    lassign $keepout left bottom right top
    set edges [lsort -integer -unique [concat $left $right {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
    set area 0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap rect $rects {
            if {[lindex $rect 0] > $x0 || [lindex $rect 2] < $x1} continue
            list [lindex $rect 1] [lindex $rect 3]
        }]]
        set reach $bottom
        foreach span $spans {
            lassign $span y0 y1
            if {$y1 > $reach} {
                set area [expr {$area + ($x1 - $x0) * ($y1 - max($y0, $reach))}]
                set reach $y1
            }
        }
    }
    expr {double($area) / (($right - $left) * ($top - $bottom))}
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set share [expr {[dict exists $shapes $layer] ? [covered_share [dict get $shapes $layer] $keepout] : 0.0}]
    set blocked [expr {$layer in {M1 M2 M3 M4}}]
    if {$blocked && $share < 1.0} {
        fail [format "the keep-out is only %.1f %% blocked on %s" [expr {100 * $share}] $layer]
    } elseif {!$blocked && $share >= 1.0} {
        fail "the keep-out is blocked whole on $layer, where the chip may route over it"
    }
    puts [format "check_views: abstract: keep-out %.1f %% blocked on %s" [expr {100 * $share}] $layer]
}

# Liberty views
# Every clock that times a port in flat timing of the view's mode must have a check (inputs) or
# a clock-to-output arc (outputs) from its clock port in each view, and each clock port its
# tree arcs.
foreach {mode corner} {func ss func ff shift ss shift ff} {
    set port_clocks [dict get [facts flat_${mode}_ss] port_clocks]
    set library noise_cut_met_${mode}_$corner
    read_liberty $handoff/$library.lib

    # Output transitions
    # The margins change delays and constraints only, so no transition table may go below 0.
    set file [open $handoff/$library.lib]
    set table ""
    set negative 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\w+)\(} $line -> group] && $group ne "values"} { set table $group }
        if {[string match *_transition $table] && [regexp {^\s*(values\()?"([^"]*)"} $line -> - numbers]} {
            foreach value [split $numbers ,] { if {$value < 0} { incr negative } }
        }
    }
    close $file
    if {$negative} { fail "$library.lib has $negative negative transition values" }
    set cell [[sta::find_liberty $library] find_liberty_cell noise_cut_met]
    if {$cell eq "NULL"} {
        fail "no cell noise_cut_met in $library.lib"
        continue
    }
    set liberty {}
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            lappend supplies [$port bus_name]
        } else {
            add_port liberty [$port bus_name] [sta::liberty_port_direction $port]
        }
    }
    $ports finish
    if {[lsort $supplies] ne {VDD VSS}} { fail "$library.lib has supply pins [lsort $supplies], not VDD and VSS" }
    compare_ports $library.lib $liberty $rtl

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL" || $to eq "NULL"} continue
        set role [$arc_set role]
        if {$role in {setup hold recovery removal "Reg Clk to Q"}} {
            dict lappend arcs [$to bus_name] [$from bus_name]
        }
    }
    set untimed {}
    dict for {port clocks} $port_clocks {
        if {![llength $clocks]} {
            lappend untimed $port
            continue
        }
        foreach clock $clocks {
            if {![dict exists $arcs $port] || $clock ni [dict get $arcs $port]} {
                fail "$library.lib has no check or clock-to-output arc of $port against $clock"
            }
        }
    }
    foreach clock {clk_core pclk} {
        set tree {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set to] ne "NULL" && [[$arc_set to] bus_name] eq $clock} { lappend tree [$arc_set role] }
        }
        foreach role {"min clock tree path" "max clock tree path"} {
            if {$role ni $tree} { fail "$library.lib gives $clock no $role" }
        }
    }
    puts "check_views: $library.lib: [expr {[dict size $port_clocks] - [llength $untimed]}] port bits with\
        their clocks' arcs, [llength $untimed] untimed in flat timing too ([join $untimed { }])"
}

# Port timing from the views against flat timing
# Each port bit, check and kind of path in each mode and corner. A view may read a bit worse than
# flat timing, by at most the pessimism stated for its group, but never better by more than the
# noise of the two timings.
proc port_group {name} {
    foreach {group pattern} {tower tower_* result result_* apb apb_* scan_en scan_en scan scan_*} {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

set groups {}
set optimistic 0
foreach {mode corner} {func ss func ff shift ss shift ff} {
    set flat [dict get [facts flat_${mode}_$corner] slack]
    set model [dict get [facts model_${mode}_$corner] slack]
    set where "$mode [string toupper $corner]"
    dict for {name checks} $flat {
        dict for {check kinds} $checks {
            dict for {kind flat_slack} $kinds {
                if {![dict exists $model $name $check $kind]} {
                    fail "$name has no $check path ($kind) in the $where view, as flat timing has"
                    continue
                }
                set model_slack [dict get $model $name $check $kind]
                set difference [expr {$model_slack - $flat_slack}]
                if {$difference > $noise && [incr optimistic] <= 10} {
                    fail [format "%s %s (%s) in %s: the view reads %+.1f ps better than flat timing, more than the %s ps of noise" \
                        $name $check $kind $where $difference $noise]
                }
                set key [list [port_group $name] $check $mode $corner]
                if {![dict exists $groups $key]} {
                    dict set groups $key [list $flat_slack $model_slack $difference $difference 0]
                }
                lassign [dict get $groups $key] worst_flat worst_model optimism pessimism_seen bits
                dict set groups $key [list [expr {min($worst_flat, $flat_slack)}] [expr {min($worst_model, $model_slack)}] \
                    [expr {max($optimism, $difference)}] [expr {min($pessimism_seen, $difference)}] [incr bits]]
            }
        }
    }
    dict for {name checks} $model {
        dict for {check kinds} $checks {
            dict for {kind model_slack} $kinds {
                if {![dict exists $flat $name $check $kind]} {
                    fail "the $where view times a $check path ($kind) of $name that flat timing does not"
                }
            }
        }
    }
}

if {$optimistic > 10} {
    fail "[expr {$optimistic - 10}] more port checks read better in a view than in flat timing"
}

puts [format "%-8s %-6s %-6s %-6s %5s %10s %10s %10s %10s" group check mode corner bits flat view optimism pessimism]
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key group check mode corner
    lassign [dict get $groups $key] worst_flat worst_model optimism pessimism_seen bits
    set worst_pessimism [expr {max(0.0, -$pessimism_seen)}]
    puts [format "%-8s %-6s %-6s %-6s %5d %10.1f %10.1f %+10.1f %10.1f" $group $check $mode [string toupper $corner] \
        $bits $worst_flat $worst_model $optimism $worst_pessimism]
    if {![dict exists $pessimism $group]} {
        fail "no pessimism is stated for the $group ports"
    } elseif {$worst_pessimism > [dict get $pessimism $group]} {
        fail [format "the %s view reads a %s bit of the %s ports %.1f ps worse than flat timing, more than the stated %s ps" \
            "$mode [string toupper $corner]" $check $group $worst_pessimism [dict get $pessimism $group]]
    }
}

if {$failures} {
    puts "check_views: $failures failures"
    exit 1
}
puts "check_views: pass"
