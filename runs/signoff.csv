name,figure,value
saf_tile,bench_latency_cycles,43
saf_tile,bench_samples_per_cycle,64
saf_tile,bench_sums_per_cycle,4
saf_tile,bench_window_end_ns,89485
saf_tile,bench_window_start_ns,86925
saf_tile,cell_area_um2,2621.44
saf_tile,core_area_um2,4143.78
saf_tile,die_area_um2,4286.96
saf_tile,excepted_endpoints,0
saf_tile,exceptions,2
saf_tile,hold_slack_ns,0.00761
saf_tile,period_ns,1
saf_tile,power_mw,4.02059
saf_tile,setup_slack_ns,0.014024
saf_tile,synth_cells,9299
saf_tile,timed_endpoints,33794
saf_tile,wire_length_um,96559.6
saf_top,bench_latency_cycles,43
saf_top,bench_samples_per_cycle,64
saf_top,bench_sums_per_cycle,4
saf_top,bench_window_end_ns,89485
saf_top,bench_window_start_ns,86925
saf_top,cell_area_um2,4213.49
saf_top,core_area_um2,142186
saf_top,die_area_um2,143853
saf_top,excepted_endpoints,1678
saf_top,exceptions,11
saf_top,hold_slack_ns,0.006062
saf_top,max_delays_ns,11
saf_top,period_ns,1
saf_top,power_mw,160.852
saf_top,setup_slack_ns,0.04297
saf_top,synth_cells,7083
saf_top,timed_endpoints,59916
saf_top,wire_length_um,1.59957e+06
