# Floorplan, keep-out, pin, macro, scan and layer targets of a placed or routed noise_cut_met
set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set netlist $::env(NETLIST)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [glob flow/*.tcl]}]

# A configuration with a committed outline is held to its figures, any other to the outline rule.
set outline_file $::env(FLOORPLAN_OUTLINE)
set committed [file exists $outline_file]
if {$committed} { source $outline_file }

set failures 0
set details 0

proc target {name passed figure} {
    global failures details
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { incr failures }
    if {$details > 5} { puts "      ... [expr {$details - 5}] more" }
    set details 0
    puts [format "%s %-20s %s" $verdict $name $figure]
}

# At most five lines of evidence before a target's verdict
proc detail {message} {
    global details
    if {[incr details] <= 5} { puts "      [string map {\\ {}} $message]" }
}

proc um {value} { format %.3f [expr {$value / 1000.0}] }

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc contains {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

proc rect {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc box {object} { rect [$object getBBox] }

# Synthesized area
# The outline rule starts from the netlist as synthesized, before taps, scan flops and
# repair buffers, so that netlist is linked on its own first and then cleared. A committed
# outline does not depend on it.
if {!$committed} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    suppress_message ORD 2011
    read_verilog $netlist
    link_design noise_cut_met

    set synth_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set synth_cells [llength [[ord::get_db_block] getInsts]]
    ord::clear
}

read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "the layout has [$block getDbUnitsPerMicron] units per micron, not 1000"
}
set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
puts "check_floorplan: $layout, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Outline
proc dbu {value} { expr {round($value * 1000)} }
proc box_text {box} { join [lmap value $box {um $value}] " " }
lassign $core core_x1 core_y1 core_x2 core_y2

if {$committed} {
    puts "check_floorplan: outline committed in $outline_file"
    foreach {name figure} [list die $die core $core] {
        set wanted [lmap value [dict get $outline $name] {dbu $value}]
        if {$figure ne $wanted} { detail "$name [box_text $figure] um, not the committed [box_text $wanted]" }
        target outline-$name [expr {$figure eq $wanted}] "$name [box_text $figure] um (committed [box_text $wanted])"
    }

    # Rows
    # The keep-out and the macros cut rows into pieces, so a row is counted by its height. The
    # widest piece spans the core.
    set row_ys {}
    set widest 0
    set strays 0
    foreach row [$block getRows] {
        lassign [box $row] x1 y1 x2 y2
        lappend row_ys $y1
        set widest [expr {max($widest, [$row getSiteCount])}]
        if {![contains $core [list $x1 $y1 $x2 $y2]]} {
            detail "row [$row getName] at [um $x1] [um $y1] leaves the core"
            incr strays
        }
    }
    set row_ys [lsort -integer -unique $row_ys]
    set rows [dict get $outline rows]
    set sites [dict get $outline sites]
    target outline-rows [expr {[llength $row_ys] == $rows && $widest == $sites && !$strays}] \
        "[llength $row_ys] rows of at most $widest sites in [llength [$block getRows]] pieces (committed $rows of $sites)"
} else {
    puts "check_floorplan: outline derived, $outline_file does not exist"
    set core_width [expr {($core_x2 - $core_x1) / 1000.0}]
    set core_height [expr {($core_y2 - $core_y1) / 1000.0}]
    set aspect [expr {$core_width / $core_height}]
    target outline-aspect [expr {$aspect >= 1.3 && $aspect <= 1.7}] \
        [format "core %.3f x %.3f um, aspect %.3f (1.3 to 1.7)" $core_width $core_height $aspect]

    set core_area [expr {$core_width * $core_height}]
    set rule_area [expr {$synth_area / 0.62 + 30.0 * 30.0}]
    set off [expr {100.0 * ($core_area / $rule_area - 1)}]
    target outline-area [expr {abs($off) <= 1.0}] \
        [format "core %.1f um2, %+.2f %% off the %.1f um2 of %d synthesized cells and macros (%.1f um2) at 62 %% plus the keep-out (1 %%)" \
            $core_area $off $rule_area $synth_cells $synth_area]
}

# Keep-out
# A committed keep-out must be blocked exactly, a derived one sits at the die's south-east corner.
if {$committed} {
    set keepout [lmap value [dict get $outline keepout] {dbu $value}]
} else {
    set keepout [list [expr {[lindex $die 2] - 30000}] [lindex $die 1] [lindex $die 2] [expr {[lindex $die 1] + 30000}]]
}
set keepout_layers {M1 M2 M3 M4}
set keepout_text [box_text $keepout]

set covered 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    if {$committed ? [box $blockage] eq $keepout : [contains [box $blockage] $keepout]} { set covered 1 }
}
set blockage_text [expr {$committed ? "exactly the committed $keepout_text" : $keepout_text}]
target keepout-blockage $covered "hard placement blockage over $blockage_text um"

set obstructed {}
foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[contains [box $obstruction] $keepout]} { lappend obstructed [[$bbox getTechLayer] getName] }
}
set unobstructed [lmap layer $keepout_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
foreach layer $unobstructed { detail "no routing obstruction on $layer covers the keep-out" }
target keepout-obstruct [expr {![llength $unobstructed]}] "obstructions on [lsort -unique $obstructed] ($keepout_layers)"

set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        detail "instance [$inst getName] is not placed"
        incr intruders
    } elseif {[overlaps [box $inst] $keepout]} {
        detail "instance [$inst getName] ([[$inst getMaster] getName]) overlaps the keep-out"
        incr intruders
    }
}
target keepout-cells [expr {!$intruders}] "$intruders instances in the keep-out or unplaced"

# Shapes by layer
# Wires, vias, supply shapes and pins are gathered once, for the keep-out and the chip's layers.
set chip_layers {M8 M9}
set chip_shapes {}
set keepout_shapes {}
proc shape {kind net layers rect} {
    global chip_layers chip_shapes keepout_layers keepout_shapes keepout
    foreach layer $layers {
        set where "$kind of $net on $layer at [um [lindex $rect 0]] [um [lindex $rect 1]]"
        if {$layer in $chip_layers} {
            lappend chip_shapes $where
        } elseif {$layer in $keepout_layers && [overlaps $rect $keepout]} {
            lappend keepout_shapes $where
        }
    }
}
proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
set wire_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $wire_shape]} {
            incr wire_shapes
            if {[$wire_shape isVia]} {
                set via [$wire_shape getTechVia]
                if {$via eq "NULL"} { set via [$wire_shape getVia] }
                set layers [via_layers $via]
            } else {
                set layers [[$wire_shape getTechLayer] getName]
            }
            shape "signal wire" [$net getName] $layers [rect $wire_shape]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layers [via_layers $via]
            } else {
                set layers [[$sbox getTechLayer] getName]
            }
            shape "supply shape" [$net getName] $layers [rect $sbox]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            shape "pin" [$bterm getName] [[$pin_box getTechLayer] getName] [rect $pin_box]
        }
    }
}
foreach message $keepout_shapes { detail "$message enters the keep-out" }
target keepout-wires [expr {![llength $keepout_shapes]}] "[llength $keepout_shapes] shapes on $keepout_layers in the keep-out, of $wire_shapes signal shapes"

# Pins
# A pin stands on the side whose die edge it touches, and on exactly one.
set pin_sides {
    west {clk_core core_reset_n tower_*} 132
    east {result_*} 89
    north {pclk presetn apb_* scan_*} 100
}
lassign $die die_x1 die_y1 die_x2 die_y2
set side_of [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        dict set side_of [$bterm getName] unplaced
        continue
    }
    lassign [box $bterm] x1 y1 x2 y2
    set touched {}
    if {$x1 <= $die_x1} { lappend touched west }
    if {$x2 >= $die_x2} { lappend touched east }
    if {$y1 <= $die_y1} { lappend touched south }
    if {$y2 >= $die_y2} { lappend touched north }
    dict set side_of [$bterm getName] [expr {[llength $touched] == 1 ? $touched : [llength $touched] ? "corner" : "inside"}]
}

set planned {}
foreach {side patterns expected} $pin_sides {
    set group {}
    foreach name [dict keys $side_of] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend group $name; break }
        }
    }
    lappend planned {*}$group
    set wrong 0
    foreach name [lsort -dictionary $group] {
        if {[dict get $side_of $name] ne $side} {
            detail "pin $name is on the [dict get $side_of $name] edge, not the $side edge"
            incr wrong
        }
    }
    target pins-$side [expr {!$wrong && [llength $group] == $expected}] \
        "[expr {[llength $group] - $wrong}] of [llength $group] pins of $patterns on the $side edge ($expected)"
}
set stray [lmap name [dict keys $side_of] { expr {$name in $planned ? [continue] : $name} }]
foreach name $stray { detail "pin $name has no side in the plan (on the [dict get $side_of $name] edge)" }
target pins-unplanned [expr {![llength $stray]}] "[llength $stray] pins outside the plan"

# Each pin's middle stands inside its committed region, on that region's edge.
if {$committed} {
    set region_pins [dict create west {clk_core core_reset_n tower_*} east {result_*} \
        north {pclk presetn apb_* scan_en {scan_in\[7\]} {scan_out\[7\]}}]
    for {set chain 0} {$chain < 7} {incr chain} {
        dict set region_pins chain$chain [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
    }
    set region_of [dict create]
    set outside 0
    dict for {region patterns} $region_pins {
        lassign [dict get $outline pins $region] edge from to
        set side [dict get {left west right east top north bottom south} $edge]
        foreach name [lsort -dictionary [dict keys $side_of]] {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set matched 1 }
            }
            if {!$matched} continue
            dict set region_of $name $region
            if {[dict get $side_of $name] ne $side} {
                detail "pin $name is on the [dict get $side_of $name] edge, not in $region ($edge $from to $to um)"
                incr outside
                continue
            }
            lassign [box [$block findBTerm $name]] x1 y1 x2 y2
            set middle [expr {$edge in {left right} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
            if {$middle < [dbu $from] || $middle > [dbu $to]} {
                detail "pin $name at [um $middle] um on the $side edge is outside $region ($edge $from to $to um)"
                incr outside
            }
        }
    }
    set unassigned [expr {[dict size $side_of] - [dict size $region_of]}]
    target pins-regions [expr {!$outside && !$unassigned}] \
        "[expr {[dict size $region_of] - $outside}] of [dict size $side_of] pins inside their committed regions, $unassigned in none"
}

# Macros
# Four face-to-face pairs. Macro A of a pair has its pins facing east into the channel and macro
# B its pins on the west. At L = 16 the pairs stand in one row under the core's top edge, as drawn
# (A mirrored MY, B R0), with the read outputs at the bottom. At L = 8 pairs 0 and 1 stand so in
# a north row, and pairs 2 and 3 under them in a south row on the core's bottom edge, flipped
# top to bottom (A R180, B MX) so that their read outputs face up into the band between the rows.
set lanes $::env(LANES)
proc row_of {pair} {
    expr {$::lanes == 8 && $pair >= 2 ? "south" : "north"}
}
set macros [dict create]
set misnamed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {^g_channel\\?\[(\d)\\?\]\.u_channel\.u_macro_([ab])\.u_macro$} $name -> pair side]} {
        detail "macro $name has no pair and buffer in its name"
        incr misnamed
        continue
    }
    if {[dict exists $macros $pair$side]} {
        detail "macros [dict get $macros $pair$side name] and $name both claim pair $pair buffer $side"
        incr misnamed
    }
    lassign [box $inst] x1 y1 x2 y2
    set pin_x {}
    set read_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box $iterm] px1 py1 px2 py2
        lappend pin_x [expr {($px1 + $px2) / 2}]
        if {[string match rd_out* [[$iterm getMTerm] getName]]} { lappend read_y [expr {($py1 + $py2) / 2}] }
    }
    set middle [expr {($x1 + $x2) / 2}]
    set facing [expr {[tcl::mathfunc::min {*}$pin_x] > $middle ? "east" : [tcl::mathfunc::max {*}$pin_x] < $middle ? "west" : "both ways"}]
    set height_middle [expr {($y1 + $y2) / 2}]
    set reads [expr {[tcl::mathfunc::min {*}$read_y] > $height_middle ? "top" : [tcl::mathfunc::max {*}$read_y] < $height_middle ? "bottom" : "both"}]
    dict set macros $pair$side [dict create name $name orient [$inst getOrient] facing $facing reads $reads box [list $x1 $y1 $x2 $y2]]
}
set expected_macros [concat {*}[lmap pair {0 1 2 3} { list ${pair}a ${pair}b }]]
set missing [lmap key $expected_macros { expr {[dict exists $macros $key] ? [continue] : $key} }]
foreach key $missing { detail "no macro for pair [string index $key 0] buffer [string index $key 1]" }
target macro-count [expr {[dict size $macros] == 8 && ![llength $missing] && !$misnamed}] "[dict size $macros] of 8 named macros"

if {$committed} {
    set places [dict get $outline macros]
    set misplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && ![dict exists $places [$inst getName]]} {
            detail "macro [$inst getName] has no committed place"
            incr misplaced
        }
    }
    dict for {name place} $places {
        lassign $place orient x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            detail "no macro $name in the layout"
            incr misplaced
            continue
        }
        lassign [box $inst] x1 y1
        if {[list [$inst getOrient] $x1 $y1] ne [list $orient [dbu $x] [dbu $y]]} {
            detail "macro $name is [$inst getOrient] at [um $x1] [um $y1], not $orient at $x $y as committed"
            incr misplaced
        }
    }
    target macro-places [expr {!$misplaced}] "[expr {[dict size $places] - $misplaced}] of [dict size $places] macros at their committed place and orientation"
}

set orientations {north,a {MY east bottom} north,b {R0 west bottom} south,a {R180 east top} south,b {MX west top}}
set misturned 0
dict for {key macro} $macros {
    set wanted [dict get $orientations [row_of [string index $key 0]],[string index $key 1]]
    if {[list [dict get $macro orient] [dict get $macro facing] [dict get $macro reads]] ne $wanted} {
        detail "macro [dict get $macro name] is [dict get $macro orient] with pins facing [dict get $macro facing] and reads at its [dict get $macro reads], not [lindex $wanted 0] facing [lindex $wanted 1] with reads at its [lindex $wanted 2]"
        incr misturned
    }
}
set planned_orientations [expr {$lanes == 8 ? "north row A MY, B R0, reads at the bottom; south row A R180, B MX, reads at the top" \
    : "A MY facing east, B R0 facing west, reads at the bottom"}]
target macro-orientation [expr {!$misturned}] "[expr {[dict size $macros] - $misturned}] of [dict size $macros] as planned ($planned_orientations)"

# Rows: the north row's tops under the core's top edge, the south row's bottoms on its bottom edge
foreach row [expr {$lanes == 8 ? {north south} : {north}}] {
    set members [lmap key [dict keys $macros] { expr {[row_of [string index $key 0]] eq $row ? $key : [continue]} }]
    if {![llength $members]} {
        target macro-row-$row 0 "no macro in the $row row"
        continue
    }
    set bottoms [lsort -unique [lmap key $members { lindex [dict get $macros $key box] 1 }]]
    set gaps [lmap key $members { expr {$row eq "north" ? ($core_y2 - [lindex [dict get $macros $key box] 3]) / 1000.0 \
        : ([lindex [dict get $macros $key box] 1] - $core_y1) / 1000.0} }]
    set gap_min [tcl::mathfunc::min {*}$gaps]
    set gap_max [tcl::mathfunc::max {*}$gaps]
    set edge [expr {$row eq "north" ? "tops %.3f to %.3f um under the core's top edge" : "bottoms %.3f to %.3f um over the core's bottom edge"}]
    target macro-row-$row [expr {[llength $bottoms] == 1 && $gap_min >= 0 && $gap_max <= 2.0}] \
        [format "[llength $members] macros, bottoms at %s um, $edge (0 to 2)" [join [lmap y $bottoms {um $y}] ", "] $gap_min $gap_max]
}

# Pairs: each east of the one before it in its row, and at L = 8 pair 2 under pair 0 and pair 3
# under pair 1
set previous_east [dict create]
foreach pair {0 1 2 3} {
    if {![dict exists $macros ${pair}a] || ![dict exists $macros ${pair}b]} {
        target macro-pair-$pair 0 "pair $pair is incomplete"
        continue
    }
    lassign [dict get $macros ${pair}a box] a_x1 - a_x2
    lassign [dict get $macros ${pair}b box] b_x1 - b_x2
    set channel [expr {($b_x1 - $a_x2) / 1000.0}]
    set row [row_of $pair]
    set ordered 1
    if {[dict exists $previous_east $row] && $a_x1 < [dict get $previous_east $row]} {
        detail "pair $pair is not east of the pair before it in the $row row"
        set ordered 0
    }
    dict set previous_east $row $b_x2
    if {$lanes == 8 && $pair >= 2 && [dict exists $macros [expr {$pair - 2}]a]} {
        set above [lindex [dict get $macros [expr {$pair - 2}]a box] 0]
        if {$above != $a_x1} {
            detail "pair $pair starts at [um $a_x1] um, not under pair [expr {$pair - 2}] at [um $above] um"
            set ordered 0
        }
    }
    target macro-pair-$pair [expr {$ordered && $channel >= 6.0 && $channel <= 10.0}] \
        [format "A at %s, B at %s um, channel %.3f um (6 to 10)" [um $a_x1] [um $b_x1] $channel]
}

# Scan chains
# Chains 0 to 6 hold the clk_core flops and chain 7 the pclk flops. Each runs from
# scan_in[k] through SI and QN of its flops to scan_out[k], with buffers and inverters
# allowed on every link.
proc master_of {inst} { [$inst getMaster] getName }
proc is_buffer {inst} { regexp {^(BUF|HB)\d*x|^(INV|CKINV)} [master_of $inst] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [master_of $inst] }
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc drivers {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found [list cell [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

# Loads reached through buffers and inverters, each as {kind owner pin inverted}
proc fanout {net} {
    set reached {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue [list $next [expr {$inverted ^ [is_inverter $inst]}]]
                    }
                }
            } else {
                lappend reached [list cell $inst [[$iterm getMTerm] getName] $inverted]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend reached [list port [$bterm getName] {} $inverted] }
        }
    }
    return $reached
}

# The clock port behind a clock pin, through buffers, inverters and clock gates,
# as {port reason gated}
proc clock_root {net} {
    set gated 0
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} { return {{} "an open clock input" 0} }
        set found [drivers $net]
        if {[llength $found] != 1} { return [list {} "net [$net getName] with [llength $found] drivers" 0] }
        lassign [lindex $found 0] kind owner
        if {$kind eq "port"} { return [list $owner {} $gated] }
        if {[string match ICG* [master_of $owner]]} {
            set gated 1
            set net [pin_net $owner CLK]
        } elseif {[is_buffer $owner]} {
            set net [input_net $owner]
        } else {
            return [list {} "[$owner getName] ([master_of $owner])" 0]
        }
    }
    return [list {} "a loop at [$net getName]" 0]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# A synchronizer's first stage samples on an ungated clock, and its D comes through
# buffers alone from a flop on another clock or from a reset port.
proc first_stage_source {flop} {
    lassign [clock_root [pin_net $flop CLK]] own_clock - gated
    if {$gated} { return {} }
    set net [pin_net $flop D]
    for {set step 0} {$step < 100} {incr step} {
        set found [drivers $net]
        if {[llength $found] != 1} { return {} }
        lassign [lindex $found 0] kind owner
        if {$kind eq "port"} {
            return [expr {$owner in {core_reset_n presetn} ? "port $owner" : {}}]
        }
        if {[is_register $owner]} {
            lassign [clock_root [pin_net $owner CLK]] clock reason
            return [expr {$clock eq $own_clock ? {} : "[$owner getName] on [expr {$clock ne {} ? $clock : $reason}]"}]
        }
        if {![is_buffer $owner]} { return {} }
        set net [input_net $owner]
    }
    return {}
}

set registers [lmap inst [$block getInsts] { expr {[is_register $inst] ? $inst : [continue]} }]
set scan_flops [lmap inst $registers {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" ? $inst : [continue]}
}]
foreach inst $registers {
    if {[$inst findITerm SI] eq "NULL"} { detail "flop [$inst getName] ([master_of $inst]) is not a scan flop" }
}
target scan-flops [expr {[llength $registers] && [llength $scan_flops] == [llength $registers]}] \
    "[llength $scan_flops] scan flops of [llength $registers] registers"

set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk_core" : "pclk"}]
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set members {}
    set complete 0
    set bterm [$block findBTerm $scan_in]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
        set flops {}
        set ports {}
        foreach load [fanout $net] {
            lassign $load kind owner pin
            if {$kind eq "cell" && $pin eq "SI"} { lappend flops $owner }
            if {$kind eq "port" && [string match scan_out* $owner]} { lappend ports $owner }
        }
        set last [expr {[llength $members] ? [[lindex $members end] getName] : $scan_in}]
        if {[llength $flops] + [llength $ports] > 1} {
            detail "$last forks to [llength $flops] flops and the ports $ports"
            break
        }
        if {[llength $flops]} {
            set flop [lindex $flops 0]
            if {[dict exists $chain_of $flop]} {
                detail "[$flop getName] is reached again (already in chain [dict get $chain_of $flop])"
                break
            }
            dict set chain_of $flop $chain
            lappend members $flop
            if {![string match SDFH* [master_of $flop]]} { detail "[$flop getName] is [master_of $flop], not an SDFH flop" }
            set net [pin_net $flop QN]
            continue
        }
        if {$ports eq [list $scan_out]} {
            set complete 1
        } elseif {[llength $ports]} {
            detail "$last reaches $ports instead of $scan_out"
        } else {
            detail "the chain breaks after $last: its output reaches neither a scan input nor $scan_out"
        }
        break
    }

    set wrong_clock 0
    set wrong_kind 0
    foreach flop $members {
        if {![string match SDFH* [master_of $flop]]} { incr wrong_kind }
        lassign [clock_root [pin_net $flop CLK]] root reason
        if {$root ne $clock} {
            detail "[$flop getName] is clocked by [expr {$root ne {} ? $root : $reason}], not $clock"
            incr wrong_clock
        }
    }
    set source [expr {[llength $members] ? [first_stage_source [lindex $members end]] : {}}]
    if {$source ne ""} { detail "the chain ends on a synchronizer's first stage (data from $source)" }
    set last [expr {[llength $members] ? [string map {\\ {}} [[lindex $members end] getName]] : "none"}]
    target chain-$chain [expr {$complete && [llength $members] && !$wrong_clock && !$wrong_kind && $source eq ""}] \
        "[llength $members] flops from $scan_in to $scan_out, [expr {[llength $members] - $wrong_clock}] on $clock, last $last"
}

set unchained 0
foreach inst $registers {
    if {![dict exists $chain_of $inst]} {
        detail "flop [$inst getName] is in no chain"
        incr unchained
    }
}
target scan-coverage [expr {!$unchained}] "[dict size $chain_of] of [llength $registers] registers in the chains"

set enabled [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
    foreach load [fanout [$scan_enable getNet]] {
        lassign $load kind owner pin inverted
        if {$kind eq "cell" && $pin eq "SE"} { dict set enabled $owner $inverted }
    }
}
set reached 0
foreach inst $scan_flops {
    if {![dict exists $enabled $inst]} {
        detail "scan_en does not reach SE of [$inst getName]"
    } elseif {[dict get $enabled $inst]} {
        detail "scan_en reaches SE of [$inst getName] inverted"
    } else {
        incr reached
    }
}
target scan-enable [expr {$reached == [llength $scan_flops]}] "scan_en reaches SE of $reached of [llength $scan_flops] scan flops"

# Routing layers
# Signals and clocks stay on M7 and below, in the flow's settings and in the database.
set top_settings 0
set bad_settings 0
foreach path $settings {
    set stream [open $path]
    set number 0
    foreach line [split [read $stream] \n] {
        incr number
        set code [lindex [split $line #] 0]
        set where "[file tail $path] line $number"
        foreach layer [regexp -all -inline {\mM[89]\M} $code] {
            detail "$where names $layer, which belongs to the chip"
            incr bad_settings
        }
        foreach {- option top} [regexp -all -inline {\-(signal|clock)\s+\{?\s*M\d+\s*-\s*M(\d+)} $code] {
            if {$option eq "signal"} { incr top_settings }
            if {$top > 7 || ($option eq "signal" && $top != 7)} {
                detail "$where sets the top $option layer to M$top, not M7"
                incr bad_settings
            }
        }
        foreach {- top} [regexp -all -inline {(?:-max_routing_layer|-top_routing_layer|MAX_ROUTING_LAYER\W*)\s*M(\d+)} $code] {
            incr top_settings
            if {$top != 7} {
                detail "$where sets the top routing layer to M$top, not M7"
                incr bad_settings
            }
        }
    }
    close $stream
}
target layers-settings [expr {$top_settings && !$bad_settings}] \
    "$top_settings top layer settings in [llength $settings] flow scripts, $bad_settings above M7"

set top_level [$block getMaxRoutingLayer]
set top_name [[$tech findRoutingLayer $top_level] getName]
target layers-database [expr {$top_name eq "M7"}] "top routing layer of the database $top_name (M7)"
foreach message $chip_shapes { detail $message }
target layers-chip [expr {![llength $chip_shapes]}] "[llength $chip_shapes] shapes on $chip_layers"

puts "check_floorplan: [expr {$failures ? "FAIL, $failures targets failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
