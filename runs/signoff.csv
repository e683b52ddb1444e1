name,figure,value
mac_chip,bench_cycles,6869
mac_chip,bench_first_grant_cycles,21
mac_chip,bench_full_map_cycles,1557
mac_chip,bench_window_end_ns,191911
mac_chip,bench_window_start_ns,141960
mac_chip,cell_area_um2,466631
mac_chip,core_area_um2,2.72914e+06
mac_chip,die_area_um2,5.62638e+06
mac_chip,excepted_endpoints,348
mac_chip,exceptions,20
mac_chip,hold_slack_ns,0.031396
mac_chip,max_delays_ns,7.2727
mac_chip,multicycles,3
mac_chip,period_ns,7.2727
mac_chip,power_mw,30.6633
mac_chip,setup_slack_ns,0.368798
mac_chip,synth_cells,22984
mac_chip,timed_endpoints,19167
mac_chip,wire_length_um,2.29462e+06
mac_chip_rev2,bench_cycles,6866
mac_chip_rev2,bench_first_grant_cycles,21
mac_chip_rev2,bench_full_map_cycles,1557
mac_chip_rev2,bench_window_end_ns,195650
mac_chip_rev2,bench_window_start_ns,145727
mac_chip_rev2,cell_area_um2,500569
mac_chip_rev2,core_area_um2,2.72914e+06
mac_chip_rev2,die_area_um2,5.62638e+06
mac_chip_rev2,excepted_endpoints,352
mac_chip_rev2,exceptions,22
mac_chip_rev2,hold_slack_ns,0.082964
mac_chip_rev2,max_delays_ns,7.2727
mac_chip_rev2,multicycles,3
mac_chip_rev2,period_ns,7.2727
mac_chip_rev2,power_less_pads_mw,12.5103
mac_chip_rev2,power_mw,27.6271
mac_chip_rev2,setup_slack_ns,0.411165
mac_chip_rev2,synth_cells,23911
mac_chip_rev2,timed_endpoints,32546
mac_chip_rev2,wire_length_um,2.3656e+06
sched_lane,bench_cycles,6866
sched_lane,bench_first_grant_cycles,21
sched_lane,bench_full_map_cycles,1557
sched_lane,bench_window_end_ns,195650
sched_lane,bench_window_start_ns,145727
sched_lane,cell_area_um2,163581
sched_lane,core_area_um2,322969
sched_lane,die_area_um2,548130
sched_lane,excepted_endpoints,0
sched_lane,exceptions,4
sched_lane,hold_slack_ns,0.090406
sched_lane,period_ns,7.2727
sched_lane,power_mw,3.72902
sched_lane,setup_slack_ns,0.463289
sched_lane,synth_cells,4650
sched_lane,timed_endpoints,8303
sched_lane,wire_length_um,625749
