# Port timing of the hand-off in one mode at one corner, from the routed netlist (flat) or the Liberty view (model)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner [string toupper $::env(CHECK_CORNER)]
set suffix [string tolower $corner]
set facts_file $::env(CHECK_FACTS)
sta::set_thread_count 4

proc fail {message} {
    puts stderr "check_views: $::side $::mode $::corner: $message"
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

proc worst_slack {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set facts {}
set clock_ports {clk_core pclk}

if {$side eq "flat"} {
    # Routed netlist and its parasitics
    # The functional mode is timed with the sign-off constraints. The shift mode is timed with
    # scan_en free, as its views are written, with the port drivers kept.
    read_corner_liberty {INVBUF SIMPLE AO OA SEQ}
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $::env(CHECK_RTL_TOP)
    read_verilog $handoff/noise_cut_met.v
    link_design noise_cut_met
    read_spef $handoff/noise_cut_met_$suffix.spef
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        read_sdc $::env(FUNC_SDC)
    } else {
        set ::views_port_drivers 1
        read_sdc $::env(SHIFT_VIEWS_SDC)
    }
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
    foreach clock $clock_ports {
        dict set facts arrival $clock [mean_clock_arrival $clock]
    }
} else {
    # Liberty view in a wrapper, as the chip instantiates it
    read_corner_liberty INVBUF
    set library noise_cut_met_${mode}_$suffix
    read_liberty $handoff/$library.lib
    set cell [[sta::find_liberty $library] find_liberty_cell noise_cut_met]
    if {$cell eq "NULL"} { fail "no cell noise_cut_met in $library.lib" }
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
    set wrapper [file join [file dirname $facts_file] wrapper_${mode}_$suffix.v]
    set out [open $wrapper w]
    puts $out "module noise_cut_met_chip ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  noise_cut_met u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design noise_cut_met_chip

    # Clocks, drivers and loads as in the mode's constraints
    set periods [dict get {func {clk_core 674 pclk 10000} shift {clk_core 10000 pclk 10000}} $mode]
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 20 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_inputs]
    set_load 5 [all_outputs]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }

    # Port budgets
    # The wrapper has no clock tree, so the outside registers are placed at the block's mean
    # arrival from flat timing at this corner, and each budget is shifted by that arrival.
    set flat_facts [source $::env(CHECK_FLAT_FACTS)]
    proc budget {clock inputs outputs max {add ""}} {
        set arrival [dict get $::flat_facts arrival $clock]
        if {$inputs ne ""} {
            set_input_delay -clock $clock -max [expr {$arrival + $max}] {*}$add [get_ports $inputs]
            set_input_delay -clock $clock -min $arrival {*}$add [get_ports $inputs]
        }
        if {$outputs ne ""} {
            set_output_delay -clock $clock -max [expr {$max - $arrival}] [get_ports $outputs]
            set_output_delay -clock $clock -min [expr {-$arrival}] [get_ports $outputs]
        }
    }
    set core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    set apb_inputs {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
    set apb_outputs {apb_rdata[*] apb_ready apb_slverr}
    if {$mode eq "func"} {
        budget clk_core {tower_valid tower_start tower_data[*]} {} 270
        budget clk_core {} {result_valid result_data[*]} 340
        budget pclk $apb_inputs $apb_outputs 4500
        budget clk_core $core_scan_inputs $core_scan_outputs 337
        budget pclk {scan_in[7]} {scan_out[7]} 5000
    } else {
        budget clk_core [concat tower_valid tower_start tower_data[*] scan_en $core_scan_inputs] \
            [concat result_valid result_data[*] $core_scan_outputs] 2000
        budget pclk [concat $apb_inputs scan_in[7]] [concat $apb_outputs scan_out[7]] 2000
        budget pclk scan_en {} 2000 -add_delay
        set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
        set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
    }
}

# Worst setup and hold slack of each port bit, in ps
# Paths from an input to registers and macros are one kind, paths from registers to an output
# another, and paths from an input to an output a third, kept under the output. The reset pins
# have no budget outside the block and are left out.
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]
foreach port $data_inputs {
    set name [get_full_name $port]
    if {$name in {core_reset_n presetn}} continue
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set slack [worst_slack [lmap path_end $ends { if {[$path_end is_output_delay]} continue; set path_end }]]
        if {$slack ne ""} { dict set facts slack $name $check register $slack }
    }
}
foreach port $outputs {
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack [find_timing_paths -from $data_inputs -to $port -path_delay $delay]]
        if {$slack ne ""} { dict set facts slack [get_full_name $port] $check through $slack }
    }
}
set_false_path -from $data_inputs -to $outputs
foreach port $outputs {
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack [find_timing_paths -to $port -path_delay $delay]]
        if {$slack ne ""} { dict set facts slack [get_full_name $port] $check register $slack }
    }
}
if {![dict exists $facts slack]} { fail "no port path was timed" }

set out [open $facts_file w]
puts $out [list return $facts]
close $out
puts "check_views: $side $mode $corner: [dict size [dict get $facts slack]] port bits timed"
