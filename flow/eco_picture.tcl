# Layout picture of the functional ECO: the cells that it added, over the macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]

# Added cells, as the ECO stage lists them
set added {}
set stream [open $::env(ECO_REPORT)]
set section ""
while {[gets $stream line] >= 0} {
    if {[regexp {^(\S.*?) \d+$} $line -> heading]} {
        set section $heading
        continue
    }
    if {$section eq "cells added" && [regexp {^\s+(\S+)} $line -> name]} {
        lappend added $name
    }
}
close $stream
set flops 0
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco picture: added cell $name is not in $::env(DEF)" }
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
puts "eco picture: [llength $added] added cells, $flops of them flops"

# Flops in one colour, gates in another
proc draw_added {} {
    foreach name $::added {
        set inst [[ord::get_db_block] findInst $name]
        gui::highlight_inst $name [expr {[string match SDF* [[$inst getMaster] getName]] ? 0 : 3}]
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_added false
