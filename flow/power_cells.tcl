# Power of every cell of the routed noise_cut_met at the typical corner, with its connections

proc fail {message} {
    puts stderr "power_cells: $message"
    exit 1
}

foreach name {PLATFORM_DIR VT_FLAVORS FUNC_SDC POWER_LAYOUT POWER_SPEF POWER_ACTIVITY POWER_SCOPE POWER_FIGURES
        POWER_CELLS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {FUNC_SDC POWER_LAYOUT POWER_SPEF POWER_ACTIVITY POWER_FIGURES} {
    if {![file readable $::env($name)]} { fail "$name: no file $::env($name)" }
}
set out $::env(POWER_CELLS_OUT)
file mkdir [file dirname $out]
file delete $out.tsv $out.groups.tsv $out.nets.tsv

# Figures of the power method
# The method's figures file holds one Tcl list of key and value a line.
set channel [open $::env(POWER_FIGURES)]
set method [read $channel]
close $channel
if {[catch {dict size $method}] || ![dict exists $method split_mw] || ![dict exists $method cell_mw]} {
    fail "$::env(POWER_FIGURES) holds no split_mw or cell_mw"
}
set method_mw [dict get $method split_mw]
dict set method_mw total [dict get $method cell_mw]
foreach key {clock registers logic leakage total} {
    if {![dict exists $method_mw $key] || ![string is double -strict [dict get $method_mw $key]]} {
        fail "$::env(POWER_FIGURES) gives no $key power"
    }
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

# Layout, constraints and parasitics
set layout $::env(POWER_LAYOUT)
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
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# Activity
if {[catch {read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)} message]} {
    fail "$::env(POWER_ACTIVITY) under scope $::env(POWER_SCOPE) gives no activity: $message"
}
set report $out.rpt
set channel [open $report w]
puts $channel "typical corner, layout $layout, parasitics $::env(POWER_SPEF)"
puts $channel "activity $::env(POWER_ACTIVITY), scope $::env(POWER_SCOPE)\n"
close $channel
report_activity_annotation >> $report
report_power -digits 6 >> $report

set channel [open $report]
set report_text [read $channel]
close $channel
set table_start [string first "Group" $report_text]
if {$table_start < 0} { fail "no power table in $report" }

# The method asks for 95 % of the pins to take their activity from the dump.
set pins 0
set annotated_pins 0
foreach {-> source count} [regexp -all -line -inline {^\s*([a-z][a-z_ ]*?)\s+(\d+)\s*$} \
        [string range $report_text 0 $table_start-1]] {
    incr pins $count
    if {$source eq "vcd"} { set annotated_pins $count }
}
if {$pins == 0} { fail "no annotation counts in $report" }
set annotated_pct [expr {100.0 * $annotated_pins / $pins}]
if {$annotated_pct < 95.0} {
    fail [format "only %.2f %% of the pins take their activity from %s under scope %s (%d of %d)" \
        $annotated_pct $::env(POWER_ACTIVITY) $::env(POWER_SCOPE) $annotated_pins $pins]
}

# Group totals of the report
set report_watts {}
foreach {-> group internal switching leakage total} [regexp -all -line -inline \
        {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
        [string range $report_text $table_start end]] {
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { fail "unreadable $group power in $report" }
    }
    dict set report_watts $group [list $internal $switching $leakage $total]
}
set groups {Sequential Combinational Clock Macro Pad}
foreach group [concat $groups Total] {
    if {![dict exists $report_watts $group]} { fail "no $group power in $report" }
}

# Power of each cell
# A cell is in the clock group when every output pin carries a clock, as the report groups
# it. Its clock gates count there too, although they hold a latch.
set scene [sta::cmd_scene]
set cells {}
set sums {}
set counts {}
foreach group $groups {
    dict set sums $group {0.0 0.0 0.0}
    dict set counts $group 0
}
set unlinked 0
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        incr unlinked
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set group Macro
    } else {
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set clocked [llength $outputs]
        foreach pin $outputs {
            if {![llength [get_property $pin clocks]]} { set clocked 0 }
        }
        if {$clocked} {
            set group Clock
        } elseif {[get_property $cell is_sequential]} {
            set group Sequential
        } else {
            set group Combinational
        }
    }
    set watts [lrange [sta::instance_power $cell $scene] 0 2]
    dict set sums $group [lmap sum [dict get $sums $group] value $watts { expr {$sum + $value} }]
    dict incr counts $group
    lappend cells [list $cell $group $watts]
}
if {$unlinked} { puts "power_cells: $unlinked cells without Liberty are left out, as the report leaves them" }

set index 0
foreach kind {internal switching leakage} {
    foreach group $groups {
        set sum [lindex [dict get $sums $group] $index]
        set reported [lindex [dict get $report_watts $group] $index]
        if {abs($sum - $reported) > 1e-5 * abs($reported) + 1e-12} {
            fail "the $group cells add up to $sum W of $kind power, the report gives $reported W"
        }
    }
    incr index
}

# Agreement with the method
# Each dynamic figure is a group's internal and switching power, and the leakage is that of
# every standard cell, as the method splits it.
set milliwatts {}
foreach {key group} {clock Clock registers Sequential logic Combinational} {
    lassign [dict get $sums $group] internal switching
    dict set milliwatts $key [expr {1e3 * ($internal + $switching)}]
}
set leakage 0.0
foreach group {Sequential Combinational Clock} {
    set leakage [expr {$leakage + [lindex [dict get $sums $group] 2]}]
}
dict set milliwatts leakage [expr {1e3 * $leakage}]
dict set milliwatts total [expr {[dict get $milliwatts clock] + [dict get $milliwatts registers]
    + [dict get $milliwatts logic] + [dict get $milliwatts leakage]}]
foreach key {clock registers logic leakage total} {
    set ours [dict get $milliwatts $key]
    set theirs [dict get $method_mw $key]
    if {abs($ours - $theirs) > 1e-3 * abs($theirs)} {
        fail [format "%s power is %.4f mW, the method's figures in %s give %.4f mW" \
            $key $ours $::env(POWER_FIGURES) $theirs]
    }
}

# Clock pins of the registers
# Every other pin of each register is given its activity again without transitions, keeping its
# duty, so that the internal power left to the register is that of its clock pin. Quieting the
# clock pin instead does not work for the ungated registers, whose clock pins keep the clock's
# activity whatever is set. No other cell depends on these pins, which the unchanged remainder
# below confirms. Every activity is read before the first is set, since each change has all of
# them found again.
set registers {}
set quiet_pins {}
foreach entry $cells {
    lassign $entry cell group
    if {$group ne "Sequential"} continue
    set clock_pins 0
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            incr clock_pins
            continue
        }
        lassign [get_property $pin activity] density duty origin
        lappend quiet_pins $pin $duty
    }
    if {$clock_pins != 1} { fail "the register [get_full_name $cell] has $clock_pins clock pins" }
    lappend registers $cell
}
foreach {pin duty} $quiet_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}
foreach {pin duty} $quiet_pins {
    lassign [get_property $pin activity] density -> origin
    if {$density != 0.0 || $origin ne "user"} {
        fail "[get_full_name $pin] keeps activity $density from $origin after it was quieted"
    }
}
set clock_pin_watts {}
foreach cell $registers {
    dict set clock_pin_watts [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 0]
}
set rest_before 0.0
set rest_after 0.0
foreach entry $cells {
    lassign $entry cell group watts
    if {$group eq "Sequential"} continue
    set rest_before [expr {$rest_before + [lindex $watts 0] + [lindex $watts 1]}]
    lassign [sta::instance_power $cell $scene] internal switching
    set rest_after [expr {$rest_after + $internal + $switching}]
}
if {abs($rest_after - $rest_before) > 1e-9 * abs($rest_before)} {
    fail "quieting the registers moved the other cells from $rest_before to $rest_after W"
}

# Cell table
set channel [open $out.tsv.part w]
puts $channel [join {instance master group internal_mw switching_mw leakage_mw total_mw clock_pin_internal_mw} \t]
foreach entry $cells {
    lassign $entry cell group watts
    set name [get_full_name $cell]
    lassign $watts internal switching leakage
    set clock_pin ""
    if {[dict exists $clock_pin_watts $name]} {
        set clock_pin [format %.9g [expr {1e3 * [dict get $clock_pin_watts $name]}]]
    }
    puts $channel [join [list [string map {\\ {}} $name] [get_property $cell ref_name] [string tolower $group] \
        [format %.9g [expr {1e3 * $internal}]] [format %.9g [expr {1e3 * $switching}]] \
        [format %.9g [expr {1e3 * $leakage}]] [format %.9g [expr {1e3 * ($internal + $switching + $leakage)}]] \
        $clock_pin] \t]
}
close $channel

# Group table
set channel [open $out.groups.tsv.part w]
puts $channel [join {group internal_mw switching_mw leakage_mw total_mw cells} \t]
dict set counts Total [llength $cells]
foreach group [concat $groups Total] {
    puts $channel [join [concat [string tolower $group] [lmap value [dict get $report_watts $group] {
        format %.9g [expr {1e3 * $value}] }] [dict get $counts $group]] \t]
}
foreach key {clock registers logic leakage total} {
    puts $channel [join [list method_$key "" "" "" [format %.9g [dict get $method_mw $key]] ""] \t]
}
close $channel

# Connections
# One row for each pair of a driving pin and a pin it drives. A driver without a load gets a row
# with the load left empty.
proc plain {object} { string map {\\ {}} [get_full_name $object] }

set channel [open $out.nets.tsv.part w]
puts $channel [join {net driver_kind driver driver_pin load_kind load load_pin} \t]
set drivers {}
foreach entry $cells {
    foreach pin [get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == output"] {
        lappend drivers $pin cell
    }
}
foreach port [get_ports -quiet * -filter "direction == input"] {
    lappend drivers $port port
}
foreach {driver kind} $drivers {
    if {$kind eq "cell"} {
        set source [list cell [plain [get_cells -of_objects $driver]] [get_property $driver name]]
    } else {
        set source [list port [plain $driver] ""]
    }
    # An open output, as on a spare cell, has no net; this reader gives it as NULL.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
        puts $channel [join [concat [list ""] $source [list "" "" ""]] \t]
        continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads [list cell [plain [get_cells -of_objects $pin]] [get_property $pin name]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [list port [plain $port] ""]
    }
    if {![llength $loads]} { lappend loads [list "" "" ""] }
    foreach load $loads {
        puts $channel [join [concat [list [plain $net]] $source $load] \t]
    }
}
close $channel
foreach table {tsv groups.tsv nets.tsv} {
    file rename -force $out.$table.part $out.$table
}

puts [format "power_cells: standard cells %.3f mW (clock %.3f, registers %.3f, logic %.3f, leakage %.4f),\
    within 0.1 %% of the method, %d cells, %.2f %% of pins annotated" \
    [dict get $milliwatts total] [dict get $milliwatts clock] [dict get $milliwatts registers] \
    [dict get $milliwatts logic] [dict get $milliwatts leakage] [llength $cells] $annotated_pct]
