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
