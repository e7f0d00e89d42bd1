# Layout picture with the standard cells coloured by threshold flavor, over the macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Flavors by master name: RVT blue, LVT cyan, SLVT yellow
set colours {R 7 L 2 SL 1}
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        error "vt picture: [$inst getName] is a [$master getName], of no known flavor"
    }
    dict lappend flavors $flavor [$inst getName]
}
dict for {flavor names} $flavors { puts "vt picture: $flavor [llength $names]" }

proc draw_flavors {} {
    foreach flavor {R L SL} {
        if {![dict exists $::flavors $flavor]} continue
        foreach name [dict get $::flavors $flavor] { gui::highlight_inst $name [dict get $::colours $flavor] }
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_flavors false
