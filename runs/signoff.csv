name,figure,value
ppu,bench_lanes,4
ppu,bench_latency_cycles,9216
ppu,bench_mbist_cycles,5130
ppu,bench_process_cycles,3365
ppu,bench_row64_process_cycles,2981
ppu,bench_trial_end_ns,63230.1
ppu,bench_trial_start_ns,62761
ppu,bench_trial_window_cycles,657
ppu,bench_trial_window_trials,128
ppu,bench_trials,128
ppu,cell_area_um2,15672.9
ppu,core_area_um2,36562
ppu,die_area_um2,37415.5
ppu,excepted_endpoints,14892
ppu,exceptions,18
ppu,hold_slack_ns,0.009771
ppu,max_delays_ns,0.7
ppu,period_ns,0.71428
ppu,power_mw,39.5931
ppu,setup_slack_ns,0.112186
ppu,synth_cells,90040
ppu,timed_endpoints,170832
ppu,trials_per_lane,32
ppu,wire_length_um,757463
ppu-1g6,bench_lanes,4
ppu-1g6,bench_latency_cycles,9216
ppu-1g6,bench_mbist_cycles,5130
ppu-1g6,bench_process_cycles,3365
ppu-1g6,bench_row64_process_cycles,2981
ppu-1g6,bench_trial_end_ns,55370.9
ppu-1g6,bench_trial_start_ns,54960.3
ppu-1g6,bench_trial_window_cycles,657
ppu-1g6,bench_trial_window_trials,128
ppu-1g6,bench_trials,128
ppu-1g6,cell_area_um2,15672.9
ppu-1g6,core_area_um2,36562
ppu-1g6,die_area_um2,37415.5
ppu-1g6,excepted_endpoints,14892
ppu-1g6,exceptions,18
ppu-1g6,hold_slack_ns,0.009771
ppu-1g6,max_delays_ns,0.61
ppu-1g6,period_ns,0.625
ppu-1g6,power_mw,44.7828
ppu-1g6,setup_slack_ns,0.031123
ppu-1g6,synth_cells,90040
ppu-1g6,timed_endpoints,170832
ppu-1g6,trials_per_lane,32
ppu-1g6,wire_length_um,757463
ppu-eco,bench_lanes,4
ppu-eco,bench_latency_cycles,9216
ppu-eco,bench_mbist_cycles,5130
ppu-eco,bench_process_cycles,3253
ppu-eco,bench_row64_process_cycles,2856
ppu-eco,bench_trial_end_ns,63150.1
ppu-eco,bench_trial_start_ns,62703.8
ppu-eco,bench_trial_window_cycles,625
ppu-eco,bench_trial_window_trials,128
ppu-eco,bench_trials,128
ppu-eco,cell_area_um2,14910.9
ppu-eco,core_area_um2,36562
ppu-eco,die_area_um2,37415.5
ppu-eco,excepted_endpoints,15616
ppu-eco,exceptions,18
ppu-eco,hold_slack_ns,0.012907
ppu-eco,max_delays_ns,0.7
ppu-eco,period_ns,0.71428
ppu-eco,power_mw,37.6574
ppu-eco,setup_slack_ns,0.013776
ppu-eco,synth_cells,87498
ppu-eco,timed_endpoints,163599
ppu-eco,trials_per_lane,32
ppu-eco,wire_length_um,761552
