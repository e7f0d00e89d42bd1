# Placement picture with the cells of each unit in their own colour
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]

# Units by instance name
# A lane group shares its highlight group with the channel and macro pair above it. Cells of
# the tower input, the sequencer and the reset synchronizers belong to no unit and stay black.
set unit_patterns {
    {^g_group\\?\[0\\?\]|^g_channel\\?\[0\\?\]} 0
    {^g_group\\?\[1\\?\]|^g_channel\\?\[1\\?\]} 1
    {^g_group\\?\[2\\?\]|^g_channel\\?\[2\\?\]} 2
    {^g_group\\?\[3\\?\]|^g_channel\\?\[3\\?\]} 3
    {^u_statistics\.} 4
    {^u_threshold(_file)?\.} 5
    {^u_result\.} 6
    {^u_registers\.|^u_apb_reset\.} 7
}
array set unit {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {pattern group} $unit_patterns {
        if {[regexp $pattern $name]} {
            set unit($name) $group
            break
        }
    }
}
puts "cells named by unit: [array size unit]"

# Flattened cells
# Synthesis renamed most gates (_012345_), so each of them takes the unit that most of its
# neighbours on signal nets belong to. Nets of more than 32 pins (clocks, scan enable,
# resets) say nothing about a unit and are skipped.
set max_pins 32
for {set round 0} {$round < 6} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists unit($name)] || [[$inst getMaster] isFiller]} continue
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > $max_pins} continue
            foreach pin $pins {
                set other [[$pin getInst] getName]
                if {[info exists unit($other)]} { incr votes($unit($other)) }
            }
        }
        set best -1
        set best_votes 0
        foreach {group count} [array get votes] {
            if {$count > $best_votes} {
                set best $group
                set best_votes $count
            }
        }
        if {$best >= 0} { lappend found $name $best }
    }
    if {[llength $found] == 0} break
    array set unit $found
    puts "round $round: [expr {[llength $found] / 2}] more cells"
}

# Picture
# Highlights need the viewer, which starts for this procedure alone and closes after it.
proc draw_units {} {
    foreach {name group} [array get ::unit] {
        gui::highlight_inst $name $group
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_units false
