# Port slack of noise_cut_met in flat timing at one corner in one mode, for the margins of its timing view
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)

# Layout, libraries of this corner and the views' extraction
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $results/final.def
read_spef $views/noise_cut_met_$suffix.spef

# Constraints of the view, with the port drivers
set ::clock_tree_built 1
set ::views_port_drivers 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Port slack
# The worst setup and hold slack of each port bit in ps, with register paths and paths
# between ports kept apart, as the margins of the view are set for each kind of arc.
set clock_ports {clk_core pclk}
set data_inputs [get_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    get_full_name $port
}]]
proc worst_slack {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set facts {}
set inputs [lmap port [get_ports *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]
foreach port $inputs {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set register [worst_slack [lmap path_end $ends { if {[$path_end is_output_delay]} continue; set path_end }]]
        if {$register ne ""} { dict set facts slack [get_full_name $port] $check register $register }
    }
}

# Paths between ports first, then, with these cut, paths from the registers to each output
foreach port $outputs {
    foreach {check delay} {setup max hold min} {
        set through [worst_slack [find_timing_paths -from $data_inputs -to $port -path_delay $delay]]
        if {$through ne ""} { dict set facts slack [get_full_name $port] $check through $through }
    }
}
set_false_path -from $data_inputs -to $outputs
foreach port $outputs {
    foreach {check delay} {setup max hold min} {
        set register [worst_slack [find_timing_paths -to $port -path_delay $delay]]
        if {$register ne ""} { dict set facts slack [get_full_name $port] $check register $register }
    }
}
foreach clock $clock_ports {
    dict set facts arrival $clock [mean_clock_arrival $clock]
}
set out [open $views/flat_${mode}_$suffix.tcl w]
puts $out [list return $facts]
close $out
