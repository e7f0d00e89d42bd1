# Metal-only ECO on a routed database: spare cells take new connections from a table
# No cell is added, removed, moved or resized. Only the nets whose pins change lose their wires,
# and the router builds them again on the layers that the fix may use.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

proc fail {message} {
    puts stderr "metal eco: $message"
    exit 1
}

# Libraries at the slow, typical and fast corners
define_corners slow typical fast
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner tag} {slow SS typical TT fast FF} {
    set files {}
    foreach flavor $::env(VT_FLAVORS) {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        dict for {group date} $library_dates {
            lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x64.lib
    foreach file $files { read_liberty -corner $corner $file }
    dict set corner_libraries $corner $files
}

read_db $::env(METAL_ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(METAL_ECO_LAYERS) -clock $::env(METAL_ECO_LAYERS)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Both modes, each with a scene for each corner. The scenes must all exist before read_spef.
set_mode func
set_mode shift
foreach corner {slow typical fast} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set scenes {func slow slow func typical typical func fast fast shift slow shift_slow shift typical shift_typical
    shift fast shift_fast}
read_spef $::env(METAL_ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

proc timing_lines {} {
    set lines {}
    foreach {mode corner scene} $::scenes {
        lappend lines [format "%-5s %-7s  setup WNS %8.1f ps  TNS %9.1f ps   hold WNS %8.1f ps  TNS %9.1f ps" $mode $corner \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    return $lines
}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_iterm {cell pin} {
    set inst [[ord::get_db_block] findInst [db_name $cell]]
    if {$inst eq "NULL"} { fail "no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on $cell ([[$inst getMaster] getName])" }
    return $iterm
}

set before_timing [timing_lines]
set before_cells [cell_state]

# Connection table
# Every net written as CELL/PIN is read before the first change, so that a row never sees
# another row's result.
set rows {}
set stream [open $::env(METAL_ECO_TABLE)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq "" || [string match "kind,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 5} { fail "table line of [llength $fields] fields: $line" }
    lassign $fields kind cell pin target function
    if {$function eq ""} { fail "table line without a function: $line" }
    if {$kind ni {spare move loads keep}} { fail "unknown kind $kind: $line" }
    if {$kind eq "spare" && ![string match spare_* $cell]} { fail "spare row on $cell, which is no spare cell" }
    if {$kind ne "spare" && [string match spare_* $cell]} { fail "$kind row on the spare cell $cell" }
    set iterm [find_iterm $cell $pin]
    if {[string match =* $target]} {
        set reference [string range $target 1 end]
        set slash [string last / $reference]
        if {$slash < 0} {
            set net [$block findNet [db_name $reference]]
            if {$net eq "NULL"} { fail "no net $reference" }
        } else {
            set net [[find_iterm [string range $reference 0 $slash-1] [string range $reference $slash+1 end]] getNet]
            if {$net eq "NULL"} { fail "no net on $reference" }
        }
        set target [$net getName]
    } elseif {![regexp {^eco_[a-z0-9_]+$} $target]} {
        fail "new net $target must start with eco_ and hold only lower case, digits and underscores"
    }
    lappend rows [list $kind $cell $pin $iterm $target $function]
}
close $stream
if {![llength $rows]} { fail "the table $::env(METAL_ECO_TABLE) holds no row" }

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Loads that a loads row leaves on their net, by cell and pin
set kept {}
foreach row $rows {
    lassign $row kind cell pin iterm target
    if {$kind ne "keep"} continue
    if {[[$iterm getNet] getName] ne $target} { fail "kept load $cell/$pin is not on $target" }
    dict set kept $cell/$pin 1
}

# Connections
# Spares and their tie nets are dont_touch, which the router and repair respect. The spares that
# the table uses, and the nets it touches, are freed.
proc free {object} {
    if {[$object isDoNotTouch]} { $object setDoNotTouch 0 }
}

set changed {}
set used {}
foreach row $rows {
    lassign $row kind cell pin iterm target function
    if {$kind eq "keep"} continue
    set new [net_named $target]
    free $new
    free [$iterm getInst]
    if {$kind eq "loads"} {
        set source [$iterm getNet]
        free $source
        dict set changed [$source getName] 1
        set moved 0
        foreach load [$source getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} continue
            if {[string match spare_* [[$load getInst] getName]]} continue
            if {[dict exists $kept [[$load getInst] getName]/[[$load getMTerm] getName]]} continue
            $load disconnect
            $load connect $new
            incr moved
        }
        if {!$moved} { fail "no load of [$source getName] to move" }
    } else {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            free $old
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $new
    }
    dict set changed $target 1
    if {$kind eq "spare"} {
        if {[dict exists $used $cell] && [dict get $used $cell] ne $function} {
            fail "$cell serves both [dict get $used $cell] and $function"
        }
        dict set used $cell $function
    }
}

# A spare's unused input would float once its tie net is rebuilt, so every input of a used spare
# must have been given a net by the table.
foreach cell [dict keys $used] {
    set inst [$block findInst [db_name $cell]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} {
            fail "$cell/[[$iterm getMTerm] getName] of a used spare is still tied or open"
        }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        fail "net $name has no pin left"
    }
}

if {[cell_state] ne $before_cells} { fail "a cell changed master, place or orientation" }

# The scan chains must not pass through the fix's logic, whose flops are out of scan. Every scan
# input is followed back through buffers and inverters, a spare NAND2 or NOR2 with its inputs
# joined among them, and the first other cell that it meets must not be a used spare.
proc inverting_pair {inst} {
    if {![regexp {^(NAND2|NOR2)} [[$inst getMaster] getName]]} { return 0 }
    set a [[$inst findITerm A] getNet]
    set b [[$inst findITerm B] getNet]
    expr {$a ne "NULL" && $a eq $b}
}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set net [$scan_input getNet]
    for {set hops 0} {$hops < 20} {incr hops} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [inverting_pair $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[dict exists $used [$driver getName]]} {
            fail "scan input [$inst getName]/SI is driven through the used spare [$driver getName]"
        }
        break
    }
}

# Routing
# The changed nets lose their wires and guides, and the incremental global route gives them new
# guides. The detailed route then builds them and moves only the neighbours that it must.
global_route -start_incremental
foreach name [dict keys $changed] {
    set net [$block findNet [db_name $name]]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
}
global_route -end_incremental -congestion_report_file $results/congestion_metal_eco.rpt

lassign [split $::env(METAL_ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/metal_eco_drc.rpt -verbose 1

if {[cell_state] ne $before_cells} { fail "the router changed a cell" }

# The tie nets go on serving the free spares, so they are dont_touch again.
foreach name [dict keys $changed] {
    if {[string match spare_*_low_* $name]} { [$block findNet [db_name $name]] setDoNotTouch 1 }
}

# Results
# The databases are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# Spares used, with the nets on each pin
set table [open $results/spares_used.csv w]
puts $table "name,island,master,function,drives,inputs"
foreach cell [lsort [dict keys $used]] {
    set inst [$block findInst [db_name $cell]]
    regexp {^spare_([^_]+)_} $cell -> island
    set drives {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set entry [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        if {[$iterm isOutputSignal]} { lappend drives $entry } else { lappend inputs $entry }
    }
    puts $table [join [list $cell $island [[$inst getMaster] getName] [dict get $used $cell] [join $drives " "] [join $inputs " "]] ,]
}
close $table

set violations 0
set stream [open $results/metal_eco_drc.rpt]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $stream
if {!$violations && [file size $results/metal_eco_drc.rpt]} {
    fail "$results/metal_eco_drc.rpt holds no violation in the known form; read it"
}

set report [open $results/metal_eco.rpt w]
puts $report "Metal-only ECO from $::env(METAL_ECO_START), table $::env(METAL_ECO_TABLE), layers $::env(METAL_ECO_LAYERS)"
puts $report "rows [llength $rows], spare cells used [dict size $used], nets changed [dict size $changed]"
puts $report ""
puts $report "timing with the flow's own extraction (the sign-off command extracts its own)"
puts $report ""
puts $report "before (start database, start parasitics)"
puts $report [join $before_timing \n]
puts $report ""
puts $report "after (final.odb, final.spef)"
puts $report [join [timing_lines] \n]
puts $report "router violations $violations"
puts $report ""
puts $report "changed nets"
foreach name [lsort [dict keys $changed]] { puts $report "  $name" }
close $report

report_checks -path_delay max -group_path_count 3 -digits 1 >> $results/metal_eco.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $results/metal_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/metal_eco.rpt
if {$violations} { fail "the route left $violations violations; see $results/metal_eco_drc.rpt" }
