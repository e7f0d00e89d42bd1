# Scan flops: every DFF of the netlist becomes its SDF twin of the same drive and flavor
source flow/libraries.tcl
read_db $results/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop swap
# The twin has two more pins, so the master can't simply be swapped: we put the twin in
# place under the flop's own name and move its nets over. SI stays open until the chains
# are stitched after the first placement.
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavor]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend refused "[$inst getName] $master_name" }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped "$master_name -> [$twin getName]"
}
if {[llength $refused]} {
    error "flops without a scan twin: [join $refused {, }]"
}

# Clock gates
# Gates that synthesis inferred have their test enable tied low. Shift needs every clock
# running, so their SE joins scan_en like the gates of the RTL.
set rewired_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        set ties {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {![llength $ties]} continue
        $test_enable disconnect
        if {[llength [$net getITerms]] == [llength $ties] && ![llength [$net getBTerms]]} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable
    incr rewired_gates
}
global_connect

# Results
write_db $results/scan.odb
write_def $results/scan.def

set report [open $results/scan.rpt w]
dict for {swap count} $swapped {
    puts $report [format "%-50s %6d" $swap $count]
}
puts $report "clock gates whose SE was joined to scan_en: $rewired_gates"
close $report
