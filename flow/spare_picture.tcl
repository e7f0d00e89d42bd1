# Map of the spare cells: every spare highlighted, each island labelled with its name
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares by island
# Flops and the clock gate take their own colour, so the sequential spares stand out.
set spares {}
array set island_box {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([^_]+)_([^_]+)_[0-9]+$} $name -> island kind]} continue
    lappend spares $name [expr {$kind in {dff icg} ? 1 : 0}]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists island_box($island)]} {
        lassign $island_box($island) x1 y1 x2 y2
        set corners [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
            [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
    }
    set island_box($island) $corners
}
if {![llength $spares]} { error "no spare cells (spare_*) in $::env(DEF)" }
puts "spare cells: [expr {[llength $spares] / 2}] in [array size island_box] islands"

# Picture
# Highlights and labels need the viewer, which starts for this procedure alone and closes after it.
proc draw_spares {} {
    foreach {name group} $::spares {
        gui::highlight_inst $name $group
    }
    foreach {island box} [array get ::island_box] {
        lassign $box x1 y1 x2 y2
        gui::add_label [expr {($x1 + $x2) / 2.0 / $::dbu}] [expr {$y2 / double($::dbu) + 0.6}] $island "bottom center" white 9
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1600 $::env(IMAGE)
}
gui::show draw_spares false
