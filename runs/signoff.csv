name,figure,value
rbs_lane,bench_latency_cycles,8
rbs_lane,bench_latency_spread_cycles,0
rbs_lane,bench_power_end_ns,24198
rbs_lane,bench_power_start_ns,10999
rbs_lane,bench_samples_per_cycle,1
rbs_lane,cell_area_um2,366186
rbs_lane,core_area_um2,914011
rbs_lane,die_area_um2,914080
rbs_lane,excepted_endpoints,0
rbs_lane,exceptions,7
rbs_lane,hold_slack_ns,0.064245
rbs_lane,period_ns,8.51
rbs_lane,power_mw,34.3095
rbs_lane,setup_slack_ns,0.129487
rbs_lane,synth_cells,19953
rbs_lane,timed_endpoints,18728
rbs_lane,wire_length_um,876069
rbs_top,bench_power_end_ns,252683
rbs_top,bench_power_start_ns,239791
rbs_top,bench_samples_per_cycle,1
rbs_top,bench_traffic_end_ns,323231
rbs_top,bench_traffic_start_ns,235190
rbs_top,cell_area_um2,420480
rbs_top,core_area_um2,7.70109e+06
rbs_top,die_area_um2,8.0864e+06
rbs_top,excepted_endpoints,1043
rbs_top,exceptions,21
rbs_top,hold_slack_ns,0.033431
rbs_top,max_delays_ns,8.5
rbs_top,period_ns,8.51
rbs_top,power_mw,213.124
rbs_top,setup_slack_ns,0.058547
rbs_top,synth_cells,21000
rbs_top,timed_endpoints,19778
rbs_top,wire_length_um,2.92056e+06
rbs_top-eco1,bench_power_end_ns,252683
rbs_top-eco1,bench_power_start_ns,239791
rbs_top-eco1,bench_samples_per_cycle,1
rbs_top-eco1,bench_traffic_end_ns,323231
rbs_top-eco1,bench_traffic_start_ns,235190
rbs_top-eco1,cell_area_um2,440266
rbs_top-eco1,core_area_um2,7.70109e+06
rbs_top-eco1,die_area_um2,8.0864e+06
rbs_top-eco1,excepted_endpoints,1035
rbs_top-eco1,exceptions,21
rbs_top-eco1,hold_slack_ns,0.051621
rbs_top-eco1,max_delays_ns,8.5
rbs_top-eco1,period_ns,8.51
rbs_top-eco1,power_mw,245.007
rbs_top-eco1,setup_slack_ns,0.237735
rbs_top-eco1,synth_cells,21095
rbs_top-eco1,timed_endpoints,19763
rbs_top-eco1,wire_length_um,2.93948e+06
