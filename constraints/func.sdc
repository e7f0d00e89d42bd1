# Functional mode of noise_cut_met, in ps and fF

# clk_core
create_clock -name clk_core -period 674 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan enable
# scan_en is held low so that only mission paths are timed here; shift.sdc times the chains.
# The flow sets scan_paths_timed to 1 and leaves the pin free, so that shift paths get hold repair.
if {![info exists ::scan_paths_timed] || !$::scan_paths_timed} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM has a typical view only, so its own delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Clock crossings
# The config word and its request enter clk_core through a holding register that is stable
# while the request is high, and through bit synchronizers. We bound the data delay to one
# core period, so the word settles before the synchronized request can capture it.
set_max_delay -ignore_clock_latency 674 -from [get_clocks pclk] -to [get_clocks clk_core]

# The capture cycle is set by the handshake, not by the clock edges, so there is no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The status word and the acknowledge enter pclk the same way, bounded to the same delay.
set_max_delay -ignore_clock_latency 674 -from [get_clocks clk_core] -to [get_clocks pclk]

# As above, the handshake decides the capture cycle.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Reset pins
# core_reset_n is asynchronous at the pin and enters a reset synchronizer in each domain.
# Its delay to the first stage is bounded like a crossing.
set_max_delay -ignore_clock_latency 674 -from [get_ports core_reset_n]

# No edge of either clock relates to the pin, so there is no hold check.
set_false_path -hold -from [get_ports core_reset_n]

# presetn is asynchronous at the pin and enters the pclk reset synchronizer, bounded the same way.
set_max_delay -ignore_clock_latency 674 -from [get_ports presetn]

# As for core_reset_n, no clock edge relates to the pin.
set_false_path -hold -from [get_ports presetn]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Tower stream, west edge
set tower_inputs [get_ports {tower_valid tower_start tower_data[*]}]
set_input_delay {*}$core_outside -max 270 $tower_inputs
set_input_delay {*}$core_outside -min 0 $tower_inputs

# Result, east edge
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -max 340 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# APB, north edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, north edge
# Chains 0 to 6 hold clk_core flops and chain 7 the pclk flops. Each end gets half a
# period of its clock, which is enough for a wire from the north edge.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 337 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 337 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# scan_en in the flow, where it is left free, reaching both domains through a buffer tree
if {[info exists ::scan_paths_timed] && $::scan_paths_timed} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
