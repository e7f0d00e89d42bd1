# Clock arrival figures of the routed noise_cut_met, in one corner and mode
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner [string toupper $::env(CLOCK_CORNER)]
set mode $::env(CLOCK_MODE)
set clocks [expr {[info exists ::env(CLOCK_NAMES)] ? $::env(CLOCK_NAMES) : {clk_core pclk}}]

proc fail {message} {
    puts stderr "clock report: $message"
    exit 1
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

read_db $results/final.odb
read_spef $results/final.spef
set_thread_count $::env(THREADS)

# Constraints
# The SDC propagates the clocks itself once the tree is built, as sign-off reads it.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Port registers
set port_registers {}
foreach pin [get_fanout -from [get_ports {tower_* apb_* scan_in*}] -endpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
foreach pin [get_fanin -to [get_ports {result_* apb_* scan_out*}] -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
set port_registers [lsort -unique $port_registers]

# Arrivals
set rows {}
set outliers {}
foreach clock $clocks {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} { fail "$mode mode has no clock $clock" }
    if {![get_property $clock_object is_propagated]} { fail "$clock is not propagated in $mode mode" }
    set period [get_property $clock_object period]
    set limit [expr {max(0.05 * $period, 30.0)}]

    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival <= 0.0} { fail "$clock has no propagated arrival at [get_full_name $pin]" }
        if {[get_property $cell ref_name] eq "fakeram_256x64"} {
            dict set srams [get_full_name $cell] $arrival
        } else {
            dict set registers [get_full_name $cell] $arrival
        }
    }
    if {![dict size $registers]} { fail "$clock reaches no register clock pin in $mode mode" }

    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]

    set port_count 0
    set port_offset 0.0
    set port_worst -
    foreach name $port_registers {
        if {![dict exists $registers $name]} continue
        incr port_count
        set offset [expr {abs([dict get $registers $name] - $mean)}]
        if {$offset > $port_offset} {
            set port_offset $offset
            set port_worst $name
        }
    }
    if {$port_offset > $limit} { lappend outliers "$clock $port_worst [format %.1f $port_offset] ps" }
    lappend rows [format "%-3s %-6s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %5d %8.1f %8.1f  %s" \
        $corner $mode $clock registers [llength $values] $low $mean $high [expr {$high - $low}] \
        $port_count $port_offset $limit $port_worst]

    # The SRAMs are measured apart and against the register mean.
    if {[dict size $srams]} {
        set values [dict values $srams]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set sram_offset [expr {max(abs($low - $mean), abs($high - $mean))}]
        lappend rows [format "%-3s %-6s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %5s %8.1f %8s" \
            $corner $mode $clock SRAM [llength $values] $low \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] - $sram_offset -]
    }
}

# Table
# The header is written by the first session, so that all corners and modes share one table.
set report_file $::env(CLOCK_REPORT)
if {![file exists $report_file]} {
    set report [open $report_file w]
    puts $report "routed layout, extracted parasitics, propagated clocks, late rising arrival from the clock port in ps"
    puts $report "offset: largest distance from the register mean (of a port register, or of an SRAM clock pin), limit max(5% of the period, 30 ps)"
    puts $report ""
    puts $report [format "%-3s %-6s %-9s %-9s %6s %8s %8s %8s %8s %5s %8s %8s  %s" \
        corner mode clock pins count min mean max spread ports offset limit "farthest port register"]
    close $report
}
set report [open $report_file a]
foreach row $rows {
    puts $report $row
    puts $row
}
close $report

if {[llength $outliers]} { fail "$corner $mode: port registers beyond the limit: [join $outliers {, }]" }
