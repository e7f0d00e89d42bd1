# Setup paths of a noise_cut_met layout by path group, in one corner of the functional mode
# Every clk_core endpoint whose worst setup slack is below GROUPS_CUT_PS is listed with its
# worst path's startpoint, slack, logic depth and group, and the groups are summed up. The
# groups follow the units of the specification's section Release 1.7.
set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(GROUPS_CORNER)]
set cut_ps $::env(GROUPS_CUT_PS)
set prefix $::env(GROUPS_OUT)

proc fail {message} {
    puts stderr "path groups: $message"
    exit 1
}

foreach name {GROUPS_DATABASE GROUPS_SPEF GROUPS_SDC} {
    if {![file exists $::env($name)]} { fail "$name: no file $::env($name)" }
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

read_db $::env(GROUPS_DATABASE)
read_spef $::env(GROUPS_SPEF)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)

# Group of a path, from its startpoint and endpoint; the first rule that matches decides.
# Times are in the libraries' unit, ps. Names are the flat netlist's, with the escapes that STA prints taken out.
proc unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_group\[\d+\]\.g_lane\[\d+\]\.} $name]} { return lane }
    if {[regexp {^g_group\[\d+\]\.u_group\.} $name]} { return group_sum }
    if {[regexp {^g_channel\[\d+\]\.} $name]} { return channel }
    if {[regexp {^(u_[a-z_]+)\.} $name -> top]} { return [string range $top 2 end] }
    return top
}

proc path_group {start start_macro end end_kind} {
    set start_unit [unit $start]
    set end_unit [unit $end]
    if {$start_macro} { return sram_read }
    if {$end_kind eq "macro"} { return sram_write }
    if {$end_kind eq "port"} { return result_output }
    if {[string match tower_* $start]} { return tower_input }
    if {$end_kind eq "gate"} { return "clock_gate_enable ($start_unit)" }
    if {$start_unit eq "threshold_file"} { return "threshold_broadcast (to $end_unit)" }
    if {$end_unit in {lane group_sum}} { return "lane_accumulate ($start_unit to $end_unit)" }
    return "$start_unit to $end_unit"
}

set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $cut_ps -sort_by_slack]

set rows [open $prefix.tsv w]
puts $rows [join {group slack_ps levels startpoint endpoint} \t]
set groups [dict create]
set counted 0
foreach path_end $paths {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk_core"} continue
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end [get_full_name $end_pin]
    set start [get_full_name $start_pin]
    set slack [get_property $path_end slack]

    # The endpoint's kind: a port, an SRAM pin, a clock gate's enable or a register
    set end_kind register
    if {[get_property $end_pin is_port]} {
        set end_kind port
    } else {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getMaster]
        if {[$master isBlock]} {
            set end_kind macro
        } elseif {[string match ICG* [$master getName]]} {
            set end_kind gate
        }
    }
    set start_macro 0
    if {![get_property $start_pin is_port]} {
        set start_macro [[[sta::sta_to_db_inst [get_cells -of_objects $start_pin]] getMaster] isBlock]
    }
    set levels [expr {[llength [get_property $path_end points]] / 2}]
    set group [path_group $start $start_macro $end $end_kind]
    puts $rows [join [list $group [format %.1f $slack] $levels $start $end] \t]
    if {![dict exists $groups $group]} { dict set groups $group [list 0 $slack] }
    lassign [dict get $groups $group] count worst
    dict set groups $group [list [incr count] [expr {min($worst, $slack)}]]
    incr counted
}
close $rows

set summary [open $prefix.summary.txt w]
puts $summary "# $corner func: clk_core endpoints below $cut_ps ps of setup slack, by group"
puts $summary [format "%-52s %9s %10s" group endpoints worst_ps]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count worst
    puts $summary [format "%-52s %9d %10.1f" $group $count $worst]
}
puts $summary [format "%-52s %9d" total $counted]
close $summary
puts "path groups: $counted endpoints below $cut_ps ps in [dict size $groups] groups ($prefix.summary.txt)"
