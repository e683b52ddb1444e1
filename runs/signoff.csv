name,figure,value
sched_lane,bench_cycles,6869
sched_lane,bench_first_grant_cycles,21
sched_lane,bench_full_map_cycles,1557
sched_lane,bench_window_end_ns,191911
sched_lane,bench_window_start_ns,141960
sched_lane,cell_area_um2,167124
sched_lane,core_area_um2,322969
sched_lane,die_area_um2,548130
sched_lane,excepted_endpoints,0
sched_lane,exceptions,4
sched_lane,hold_slack_ns,0.084615
sched_lane,period_ns,7.2727
sched_lane,power_mw,4.44429
sched_lane,setup_slack_ns,0.533629
sched_lane,synth_cells,4661
sched_lane,timed_endpoints,8442
sched_lane,wire_length_um,641743
