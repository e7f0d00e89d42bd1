# Layout picture of the power recovery: the resized cells by kind, over the macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]

# Changed cells, as the stage lists them, coloured by the kind of their last change
set colours {clock_leaf_drive 0 clock_leaf_vt 1 clock_trunk_vt 1 data_vt 2 flop_drive 3 hold_drive 4}
set changed {}
set stream [open $::env(CHANGES)]
gets $stream header
if {$header ne "instance\tfrom\tto\tclass"} { error "power eco picture: $::env(CHANGES) has no header line" }
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name from to classes
    set class [lindex [split $classes +] 0]
    if {![dict exists $colours $class]} { error "power eco picture: unknown class $class of $name" }
    if {[$block findInst $name] eq "NULL"} { error "power eco picture: changed cell $name is not in $::env(DEF)" }
    dict lappend changed $class $name
}
close $stream
dict for {class names} $changed { puts "power eco picture: $class [llength $names]" }

proc draw_changed {} {
    dict for {class names} $::changed {
        foreach name $names { gui::highlight_inst $name [dict get $::colours $class] }
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_changed false
