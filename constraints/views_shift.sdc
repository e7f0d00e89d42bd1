# Shift mode of noise_cut_met for its timing views, in ps and fF

# The shift constraints are read with scan_en left free, and without set_driving_cell unless
# ::views_port_drivers is 1, as for the functional views. Held at 1, scan_en would have no arc
# in the views, and the chip could not time the change of scan_en that starts and ends a shift.
if {![info exists ::views_port_drivers] || !$::views_port_drivers} {
    rename set_driving_cell set_driving_cell_for_views
    proc set_driving_cell {args} {}
}
rename set_case_analysis set_case_analysis_for_views
proc set_case_analysis {value objects} {
    if {[get_full_name $objects] ne "scan_en"} { set_case_analysis_for_views $value $objects }
}
try {
    source constraints/shift.sdc
} finally {
    if {[info commands set_driving_cell_for_views] ne ""} {
        rename set_driving_cell {}
        rename set_driving_cell_for_views set_driving_cell
    }
    rename set_case_analysis {}
    rename set_case_analysis_for_views set_case_analysis
}

# scan_en
# It also reaches the pclk flops and clock gates, so it gets the same budget against pclk.
# Each budget times the domain of its own clock, and the bound between the clocks does not
# apply to it.
set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
