# Power grid of noise_cut_met: M1 and M2 rails, M5 and M6 straps, M7 straps as the supply pins
source flow/libraries.tcl
read_db $results/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Nothing goes above M7, which the chip's M8 and M9 straps join from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.88 -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 cuts stand 34 nm apart, under the 45 nm that the rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid
# M5 straps cross the macros' M4 supply bars, and the core's M6 straps join them from above.
define_pdn_grid -name macro -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6 -snap_to_grid
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Results
write_db $results/pdn.odb
write_def $results/pdn.def

set report [open $results/pdn.rpt w]
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set wires 0
    foreach swire [$net getSWires] { incr wires [llength [$swire getWires]] }
    puts $report "$net_name: $wires shapes"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS
