# Layout picture of the metal-only ECO: the nets that it changed and the spares that it used,
# over the macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Changed nets from the change list, spares from the table of those used
set nets {}
set stream [open $::env(CHANGES)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name section
    if {$section ne "nets"} continue
    if {[$block findNet $name] eq "NULL"} { error "metal eco picture: changed net $name is not in $::env(DEF)" }
    lappend nets $name
}
close $stream
set spares {}
set stream [open $::env(SPARES_USED)]
gets $stream
while {[gets $stream line] >= 0} { lappend spares [lindex [split $line ,] 0] }
close $stream
if {![llength $nets] || ![llength $spares]} { error "metal eco picture: no changed net or no used spare" }
puts "metal eco picture: [llength $nets] changed nets, [llength $spares] used spares"

# Clock nets in one colour, signal nets in another, spares in a third
proc draw_changes {} {
    foreach name $::nets {
        set net [[ord::get_db_block] findNet $name]
        gui::highlight_net $name [expr {[$net getSigType] eq "CLOCK" || [string match clknet* $name] ? 1 : 0}]
    }
    foreach name $::spares { gui::highlight_inst $name 3 }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_changes false
