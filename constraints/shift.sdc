# Scan shift mode of noise_cut_met, in ps and fF

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan enable
# Shift mode by definition: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# No chain crosses a clock, and the two shift clocks stay asynchronous. Paths from pclk into
# clk_core pass a holding register or a synchronizer, so we bound them to one core period.
set_max_delay -ignore_clock_latency 674 -from [get_clocks pclk] -to [get_clocks clk_core]

# The capture cycle is set by the handshake, not by the clock edges, so there is no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The same bound from clk_core into pclk
set_max_delay -ignore_clock_latency 674 -from [get_clocks clk_core] -to [get_clocks pclk]

# As above, the handshake decides the capture cycle.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Reset pins
# core_reset_n is asynchronous at the pin and enters a reset synchronizer in each domain.
set_max_delay -ignore_clock_latency 674 -from [get_ports core_reset_n]

# No edge of either clock relates to the pin, so there is no hold check.
set_false_path -hold -from [get_ports core_reset_n]

# presetn is asynchronous at the pin and enters the pclk reset synchronizer.
set_max_delay -ignore_clock_latency 674 -from [get_ports presetn]

# As for core_reset_n, no clock edge relates to the pin.
set_false_path -hold -from [get_ports presetn]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# clk_core ports
set core_inputs [get_ports {tower_valid tower_start tower_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {result_valid result_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# pclk ports
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
