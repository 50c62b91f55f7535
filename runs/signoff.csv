name,figure,value
pce,bench_hit_lines_per_kcycle,500
pce,bench_read_data_to_write_cycles,4
pce,bench_tag_hit_to_read_cycles,5
pce,cell_area_um2,4628.13
pce,core_area_um2,84850
pce,die_area_um2,85503.9
pce,excepted_endpoints,160
pce,exceptions,3
pce,hold_slack_ns,0.001166
pce,period_ns,0.889
pce,power_mw,92.6184
pce,setup_slack_ns,0.00212
pce,synth_cells,21732
pce,timed_endpoints,43825
pce,wire_length_um,378206
pce_lane,bench_hit_lines_per_kcycle,500
pce_lane,bench_read_data_to_write_cycles,4
pce_lane,bench_tag_hit_to_read_cycles,5
pce_lane,cell_area_um2,5440.99
pce_lane,core_area_um2,17053.4
pce_lane,die_area_um2,17353.7
pce_lane,excepted_endpoints,32
pce_lane,exceptions,3
pce_lane,hold_slack_ns,0.001663
pce_lane,period_ns,0.889
pce_lane,power_mw,20.4223
pce_lane,setup_slack_ns,0.00215
pce_lane,synth_cells,25603
pce_lane,timed_endpoints,37265
pce_lane,wire_length_um,305918
