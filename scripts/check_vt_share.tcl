# SLVT share of the standard cells in a placed or routed layout
set limit 35.0

read_db $::env(LAYOUT)

set counts [dict create]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown $master
    }
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {[llength $unknown]} {
    puts "FAIL cells of no known flavor: [llength $unknown] ([join [lrange [lsort -unique $unknown] 0 4] {, }])"
    exit 1
}
if {!$total} {
    puts "FAIL no standard cells found"
    exit 1
}

set share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
set mix [join [lmap flavor [lsort [dict keys $counts]] { list $flavor [dict get $counts $flavor] }] ", "]
puts [format "standard cells %d (%s), SLVT %.1f %% (limit %.1f %%)" $total $mix $share $limit]
if {$share > $limit} {
    puts "FAIL SLVT share over its limit"
    exit 1
}
puts "check_vt_share: PASS"
