name,figure,value
aoa,bench_cell_cycles,28945
aoa,bench_lanes,1
aoa,bench_snapshot_cycles,36
aoa,bench_sustained_end_ns,609457
aoa,bench_sustained_start_ns,372907
aoa,cell_area_um2,1.09531e+06
aoa,core_area_um2,5.1158e+06
aoa,die_area_um2,5.25818e+06
aoa,excepted_endpoints,2156
aoa,exceptions,17
aoa,hold_slack_ns,0.08818
aoa,max_delays_ns,73.138
aoa,period_ns,8.138
aoa,power_mw,32.7411
aoa,setup_slack_ns,0.740021
aoa,snapshot_lane_cycles,36
aoa,synth_cells,51972
aoa,timed_endpoints,41184
aoa,wire_length_um,4.25335e+06
aoa_153m6,bench_cell_cycles,28949
aoa_153m6,bench_lanes,1
aoa_153m6,bench_snapshot_cycles,36
aoa_153m6,bench_sustained_end_ns,542732
aoa_153m6,bench_sustained_start_ns,352357
aoa_153m6,cell_area_um2,1.08926e+06
aoa_153m6,core_area_um2,5.1158e+06
aoa_153m6,die_area_um2,5.25818e+06
aoa_153m6,excepted_endpoints,2160
aoa_153m6,exceptions,17
aoa_153m6,hold_slack_ns,0.066945
aoa_153m6,max_delays_ns,71.51
aoa_153m6,period_ns,6.51
aoa_153m6,power_mw,40.7239
aoa_153m6,setup_slack_ns,0.149651
aoa_153m6,snapshot_lane_cycles,36
aoa_153m6,synth_cells,52168
aoa_153m6,timed_endpoints,41594
aoa_153m6,wire_length_um,4.44846e+06
aoa_calhold,bench_cell_cycles,28945
aoa_calhold,bench_lanes,1
aoa_calhold,bench_snapshot_cycles,36
aoa_calhold,bench_sustained_end_ns,609457
aoa_calhold,bench_sustained_start_ns,372907
aoa_calhold,cell_area_um2,1.09531e+06
aoa_calhold,core_area_um2,5.1158e+06
aoa_calhold,die_area_um2,5.25818e+06
aoa_calhold,excepted_endpoints,2164
aoa_calhold,exceptions,17
aoa_calhold,hold_slack_ns,0.087369
aoa_calhold,max_delays_ns,73.138
aoa_calhold,metal_only_cells,0
aoa_calhold,period_ns,8.138
aoa_calhold,power_mw,32.7479
aoa_calhold,setup_slack_ns,0.740302
aoa_calhold,snapshot_lane_cycles,36
aoa_calhold,synth_cells,52109
aoa_calhold,timed_endpoints,41188
aoa_calhold,wire_length_um,4.25663e+06
aoa_eco,bench_cell_cycles,28945
aoa_eco,bench_lanes,1
aoa_eco,bench_snapshot_cycles,36
aoa_eco,bench_sustained_end_ns,609457
aoa_eco,bench_sustained_start_ns,372907
aoa_eco,cell_area_um2,1.09548e+06
aoa_eco,core_area_um2,5.1158e+06
aoa_eco,die_area_um2,5.25818e+06
aoa_eco,eco_cells,28
aoa_eco,excepted_endpoints,2156
aoa_eco,exceptions,17
aoa_eco,hold_slack_ns,0.068197
aoa_eco,max_delays_ns,73.138
aoa_eco,period_ns,8.138
aoa_eco,power_mw,32.7394
aoa_eco,setup_slack_ns,0.739866
aoa_eco,snapshot_lane_cycles,36
aoa_eco,synth_cells,60126
aoa_eco,timed_endpoints,41184
aoa_eco,wire_length_um,4.25253e+06
aoa_eco_153m6,bench_cell_cycles,28949
aoa_eco_153m6,bench_lanes,1
aoa_eco_153m6,bench_snapshot_cycles,36
aoa_eco_153m6,bench_sustained_end_ns,542732
aoa_eco_153m6,bench_sustained_start_ns,352357
aoa_eco_153m6,cell_area_um2,1.08955e+06
aoa_eco_153m6,core_area_um2,5.1158e+06
aoa_eco_153m6,die_area_um2,5.25818e+06
aoa_eco_153m6,eco_cells,41
aoa_eco_153m6,excepted_endpoints,2160
aoa_eco_153m6,exceptions,17
aoa_eco_153m6,hold_slack_ns,0.046958
aoa_eco_153m6,max_delays_ns,71.51
aoa_eco_153m6,period_ns,6.51
aoa_eco_153m6,power_mw,40.733
aoa_eco_153m6,setup_slack_ns,0.146405
aoa_eco_153m6,snapshot_lane_cycles,36
aoa_eco_153m6,synth_cells,60330
aoa_eco_153m6,timed_endpoints,41594
aoa_eco_153m6,wire_length_um,4.44657e+06
aoa_eco_calhold,bench_cell_cycles,28945
aoa_eco_calhold,bench_lanes,1
aoa_eco_calhold,bench_snapshot_cycles,36
aoa_eco_calhold,bench_sustained_end_ns,609457
aoa_eco_calhold,bench_sustained_start_ns,372907
aoa_eco_calhold,cell_area_um2,1.09548e+06
aoa_eco_calhold,core_area_um2,5.1158e+06
aoa_eco_calhold,die_area_um2,5.25818e+06
aoa_eco_calhold,excepted_endpoints,2164
aoa_eco_calhold,exceptions,17
aoa_eco_calhold,hold_slack_ns,0.06737
aoa_eco_calhold,max_delays_ns,73.138
aoa_eco_calhold,metal_only_cells,0
aoa_eco_calhold,period_ns,8.138
aoa_eco_calhold,power_mw,32.7463
aoa_eco_calhold,setup_slack_ns,0.740149
aoa_eco_calhold,snapshot_lane_cycles,36
aoa_eco_calhold,synth_cells,52109
aoa_eco_calhold,timed_endpoints,41188
aoa_eco_calhold,wire_length_um,4.25581e+06
aoa_eco_m1k,bench_cell_cycles,28949
aoa_eco_m1k,bench_lanes,1
aoa_eco_m1k,bench_snapshot_cycles,36
aoa_eco_m1k,bench_sustained_end_ns,613632
aoa_eco_m1k,bench_sustained_start_ns,377082
aoa_eco_m1k,cell_area_um2,1.01438e+06
aoa_eco_m1k,core_area_um2,4.73547e+06
aoa_eco_m1k,die_area_um2,4.87277e+06
aoa_eco_m1k,eco_cells,30
aoa_eco_m1k,excepted_endpoints,2192
aoa_eco_m1k,exceptions,17
aoa_eco_m1k,hold_slack_ns,0.032524
aoa_eco_m1k,max_delays_ns,73.138
aoa_eco_m1k,period_ns,8.138
aoa_eco_m1k,power_mw,36.385
aoa_eco_m1k,setup_slack_ns,0.361814
aoa_eco_m1k,snapshot_lane_cycles,36
aoa_eco_m1k,synth_cells,56204
aoa_eco_m1k,timed_endpoints,37974
aoa_eco_m1k,wire_length_um,3.66306e+06
aoa_m1k,bench_cell_cycles,28949
aoa_m1k,bench_lanes,1
aoa_m1k,bench_snapshot_cycles,36
aoa_m1k,bench_sustained_end_ns,613632
aoa_m1k,bench_sustained_start_ns,377082
aoa_m1k,cell_area_um2,1.01422e+06
aoa_m1k,core_area_um2,4.73547e+06
aoa_m1k,die_area_um2,4.87277e+06
aoa_m1k,excepted_endpoints,2192
aoa_m1k,exceptions,17
aoa_m1k,hold_slack_ns,0.052799
aoa_m1k,max_delays_ns,73.138
aoa_m1k,period_ns,8.138
aoa_m1k,power_mw,36.3871
aoa_m1k,setup_slack_ns,0.361819
aoa_m1k,snapshot_lane_cycles,36
aoa_m1k,synth_cells,48630
aoa_m1k,timed_endpoints,37974
aoa_m1k,wire_length_um,3.66338e+06
