# A copy of a layout in which every RVT and LVT cell is swapped for its SLVT twin
read_db $::env(LAYOUT)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} continue
    set master [[ord::get_db] findMaster $twin]
    # Spare cells are dont_touch, which bars a new master.
    $inst setDoNotTouch 0
    if {$master eq "NULL" || ![$inst swapMaster $master]} { error "no SLVT twin for $name" }
    incr swapped
}
puts "swapped $swapped cells"
write_db $::env(DAMAGED)
