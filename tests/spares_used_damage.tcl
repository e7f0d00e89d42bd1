# A copy of a metal-only ECO's layout, damaged in the way that DAMAGE names
read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc iterm {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { error "no cell $cell in $::env(LAYOUT)" }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    return $iterm
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $::env(LAYOUT)" }
    return $net
}

switch $::env(DAMAGE) {
    used_input_moved {
        set pin [iterm spare_b32_or2_1 B]
        $pin disconnect
        $pin connect [net eco_threshold_bypass_west]
    }
    free_output_used {
        [iterm spare_b00_nand2_1 Y] connect [net eco_threshold_bypass_west]
    }
    default { error "unknown damage $::env(DAMAGE)" }
}
write_db $::env(DAMAGED)
