name,figure,value
ppu,bench_lanes,4
ppu,bench_latency_cycles,9216
ppu,bench_mbist_cycles,5118
ppu,bench_process_cycles,2857
ppu,bench_row64_process_cycles,2856
ppu,bench_trial_end_ns,36546.4
ppu,bench_trial_start_ns,36471.5
ppu,bench_trials,128
ppu,cell_area_um2,15103.2
ppu,core_area_um2,36692.7
ppu,die_area_um2,37547.8
ppu,excepted_endpoints,15354
ppu,exceptions,18
ppu,hold_slack_ns,0.011959
ppu,max_delays_ns,0.7
ppu,period_ns,0.71428
ppu,power_mw,53.6608
ppu,setup_slack_ns,0.020592
ppu,synth_cells,87595
ppu,timed_endpoints,163572
ppu,trials_per_lane,32
ppu,wire_length_um,749670
