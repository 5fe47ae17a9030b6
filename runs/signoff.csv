name,figure,value
zs_core,bench_bound_link_use_words_per_cycle,0.92
zs_core,bench_cal_latency_cycles,3
zs_core,bench_cycles,23318
zs_core,bench_link_use_words_per_cycle,0.416
zs_core,bench_lone_latency_cycles,80
zs_core,bench_lone_latency_spread_cycles,1
zs_core,bench_occupancy_pct,34.1
zs_core,bench_throughput_msps,320.01
zs_core,cell_area_um2,198176
zs_core,core_area_um2,6.23693e+06
zs_core,die_area_um2,6.29417e+06
zs_core,excepted_endpoints,118
zs_core,exceptions,12
zs_core,hold_slack_ns,0.042637
zs_core,max_delays_ns,8.333
zs_core,period_ns,8.333
zs_core,power_mw,99.2928
zs_core,setup_slack_ns,0.339181
zs_core,synth_cells,6027
zs_core,timed_endpoints,9759
zs_core,wire_length_um,1.27268e+06
zs_part,bench_bound_link_use_words_per_cycle,0.92
zs_part,bench_cal_latency_cycles,3
zs_part,bench_cycles,23318
zs_part,bench_link_use_words_per_cycle,0.416
zs_part,bench_lone_latency_cycles,80
zs_part,bench_lone_latency_spread_cycles,1
zs_part,bench_occupancy_pct,34.1
zs_part,bench_throughput_msps,320.01
zs_part,cell_area_um2,562506
zs_part,core_area_um2,1.07971e+06
zs_part,die_area_um2,1.09756e+06
zs_part,excepted_endpoints,0
zs_part,exceptions,4
zs_part,hold_slack_ns,0.053022
zs_part,period_ns,8.333
zs_part,power_mw,20.3586
zs_part,setup_slack_ns,0.213992
zs_part,synth_cells,20005
zs_part,timed_endpoints,31163
zs_part,wire_length_um,1.29912e+06
