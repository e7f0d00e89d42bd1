# Spare cells of a layout: islands, share, reach, tie-offs, scan and clock nets, fixed places
set island_kinds {
    inv INVx2 3  buf BUFx2 3  nand2 NAND2x1 3  nor2 NOR2x1 3  and2 AND2x2 3  or2 OR2x2 3
    aoi21 AOI21x1 3  oai21 OAI21x1 3  xor2 XOR2x1 3  ao22 AO22x1 3  dff DFFHQNx1 2  icg ICGx1 1
}
set flavor _ASAP7_75t_R
set tie_cell TIELOx1
set max_tie_pins 16
set share_limits {1.0 2.0}
set reach 30.0

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc physical_only {master} {
    expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Spares by island
set spares [dict create]
set islands [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    incr standard_cells
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([^_]+)_([^_]+)_([0-9]+)$} $name -> island kind]} {
        fail "spare $name: name is not spare_<island>_<kind>_<n>"
        continue
    }
    dict set spares $name [list $inst $island $kind]
    dict lappend islands $island $inst
}
set spare_count [dict size $spares]
if {!$spare_count} {
    puts "FAIL no spare cells (spare_*) in $::env(LAYOUT)"
    exit 1
}

# Kinds and counts
set expected [dict create]
foreach {kind cell count} $island_kinds {
    dict set expected $kind [list $cell$flavor $count]
}
dict set expected tielo [list $tie_cell$flavor 0]
dict for {island members} $islands {
    set counts [dict create]
    foreach inst $members {
        set kind [lindex [dict get $spares [$inst getName]] 2]
        set master [[$inst getMaster] getName]
        dict incr counts $kind
        if {![dict exists $expected $kind]} {
            fail "spare [$inst getName]: unknown kind $kind"
        } elseif {$master ne [lindex [dict get $expected $kind] 0]} {
            fail "spare [$inst getName] is $master, not [lindex [dict get $expected $kind] 0]"
        }
    }
    foreach {kind cell count} $island_kinds {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} { fail "island $island holds $found $kind, not $count" }
    }
    if {![dict exists $counts tielo]} { fail "island $island holds no tie cell" }
}

# Share
# Spares are counted among the standard cells, as every other check counts them.
set share [expr {100.0 * $spare_count / $standard_cells}]
lassign $share_limits share_low share_high
if {$share < $share_low || $share > $share_high} {
    fail [format "spares are %.2f %% of %d standard cells, outside %.1f %% to %.1f %%" \
        $share $standard_cells $share_low $share_high]
}

# Reach
set boxes {}
dict for {island members} $islands {
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach inst $members {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    lappend boxes [list $island $x1 $y1 $x2 $y2]
}

proc measure_reach {block boxes limit} {
    set worst -1.0
    set worst_cell {}
    set over 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [physical_only [$inst getMaster]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest inf
        set nearest_island {}
        foreach island_box $boxes {
            lassign $island_box island x1 y1 x2 y2
            set dx [expr {max(0, $x1 - $x, $x - $x2)}]
            set dy [expr {max(0, $y1 - $y, $y - $y2)}]
            set distance [expr {$dx + $dy}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_island $island
            }
        }
        if {$nearest > $limit} { incr over }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [list [$inst getName] $x $y $nearest_island]
        }
    }
    list $worst $worst_cell $over $unplaced
}
# Distances run along the wires, x plus y, as a metal fix would.
lassign [measure_reach $block $boxes [expr {$reach * $dbu}]] worst worst_cell over unplaced
set worst_um [expr {max(0.0, $worst) / $dbu}]
if {[llength $worst_cell]} {
    lassign $worst_cell worst_name worst_x worst_y worst_island
    set worst_text [format "%.1f um (%s at %.2f %.2f um, nearest island %s)" $worst_um $worst_name \
        [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] $worst_island]
} else {
    set worst_text "not measured"
}
if {$unplaced} {
    fail "$unplaced standard cells are unplaced, so their distance to an island is unknown"
}
if {$over} {
    fail "$over standard cells are over $reach um from every island, the worst $worst_text"
}
if {![llength $worst_cell]} {
    fail "no placed standard cell to measure the islands' reach on"
}

# Clock, scan chain and scan enable nets of the design
# The clock network runs from the clock ports and every net marked CLOCK through the design's
# buffers, inverters and clock gates.
set clock_nets [dict create]
set queue {}
foreach port {clk_core pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port in the layout"
        continue
    }
    if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $spares [$inst getName]]} continue
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

set scan_enable_nets [dict create]
set chain_nets [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
    dict set scan_enable_nets [[$scan_enable getNet] getName] 1
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set chain_nets [[$bterm getNet] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|ICG)} $master]} continue
    foreach {pin nets} {SE scan_enable_nets SI chain_nets} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set $nets [[$iterm getNet] getName] 1 }
    }
}

# Spares that a metal-only ECO used
# SPARES_USED names the ECO's table of them. Each must hold exactly the connections that the table
# gives, with every output driving a load, and every spare that it leaves out must still be tied
# and open as placed.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set stream [open $::env(SPARES_USED)]
    if {[gets $stream header] < 0 || $header ne "name,island,master,function,drives,inputs"} {
        fail "$::env(SPARES_USED): header is not name,island,master,function,drives,inputs"
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "$::env(SPARES_USED): line not understood: $line"
            continue
        }
        lassign $fields name island master function drives inputs
        if {[dict exists $used $name]} { fail "$::env(SPARES_USED): $name is listed twice" }
        dict set used $name [list $island $master $function [concat $drives $inputs]]
    }
    close $stream
    if {![dict size $used]} { fail "$::env(SPARES_USED) lists no spare" }
}
dict for {name entry} $used {
    lassign $entry island master function pins
    if {![dict exists $spares $name]} {
        fail "used spare $name is not a spare cell of the layout"
        continue
    }
    set inst [lindex [dict get $spares $name] 0]
    if {$island ne [lindex [dict get $spares $name] 1]} { fail "used spare $name is listed in island $island" }
    if {$master ne [[$inst getMaster] getName]} { fail "used spare $name is listed as $master, not [[$inst getMaster] getName]" }
    set listed [dict create]
    foreach pin $pins {
        if {![regexp {^([A-Za-z0-9]+)=(.+)$} $pin -> pin_name net_name]} {
            fail "used spare $name: pin entry $pin not understood"
            continue
        }
        dict set listed $pin_name $net_name
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "open" : [$net getName]}]
        if {![dict exists $listed $pin_name]} {
            fail "used spare $name/$pin_name is on $actual, which the table does not list"
            continue
        }
        if {$actual ne [dict get $listed $pin_name]} {
            fail "used spare $name/$pin_name is on $actual, not [dict get $listed $pin_name] as the table says"
        }
        dict unset listed $pin_name
        if {$net eq "NULL"} continue
        if {[string match spare_*_low_* $actual]} { fail "used spare $name/$pin_name is still on the tie net $actual" }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            fail "used spare $name drives $actual, which has no load"
        }
    }
    foreach pin_name [dict keys $listed] { fail "used spare $name has no pin $pin_name, which the table lists" }
}

# Pins of each spare
set tie_loads [dict create]
dict for {name entry} $spares {
    lassign $entry inst island kind
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] || [$inst findITerm SI] ne "NULL"} {
        fail "spare $name is a scan flop ($master)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare $name is [$inst getPlacementStatus], not FIXED"
    }
    if {[dict exists $used $name]} continue
    # The flops stay free, since the clock tree builder stops at a dont_touch flop.
    if {$kind ne "dff" && ![$inst isDoNotTouch]} { fail "spare $name is not dont_touch" }

    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set net_name [$net getName]
            if {[dict exists $clock_nets $net_name]} { fail "spare pin $pin is on clock net $net_name" }
            if {[dict exists $scan_enable_nets $net_name]} { fail "spare pin $pin is on scan_en net $net_name" }
            if {[dict exists $chain_nets $net_name]} { fail "spare pin $pin is on scan chain net $net_name" }
        }

        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$kind eq "tielo"} {
                dict set tie_loads $name [list $net [expr {[llength [$net getITerms]] - 1}]]
            } elseif {$others} {
                fail "spare output $pin connects to net [$net getName] with $others other pins"
            }
            continue
        }

        if {$net eq "NULL"} {
            fail "spare input $pin is unconnected"
            continue
        }
        set drivers {}
        set strangers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [[$other getInst] getName]
            } elseif {![dict exists $spares [[$other getInst] getName]]} {
                lappend strangers [[$other getInst] getName]
            }
        }
        set tie_driver [expr {[llength $drivers] == 1 && [dict exists $spares [lindex $drivers 0]] &&
            [lindex [dict get $spares [lindex $drivers 0]] 2] eq "tielo"}]
        if {!$tie_driver || [llength $strangers] || [llength [$net getBTerms]]} {
            fail "spare input $pin is on net [$net getName], not a spare tie net\
                (drivers: [expr {[llength $drivers] ? [join [lsort $drivers] {, }] : "none"}]; other pins: [llength $strangers] of the design, [llength [$net getBTerms]] ports)"
        }
    }
}

# Tie cells
set most_tie_pins 0
dict for {name load} $tie_loads {
    lassign $load net pins
    set most_tie_pins [expr {max($most_tie_pins, $pins)}]
    if {$pins > $max_tie_pins} { fail "tie cell $name drives $pins pins, over $max_tie_pins" }
    if {![$net isDoNotTouch]} { fail "tie net [$net getName] is not dont_touch" }
}

# Table
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
    set table [open $::env(SPARE_TABLE) w]
    puts $table "name,master,x_um,y_um,island[expr {[dict size $used] ? ",use" : ""}]"
    foreach name [lsort [dict keys $spares]] {
        lassign [dict get $spares $name] inst island
        lassign [$inst getLocation] x y
        set use [expr {![dict size $used] ? "" : [dict exists $used $name] ? ",used: [lindex [dict get $used $name] 2]" : ",free"}]
        puts $table [format "%s,%s,%.3f,%.3f,%s%s" $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $island $use]
    }
    close $table
}

puts "design nets traced: [dict size $clock_nets] clock, [dict size $scan_enable_nets] scan enable, [dict size $chain_nets] scan chain"
puts [format "%d islands, %d spare cells, %.2f %% of %d standard cells (spares counted, taps, fill, decap and macros not)" \
    [dict size $islands] $spare_count $share $standard_cells]
puts "worst distance of a standard cell to an island: $worst_text"
puts "most pins on a tie cell: $most_tie_pins (limit $max_tie_pins)"
if {[dict size $used]} {
    set free [dict create]
    dict for {name entry} $spares {
        if {![dict exists $used $name]} { dict incr free [lindex $entry 2] }
    }
    puts "used by the metal-only ECO: [dict size $used] spares, as its table lists them; free by kind:\
        [join [lmap kind [lsort [dict keys $free]] { string cat $kind " " [dict get $free $kind] }] {, }]"
}
if {$failures} {
    puts "check_spares: $failures faults"
    exit 1
}
puts [format "check_spares: PASS %d islands, %d spares (%.2f %%), worst cell %.1f um from an island, ties at most %d pins" \
    [dict size $islands] $spare_count $share $worst_um $most_tie_pins]
