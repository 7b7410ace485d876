name,figure,value
saf_tile,bench_latency_cycles,43
saf_tile,bench_samples_per_cycle,64
saf_tile,bench_sums_per_cycle,4
saf_tile,cell_area_um2,2919.35
saf_tile,core_area_um2,4143.78
saf_tile,die_area_um2,4286.96
saf_tile,excepted_endpoints,0
saf_tile,exceptions,3
saf_tile,hold_slack_ns,0.005602
saf_tile,period_ns,1
saf_tile,power_mw,1.03435
saf_tile,setup_slack_ns,0.065705
saf_tile,synth_cells,9308
saf_tile,timed_endpoints,28947
saf_tile,wire_length_um,91341.9
