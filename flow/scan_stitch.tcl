# Scan chains of noise_cut_met, stitched by location after a first global placement
source flow/libraries.tcl
read_db $results/scan.odb
set ::scan_paths_timed 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

set_thread_count $::env(THREADS)

# First placement
global_placement -density 0.70 -pad_left 1 -pad_right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops by clock
# Chains 0 to 6 take the clk_core flops and chain 7 the pclk flops, so no chain crosses a clock.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}
set core_flops [scan_flops clk_core]
set apb_flops [scan_flops pclk]

set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flop_count }
}
if {$scan_flop_count != [llength $core_flops] + [llength $apb_flops]} {
    error "$scan_flop_count scan flops, of which [llength $core_flops] on clk_core and [llength $apb_flops] on pclk"
}

# Order within a column
# A column of flops is cut into bands of four rows, walked one way down the left half and
# back up the right half, each band in alternate directions, so a chain begins and ends at
# the north edge where its ports are.
set band_height [expr {round(1.08 * $dbu)}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc walk_bands {flops downward band_height} {
    set bands [dict create]
    foreach inst $flops {
        lassign [center $inst] x y
        dict lappend bands [expr {$y / $band_height}] [list $x $inst]
    }
    set order {}
    set eastward 1
    set band_keys [lsort -integer [dict keys $bands]]
    if {$downward} { set band_keys [lreverse $band_keys] }
    foreach band $band_keys {
        set members [lsort -integer -index 0 [dict get $bands $band]]
        if {!$eastward} { set members [lreverse $members] }
        foreach member $members { lappend order [lindex $member 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc column_order {flops band_height} {
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set left [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set right [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
    concat [walk_bands $left 1 $band_height] [walk_bands $right 0 $band_height]
}

# Columns
# The clk_core flops are shared out west to east into seven columns of equal count.
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [center $inst] 0] $inst }]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    set column [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    lappend chains [column_order $column $band_height]
}
lappend chains [column_order $apb_flops $band_height]

# Chain ends
# A chain must not end on the first stage of a synchronizer, whose output would then reach
# a port. Such a flop takes its data from the other clock or from a reset pin, and feeds
# nothing but the second stage. The capture registers of a word crossing that feed a single
# register look the same, and are kept from the chain ends too.
proc first_stage {inst own_clock} {
    set crossing 0
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_name $start] in {core_reset_n presetn}} { set crossing 1 }
            continue
        }
        foreach clock [get_property $start clocks] {
            if {[get_name $clock] ne $own_clock} { set crossing 1 }
        }
    }
    if {!$crossing} { return 0 }
    set output [get_pins [$inst getName]/QN]
    set loads [get_fanout -from $output -endpoints_only -flat]
    set near_loads [get_fanout -from $output -endpoints_only -flat -levels 2]
    return [expr {[llength $loads] == 1 && [llength $near_loads] == 1}]
}

set checked {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk_core" : "pclk"}]
    set order [lindex $chains $chain]
    set end_index [expr {[llength $order] - 1}]
    while {[first_stage [lindex $order $end_index] $clock]} {
        incr end_index -1
        if {$end_index < 0} { error "chain $chain: every flop is a synchronizer's first stage" }
    }
    set last [lindex $order $end_index]
    lset chains $chain [concat [lreplace $order $end_index $end_index] [list $last]]
    lappend checked [expr {[llength $order] - 1 - $end_index}]
}

# Stitching
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set report [open $results/scan_stitch.rpt w]
puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops "wire um" "last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low; the tie cell goes and the port takes the last flop's output.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_output getNet]
    if {$tied ne "NULL"} {
        $scan_output disconnect
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $scan_output connect $net

    set wire 0
    set previous [[$scan_input getBBox] xMin]
    set previous [list $previous [[$scan_input getBBox] yMin]]
    foreach inst $order {
        set here [center $inst]
        incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts $report [format "%-6d %-9s %6d %10.0f  %s" $chain [expr {$chain < 7 ? "clk_core" : "pclk"}] \
        [llength $order] [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
}
puts $report "flops moved back from a chain end (synchronizer first stages): [join $checked { }]"
close $report

# Results
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
