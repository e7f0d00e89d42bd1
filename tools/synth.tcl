# gatesyn script for noise_cut_met; the Makefile sets the environment
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set libraries "$platform/lib/NLDM"
set lanes $::env(LANES)

set_thread_count $::env(THREADS)

# Slow corner, one set of Liberty files per threshold flavor
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# The macro comes last: the first library sets the units (ps, fF).
read_liberty $libraries/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells
# Scan flops are put in by the flow, and the explicit clock gates are the RVT ICGx1.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Every register of the RTL stays under its own name and polarity, so the netlist pairs
# register by register with the RTL in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Enables that the RTL leaves to synthesis get the same cell as the explicit gates.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Design
read_rtl -top noise_cut_met -parameter LANES=$lanes [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $results/synth_stages
write_netlist -flat $results/synth.v
write_hints $results/synth_stages

# Reports
report_results > $results/synth.rpt
report_design_area >> $results/synth.rpt
report_cell_usage -flat > $results/synth_cells.rpt

# Threshold flavors, by cell count without the macros
set flavors [dict create R 0 L 0 SL 0]
set cells 0
set usage [open $results/synth_cells.rpt]
foreach line [split [read $usage] "\n"] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
        dict incr flavors $flavor $count
        incr cells $count
    }
}
close $usage
set report [open $results/synth.rpt a]
dict for {flavor count} $flavors {
    puts $report [format "flavor %-3s %7d cells %5.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $report
