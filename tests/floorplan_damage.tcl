# One damaged copy of a placed layout for the floorplan check's fault test
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - 15000}]
set keepout_y 10000

proc unescape {name} { string map {\\ {}} $name }

# Each fault prints the line that the check must print for it.
proc expect {message} { puts "expect: $message" }

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && [string match g_* [$inst getName]]} { return $inst }
    }
    error "no instance of $pattern"
}

proc new_wire {net layer points {via {}}} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    foreach {x y} $points { $encoder addPoint $x $y }
    if {$via ne ""} { $encoder addTechVia [[ord::get_db_tech] findVia $via] }
    $encoder end
}

switch $::env(FAULT) {
    macro_unmirrored {
        set macro [$block findInst {g_channel\[1\].u_channel.u_macro_a.u_macro}]
        set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setLocation {*}$corner
        expect "macro g_channel\[1\].u_channel.u_macro_a.u_macro is R0 with pins facing west and reads at its bottom, not MY facing east with reads at its bottom"
    }
    macro_unflipped {
        # At L = 8 the south row stands flipped top to bottom, so B of pair 2 as drawn reads downwards.
        set macro [$block findInst {g_channel\[2\].u_channel.u_macro_b.u_macro}]
        set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setLocation {*}$corner
        expect "macro g_channel\[2\].u_channel.u_macro_b.u_macro is R0 with pins facing west and reads at its bottom, not MX facing west with reads at its top"
    }
    macro_channel {
        set macro [$block findInst {g_channel\[2\].u_channel.u_macro_b.u_macro}]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {[[$macro getBBox] xMin] + 3000}] [[$macro getBBox] yMin]
        expect "channel 11.000 um (6 to 10)"
    }
    die_widened {
        set wider [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 540}] [$die yMax]]
        $block setDieArea $wider
        expect [format "die %.3f %.3f %.3f %.3f um, not the committed" [expr {[$wider xMin] / 1000.0}] \
            [expr {[$wider yMin] / 1000.0}] [expr {[$wider xMax] / 1000.0}] [expr {[$wider yMax] / 1000.0}]]
    }
    macro_nudged {
        # One micron east keeps the channel within its bounds, so only the committed place shows it.
        set macro [$block findInst {g_channel\[3\].u_channel.u_macro_b.u_macro}]
        set x [[$macro getBBox] xMin]
        set y [[$macro getBBox] yMin]
        set orient [$macro getOrient]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {$x + 1000}] $y
        expect [format "macro g_channel\[3\].u_channel.u_macro_b.u_macro is %s at %.3f %.3f, not %s at" \
            $orient [expr {($x + 1000) / 1000.0}] [expr {$y / 1000.0}] $orient]
    }
    pin_off_region {
        # The pin moves 30 um east along the north edge, into the next chain's region.
        set bterm [$block findBTerm {scan_in[3]}]
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [$pin_box getTechLayer]
        set box [list [expr {[$pin_box xMin] + 30000}] [$pin_box yMin] [expr {[$pin_box xMax] + 30000}] [$pin_box yMax]]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus PLACED
        expect [format "pin scan_in\[3\] at %.3f um on the north edge is outside chain3" \
            [expr {([lindex $box 0] + [lindex $box 2]) / 2000.0}]]
    }
    tower_pin_east {
        # The pin keeps its height and its box, mirrored onto the east edge.
        set bterm [$block findBTerm {tower_data[5]}]
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [$pin_box getTechLayer]
        set box [list [expr {[$die xMax] - [$pin_box xMax]}] [$pin_box yMin] [expr {[$die xMax] - [$pin_box xMin]}] [$pin_box yMax]]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus PLACED
        expect "pin tower_data\[5\] is on the east edge, not the west edge"
    }
    cell_in_keepout {
        set inst [first_inst *_ASAP7_75t_*]
        $inst setLocation $keepout_x $keepout_y
        expect "instance [unescape [$inst getName]] ([[$inst getMaster] getName]) overlaps the keep-out"
    }
    broken_chain {
        # A flop whose scan input comes straight from the flop before it loses that input.
        foreach inst [$block getInsts] {
            set scan_input [$inst findITerm SI]
            if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
            set driver [[$scan_input getNet] getFirstOutput]
            if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} break
        }
        $scan_input disconnect
        expect "the chain breaks after [unescape [[$driver getInst] getName]]: its output reaches neither a scan input nor scan_out"
    }
    flop_on_pclk {
        set flop [first_inst SDFH*]
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$block findBTerm pclk] getNet]
        expect "[unescape [$flop getName]] is clocked by pclk, not clk_core"
    }
    scan_enable_cut {
        set flop [first_inst SDFH*]
        [$flop findITerm SE] disconnect
        expect "scan_en does not reach SE of [unescape [$flop getName]]"
    }
    wire_in_keepout {
        new_wire [$block findNet scan_en] M2 [list [expr {$keepout_x - 5000}] $keepout_y [expr {$keepout_x + 5000}] $keepout_y]
        expect "signal wire of scan_en on M2 at"
    }
    wire_on_m8 {
        new_wire [$block findNet scan_en] M8 {20000 20000 20000 40000} VIA78
        expect "signal wire of scan_en on M8 at"
    }
    rail_in_keepout {
        set swire [lindex [[$block findNet VDD] getSWires] 0]
        odb::dbSBox_create $swire [$tech findLayer M1] [expr {$keepout_x - 20000}] 991 [expr {$keepout_x + 10000}] 1009 FOLLOWPIN
        expect "supply shape of VDD on M1 at"
    }
    obstruction_missing {
        foreach obstruction [$block getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} { odb::dbObstruction_destroy $obstruction }
        }
        expect "no routing obstruction on M3 covers the keep-out"
    }
    blockage_missing {
        foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
        expect "FAIL keepout-blockage"
    }
    routing_layer_m8 {
        $block setMaxRoutingLayer 8
        expect "top routing layer of the database M8 (M7)"
    }
    default {
        error "no fault $::env(FAULT)"
    }
}

write_db $::env(DAMAGED)
