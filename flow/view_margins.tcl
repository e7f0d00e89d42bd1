# Margins of a timing view against flat timing, port bit by port bit, and the view with them
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)
set library noise_cut_met_${mode}_$suffix

# The model in a wrapper, as the chip instantiates it
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib*]
read_liberty $views/${library}_unmargined.lib
set cell [[sta::find_liberty $library] find_liberty_cell noise_cut_met]
set directions {}
set ranges {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    regexp {^([^\[]+)(\[(\d+)(:(\d+))?\])?$} [$port bus_name] -> name - high - low
    dict set directions $name [sta::liberty_port_direction $port]
    foreach bit [list $high $low] {
        if {$bit ne ""} { dict lappend ranges $name $bit }
    }
}
$ports finish
set connections [lsort [dict keys $directions]]
set declarations [lmap name $connections {
    set bits [expr {[dict exists $ranges $name] ? [dict get $ranges $name] : {}}]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : ""}]
    string cat "  " [dict get $directions $name] " " $range " " $name ";"
}]
set wrapper $views/${library}_wrapper.v
set out [open $wrapper w]
puts $out "module noise_cut_met_chip ([join $connections {, }]);"
puts $out [join $declarations "\n"]
puts $out "  noise_cut_met u_block ([join [lmap name $connections { string cat .$name ($name) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design noise_cut_met_chip

# Clocks, drivers and loads of the mode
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
# The wrapper has no clock tree, so the outside registers stand at the block's mean arrival
# in flat timing at this corner, and each budget is shifted by that arrival.
set flat [source $views/flat_${mode}_$suffix.tcl]
proc budget {clock inputs outputs max {add ""}} {
    set arrival [dict get $::flat arrival $clock]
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

# Port slack of the model, kept apart as in flat timing
set clock_ports {clk_core pclk}
set data_inputs [get_ports [lmap name [dict keys [dict get $flat slack]] {
    if {[get_property [get_ports $name] direction] ne "input"} continue
    set name
}]]
set launch_pins [get_pins -of_objects [get_cells u_block] -filter "name == clk_core || name == pclk"]

proc worst_slack {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc model_slack {name check kind} {
    set delay [dict get {setup max hold min} $check]
    set port [get_ports $name]
    if {$kind eq "through"} {
        return [worst_slack [find_timing_paths -from $::data_inputs -to $port -path_delay $delay]]
    } elseif {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        return [worst_slack [lmap path_end $ends { if {[$path_end is_output_delay]} continue; set path_end }]]
    } else {
        return [worst_slack [find_timing_paths -from $::launch_pins -to $port -path_delay $delay]]
    }
}

# Margins
# Each arc of a port bit gets the amount by which the model reads its worst path better than
# flat timing, rounded up to 0.1 ps, and nothing where the model reads it worse. The reset
# pins have no budget outside the block and are left as written.
set margins {}
set report [open $views/${library}_margins.rpt w]
puts $report [format "%-18s %-6s %-9s %10s %10s %8s" port check kind flat model margin]
dict for {name checks} [dict get $flat slack] {
    if {$name in {core_reset_n presetn}} continue
    dict for {check kinds} $checks {
        dict for {kind flat_slack} $kinds {
            set model [model_slack $name $check $kind]
            if {$model eq ""} { error "view_margins: the model has no $check path for $name ($kind)" }
            set margin [expr {max(0.0, ceil(($model - $flat_slack) * 10.0) / 10.0)}]
            dict set margins $name $check $kind $margin
            puts $report [format "%-18s %-6s %-9s %10.2f %10.2f %8.1f" $name $check $kind $flat_slack $model $margin]
        }
    }
}
close $report

# The view with its margins
# A setup or hold check of an input gets the margin on its constraint, the latest
# clock-to-output and path delay to an output gets it added, and the earliest, which the
# model writes in the arcs with an sdf_cond, gets it taken off. Transition tables and every
# other group keep their values.
proc shifted {line amount} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $amount}] }] ,]
    return $head$numbers$tail
}

set input [open $views/${library}_unmargined.lib]
set output [open $views/$library.lib w]
set pin ""
set applied {}
set table_shift 0.0
set in_values 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early 1
    } elseif {[regexp {^\s*(\w+)\(} $line -> table] && $table ne "values"} {
        set table_shift 0.0
        set class {}
        if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
            set class [switch -glob -- $timing_type {
                setup_* { list setup register }
                hold_* { list hold register }
                rising_edge - falling_edge { list [expr {$early ? "hold" : "setup"}] register }
                combinational { list [expr {$early ? "hold" : "setup"}] through }
                default { list }
            }]
        }
        if {[llength $class] && [dict exists $margins $pin {*}$class]} {
            set margin [dict get $margins $pin {*}$class]
            set table_shift [expr {$table in {cell_rise cell_fall} && $early ? -$margin : $margin}]
            dict incr applied [list $pin {*}$class]
        }
    } elseif {[regexp {^\s*values\(} $line]} {
        set in_values 1
    }
    if {$in_values && $table_shift != 0.0} {
        set line [shifted $line $table_shift]
    }
    if {$in_values && [string match {*);} $line]} {
        set in_values 0
    }
    puts $output $line
}
close $input
close $output

# Every margin must have found its arcs.
dict for {name checks} $margins {
    dict for {check kinds} $checks {
        dict for {kind margin} $kinds {
            if {$margin > 0 && ![dict exists $applied [list $name $check $kind]]} {
                error "view_margins: no $check arc of $name ($kind) took its margin of $margin ps"
            }
        }
    }
}
