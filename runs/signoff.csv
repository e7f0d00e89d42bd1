name,figure,value
noise_cut_met,bench_lanes,16
noise_cut_met,bench_latency_cycles,296
noise_cut_met,bench_load_from_ns,1056.8
noise_cut_met,bench_load_to_ns,5096.1
noise_cut_met,bench_results_per_slot,1
noise_cut_met,cell_area_um2,9924.65
noise_cut_met,core_area_um2,23390.8
noise_cut_met,die_area_um2,24068.2
noise_cut_met,excepted_endpoints,692
noise_cut_met,exceptions,18
noise_cut_met,hold_slack_ns,0.007439
noise_cut_met,latency_over_bound_cycles,-8
noise_cut_met,max_delays_ns,0.674
noise_cut_met,period_ns,0.674
noise_cut_met,power_mw,76.9986
noise_cut_met,setup_slack_ns,0.011107
noise_cut_met,synth_cells,56106
noise_cut_met,timed_endpoints,48852
noise_cut_met,wire_length_um,283471
noise_cut_met_eco,bench_lanes,16
noise_cut_met_eco,bench_latency_cycles,296
noise_cut_met_eco,bench_load_from_ns,1056.8
noise_cut_met_eco,bench_load_to_ns,5096.1
noise_cut_met_eco,bench_results_per_slot,1
noise_cut_met_eco,cell_area_um2,9936.87
noise_cut_met_eco,core_area_um2,23390.8
noise_cut_met_eco,die_area_um2,24068.2
noise_cut_met_eco,excepted_endpoints,696
noise_cut_met_eco,exceptions,18
noise_cut_met_eco,hold_slack_ns,0.006757
noise_cut_met_eco,latency_over_bound_cycles,-8
noise_cut_met_eco,max_delays_ns,0.674
noise_cut_met_eco,period_ns,0.674
noise_cut_met_eco,power_mw,77.0055
noise_cut_met_eco,setup_slack_ns,0.01109
noise_cut_met_eco,synth_cells,55907
noise_cut_met_eco,timed_endpoints,48884
noise_cut_met_eco,wire_length_um,284670
noise_cut_met_fast,bench_lanes,16
noise_cut_met_fast,bench_latency_cycles,296
noise_cut_met_fast,bench_load_from_ns,993.4
noise_cut_met_fast,bench_load_to_ns,4733
noise_cut_met_fast,bench_results_per_slot,1
noise_cut_met_fast,cell_area_um2,10143.7
noise_cut_met_fast,core_area_um2,23390.8
noise_cut_met_fast,die_area_um2,24068.2
noise_cut_met_fast,excepted_endpoints,696
noise_cut_met_fast,exceptions,18
noise_cut_met_fast,hold_slack_ns,0.004876
noise_cut_met_fast,latency_over_bound_cycles,-8
noise_cut_met_fast,max_delays_ns,0.623
noise_cut_met_fast,period_ns,0.623
noise_cut_met_fast,power_mw,83.2997
noise_cut_met_fast,setup_slack_ns,0.004382
noise_cut_met_fast,synth_cells,58802
noise_cut_met_fast,timed_endpoints,48884
noise_cut_met_fast,wire_length_um,285683
noise_cut_met_lanes8,bench_lanes,8
noise_cut_met_lanes8,bench_latency_cycles,550
noise_cut_met_lanes8,bench_load_from_ns,1056.8
noise_cut_met_lanes8,bench_load_to_ns,5096.1
noise_cut_met_lanes8,bench_results_per_slot,1
noise_cut_met_lanes8,cell_area_um2,6371.31
noise_cut_met_lanes8,core_area_um2,18519.5
noise_cut_met_lanes8,die_area_um2,19124
noise_cut_met_lanes8,excepted_endpoints,696
noise_cut_met_lanes8,exceptions,18
noise_cut_met_lanes8,hold_slack_ns,0.009374
noise_cut_met_lanes8,latency_over_bound_cycles,-10
noise_cut_met_lanes8,max_delays_ns,0.674
noise_cut_met_lanes8,period_ns,0.674
noise_cut_met_lanes8,power_mw,76.3586
noise_cut_met_lanes8,setup_slack_ns,0.019326
noise_cut_met_lanes8,synth_cells,34179
noise_cut_met_lanes8,timed_endpoints,33684
noise_cut_met_lanes8,wire_length_um,208321
noise_cut_met_metal_eco,bench_lanes,16
noise_cut_met_metal_eco,bench_latency_cycles,296
noise_cut_met_metal_eco,bench_load_from_ns,993.4
noise_cut_met_metal_eco,bench_load_to_ns,4733
noise_cut_met_metal_eco,bench_results_per_slot,1
noise_cut_met_metal_eco,cell_area_um2,10143.7
noise_cut_met_metal_eco,core_area_um2,23390.8
noise_cut_met_metal_eco,die_area_um2,24068.2
noise_cut_met_metal_eco,excepted_endpoints,700
noise_cut_met_metal_eco,exceptions,18
noise_cut_met_metal_eco,hold_slack_ns,0.004854
noise_cut_met_metal_eco,latency_over_bound_cycles,-8
noise_cut_met_metal_eco,max_delays_ns,0.623
noise_cut_met_metal_eco,period_ns,0.623
noise_cut_met_metal_eco,power_mw,83.3022
noise_cut_met_metal_eco,setup_slack_ns,0.002708
noise_cut_met_metal_eco,synth_cells,58146
noise_cut_met_metal_eco,timed_endpoints,48900
noise_cut_met_metal_eco,wire_length_um,286816
noise_cut_met_power_eco,bench_lanes,16
noise_cut_met_power_eco,bench_latency_cycles,296
noise_cut_met_power_eco,bench_load_from_ns,1056.8
noise_cut_met_power_eco,bench_load_to_ns,5096.1
noise_cut_met_power_eco,bench_results_per_slot,1
noise_cut_met_power_eco,cell_area_um2,9900.07
noise_cut_met_power_eco,cell_power_mw,19.1537
noise_cut_met_power_eco,core_area_um2,23390.8
noise_cut_met_power_eco,die_area_um2,24068.2
noise_cut_met_power_eco,excepted_endpoints,696
noise_cut_met_power_eco,exceptions,18
noise_cut_met_power_eco,hold_slack_ns,0.00171
noise_cut_met_power_eco,latency_over_bound_cycles,-8
noise_cut_met_power_eco,max_delays_ns,0.674
noise_cut_met_power_eco,period_ns,0.674
noise_cut_met_power_eco,power_mw,76.2624
noise_cut_met_power_eco,setup_slack_ns,0.002452
noise_cut_met_power_eco,synth_cells,55907
noise_cut_met_power_eco,timed_endpoints,48884
noise_cut_met_power_eco,wire_length_um,284834
noise_cut_met_sram128,bench_lanes,16
noise_cut_met_sram128,bench_latency_cycles,296
noise_cut_met_sram128,bench_load_from_ns,1056.8
noise_cut_met_sram128,bench_load_to_ns,5096.1
noise_cut_met_sram128,bench_results_per_slot,1
noise_cut_met_sram128,cell_area_um2,9947.77
noise_cut_met_sram128,core_area_um2,23390.8
noise_cut_met_sram128,die_area_um2,24068.2
noise_cut_met_sram128,excepted_endpoints,696
noise_cut_met_sram128,exceptions,18
noise_cut_met_sram128,hold_slack_ns,0.008791
noise_cut_met_sram128,latency_over_bound_cycles,-8
noise_cut_met_sram128,max_delays_ns,0.674
noise_cut_met_sram128,period_ns,0.674
noise_cut_met_sram128,power_mw,60.6321
noise_cut_met_sram128,setup_slack_ns,0.019989
noise_cut_met_sram128,synth_cells,55782
noise_cut_met_sram128,timed_endpoints,49002
noise_cut_met_sram128,wire_length_um,301265
noise_cut_met_timing_eco,bench_lanes,16
noise_cut_met_timing_eco,bench_latency_cycles,296
noise_cut_met_timing_eco,bench_load_from_ns,1056.8
noise_cut_met_timing_eco,bench_load_to_ns,5096.1
noise_cut_met_timing_eco,bench_results_per_slot,1
noise_cut_met_timing_eco,cell_area_um2,9936.87
noise_cut_met_timing_eco,core_area_um2,23390.8
noise_cut_met_timing_eco,die_area_um2,24068.2
noise_cut_met_timing_eco,excepted_endpoints,696
noise_cut_met_timing_eco,exceptions,18
noise_cut_met_timing_eco,hold_slack_ns,0.006757
noise_cut_met_timing_eco,latency_over_bound_cycles,-8
noise_cut_met_timing_eco,max_delays_ns,0.674
noise_cut_met_timing_eco,period_ns,0.674
noise_cut_met_timing_eco,power_mw,77.0055
noise_cut_met_timing_eco,setup_slack_ns,0.01109
noise_cut_met_timing_eco,synth_cells,55907
noise_cut_met_timing_eco,timed_endpoints,48884
noise_cut_met_timing_eco,wire_length_um,284670
