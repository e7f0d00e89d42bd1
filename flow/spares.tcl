# Spare cells for metal-only fixes, in fixed islands placed ahead of the design's cells
source flow/libraries.tcl
read_db $results/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Island contents
# Kinds in packing order. A tie cell goes in front of the cells whose inputs it drives.
set island_kinds {
    inv INVx2 3  buf BUFx2 3  nand2 NAND2x1 3  nor2 NOR2x1 3  and2 AND2x2 3  or2 OR2x2 3
    aoi21 AOI21x1 3  oai21 OAI21x1 3  xor2 XOR2x1 3  ao22 AO22x1 3  dff DFFHQNx1 2  icg ICGx1 1
}
set flavor _ASAP7_75t_R
set tie_master [$db findMaster TIELOx1$flavor]
set max_tie_pins 16
set reach 30.0

# A 40 x 28 um grid would give 20 islands, under 1% of the cells, so the lane band's grid is finer.
set pitch_x 32.0
set pitch_y 24.0

# Three rows of 84 sites hold an island and still fit in a pair's channel.
set island_sites 84

# Rows and free sites
set core_rows [$block getRows]
set site [[lindex $core_rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_origin [lindex [[lindex $core_rows 0] getOrigin] 0]

set row_segments [dict create]
foreach row $core_rows {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set obstacle [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend obstacles $obstacle
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract_interval {intervals x1 x2} {
    set result {}
    foreach interval $intervals {
        lassign $interval from to
        if {$x2 <= $from || $x1 >= $to} {
            lappend result $interval
            continue
        }
        if {$x1 > $from} { lappend result [list $from $x1] }
        if {$x2 < $to} { lappend result [list $x2 $to] }
    }
    return $result
}

proc intersect_intervals {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set from [expr {max([lindex $a 0], [lindex $b 0])}]
            set to [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$from < $to} { lappend result [list $from $to] }
        }
    }
    return $result
}

set free [dict create]
set row_orient [dict create]
dict for {y segments} $row_segments {
    set intervals {}
    foreach segment $segments {
        lappend intervals [lrange $segment 0 1]
        dict set row_orient $y [lindex $segment 2]
    }
    dict set free $y [lsort -integer -index 0 $intervals]
}
foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    dict for {y intervals} $free {
        if {$y + $row_height <= $y1 || $y >= $y2} continue
        dict set free $y [subtract_interval $intervals $x1 $x2]
    }
}

# Island layout
# Cells are packed west to east in rows of island_sites, one site apart for pin access.
proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}
proc add_to_layout {kind master} {
    upvar layout layout column column row row rows_used rows_used
    set width [expr {[$master getWidth] / $::site_width}]
    if {$column + $width > $::island_sites} {
        incr row
        set column 0
        set rows_used [expr {$row + 1}]
    }
    lappend layout [list $kind $master $column $row]
    incr column [expr {$width + 1}]
}

set layout {}
set column 0
set row 0
set rows_used 1
set tie_pins $max_tie_pins
if {$tie_master eq "NULL"} { error "no cell TIELOx1$flavor in the libraries" }
foreach {kind cell count} $island_kinds {
    set master [$db findMaster $cell$flavor]
    if {$master eq "NULL"} { error "no cell $cell$flavor in the libraries" }
    set pins [input_count $master]
    for {set n 1} {$n <= $count} {incr n} {
        if {$tie_pins + $pins > $max_tie_pins} {
            add_to_layout tielo $tie_master
            set tie_pins 0
        }
        add_to_layout $kind $master
        incr tie_pins $pins
    }
}
set island_width [tcl::mathfunc::max {*}[lmap entry $layout {
    expr {[lindex $entry 2] * $site_width + [[lindex $entry 1] getWidth]}
}]]
set island_height [expr {$rows_used * $row_height}]

# Nearest free box
# Candidate boxes start on a row and take rows_used rows, on the common site grid.
proc place_box {target_x target_y region} {
    lassign $region rx1 ry1 rx2 ry2
    set best {}
    set best_cost inf
    dict for {y intervals} $::free {
        if {$y < $ry1 || $y + $::island_height > $ry2} continue
        set common [list [list $rx1 $rx2]]
        for {set step 0} {$step < $::rows_used} {incr step} {
            set row_y [expr {$y + $step * $::row_height}]
            if {![dict exists $::free $row_y]} {
                set common {}
                break
            }
            set common [intersect_intervals $common [dict get $::free $row_y]]
        }
        set center_y [expr {$y + $::island_height / 2.0}]
        foreach interval $common {
            lassign $interval from to
            set lowest [expr {$::site_origin + int(ceil(($from - $::site_origin) / double($::site_width))) * $::site_width}]
            set highest [expr {$::site_origin + int(floor(($to - $::island_width - $::site_origin) / double($::site_width))) * $::site_width}]
            if {$highest < $lowest} continue
            set wanted [expr {$::site_origin + round(($target_x - $::island_width / 2.0 - $::site_origin) / double($::site_width)) * $::site_width}]
            set x [expr {min(max($wanted, $lowest), $highest)}]
            set cost [expr {hypot($x + $::island_width / 2.0 - $target_x, $center_y - $target_y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
    }
    return $best
}

# Regions
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { error "no macros in the block" }
set macro_y [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]

proc inside_blockage {x y} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Each target is a name, a point to place the island at and the region it must stay in.
set targets {}

# Lane band under the macro row
set band_width [expr {$core_x2 - $core_x1}]
set band_height [expr {$macro_y - $core_y1}]
set columns [expr {int(ceil($band_width / ($pitch_x * $dbu)))}]
set heights [expr {int(ceil($band_height / ($pitch_y * $dbu)))}]
if {$columns > 10 || $heights > 10} { error "a grid of $columns x $heights islands does not fit the names" }
set cell_width [expr {$band_width / double($columns)}]
set cell_height [expr {$band_height / double($heights)}]
set band_islands 0
for {set height 0} {$height < $heights} {incr height} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x1 + ($column + 0.5) * $cell_width}]
        set y [expr {$core_y1 + ($height + 0.5) * $cell_height}]
        if {[inside_blockage $x $y]} continue
        lappend targets b$height$column $x $y [list $core_x1 $core_y1 $core_x2 $macro_y]
        incr band_islands
    }
}

# Gaps of the macro row
# Every gap that holds rows gets an island at the middle of its rows: a pair's channel (c),
# or the strip between the row's end and the core edge (w, e). The gaps between pairs hold none.
set edges [list [list $core_x1 $core_x1]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
lappend edges [list $core_x2 $core_x2]
set channel 0
for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap_x1 [lindex $edges $index-1 1]
    set gap_x2 [lindex $edges $index 0]
    set box {}
    dict for {y segments} $row_segments {
        if {$y < $macro_y} continue
        foreach segment $segments {
            lassign $segment x1 x2
            if {$x1 < $gap_x1 || $x2 > $gap_x2} continue
            if {![llength $box]} { set box [list $x1 $y $x2 [expr {$y + $row_height}]] }
            set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y)}] \
                [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y + $row_height)}]]
        }
    }
    if {![llength $box]} continue
    if {$index == 1} {
        set name w0
    } elseif {$index == [llength $edges] - 1} {
        set name e0
    } else {
        set name c$channel
        incr channel
    }
    lassign $box x1 y1 x2 y2
    lappend targets $name [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $box
}

# Islands
# Input pins go to the tie cell in front of them, in packing order.
set islands {}
set spare_count 0
foreach {island target_x target_y region} $targets {
    set place [place_box $target_x $target_y $region]
    if {![llength $place]} { error "no free place for island $island near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] um" }
    lassign $place island_x island_y
    set numbers [dict create]
    set members {}
    set tie_nets {}
    foreach entry $layout {
        lassign $entry kind master column row
        dict incr numbers $kind
        set n [dict get $numbers $kind]
        set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$n]
        set y [expr {$island_y + $row * $row_height}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {$island_x + $column * $site_width}] $y
        $inst setPlacementStatus FIRM
        lappend members $inst
        if {$kind eq "tielo"} {
            set tie_net [odb::dbNet_create $block spare_${island}_low_$n]
            lappend tie_nets $tie_net
            [$inst findITerm L] connect $tie_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
    }

    # A dont_touch cell refuses new connections, so the marks come last. The flops stay free,
    # since the clock tree builder stops at a dont_touch flop.
    foreach object [concat $members $tie_nets] {
        if {![string match *_dff_* [$object getName]]} { $object setDoNotTouch 1 }
    }
    incr spare_count [llength $members]
    set box_x2 [expr {$island_x + $island_width}]
    set box_y2 [expr {$island_y + $island_height}]
    lappend islands $island [list $island_x $island_y $box_x2 $box_y2]
    foreach row [dict keys $free] {
        if {$row < $island_y || $row >= $box_y2} continue
        dict set free $row [subtract_interval [dict get $free $row] $island_x $box_x2]
    }
}
global_connect

# Reach
# Distances run along the wires, x plus y, as a metal fix would. Every row is sampled every
# fifth site. The distance changes by at most one um per um along a row, so half the step added
# to the sampled worst bounds every site.
set step [expr {5 * $site_width}]
set worst 0.0
set worst_at {}
dict for {y segments} $row_segments {
    set center_y [expr {$y + $row_height / 2.0}]
    set nearby {}
    foreach {island box} $islands {
        lassign $box x1 y1 x2 y2
        set dy [expr {max(0, $y1 - $center_y, $center_y - $y2)}]
        if {$dy <= ($reach + 10.0) * $dbu} { lappend nearby [list $x1 $x2 [expr {double($dy)}]] }
    }
    foreach segment $segments {
        lassign $segment from to
        set x [expr {$from + $site_width / 2.0}]
        set last [expr {$to - $site_width / 2.0}]
        while {1} {
            set nearest inf
            foreach box $nearby {
                lassign $box x1 x2 dy
                set dx [expr {max(0, $x1 - $x, $x - $x2)}]
                set nearest [expr {min($nearest, $dx + $dy)}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $center_y]
            }
            if {$x >= $last} break
            set x [expr {min($x + $step, $last)}]
        }
    }
}
set worst_um [expr {$worst / $dbu + $step / 2.0 / $dbu}]
set worst_x [expr {[lindex $worst_at 0] / double($dbu)}]
set worst_y [expr {[lindex $worst_at 1] / double($dbu)}]
if {$worst_um > $reach} {
    set distance [expr {$worst == Inf ? "over [expr {$reach + 10.0}]" : [format %.1f $worst_um]}]
    error [format "a site at %.2f %.2f um is %s um from the nearest island, over %.0f um" $worst_x $worst_y $distance $reach]
}

# Results
write_db $results/spares.odb

set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr standard_cells
}
set island_count [expr {[llength $islands] / 2}]
set share [expr {100.0 * $spare_count / $standard_cells}]
puts [format "spares: %d islands, %d cells (%.2f %% of %d standard cells), worst site %.1f um from an island" \
    $island_count $spare_count $share $standard_cells $worst_um]

set report [open $results/spares.rpt w]
puts $report [format "islands                 %d, %d in the lane band (a grid of %d x %d, less %d in a blockage)\
    and %d in the gaps of the macro row" $island_count $band_islands $columns $heights \
    [expr {$columns * $heights - $band_islands}] [expr {$island_count - $band_islands}]]
puts $report [format "lane band grid          %.3f x %.3f um" [expr {$cell_width / $dbu}] [expr {$cell_height / $dbu}]]
puts $report [format "cells per island        %d in %d rows (%.3f x %.3f um)" [llength $layout] \
    $rows_used [expr {$island_width / double($dbu)}] [expr {$island_height / double($dbu)}]]
puts $report [format "spare cells             %d" $spare_count]
puts $report [format "standard cells          %d with the spares, taps left out" $standard_cells]
puts $report [format "spare share             %.2f %%" $share]
puts $report [format "worst site distance     %.1f um at %.2f %.2f um (limit %.0f um)" $worst_um $worst_x $worst_y $reach]
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s" island x1 y1 x2 y2]
foreach {island box} $islands {
    puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $island {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
close $report
