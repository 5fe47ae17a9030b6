name,figure,value
zs_core,bench_bound_link_use_words_per_cycle,0.92
zs_core,bench_cal_latency_cycles,3
zs_core,bench_cycles,23318
zs_core,bench_link_use_words_per_cycle,0.416
zs_core,bench_lone_latency_cycles,80
zs_core,bench_lone_latency_spread_cycles,1
zs_core,bench_occupancy_pct,34.1
zs_core,bench_throughput_msps,320.01
zs_core,cell_area_um2,191953
zs_core,core_area_um2,6.23693e+06
zs_core,die_area_um2,6.29417e+06
zs_core,excepted_endpoints,124
zs_core,exceptions,12
zs_core,hold_slack_ns,0.03014
zs_core,max_delays_ns,8.333
zs_core,period_ns,8.333
zs_core,power_mw,92.6181
zs_core,setup_slack_ns,0.297541
zs_core,synth_cells,5482
zs_core,timed_endpoints,9467
zs_core,wire_length_um,1.26757e+06
zs_part,bench_bound_link_use_words_per_cycle,0.92
zs_part,bench_cal_latency_cycles,3
zs_part,bench_cycles,23318
zs_part,bench_link_use_words_per_cycle,0.416
zs_part,bench_lone_latency_cycles,80
zs_part,bench_lone_latency_spread_cycles,1
zs_part,bench_occupancy_pct,34.1
zs_part,bench_throughput_msps,320.01
zs_part,cell_area_um2,389760
zs_part,core_area_um2,1.07971e+06
zs_part,die_area_um2,1.09756e+06
zs_part,excepted_endpoints,0
zs_part,exceptions,4
zs_part,hold_slack_ns,0.033434
zs_part,period_ns,8.333
zs_part,power_mw,18.7299
zs_part,setup_slack_ns,0.365568
zs_part,synth_cells,14737
zs_part,timed_endpoints,20417
zs_part,wire_length_um,919995
