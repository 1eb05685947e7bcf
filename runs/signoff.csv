name,figure,value
fex,bench_bank0_sweep_rate_pct,76.19
fex,bench_chain_longest_stall_cycles,0
fex,bench_chain_update_rate_pct,100
fex,bench_cycles,20180
fex,bench_held_records,64
fex,bench_skewed_update_rate_pct,49.72
fex,bench_sweep_rate_pct,99.67
fex,bench_update_rate_pct,100
fex,bench_window_end_ns,18955.7
fex,bench_window_start_ns,5250.9
fex,cell_area_um2,17726.6
fex,core_area_um2,83466.1
fex,die_area_um2,83566.7
fex,excepted_endpoints,7621
fex,exceptions,16
fex,hold_slack_ns,0.005819
fex,max_delays_ns,1.111
fex,period_ns,1.111
fex,power_mw,134.135
fex,setup_slack_ns,0.077201
fex,synth_cells,75877
fex,timed_endpoints,111560
fex,wire_length_um,1.15789e+06
fex_1g,bench_bank0_sweep_rate_pct,76.19
fex_1g,bench_chain_longest_stall_cycles,0
fex_1g,bench_chain_update_rate_pct,100
fex_1g,bench_cycles,20240
fex_1g,bench_held_records,64
fex_1g,bench_skewed_update_rate_pct,49.72
fex_1g,bench_sweep_rate_pct,99.62
fex_1g,bench_update_rate_pct,100
fex_1g,bench_window_end_ns,17080.7
fex_1g,bench_window_start_ns,4752
fex_1g,cell_area_um2,17808.2
fex_1g,core_area_um2,83466.1
fex_1g,die_area_um2,83566.7
fex_1g,excepted_endpoints,7621
fex_1g,exceptions,16
fex_1g,hold_slack_ns,0.007402
fex_1g,max_delays_ns,1
fex_1g,period_ns,1
fex_1g,power_mw,148.661
fex_1g,setup_slack_ns,0.050793
fex_1g,synth_cells,76478
fex_1g,timed_endpoints,111560
fex_1g,wire_length_um,1.165e+06
fex_compact,bench_bank0_sweep_rate_pct,76.19
fex_compact,bench_chain_longest_stall_cycles,0
fex_compact,bench_chain_update_rate_pct,100
fex_compact,bench_cycles,20180
fex_compact,bench_held_records,64
fex_compact,bench_skewed_update_rate_pct,49.72
fex_compact,bench_sweep_rate_pct,99.67
fex_compact,bench_update_rate_pct,100
fex_compact,bench_window_end_ns,18955.7
fex_compact,bench_window_start_ns,5250.9
fex_compact,cell_area_um2,18118.8
fex_compact,core_area_um2,74962.5
fex_compact,die_area_um2,75092.1
fex_compact,excepted_endpoints,7621
fex_compact,exceptions,16
fex_compact,hold_slack_ns,0.004325
fex_compact,max_delays_ns,1.111
fex_compact,period_ns,1.111
fex_compact,power_mw,134.252
fex_compact,setup_slack_ns,0.09359
fex_compact,synth_cells,75877
fex_compact,timed_endpoints,111560
fex_compact,wire_length_um,1.16637e+06
fex_eco1,bench_bank0_sweep_rate_pct,76.19
fex_eco1,bench_chain_longest_stall_cycles,0
fex_eco1,bench_chain_update_rate_pct,100
fex_eco1,bench_cycles,20180
fex_eco1,bench_skewed_update_rate_pct,49.72
fex_eco1,bench_sweep_rate_pct,99.67
fex_eco1,bench_update_rate_pct,100
fex_eco1,bench_window_end_ns,18955.7
fex_eco1,bench_window_start_ns,5250.9
fex_eco1,cell_area_um2,17753.5
fex_eco1,core_area_um2,83529.8
fex_eco1,die_area_um2,83566.7
fex_eco1,excepted_endpoints,7626
fex_eco1,exceptions,16
fex_eco1,hold_slack_ns,0.006468
fex_eco1,max_delays_ns,1.111
fex_eco1,period_ns,1.111
fex_eco1,power_mw,131.8
fex_eco1,setup_slack_ns,0.07226
fex_eco1,synth_cells,75513
fex_eco1,timed_endpoints,110921
fex_eco1,wire_length_um,1.16098e+06
