# Timing and electrical margins of every standard cell of a routed noise_cut_met, in one corner and mode
set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(MARGIN_CORNER)]
set mode $::env(MARGIN_MODE)
set prefix $::env(MARGIN_OUT)
set tolerance 0.5

proc fail {message} {
    puts stderr "cell margins: $message"
    exit 1
}

set sdc_file $::env(MARGIN_CONSTRAINTS)/$mode.sdc
foreach file [list $::env(MARGIN_DATABASE) $::env(MARGIN_SPEF) $sdc_file] {
    if {![file exists $file]} { fail "$corner $mode: no file $file" }
}

# Libraries of this corner only
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    dict for {group date} $library_dates {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} { fail "no $corner Liberty for $group $vt" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(MARGIN_DATABASE)
read_spef $::env(MARGIN_SPEF)
set_thread_count $::env(THREADS)

# Constraints
# The SDC propagates the clocks itself once the tree is built, and derates the SRAM's typical view.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "$corner $mode: [get_name $clock] is not propagated" }
}

# The tool's own figures
set figures {}
foreach {side report} {max report_worst_slack min report_worst_slack max report_wns min report_wns max report_tns min report_tns} {
    with_output_to_variable text [list $report -$side -digits 4]
    if {![regexp {(\S+)\s*$} [string trim $text] -> value] || ![string is double -strict $value]} {
        fail "$corner $mode: cannot read '$report -$side': $text"
    }
    dict set figures [dict get {report_worst_slack worst report_wns wns report_tns tns} $report]_$side $value
    puts "$corner $mode: [string trim $text]"
}

# Limit checks of every pin
# The reports give the limit that applies at each pin, from the Liberty or the SDC.
proc limits {kind} {
    with_output_to_variable text [list report_check_types -$kind -max_count 100000000 -digits 4 -no_line_splits]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            dict set found $pin [list $limit $value]
        }
    }
    if {![dict size $found]} { fail "report_check_types -$kind lists no pin" }
    return $found
}
set slew_limits [limits max_slew]
set cap_limits [limits max_capacitance]

proc value {number} {
    if {$number eq "" || [string match -nocase *INF* $number]} { return - }
    format %.2f $number
}

# Fill, taps and macros have no row
set skip_types {CORE_SPACER CORE_WELLTAP BLOCK}

# Cell rows
set cells [open $prefix.cells.tsv w]
puts $cells [join {instance master clocks fanout setup_ps hold_ps output_pins slew_ps slew_limit_ps load_ff
    cap_limit_ff input_caps_ff input_slew_ps arc_min_ps arc_max_ps driver} \t]
set rows 0
set unset_setup 0
set unset_hold 0
set no_limit 0
set worst_setup {}
set worst_hold {}
foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master getType] in $skip_types} continue
    set master_name [$master getName]
    set name [get_full_name $instance]

    set setup INF
    set hold INF
    set outputs {}
    set slews {}
    set slew_limit {}
    set loads {}
    set cap_limit {}
    set input_caps {}
    set input_slew -INF
    set inputs {}
    set clock_inputs {}
    set clocks {}
    set fanout 0
    foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        foreach {side slack} [list max [get_property $pin slack_max] min [get_property $pin slack_min]] {
            if {[string match -nocase *INF* $slack]} continue
            if {$side eq "max" && $slack < $setup} { set setup $slack }
            if {$side eq "min" && $slack < $hold} { set hold $slack }
        }
        set pin_name [get_full_name $pin]
        set port [get_property $pin name]
        if {$direction eq "input"} {
            lappend input_caps $port=[value [get_property [get_property $pin liberty_port] capacitance]]
            set slew [get_property $pin slew_max]
            if {![string match -nocase *INF* $slew]} { set input_slew [expr {max($input_slew, $slew)}] }
            lappend inputs $pin
            if {[llength [get_property $pin clocks]]} { lappend clock_inputs $pin }
            continue
        }
        lappend outputs $port
        lappend slews [value [get_property $pin slew_max]]
        if {[dict exists $slew_limits $pin_name]} {
            lappend slew_limit [value [lindex [dict get $slew_limits $pin_name] 0]]
        } else {
            lappend slew_limit -
        }
        if {[dict exists $cap_limits $pin_name]} {
            lassign [dict get $cap_limits $pin_name] limit load
            lappend loads [value $load]
            lappend cap_limit [value $limit]
        } else {
            lappend loads -
            lappend cap_limit -
        }
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { set fanout [expr {$fanout + [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}] }
    }
    if {"-" in $slew_limit || "-" in $cap_limit} { incr no_limit }

    # The cell that feeds a clock tree cell, a buffer or an inverter, for the shape of trees and chains
    set buffer [expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}]
    set driver -
    foreach pin [expr {[llength $clocks] ? $clock_inputs : $buffer ? $inputs : {}}] {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1} {
            set driver [get_full_name [get_cells -of_objects $drivers]]
        } elseif {![llength $drivers]} {
            set driver port
        }
    }

    # Arc delays of buffers and inverters, without the derates
    set arc_min -
    set arc_max -
    if {$buffer} {
        set low INF
        set high -INF
        foreach edge [get_timing_edges -of_objects $instance] {
            foreach property {delay_min_rise delay_min_fall} { set low [expr {min($low, [get_property $edge $property])}] }
            foreach property {delay_max_rise delay_max_fall} { set high [expr {max($high, [get_property $edge $property])}] }
        }
        set arc_min [value $low]
        set arc_max [value $high]
    }

    if {$setup eq "INF"} { incr unset_setup } elseif {![llength $worst_setup] || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $name] }
    if {$hold eq "INF"} { incr unset_hold } elseif {![llength $worst_hold] || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $name] }
    set clocks [lsort -unique $clocks]
    puts $cells [join [list $name $master_name [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $fanout \
        [value $setup] [value $hold] [join $outputs ,] [join $slews ,] [join $slew_limit ,] [join $loads ,] \
        [join $cap_limit ,] [join $input_caps ,] [value $input_slew] $arc_min $arc_max $driver] \t]
    incr rows
}
close $cells

# Clock pins of the registers and macros
# all_registers holds the SRAMs' clock pins too. The instance property is_macro is unset on them,
# so the database tells a macro.
set sinks [open $prefix.clock.tsv w]
puts $sinks [join {pin master kind driver clocks slew_ps latency_min_ps latency_max_ps} \t]
set macro_pins 0
foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    incr macro_pins $macro
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set driver -
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1} { set driver [get_full_name [get_cells -of_objects $drivers]] }
    }
    puts $sinks [join [list [get_full_name $pin] [get_property $instance ref_name] \
        [expr {$macro ? "macro" : "register"}] $driver \
        [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}] [value [get_property $pin slew_max_rise]] \
        [value [get_property $pin arrival_min_rise]] [value [get_property $pin arrival_max_rise]]] \t]
}
close $sinks

# The tool's skew and latency of each clock
set clock_text {}
foreach clock [all_clocks] {
    foreach side {setup hold} {
        with_output_to_variable text [list report_clock_skew -$side -clocks $clock -digits 2]
        append clock_text $text
    }
    with_output_to_variable text [list report_clock_latency -clocks $clock -digits 2]
    append clock_text $text
}
set report [open $prefix.clock.rpt w]
puts $report $clock_text
close $report

# Session figures
dict set figures cells $rows
dict set figures macro_clock_pins $macro_pins
dict set figures unset_setup_cells $unset_setup
dict set figures unset_hold_cells $unset_hold
dict set figures cells_without_limit $no_limit
dict set figures cell_worst_max [expr {[llength $worst_setup] ? [format %.4f [lindex $worst_setup 0]] : "-"}]
dict set figures cell_worst_min [expr {[llength $worst_hold] ? [format %.4f [lindex $worst_hold 0]] : "-"}]
dict set figures cell_worst_max_instance [expr {[llength $worst_setup] ? [lindex $worst_setup 1] : "-"}]
dict set figures cell_worst_min_instance [expr {[llength $worst_hold] ? [lindex $worst_hold 1] : "-"}]
set summary [open $prefix.figures.tsv w]
puts $summary "key\tvalue"
puts $summary "corner\t$corner"
puts $summary "mode\t$mode"
dict for {key value} $figures { puts $summary "$key\t$value" }
close $summary

# The worst cell must carry the tool's worst slack, or the table has lost a cell or a pin.
foreach side {max min} {
    set tool [dict get $figures worst_$side]
    set cell [dict get $figures cell_worst_$side]
    if {$cell eq "-" || abs($cell - $tool) > $tolerance} {
        fail "$corner $mode: the worst $side slack of the cells is $cell ps, the tool's $tool ps"
    }
}
puts "$corner $mode: $rows cells, worst setup [dict get $figures cell_worst_max] ps, worst hold [dict get $figures cell_worst_min] ps"
