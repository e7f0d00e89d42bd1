# A copy of a layout with spare cells, damaged in the way that DAMAGE names
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island b11
set far_island c1

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in $::env(LAYOUT)" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected already" }
    $net setDoNotTouch 0
    return $net
}

switch $::env(DAMAGE) {
    no_xor2 {
        foreach inst [$block getInsts] {
            if {[string match spare_${island}_xor2_* [$inst getName]]} { odb::dbInst_destroy [spare [$inst getName]] }
        }
    }
    output_on_design_net {
        set design_net NULL
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
                set design_net [$output getNet]
                break
            }
        }
        if {$design_net eq "NULL"} { error "no design net found" }
        [[spare spare_${island}_nand2_1] findITerm Y] connect $design_net
        puts "spare_${island}_nand2_1/Y joins [$design_net getName]"
    }
    flop_on_clock {
        set flop [spare spare_${island}_dff_1]
        pin_net $flop CLK
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect [[$block findBTerm clk_core] getNet]
    }
    input_open {
        set gate [spare spare_${island}_and2_1]
        pin_net $gate B
        [$gate findITerm B] disconnect
    }
    island_moved {
        # The channel's island goes 40 um down into the lane band, far from the channel's cells.
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match spare_${far_island}_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y - round(40.5 * $dbu)}]
            $inst setPlacementStatus FIRM
            incr moved
        }
        if {!$moved} { error "no island $far_island" }
    }
    tie_17_pins {
        set gate [spare spare_${island}_icg_1]
        set net [pin_net [spare spare_${island}_tielo_1] L]
        pin_net $gate SE
        [$gate findITerm SE] disconnect
        [$gate findITerm SE] connect $net
        puts "spare_${island}_tielo_1 drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    placed {
        [spare spare_${island}_or2_1] setPlacementStatus PLACED
    }
    scan_twin {
        # The twin has SE and SI besides CLK and D, so it replaces the flop under its name.
        set flop [spare spare_${island}_dff_2]
        set nets [dict create]
        foreach pin {CLK D} { dict set nets $pin [pin_net $flop $pin] }
        set location [$flop getLocation]
        set orient [$flop getOrient]
        odb::dbInst_destroy $flop
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_${island}_dff_2]
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus FIRM
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect [[$block findBTerm scan_en] getNet]
        $twin setDoNotTouch 1
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}
# Marks back, so that each copy holds its one fault
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
}
write_db $::env(DAMAGED)
