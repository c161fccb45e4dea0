name,figure,value
tia_channel,bench_bist_cycles,10260
tia_channel,bench_edge_rate_meps,470.42
tia_channel,bench_shift_end_ns,27493.3
tia_channel,bench_shift_start_ns,11476.1
tia_channel,bench_workload_end_ns,192790
tia_channel,bench_workload_start_ns,22709.9
tia_channel,cell_area_um2,392253
tia_channel,core_area_um2,1.17836e+06
tia_channel,die_area_um2,1.19705e+06
tia_channel,excepted_endpoints,0
tia_channel,exceptions,5
tia_channel,hold_slack_ns,0.014586
tia_channel,period_ns,8.503
tia_channel,power_mw,49.4451
tia_channel,setup_slack_ns,0.208637
tia_channel,synth_cells,18087
tia_channel,timed_endpoints,24670
tia_channel,wire_length_um,1.13912e+06
tia_channel-shift,bench_bist_cycles,10260
tia_channel-shift,bench_edge_rate_meps,470.42
tia_channel-shift,bench_shift_end_ns,27493.3
tia_channel-shift,bench_shift_start_ns,11476.1
tia_channel-shift,bench_workload_end_ns,192790
tia_channel-shift,bench_workload_start_ns,22709.9
tia_channel-shift,cell_area_um2,392253
tia_channel-shift,core_area_um2,1.17836e+06
tia_channel-shift,die_area_um2,1.19705e+06
tia_channel-shift,excepted_endpoints,0
tia_channel-shift,exceptions,5
tia_channel-shift,hold_slack_ns,0.014586
tia_channel-shift,period_ns,8.503
tia_channel-shift,power_mw,11.3407
tia_channel-shift,setup_slack_ns,0.208637
tia_channel-shift,synth_cells,18087
tia_channel-shift,timed_endpoints,24670
tia_channel-shift,wire_length_um,1.13912e+06
tia_top,bench_bist_cycles,10260
tia_top,bench_edge_rate_meps,470.42
tia_top,bench_shift_end_ns,27493.3
tia_top,bench_shift_start_ns,11476.1
tia_top,bench_workload_end_ns,192790
tia_top,bench_workload_start_ns,22709.9
tia_top,cell_area_um2,140179
tia_top,core_area_um2,6.531e+06
tia_top,die_area_um2,6.58528e+06
tia_top,excepted_endpoints,7434
tia_top,exceptions,16
tia_top,hold_slack_ns,0.049724
tia_top,max_delays_ns,28.503
tia_top,period_ns,8.503
tia_top,power_mw,210.64
tia_top,setup_slack_ns,0.098912
tia_top,synth_cells,3845
tia_top,timed_endpoints,12312
tia_top,wire_length_um,979841
tia_top-shift,bench_bist_cycles,10260
tia_top-shift,bench_edge_rate_meps,470.42
tia_top-shift,bench_shift_end_ns,27493.3
tia_top-shift,bench_shift_start_ns,11476.1
tia_top-shift,bench_workload_end_ns,192790
tia_top-shift,bench_workload_start_ns,22709.9
tia_top-shift,cell_area_um2,140179
tia_top-shift,core_area_um2,6.531e+06
tia_top-shift,die_area_um2,6.58528e+06
tia_top-shift,excepted_endpoints,7434
tia_top-shift,exceptions,16
tia_top-shift,hold_slack_ns,0.049724
tia_top-shift,max_delays_ns,28.503
tia_top-shift,period_ns,8.503
tia_top-shift,power_mw,50.1875
tia_top-shift,setup_slack_ns,0.098912
tia_top-shift,synth_cells,3845
tia_top-shift,timed_endpoints,12312
tia_top-shift,wire_length_um,979841
tia_top_eco,bench_bist_cycles,10262
tia_top_eco,bench_edge_rate_meps,470.42
tia_top_eco,bench_shift_end_ns,25813.3
tia_top_eco,bench_shift_start_ns,9783.85
tia_top_eco,bench_workload_end_ns,192781
tia_top_eco,bench_workload_start_ns,22701.4
tia_top_eco,cell_area_um2,135498
tia_top_eco,core_area_um2,6.531e+06
tia_top_eco,die_area_um2,6.58528e+06
tia_top_eco,excepted_endpoints,7315
tia_top_eco,exceptions,17
tia_top_eco,hold_slack_ns,0.024791
tia_top_eco,max_delays_ns,47.006
tia_top_eco,period_ns,8.503
tia_top_eco,power_mw,201.61
tia_top_eco,setup_slack_ns,0.281323
tia_top_eco,synth_cells,3866
tia_top_eco,timed_endpoints,12369
tia_top_eco,wire_length_um,988558
tia_top_eco-shift,bench_bist_cycles,10262
tia_top_eco-shift,bench_edge_rate_meps,470.42
tia_top_eco-shift,bench_shift_end_ns,25813.3
tia_top_eco-shift,bench_shift_start_ns,9783.85
tia_top_eco-shift,bench_workload_end_ns,192781
tia_top_eco-shift,bench_workload_start_ns,22701.4
tia_top_eco-shift,cell_area_um2,135498
tia_top_eco-shift,core_area_um2,6.531e+06
tia_top_eco-shift,die_area_um2,6.58528e+06
tia_top_eco-shift,excepted_endpoints,7315
tia_top_eco-shift,exceptions,17
tia_top_eco-shift,hold_slack_ns,0.024791
tia_top_eco-shift,max_delays_ns,47.006
tia_top_eco-shift,period_ns,8.503
tia_top_eco-shift,power_mw,47.4604
tia_top_eco-shift,setup_slack_ns,0.281323
tia_top_eco-shift,synth_cells,3866
tia_top_eco-shift,timed_endpoints,12369
tia_top_eco-shift,wire_length_um,988558
