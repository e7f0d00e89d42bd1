# Clock trees of noise_cut_met, with timing repair at both corners
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries at the slow and fast corners
# Hold is repaired at the fast corner too, where the flops are quick and the SRAM keeps its 50 ps hold.
define_corners slow fast
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $::env(VT_FLAVORS) {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        dict for {group date} $library_dates {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_db $results/place.odb
set ::scan_paths_timed 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(THREADS)

# Trees
# Both trees start at their ports (clk_core on the west edge, pclk at the north-east). Gated
# branches are balanced against the free ones, and the skew bound keeps the port registers
# near the mean arrival, which sign-off holds to 5% of the period. LVT buffers keep the
# insertion delay short, and with it the part of each clock path that the derates act on.
# The SRAM clock pins stay on the register tree below the datapath gate: this tree builder
# gives each SRAM a leaf of its own there, and the check below holds them to the registers'
# arrival.
set tree_buffers [lmap size {2 3 4 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $tree_buffers -max_skew 25 -max_sink_slew 70
repair_clock_nets

# Port budgets after the tree
# The SDC is read again so that port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair
# Both margins cover the change from placement estimates to routed wires. Hold is repaired
# again on global routes with half of this margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10

# Legal placement
detailed_placement
check_placement

# Results
write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
set report [open $results/cts.rpt w]
puts $report "flow constraints (scan_en free), placement parasitics, propagated clocks"
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Clock figures
# Latency is the late arrival at the slow corner, slew the worst at any corner. Port registers
# are those that a tower, APB or scan port's path starts or ends at, and the SRAMs are left out.
set port_registers {}
set port_inputs [get_ports {tower_* apb_* scan_in*}]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
set port_registers [lsort -unique $port_registers]

puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s %9s %9s %12s  %s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps" "port off ps" "farthest port register"]
set sram_pins {}
foreach clock {clk_core pclk} {
    set latencies {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeram_256x64"} {
            lappend sram_pins $pin
            continue
        }
        dict set latencies [get_full_name $cell] [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_off 0.0
    set port_worst ""
    foreach name $port_registers {
        if {![dict exists $latencies $name]} continue
        set off [expr {abs([dict get $latencies $name] - $mean)}]
        if {$off > $port_off} {
            set port_off $off
            set port_worst $name
        }
    }
    if {$clock eq "clk_core"} { set core_mean $mean }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %12.1f  %s" $clock [llength $values] \
        $low $mean $high [expr {$high - $low}] $worst_slew $port_off $port_worst]
}

# SRAM clock pins
# An SRAM clocked far from its registers costs hold buffers on every input, or read time.
puts $report ""
puts $report "SRAM clock pins of clk_core"
set sram_late {}
foreach pin $sram_pins {
    set latency [get_property $pin arrival_max_rise]
    puts $report [format "  %-48s latency %6.1f ps  slew %5.1f ps" [get_full_name $pin] $latency [get_property $pin slew_max]]
    if {abs($latency - $core_mean) > 25.0} { lappend sram_late [get_full_name $pin] }
}
close $report
if {[llength $sram_late]} {
    error "SRAM clock pins more than 25 ps from the mean register arrival: [join $sram_late {, }]"
}

report_clock_skew >> $results/cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $results/cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/cts.rpt
report_design_area
