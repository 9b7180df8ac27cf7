name,figure,value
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
