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

    set figures {}
    foreach file $::env(POWER_FIGURES) {
        if {![file readable $file]} { fail "$file is missing" }
        set channel [open $file]
        set values [read $channel]
        close $channel
        if {[catch {dict get $values run} run]} { fail "$file holds no figures" }
        dict set figures $run $values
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

    set misses {}
    dict for {run label} $labels {
        set run_figures [dict get $figures $run]
        dict with run_figures {
            puts [format "power_%s_mw %.3f (activity %s, window %s..%s ns)" $label $cell_mw $activity $from_ns $to_ns]
            puts [format "  internal %.3f, switching %.3f, leakage %.4f, clock network %.3f mW; %d macros %.3f mW left out" \
                $internal_mw $switching_mw $leakage_mw $clock_mw $macros $macro_mw]
            set share [expr {100.0 * $annotated_pins / $pins}]
            puts [format "annotation_%s_pct %.2f (%d of %d pins from the simulation, limit %.0f)" \
                $label $share $annotated_pins $pins $annotation_limit]
            if {$share < $annotation_limit} { lappend misses "annotation_${label}_pct" }
        }
    }

    set full_mw [dict get $full cell_mw]
    if {$full_mw <= 0.0} { fail "the full-load power is $full_mw mW" }
    dict for {run limit} $ratio_limits {
        set ratio [expr {100.0 * [dict get $figures $run cell_mw] / $full_mw}]
        puts [format "%s_ratio_pct %.2f (limit %.0f)" $run $ratio $limit]
        if {$ratio > $limit} { lappend misses "${run}_ratio_pct" }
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
report_activity_annotation > $report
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
    flops $flops gated_flops $gated_flops]
set channel [open $::env(POWER_OUT).part w]
dict for {key value} $figures {
    puts $channel [list $key $value]
}
close $channel
file rename -force $::env(POWER_OUT).part $::env(POWER_OUT)

puts [format "%s: standard cells %.3f mW, macros %.3f mW, %.2f %% of pins annotated, window %s..%s ns" \
    $run [lindex $milliwatts 3] [dict get $figures macro_mw] $annotated_share $from_ns $to_ns]
