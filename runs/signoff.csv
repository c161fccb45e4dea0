name,figure,value
tia_channel,bench_bist_cycles,10262
tia_channel,bench_edge_rate_meps,470.42
tia_channel,bench_shift_end_ns,25813.3
tia_channel,bench_shift_start_ns,9783.85
tia_channel,bench_workload_end_ns,192781
tia_channel,bench_workload_start_ns,22701.4
tia_channel,cell_area_um2,387558
tia_channel,core_area_um2,1.17836e+06
tia_channel,die_area_um2,1.19705e+06
tia_channel,excepted_endpoints,0
tia_channel,exceptions,6
tia_channel,hold_slack_ns,0.059845
tia_channel,period_ns,8.503
tia_channel,power_mw,48.9349
tia_channel,setup_slack_ns,0.49133
tia_channel,synth_cells,18181
tia_channel,timed_endpoints,21928
tia_channel,wire_length_um,1.13216e+06
tia_channel-shift,bench_bist_cycles,10262
tia_channel-shift,bench_edge_rate_meps,470.42
tia_channel-shift,bench_shift_end_ns,25813.3
tia_channel-shift,bench_shift_start_ns,9783.85
tia_channel-shift,bench_workload_end_ns,192781
tia_channel-shift,bench_workload_start_ns,22701.4
tia_channel-shift,cell_area_um2,387558
tia_channel-shift,core_area_um2,1.17836e+06
tia_channel-shift,die_area_um2,1.19705e+06
tia_channel-shift,excepted_endpoints,0
tia_channel-shift,exceptions,6
tia_channel-shift,hold_slack_ns,0.059845
tia_channel-shift,period_ns,8.503
tia_channel-shift,power_mw,11.087
tia_channel-shift,setup_slack_ns,0.49133
tia_channel-shift,synth_cells,18181
tia_channel-shift,timed_endpoints,21928
tia_channel-shift,wire_length_um,1.13216e+06
tia_top,bench_bist_cycles,10262
tia_top,bench_edge_rate_meps,470.42
tia_top,bench_shift_end_ns,25813.3
tia_top,bench_shift_start_ns,9783.85
tia_top,bench_workload_end_ns,192781
tia_top,bench_workload_start_ns,22701.4
tia_top,cell_area_um2,135804
tia_top,core_area_um2,6.531e+06
tia_top,die_area_um2,6.58528e+06
tia_top,excepted_endpoints,4075
tia_top,exceptions,17
tia_top,hold_slack_ns,0.031329
tia_top,max_delays_ns,47.006
tia_top,period_ns,8.503
tia_top,power_mw,208.168
tia_top,setup_slack_ns,0.31203
tia_top,synth_cells,3899
tia_top,timed_endpoints,11271
tia_top,wire_length_um,970113
tia_top-shift,bench_bist_cycles,10262
tia_top-shift,bench_edge_rate_meps,470.42
tia_top-shift,bench_shift_end_ns,25813.3
tia_top-shift,bench_shift_start_ns,9783.85
tia_top-shift,bench_workload_end_ns,192781
tia_top-shift,bench_workload_start_ns,22701.4
tia_top-shift,cell_area_um2,135804
tia_top-shift,core_area_um2,6.531e+06
tia_top-shift,die_area_um2,6.58528e+06
tia_top-shift,excepted_endpoints,4075
tia_top-shift,exceptions,17
tia_top-shift,hold_slack_ns,0.031329
tia_top-shift,max_delays_ns,47.006
tia_top-shift,period_ns,8.503
tia_top-shift,power_mw,48.9526
tia_top-shift,setup_slack_ns,0.31203
tia_top-shift,synth_cells,3899
tia_top-shift,timed_endpoints,11271
tia_top-shift,wire_length_um,970113
