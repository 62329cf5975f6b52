name,figure,value
aoa,bench_cell_cycles,28945
aoa,bench_lanes,1
aoa,bench_snapshot_cycles,36
aoa,bench_sustained_end_ns,609457
aoa,bench_sustained_start_ns,372907
aoa,cell_area_um2,1.09138e+06
aoa,core_area_um2,5.1158e+06
aoa,die_area_um2,5.25818e+06
aoa,excepted_endpoints,2316
aoa,exceptions,17
aoa,hold_slack_ns,0.055702
aoa,max_delays_ns,73.138
aoa,period_ns,8.138
aoa,power_mw,42.9323
aoa,setup_slack_ns,0.318111
aoa,snapshot_lane_cycles,36
aoa,synth_cells,52265
aoa,timed_endpoints,41134
aoa,wire_length_um,4.29891e+06
aoa_eco,bench_cell_cycles,28945
aoa_eco,bench_lanes,1
aoa_eco,bench_snapshot_cycles,36
aoa_eco,bench_sustained_end_ns,609457
aoa_eco,bench_sustained_start_ns,372907
aoa_eco,cell_area_um2,1.09161e+06
aoa_eco,core_area_um2,5.1158e+06
aoa_eco,die_area_um2,5.25818e+06
aoa_eco,eco_cells,39
aoa_eco,excepted_endpoints,2316
aoa_eco,exceptions,17
aoa_eco,hold_slack_ns,0.03587
aoa_eco,max_delays_ns,73.138
aoa_eco,period_ns,8.138
aoa_eco,power_mw,42.9345
aoa_eco,setup_slack_ns,0.318118
aoa_eco,snapshot_lane_cycles,36
aoa_eco,synth_cells,60596
aoa_eco,timed_endpoints,41134
aoa_eco,wire_length_um,4.29655e+06
