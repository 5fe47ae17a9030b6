name,figure,value
zs_part,bench_bound_link_use_words_per_cycle,0.92
zs_part,bench_cal_latency_cycles,3
zs_part,bench_cycles,23318
zs_part,bench_link_use_words_per_cycle,0.416
zs_part,bench_lone_latency_cycles,80
zs_part,bench_lone_latency_spread_cycles,1
zs_part,bench_occupancy_pct,34.1
zs_part,bench_throughput_msps,320.01
zs_part,cell_area_um2,382809
zs_part,core_area_um2,1.07525e+06
zs_part,die_area_um2,1.09306e+06
zs_part,excepted_endpoints,50
zs_part,exceptions,8
zs_part,hold_slack_ns,0.037473
zs_part,period_ns,8.333
zs_part,power_mw,18.7645
zs_part,setup_slack_ns,0.179406
zs_part,synth_cells,14647
zs_part,timed_endpoints,16540
zs_part,wire_length_um,912797
