name,figure,value
duranta_tle,bench_cycles,2631
duranta_tle,bench_edge_busy_pct,100
duranta_tle,bench_replay_latency_cycles,8
duranta_tle,bench_workload_end_ns,3370
duranta_tle,bench_workload_start_ns,739
duranta_tle,cell_area_um2,4386.96
duranta_tle,core_area_um2,160794
duranta_tle,die_area_um2,162590
duranta_tle,excepted_endpoints,5396
duranta_tle,exceptions,19
duranta_tle,hold_slack_ns,0.005357
duranta_tle,max_delays_ns,13
duranta_tle,period_ns,1
duranta_tle,power_mw,273.967
duranta_tle,setup_slack_ns,0.039932
duranta_tle,synth_cells,16631
duranta_tle,timed_endpoints,27748
duranta_tle,wire_length_um,476651
duranta_tle_1100,bench_cycles,2631
duranta_tle_1100,bench_edge_busy_pct,100
duranta_tle_1100,bench_replay_latency_cycles,8
duranta_tle_1100,bench_workload_end_ns,3067
duranta_tle_1100,bench_workload_start_ns,675
duranta_tle_1100,cell_area_um2,4730.55
duranta_tle_1100,core_area_um2,160794
duranta_tle_1100,die_area_um2,162590
duranta_tle_1100,excepted_endpoints,5396
duranta_tle_1100,exceptions,19
duranta_tle_1100,hold_slack_ns,0.008382
duranta_tle_1100,max_delays_ns,13
duranta_tle_1100,period_ns,0.909
duranta_tle_1100,power_mw,301.123
duranta_tle_1100,setup_slack_ns,0.025053
duranta_tle_1100,synth_cells,16769
duranta_tle_1100,timed_endpoints,27748
duranta_tle_1100,wire_length_um,478600
duranta_tle_1100_eco1,bench_cycles,2631
duranta_tle_1100_eco1,bench_edge_busy_pct,100
duranta_tle_1100_eco1,bench_replay_latency_cycles,8
duranta_tle_1100_eco1,bench_workload_end_ns,3067
duranta_tle_1100_eco1,bench_workload_start_ns,675
duranta_tle_1100_eco1,cell_area_um2,4729.66
duranta_tle_1100_eco1,core_area_um2,160794
duranta_tle_1100_eco1,die_area_um2,162590
duranta_tle_1100_eco1,excepted_endpoints,5340
duranta_tle_1100_eco1,exceptions,19
duranta_tle_1100_eco1,hold_slack_ns,0.01021
duranta_tle_1100_eco1,max_delays_ns,13
duranta_tle_1100_eco1,period_ns,0.909
duranta_tle_1100_eco1,power_mw,300.871
duranta_tle_1100_eco1,setup_slack_ns,0.003063
duranta_tle_1100_eco1,synth_cells,16502
duranta_tle_1100_eco1,timed_endpoints,27686
duranta_tle_1100_eco1,wire_length_um,497466
duranta_tle_1100_eco2,bench_cycles,2631
duranta_tle_1100_eco2,bench_edge_busy_pct,100
duranta_tle_1100_eco2,bench_replay_latency_cycles,8
duranta_tle_1100_eco2,bench_workload_end_ns,3067
duranta_tle_1100_eco2,bench_workload_start_ns,675
duranta_tle_1100_eco2,cell_area_um2,4729.66
duranta_tle_1100_eco2,core_area_um2,160794
duranta_tle_1100_eco2,die_area_um2,162590
duranta_tle_1100_eco2,excepted_endpoints,5340
duranta_tle_1100_eco2,exceptions,19
duranta_tle_1100_eco2,hold_slack_ns,0.01021
duranta_tle_1100_eco2,max_delays_ns,13
duranta_tle_1100_eco2,period_ns,0.909
duranta_tle_1100_eco2,power_mw,300.871
duranta_tle_1100_eco2,setup_slack_ns,0.011216
duranta_tle_1100_eco2,synth_cells,16530
duranta_tle_1100_eco2,timed_endpoints,27686
duranta_tle_1100_eco2,wire_length_um,497517
duranta_tle_eco1,bench_cycles,2631
duranta_tle_eco1,bench_edge_busy_pct,100
duranta_tle_eco1,bench_replay_latency_cycles,8
duranta_tle_eco1,bench_workload_end_ns,3370
duranta_tle_eco1,bench_workload_start_ns,739
duranta_tle_eco1,cell_area_um2,4381.19
duranta_tle_eco1,core_area_um2,160794
duranta_tle_eco1,die_area_um2,162590
duranta_tle_eco1,excepted_endpoints,5340
duranta_tle_eco1,exceptions,19
duranta_tle_eco1,hold_slack_ns,0.010167
duranta_tle_eco1,max_delays_ns,13
duranta_tle_eco1,period_ns,1
duranta_tle_eco1,power_mw,273.944
duranta_tle_eco1,setup_slack_ns,0.031145
duranta_tle_eco1,synth_cells,16481
duranta_tle_eco1,timed_endpoints,27686
duranta_tle_eco1,wire_length_um,475112
duranta_tle_eco2,bench_cycles,2631
duranta_tle_eco2,bench_edge_busy_pct,100
duranta_tle_eco2,bench_replay_latency_cycles,8
duranta_tle_eco2,bench_workload_end_ns,3370
duranta_tle_eco2,bench_workload_start_ns,739
duranta_tle_eco2,cell_area_um2,4381.19
duranta_tle_eco2,core_area_um2,160794
duranta_tle_eco2,die_area_um2,162590
duranta_tle_eco2,excepted_endpoints,5340
duranta_tle_eco2,exceptions,19
duranta_tle_eco2,hold_slack_ns,0.010167
duranta_tle_eco2,max_delays_ns,13
duranta_tle_eco2,period_ns,1
duranta_tle_eco2,power_mw,273.943
duranta_tle_eco2,setup_slack_ns,0.031132
duranta_tle_eco2,synth_cells,16483
duranta_tle_eco2,timed_endpoints,27686
duranta_tle_eco2,wire_length_um,475145
tle_lane_group,bench_cycles,2631
tle_lane_group,bench_edge_busy_pct,100
tle_lane_group,bench_replay_latency_cycles,8
tle_lane_group,bench_workload_end_ns,3370
tle_lane_group,bench_workload_start_ns,739
tle_lane_group,cell_area_um2,3973.71
tle_lane_group,core_area_um2,13295.1
tle_lane_group,die_area_um2,13907.2
tle_lane_group,excepted_endpoints,7658
tle_lane_group,exceptions,16
tle_lane_group,hold_slack_ns,0.00974
tle_lane_group,max_delays_ns,13
tle_lane_group,period_ns,1
tle_lane_group,power_mw,57.11
tle_lane_group,setup_slack_ns,0.150119
tle_lane_group,synth_cells,20899
tle_lane_group,timed_endpoints,25948
tle_lane_group,wire_length_um,200153
tle_lane_group_1100,bench_cycles,2631
tle_lane_group_1100,bench_edge_busy_pct,100
tle_lane_group_1100,bench_replay_latency_cycles,8
tle_lane_group_1100,bench_workload_end_ns,3067
tle_lane_group_1100,bench_workload_start_ns,675
tle_lane_group_1100,cell_area_um2,3941.41
tle_lane_group_1100,core_area_um2,13295.1
tle_lane_group_1100,die_area_um2,13907.2
tle_lane_group_1100,excepted_endpoints,7670
tle_lane_group_1100,exceptions,17
tle_lane_group_1100,hold_slack_ns,0.00895
tle_lane_group_1100,max_delays_ns,13
tle_lane_group_1100,period_ns,0.909
tle_lane_group_1100,power_mw,62.7243
tle_lane_group_1100,setup_slack_ns,0.037002
tle_lane_group_1100,synth_cells,20320
tle_lane_group_1100,timed_endpoints,25936
tle_lane_group_1100,wire_length_um,200917
tle_lane_group_1100_eco1,bench_cycles,2631
tle_lane_group_1100_eco1,bench_edge_busy_pct,100
tle_lane_group_1100_eco1,bench_replay_latency_cycles,8
tle_lane_group_1100_eco1,bench_workload_end_ns,3067
tle_lane_group_1100_eco1,bench_workload_start_ns,675
tle_lane_group_1100_eco1,cell_area_um2,3979.9
tle_lane_group_1100_eco1,core_area_um2,13295.1
tle_lane_group_1100_eco1,die_area_um2,13907.2
tle_lane_group_1100_eco1,excepted_endpoints,7670
tle_lane_group_1100_eco1,exceptions,17
tle_lane_group_1100_eco1,hold_slack_ns,0.00895
tle_lane_group_1100_eco1,max_delays_ns,13
tle_lane_group_1100_eco1,period_ns,0.909
tle_lane_group_1100_eco1,power_mw,62.7249
tle_lane_group_1100_eco1,setup_slack_ns,0.037446
tle_lane_group_1100_eco1,synth_cells,20320
tle_lane_group_1100_eco1,timed_endpoints,25936
tle_lane_group_1100_eco1,wire_length_um,201121
tle_lane_group_eco1,bench_cycles,2631
tle_lane_group_eco1,bench_edge_busy_pct,100
tle_lane_group_eco1,bench_replay_latency_cycles,8
tle_lane_group_eco1,bench_workload_end_ns,3370
tle_lane_group_eco1,bench_workload_start_ns,739
tle_lane_group_eco1,cell_area_um2,4012.2
tle_lane_group_eco1,core_area_um2,13295.1
tle_lane_group_eco1,die_area_um2,13907.2
tle_lane_group_eco1,excepted_endpoints,7670
tle_lane_group_eco1,exceptions,17
tle_lane_group_eco1,hold_slack_ns,0.00974
tle_lane_group_eco1,max_delays_ns,13
tle_lane_group_eco1,period_ns,1
tle_lane_group_eco1,power_mw,57.1107
tle_lane_group_eco1,setup_slack_ns,0.042605
tle_lane_group_eco1,synth_cells,20899
tle_lane_group_eco1,timed_endpoints,25936
tle_lane_group_eco1,wire_length_um,200347
