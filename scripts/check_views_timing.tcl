# Port timing of the hand-off at one corner, from the routed netlist (flat) or the Liberty view (model)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set side $::env(CHECK_SIDE)
set corner [string toupper $::env(CHECK_CORNER)]
set suffix [string tolower $corner]
set facts_file $::env(CHECK_FACTS)
sta::set_thread_count 4

proc fail {message} {
    puts stderr "check_views: $::side $::corner: $message"
    exit 1
}

proc read_corner_liberty {groups} {
    set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
    foreach flavor $::env(VT_FLAVORS) {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach group $groups {
            set files [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${::corner}_nldm_[dict get $library_dates $group].lib*]
            if {[llength $files] != 1} { fail "no $::corner Liberty for $group $vt" }
            read_liberty [lindex $files 0]
        }
    }
}

# Port groups of the specification's budgets
set port_groups {
    tower  {tower_valid tower_start tower_data[*]}
    result {result_valid result_data[*]}
    apb    {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rdata[*] apb_ready apb_slverr}
    scan   {scan_in[*] scan_out[*]}
}
set facts {}

if {$side eq "flat"} {
    # Routed netlist, its parasitics and the functional constraints
    read_corner_liberty {INVBUF SIMPLE AO OA SEQ}
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $::env(CHECK_RTL_TOP)
    read_verilog $handoff/noise_cut_met.v
    link_design noise_cut_met
    read_spef $handoff/noise_cut_met_$suffix.spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]

    # Ports of the RTL top and of the netlist
    set rtl_cell [[sta::find_library verilog] find_cell noise_cut_met_rtl]
    if {$rtl_cell eq "NULL"} { fail "no RTL top in $::env(CHECK_RTL_TOP)" }
    foreach {key cell} [list rtl_ports $rtl_cell netlist_ports [[sta::top_instance] cell]] {
        set ports [$cell port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            dict set facts $key [$port bus_name] [sta::port_direction $port]
        }
        $ports finish
    }

    # Clocks that time each signal port, the clock ports aside
    # One corner is enough, since the constraints are the same at both.
    set clock_ports {clk_core pclk}
    foreach port [expr {$corner eq "SS" ? [get_ports *] : {}}] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set side_option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set clocks {}
        foreach path_end [find_timing_paths $side_option $port -path_delay min_max -group_path_count 1] {
            set clock [$path_end target_clk]
            if {$clock ne "NULL"} { lappend clocks [get_name $clock] }
        }
        dict set facts port_clocks $name [lsort -unique $clocks]
    }

    # Mean clock arrival at the registers, which the budgets count from
    foreach clock {clk_core pclk} {
        dict set facts arrival $clock [mean_clock_arrival $clock]
    }
} else {
    # Liberty view in a wrapper, as the chip instantiates it
    read_corner_liberty INVBUF
    read_liberty $handoff/noise_cut_met_$suffix.lib
    set cell [[sta::find_liberty noise_cut_met_$suffix] find_liberty_cell noise_cut_met]
    if {$cell eq "NULL"} { fail "no cell noise_cut_met in noise_cut_met_$suffix.lib" }
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        regexp {^([^\[]+)(\[.*\])?$} [$port bus_name] -> name range
        lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper [file join [file dirname $facts_file] wrapper_$suffix.v]
    set out [open $wrapper w]
    puts $out "module noise_cut_met_chip ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  noise_cut_met u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design noise_cut_met_chip

    # Clocks, drivers and loads as in the functional constraints
    create_clock -name clk_core -period 674 [get_ports clk_core]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 20 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_inputs]
    set_load 5 [all_outputs]
    set_case_analysis 0 [get_ports scan_en]

    # Port budgets
    # The wrapper has no clock tree, so the outside registers are placed at the block's mean
    # arrival from flat timing at this corner, and each budget is shifted by that arrival.
    set flat_facts [source $::env(CHECK_FLAT_FACTS)]
    set core_arrival [dict get $flat_facts arrival clk_core]
    set apb_arrival [dict get $flat_facts arrival pclk]
    proc budget {clock arrival inputs outputs max} {
        if {$inputs ne ""} {
            set_input_delay -clock $clock -max [expr {$arrival + $max}] [get_ports $inputs]
            set_input_delay -clock $clock -min $arrival [get_ports $inputs]
        }
        if {$outputs ne ""} {
            set_output_delay -clock $clock -max [expr {$max - $arrival}] [get_ports $outputs]
            set_output_delay -clock $clock -min [expr {-$arrival}] [get_ports $outputs]
        }
    }
    budget clk_core $core_arrival {tower_valid tower_start tower_data[*]} {} 270
    budget clk_core $core_arrival {} {result_valid result_data[*]} 340
    budget pclk $apb_arrival {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]} {apb_rdata[*] apb_ready apb_slverr} 4500
    budget clk_core $core_arrival {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 337
    budget pclk $apb_arrival {scan_in[7]} {scan_out[7]} 5000
}

# Worst setup and hold slack of each port group, in ps
dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach direction {-from -to} {
            foreach path_end [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] {
                set slack [expr {[$path_end slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { fail "no $check path through the $group ports" }
        dict set facts slack $group $check $worst
    }
}

set out [open $facts_file w]
puts $out [list return $facts]
close $out
set figures [dict map {group checks} [dict get $facts slack] { dict map {check slack} $checks { format %.1f $slack } }]
puts "check_views: $side $corner: $figures"
