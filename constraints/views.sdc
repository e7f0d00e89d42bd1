# Functional mode of noise_cut_met for its timing views, in ps and fF

# The functional constraints are read with set_driving_cell switched off. A timing model can
# count the port drivers into its arcs, the clock ports' too, and hold at the top would then
# read better than flat timing shows. Flat timing for the views' margins sets
# ::views_port_drivers to 1 and keeps the drivers.
if {![info exists ::views_port_drivers] || !$::views_port_drivers} {
    rename set_driving_cell set_driving_cell_for_views
    proc set_driving_cell {args} {}
}
try {
    source constraints/func.sdc
} finally {
    if {[info commands set_driving_cell_for_views] ne ""} {
        rename set_driving_cell {}
        rename set_driving_cell_for_views set_driving_cell
    }
}
