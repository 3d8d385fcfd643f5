name,figure,value
rbs_lane,bench_latency_cycles,8
rbs_lane,bench_latency_spread_cycles,0
rbs_lane,bench_samples_per_cycle,1
rbs_lane,cell_area_um2,378985
rbs_lane,core_area_um2,914011
rbs_lane,die_area_um2,914080
rbs_lane,excepted_endpoints,0
rbs_lane,exceptions,7
rbs_lane,hold_slack_ns,0.020061
rbs_lane,period_ns,8.51
rbs_lane,power_mw,28.457
rbs_lane,setup_slack_ns,0.23482
rbs_lane,synth_cells,19953
rbs_lane,timed_endpoints,18728
rbs_lane,wire_length_um,873262
