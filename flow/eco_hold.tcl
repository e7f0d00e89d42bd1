# Hold fixes at single endpoints, a changes file for the ECO stage
# A functional ECO adds a few clock pins to existing leaf nets, which can delay those leaves by a
# few ps and take a neighbouring hold path below the margin. Hold repair would pad every endpoint
# near the margin (over a thousand buffers), so each endpoint below the margin gets one buffer in
# front of its pin instead, where its setup slack can take it.
set hold_buffer BUFx2_ASAP7_75t_R
set setup_reserve 50.0
set endpoints [dict create]
foreach {mode corner scene} $::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max [dict get $::margins hold] \
        -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
}

set ::eco_hold_fixes {}
set index 0
dict for {name slack} $endpoints {
    set setup_slack [tcl::mathfunc::min {*}[lmap {mode corner scene} $::scenes {
        get_property [lindex [find_timing_paths -path_delay max -scene $scene -to [get_pins $name]] 0] slack
    }]]
    if {$setup_slack < $setup_reserve} {
        error "eco hold fix: $name misses hold by [format %.1f $slack] ps but has only [format %.1f $setup_slack] ps of setup"
    }
    insert_buffer -load_pins [get_pins $name] -buffer_cell $hold_buffer \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend ::eco_hold_fixes [format "%s hold %.1f ps, setup %.1f ps" $name $slack $setup_slack]
    incr index
}
set report [open $results/eco_hold.rpt w]
puts $report "hold endpoints below the [dict get $::margins hold] ps margin, each buffered with $hold_buffer: [llength $::eco_hold_fixes]"
foreach line $::eco_hold_fixes { puts $report "    $line" }
close $report
