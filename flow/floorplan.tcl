# Floorplan of noise_cut_met: outline, macro row, pins, keep-out and taps
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $results/synth.v
link_design noise_cut_met

set ::scan_paths_timed 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# A released configuration keeps the outline committed for it, so that a change in synthesis
# cannot move its die. Any other configuration derives one from its synthesized area.
set outline_file $::env(FLOORPLAN_OUTLINE)
if {[file exists $outline_file]} {
    source $outline_file
    set outline_source "committed in $outline_file"
} else {
    set outline_source "derived from the synthesized area at 62 % utilization and 1.5:1"

    # The core holds the synthesized cells and the macros at 62% utilization, plus the keep-out,
    # at 1.5:1. The row count is chosen so that the core's top edge, where the macros stand,
    # falls on the M4 track grid (0.048 um), which puts the macro pins on tracks.
    set utilization 0.62
    set aspect 1.5
    set keepout_size 30.0
    set site_width 0.054
    set row_height 0.27
    set margin_rows 4
    set margin [expr {$margin_rows * $row_height}]

    set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_size * $keepout_size}]
    set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
    while {($rows + $margin_rows) % 8 != 0} { incr rows }
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]

    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set core_left $margin
    set core_right [expr {$margin + $core_width}]
    set core_top [expr {$margin + $core_height}]
    dict set outline die [list 0 0 $die_width $die_height]
    dict set outline core [list $margin $margin $core_right $core_top]
    dict set outline rows $rows
    dict set outline sites $sites

    # Four face-to-face pairs along the north edge, pair m above lane group m. Macro A of a pair
    # (buffer 0) is mirrored so that its pins face east into the channel, macro B (buffer 1) keeps
    # its pins on the west. The pair and buffer come from the instance names of the RTL.
    set macro_width 16.72
    set macro_height 42.0
    set channel 8.0
    set pair_gap 2.16
    set pair_width [expr {2 * $macro_width + $channel}]
    set macro_y [expr {$core_top - $macro_height}]

    set pair_count 0
    foreach inst $macros {
        set name [$inst getName]
        if {![regexp {g_channel\\?\[(\d+)\\?\].*u_macro_([ab])} $name -> pair side]} {
            error "macro $name: no pair and buffer in its name"
        }
        set pair_left [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
        if {$side eq "a"} {
            dict set outline macros $name [list MY $pair_left $macro_y]
        } else {
            dict set outline macros $name [list R0 [expr {$pair_left + $macro_width + $channel}] $macro_y]
        }
        set pair_count [expr {max($pair_count, $pair + 1)}]
    }
    set macro_row_end [expr {$core_left + $pair_count * $pair_width + ($pair_count - 1) * $pair_gap}]
    if {$macro_row_end > $core_right - 10.0} {
        error "the macro row ($macro_row_end um) does not leave room at the north-east of a core of $core_width um"
    }

    # A 30 um square at the south-east corner of the block
    dict set outline keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]

    # Towers and the core clock and reset on the west edge below the macros, the result on the
    # east edge above the keep-out, APB and pclk at the north-east. Each scan chain's ports sit
    # on the north edge above the part of the core that the chain covers. The gap east of the
    # macro row is narrow, so the APB pins may also stand over the last macro, where they reach
    # the logic on M5 and above.
    dict set outline pins west [list left [expr {$margin + 2.0}] [expr {$macro_y - 2.0}]]
    dict set outline pins east [list right [expr {$keepout_size + 2.0}] [expr {$die_height - 2.0}]]
    dict set outline pins north [list top [expr {$macro_row_end - $macro_width}] [expr {$die_width - 2.0}]]
    set chain_width [expr {$core_width / 7.0}]
    for {set chain 0} {$chain < 7} {incr chain} {
        dict set outline pins chain$chain [list top [expr {$core_left + $chain * $chain_width + 1.0}] \
            [expr {$core_left + ($chain + 1) * $chain_width - 1.0}]]
    }
}

initialize_floorplan -site asap7sc7p5t -die_area [dict get $outline die] -core_area [dict get $outline core]
source $platform/openRoad/make_tracks.tcl

set core_rows [$block getRows]
set rows [llength $core_rows]
set sites [[lindex $core_rows 0] getSiteCount]
if {$rows != [dict get $outline rows] || $sites != [dict get $outline sites]} {
    error "the core holds $rows rows of $sites sites, not the outline's [dict get $outline rows] of [dict get $outline sites]"
}
lassign [dict get $outline die] die_left die_bottom die_right die_top
lassign [dict get $outline core] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Macro row
set macro_places [dict get $outline macros]
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $macro_places $name]} {
        error "macro $name has no place in the outline"
    }
    lassign [dict get $macro_places $name] orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
if {[dict size $macro_places] != [llength $macros]} {
    error "the outline places [dict size $macro_places] macros, the netlist has [llength $macros]"
}
set macro_row_end [tcl::mathfunc::max {*}[lmap inst $macros { expr {[[$inst getBBox] xMax] / double($dbu)} }]]
set macro_y [tcl::mathfunc::min {*}[lmap inst $macros { expr {[[$inst getBBox] yMin] / double($dbu)} }]]

# Keep-out
# No cells, no rows (so no rails) and no wires on M1 to M4
set keepout [lmap value [dict get $outline keepout] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

foreach row $core_rows {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} continue
    set site [$row getSite]
    set kept_sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
    set row_name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $site {*}$origin $orient HORIZONTAL $kept_sites [$site getWidth]
}

# Taps
# Rows stop 1 um short of the macros. Every row piece, also in the channels between the
# macros of a pair, starts and ends with a tap.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.08 -halo_width_y 1.08

# Pins
proc pin_region {name} {
    lassign [dict get $::outline pins $name] edge from to
    return $edge:$from-$to
}
set west_inputs [concat clk_core core_reset_n tower_valid tower_start \
    [lmap bit [get_ports tower_data*] {get_name $bit}]]
set east_outputs [concat result_valid [lmap bit [get_ports result_data*] {get_name $bit}]]
set north_apb [lmap port [get_ports {pclk presetn apb_*}] {get_name $port}]
set_io_pin_constraint -pin_names $west_inputs -region [pin_region west]
set_io_pin_constraint -pin_names $east_outputs -region [pin_region east]
set_io_pin_constraint -pin_names [concat $north_apb scan_en {scan_in[7]} {scan_out[7]}] -region [pin_region north]
for {set chain 0} {$chain < 7} {incr chain} {
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region [pin_region chain$chain]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Results
write_db $results/floorplan.odb
write_def $results/floorplan.def

lassign [dict get $outline keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]
set report [open $results/floorplan.rpt w]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2 (%d macros)" $macro_area [llength $macros]]
puts $report [format "outline                 %s" $outline_source]
puts $report [format "die                     %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core                    %10.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $report [format "utilization             %10.1f %% of the core outside the keep-out, %.1f %% of the whole core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "macro row               %10.3f to %.3f um, bottom at %.3f um" $core_left $macro_row_end $macro_y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts $report [format "  %-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { incr taps }
}
puts $report "tap cells               $taps"
close $report
