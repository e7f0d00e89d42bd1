# Standard-cell power of the testbench's steady-state windows at the typical corner, and its ratios

proc fail {message} {
    puts stderr "power_ratios: $message"
    exit 1
}

# Limits
set ratio_limits {partial 50.0 idle 15.0}
set annotation_limit 95.0
set gated_limit 92.0

# Ratios of the three runs
# Without POWER_RUN the script compares the figures files named in POWER_FIGURES, in any Tcl
# shell. With it, the script measures that one run in the place and route tool.
if {![info exists ::env(POWER_RUN)]} {
    set labels {sustained full partial partial idle idle}
    set keys {run activity from_ns to_ns layout parasitics annotated_pins pins cell_mw internal_mw
        switching_mw leakage_mw clock_mw macro_mw macros flops gated_flops case starts first_event
        window_cycles cycles_per_event beat_pct k_values survivor_pct masked_pct split_mw toggles}

    set figures {}
    set summaries {}
    foreach file $::env(POWER_FIGURES) {
        if {![file readable $file]} { fail "$file is missing" }
        set channel [open $file]
        set values [read $channel]
        close $channel
        if {[catch {dict size $values}]} { fail "$file holds no figures" }
        foreach key $keys {
            if {![dict exists $values $key]} { fail "$file holds no $key" }
        }
        foreach key {clock registers logic leakage} {
            if {![dict exists $values split_mw $key]} { fail "$file holds no $key power" }
        }
        foreach clock {clk_core pclk} {
            foreach key {registers data_pct clock_pct} {
                if {![dict exists $values toggles $clock $key]} { fail "$file holds no $key of $clock" }
            }
        }
        set run [dict get $values run]
        dict set figures $run $values
        dict set summaries $run "[file rootname $file].summary.txt"
    }
    foreach run [dict keys $labels] {
        if {![dict exists $figures $run]} { fail "no figures of the $run run among $::env(POWER_FIGURES)" }
    }

    # Every run must come from one layout, so that the ratios compare activity alone.
    set full [dict get $figures sustained]
    foreach run {partial idle} {
        foreach key {layout parasitics flops gated_flops} {
            if {[dict get $figures $run $key] ne [dict get $full $key]} {
                fail "the $run run has $key [dict get $figures $run $key], the sustained run [dict get $full $key]"
            }
        }
    }

    set full_mw [dict get $full cell_mw]
    if {$full_mw <= 0.0} { fail "the full-load power is $full_mw mW" }

    set misses {}
    dict for {run label} $labels {
        set run_figures [dict get $figures $run]
        set lines {}
        dict with run_figures {
            set split_sum [expr {[dict get $split_mw clock] + [dict get $split_mw registers]
                + [dict get $split_mw logic] + [dict get $split_mw leakage]}]
            if {abs($split_sum - $cell_mw) > 1e-4 * $cell_mw + 1e-6} {
                fail "the $run run splits into $split_sum mW, and its standard cells take $cell_mw mW"
            }
            lappend lines [format "power_%s_mw %.3f (activity %s, window %s..%s ns, %.0f clk_core cycles)" \
                $label $cell_mw $activity $from_ns $to_ns $window_cycles]
            lappend lines [format "  clock network %.3f, registers %.3f, combinational %.3f, leakage %.4f mW; %d macros %.3f mW left out" \
                [dict get $split_mw clock] [dict get $split_mw registers] [dict get $split_mw logic] \
                [dict get $split_mw leakage] $macros $macro_mw]
            lappend lines [format "  internal %.3f, switching %.3f mW" $internal_mw $switching_mw]
            if {$starts > 0} {
                lappend lines [format "  workload: %d starts (events %d to %d of %s), one every %.1f cycles, beats on %.1f%% of cycles, K %s, survivors %.2f%%, masked %.2f%%" \
                    $starts $first_event [expr {$first_event + $starts - 1}] $case $cycles_per_event $beat_pct \
                    [join $k_values {, }] $survivor_pct $masked_pct]
            } else {
                lappend lines [format "  workload: no event start, beats on %.1f%% of cycles" $beat_pct]
            }
            foreach clock {clk_core pclk} {
                lappend lines [format "  toggle rate %s: %d registers, outputs %.3f%% a cycle, clock pins %.2f%% of the edges" \
                    $clock [dict get $toggles $clock registers] [dict get $toggles $clock data_pct] \
                    [dict get $toggles $clock clock_pct]]
            }
            set share [expr {100.0 * $annotated_pins / $pins}]
            lappend lines [format "annotation_%s_pct %.2f (%d of %d pins from the simulation, limit %.0f)" \
                $label $share $annotated_pins $pins $annotation_limit]
            if {$share < $annotation_limit} { lappend misses "annotation_${label}_pct" }
        }
        if {[dict exists $ratio_limits $run]} {
            set limit [dict get $ratio_limits $run]
            set ratio [expr {100.0 * [dict get $run_figures cell_mw] / $full_mw}]
            lappend lines [format "%s_ratio_pct %.2f (limit %.0f)" $run $ratio $limit]
            if {$ratio > $limit} { lappend misses "${run}_ratio_pct" }
        } else {
            lappend lines "  full load, the reference of the ratios"
        }
        puts [join $lines \n]

        set channel [open [dict get $summaries $run] w]
        puts $channel "$run run, typical corner, layout [dict get $run_figures layout],\
            parasitics [dict get $run_figures parasitics]"
        puts $channel [join $lines \n]
        close $channel
    }

    set flops [dict get $full flops]
    set gated_flops [dict get $full gated_flops]
    if {$flops == 0} { fail "the layout has no flops" }
    set gated_share [expr {100.0 * $gated_flops / $flops}]
    puts [format "gated_flops_pct %.2f (%d of %d flops, limit %.0f)" $gated_share $gated_flops $flops $gated_limit]
    if {$gated_share < $gated_limit} { lappend misses gated_flops_pct }

    puts "layout [dict get $full layout], parasitics [dict get $full parasitics], typical corner"
    if {[llength $misses]} {
        puts "power ratios: FAIL, missed [join $misses {, }]"
        exit 1
    }
    puts "power ratios: pass"
    exit 0
}

# Power of one run
set run $::env(POWER_RUN)
set bench_log $::env(POWER_BENCH_LOG)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)

# Window and clock of the run
if {![file readable $bench_log]} { fail "$run: $bench_log is missing" }
set channel [open $bench_log]
set bench_text [string trim [read $channel]]
close $channel
if {![regexp -line {^test (\S+), seed \d+, clk_core period ([0-9.]+) ns$} $bench_text -> logged_run period_ns]} {
    fail "$run: $bench_log is no log of the testbench"
}
if {$logged_run ne $run} { fail "$run: $bench_log is the log of the $logged_run run" }
if {[lindex [split $bench_text \n] end] ne "BENCH PASS" || [regexp {BENCH (ERROR|FAIL)} $bench_text]} {
    fail "$run: the run in $bench_log did not pass"
}
if {![regexp -line {^FIGURE load_from_ns ([0-9.]+)$} $bench_text -> from_ns]
    || ![regexp -line {^FIGURE load_to_ns ([0-9.]+)$} $bench_text -> to_ns]} {
    fail "$run: no steady-state window in $bench_log"
}
if {$to_ns <= $from_ns} { fail "$run: the window $from_ns..$to_ns ns in $bench_log is empty" }

# Events of the case
# The idle run plays no case. A load run reads its events from the description that the case
# generator writes beside the hex files.
set case_file $::env(POWER_CASE)
set case_events {}
if {$case_file ne ""} {
    if {![file readable $case_file]} { fail "$run: $case_file is missing" }
    set channel [open $case_file]
    set case_text [read $channel]
    close $channel
    if {![regexp -line {^Case (\S+), (\d+) events$} $case_text -> case_name case_count]} {
        fail "$run: $case_file is no case description"
    }
    if {$case_name ne $run} { fail "$run: $case_file describes the $case_name case" }
    set headings [regexp -all -line {^event \d+$} $case_text]
    set described {}
    foreach {-> index k survivors towers masked} [regexp -all -inline \
            {\nevent (\d+)\n\s+K\s+(\d+)\n\s+survivors\s+(\d+) of (\d+) \([0-9.]+%\)\n\s+masked\s+(\d+)\n} \
            $case_text] {
        dict set described $index [dict create k $k survivors $survivors towers $towers masked $masked]
    }
    for {set index 0} {$index < $case_count && [dict exists $described $index]} {incr index} {
        lappend case_events [dict get $described $index]
    }
    if {$headings != $case_count || [dict size $described] != $case_count || [llength $case_events] != $case_count} {
        fail "$run: $case_file announces $case_count events and gives K, survivors and masked towers\
            for [dict size $described] of its $headings"
    }
}

# Span of the activity
# The dump must start and end with the window, to the 0.1 ns that the bench prints, since
# the tool averages the activity over the dump's first to last time stamp.
if {![file readable $activity]} { fail "$run: $activity is missing" }
set channel [open $activity]
fconfigure $channel -translation binary
set header ""
set first_stamp ""
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
        set first_stamp [string range $line 1 end]
        break
    }
    if {[string length $header] < 4096} { append header $line " " }
}
set unit_seconds {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale unit]
    || ![string is wide -strict $first_stamp]} {
    close $channel
    fail "$run: $activity is no value change dump"
}
set step_ns [expr {$scale * [dict get $unit_seconds $unit] * 1e9}]

# The last time stamp stands before the closing $dumpall, which lists every signal. Only a
# time stamp starts a line with #, since signal codes follow their values.
set end [file size $activity]
set last_stamp ""
set chunk 4194304
while {$last_stamp eq "" && $end > 0} {
    set start [expr {max(0, $end - $chunk)}]
    seek $channel $start
    set block [read $channel [expr {$end - $start + 64}]]
    set at [string last "\n#" $block]
    if {$at >= 0} { regexp {^\n#(\d+)\s} [string range $block $at end] -> last_stamp }
    set end $start
}
close $channel
if {$last_stamp eq ""} { fail "$run: $activity has no closing time stamp" }
set dump_from_ns [expr {$first_stamp * $step_ns}]
set dump_to_ns [expr {$last_stamp * $step_ns}]
if {abs($dump_from_ns - $from_ns) > 0.05 || abs($dump_to_ns - $to_ns) > 0.05} {
    fail [format "%s: the activity spans %.3f to %.3f ns, not the window %s..%s ns of %s" \
        $run $dump_from_ns $dump_to_ns $from_ns $to_ns $bench_log]
}

# Typical libraries
set platform $::env(PLATFORM_DIR)
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Layout and constraints
set layout $::env(POWER_LAYOUT)
if {![file readable $layout]} { fail "$run: the layout $layout is missing" }
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $::env(VT_FLAVORS) {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $layout
} else {
    read_db $layout
}
read_sdc $::env(FUNC_SDC)

set sdc_period_ns [expr {[get_property [get_clocks clk_core] period] * [sta::unit_scale time] * 1e9}]
if {abs($period_ns - $sdc_period_ns) > 0.01 * $sdc_period_ns} {
    fail "$run: clk_core ran at $period_ns ns in the bench, and the SDC gives $sdc_period_ns ns"
}

# Parasitics
# Without extracted parasitics the placed layout has no clock tree, so its clocks stay ideal.
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
    if {![file readable $spef]} { fail "$run: $spef is missing" }
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Activity and power
read_vcd -scope $::env(POWER_SCOPE) $activity
set channel [open $report w]
puts $channel "$run run, typical corner (TT libraries), layout $layout, parasitics $parasitics"
puts $channel "activity $activity, window $from_ns..$to_ns ns\n"
close $channel
report_activity_annotation >> $report
report_power -digits 6 >> $report

set channel [open $report]
set report_text [read $channel]
close $channel
set table_start [string first "Group" $report_text]
if {$table_start < 0} { fail "$run: no power table in $report" }

set pins 0
set annotated_pins 0
foreach {-> source count} [regexp -all -line -inline {^\s*([a-z][a-z_ ]*?)\s+(\d+)\s*$} \
        [string range $report_text 0 $table_start-1]] {
    incr pins $count
    if {$source eq "vcd"} { set annotated_pins $count }
}
if {$pins == 0} { fail "$run: no annotation counts in $report" }
set annotated_share [expr {100.0 * $annotated_pins / $pins}]
if {$annotated_share < $annotation_limit} {
    fail [format "%s: only %.2f %% of the pins have their activity from %s (%d of %d)" \
        $run $annotated_share $activity $annotated_pins $pins]
}

set groups {}
foreach {-> group internal switching leakage total} [regexp -all -line -inline \
        {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
        [string range $report_text $table_start end]] {
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { fail "$run: unreadable $group power in $report" }
    }
    dict set groups $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { fail "$run: no $group power in $report" }
}

# Standard cells are all but the macros and pads, so their sum must match the other groups.
set cell_watts {}
foreach index {0 1 2 3} {
    lappend cell_watts [expr {[lindex [dict get $groups Total] $index] - [lindex [dict get $groups Macro] $index]
        - [lindex [dict get $groups Pad] $index]}]
}
set group_sum 0.0
foreach group {Sequential Combinational Clock} {
    set group_sum [expr {$group_sum + [lindex [dict get $groups $group] 3]}]
}
if {abs($group_sum - [lindex $cell_watts 3]) > 1e-4 * abs($group_sum) + 1e-9} {
    fail "$run: the cell groups add up to $group_sum W, the total less macros to [lindex $cell_watts 3] W"
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}

# Power split
# Each group's dynamic power is its internal and switching power, and the leakage of all three
# groups is kept apart.
set split_mw {}
foreach {name group} {clock Clock registers Sequential logic Combinational} {
    lassign [dict get $groups $group] internal switching
    dict set split_mw $name [expr {1e3 * ($internal + $switching)}]
}
dict set split_mw leakage [expr {1e3 * [lindex $cell_watts 2]}]

# Activity of a pin as the simulation gave it
proc pin_activity {pin} {
    global run
    if {[catch {get_property $pin activity} values] || [llength $values] != 3
        || ![string is double -strict [lindex $values 0]] || ![string is double -strict [lindex $values 1]]} {
        fail "$run: no activity for [get_full_name $pin] ($values)"
    }
    return $values
}

# Workload at the ports
# tower_start is high for the first beat of an event alone, so its toggle count over the window
# gives the starts. The window opens on a start, and the dump may begin with that pulse already
# high, so a pulse cut by the window counts as a start. The tool gives a duty cycle to three
# decimals only, too coarse to count starts, but fine for the share of cycles with a beat.
set core_period_ns [expr {[get_property [get_clocks clk_core] period] * [sta::unit_scale time] * 1e9}]
set window_cycles [expr {($to_ns - $from_ns) / $core_period_ns}]
lassign [pin_activity [get_ports tower_start]] start_density -> start_origin
lassign [pin_activity [get_ports tower_valid]] -> valid_duty valid_origin
if {$start_origin ne "vcd" || $valid_origin ne "vcd"} {
    fail "$run: the tower ports have activity from $start_origin and $valid_origin, not from $activity"
}
set starts [expr {(round($start_density * ($to_ns - $from_ns) * 1e-9) + 1) / 2}]
set beat_pct [expr {100.0 * $valid_duty}]

# The bench plays the case's events in order and opens the window on the second start, so the
# window holds the events from index 1 on, one for each start it shows.
if {$case_file eq "" && $starts > 0} {
    fail "$run: the activity shows $starts event starts, and the run plays no case"
}
if {$case_file ne "" && $starts == 0} { fail "$run: the activity shows no event start in the window" }
if {$case_file ne "" && $starts >= [llength $case_events]} {
    fail "$run: the window shows $starts starts, and $case_file has [llength $case_events] events"
}
set window_events [lrange $case_events 1 $starts]
set k_values {}
set towers 0
set survivors 0
set masked 0
foreach event $window_events {
    lappend k_values [dict get $event k]
    incr towers [dict get $event towers]
    incr survivors [dict get $event survivors]
    incr masked [dict get $event masked]
}
set k_values [lsort -integer -unique $k_values]
set survivor_pct [expr {$towers ? 100.0 * $survivors / $towers : 0.0}]
set masked_pct [expr {$towers ? 100.0 * $masked / $towers : 0.0}]
set cycles_per_event [expr {$starts ? $window_cycles / $starts : 0.0}]

# Toggle rates by clock
# Data is the mean toggle count of a register output per cycle of its clock. Clock is the share
# of the clock's edges that reach the register's clock pin, which clock gating brings down.
set toggles {}
foreach clock {clk_core pclk} {
    set period_s [expr {[get_property [get_clocks $clock] period] * [sta::unit_scale time]}]
    set registers 0
    set clock_sum 0.0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
        incr registers
        set clock_sum [expr {$clock_sum + [lindex [pin_activity $pin] 0] * $period_s / 2.0}]
    }
    set outputs 0
    set data_sum 0.0
    foreach pin [all_registers -clock $clock -edge_triggered -output_pins] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
        incr outputs
        set data_sum [expr {$data_sum + [lindex [pin_activity $pin] 0] * $period_s}]
    }
    if {$registers == 0 || $outputs == 0} { fail "$run: no registers on $clock" }
    dict set toggles $clock [dict create registers $registers \
        data_pct [expr {100.0 * $data_sum / $outputs}] clock_pct [expr {100.0 * $clock_sum / $registers}]]
}

# Clock gating
# A flop counts as gated when the first cell back from its clock pin, past buffers and
# inverters, is a clock gate. Flops on one clock net share the answer.
set gate_of_net {}

proc behind_clock_gate {clock_pin} {
    global gate_of_net
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} { return 0 }
    set first_net [get_full_name $net]
    if {[dict exists $gate_of_net $first_net]} { return [dict get $gate_of_net $first_net] }
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects $drivers]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[string match ICG* [get_name $lib_cell]]} {
            set gated 1
            break
        }
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} break
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    dict set gate_of_net $first_net $gated
    return $gated
}

set flops 0
set gated_flops 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    incr flops
    incr gated_flops [behind_clock_gate $clock_pin]
}

# Figures
set milliwatts [lmap value $cell_watts { expr {1e3 * $value} }]
set figures [dict create run $run activity $activity bench_log $bench_log \
    from_ns $from_ns to_ns $to_ns layout $layout parasitics $parasitics \
    annotated_pins $annotated_pins pins $pins \
    cell_mw [lindex $milliwatts 3] internal_mw [lindex $milliwatts 0] \
    switching_mw [lindex $milliwatts 1] leakage_mw [lindex $milliwatts 2] \
    clock_mw [expr {1e3 * [lindex [dict get $groups Clock] 3]}] \
    macro_mw [expr {1e3 * [lindex [dict get $groups Macro] 3]}] macros $macros \
    flops $flops gated_flops $gated_flops \
    case $case_file starts $starts first_event [expr {$starts ? 1 : 0}] window_cycles $window_cycles \
    cycles_per_event $cycles_per_event beat_pct $beat_pct k_values $k_values \
    survivor_pct $survivor_pct masked_pct $masked_pct \
    split_mw $split_mw toggles $toggles]
set channel [open $::env(POWER_OUT).part w]
dict for {key value} $figures {
    puts $channel [list $key $value]
}
close $channel
file rename -force $::env(POWER_OUT).part $::env(POWER_OUT)

puts [format "%s: standard cells %.3f mW, macros %.3f mW, %.2f %% of pins annotated, window %s..%s ns" \
    $run [lindex $milliwatts 3] [dict get $figures macro_mw] $annotated_share $from_ns $to_ns]
