name,figure,value
halfbeak,bench_cycles,37283
halfbeak,bench_idle_end_ns,107158
halfbeak,bench_idle_start_ns,105380
halfbeak,bench_records,2312
halfbeak,bench_tile_overhead_cycles,24
halfbeak,bench_tiles,72
halfbeak,bench_workload_end_ns,105255
halfbeak,bench_workload_start_ns,72112
halfbeak,cell_area_um2,5145.5
halfbeak,core_area_um2,22027.2
halfbeak,die_area_um2,22353.6
halfbeak,excepted_endpoints,1012
halfbeak,exceptions,19
halfbeak,hold_slack_ns,0.0168
halfbeak,max_delays_ns,15.889
halfbeak,period_ns,0.889
halfbeak,power_mw,67.8129
halfbeak,setup_slack_ns,0.105377
halfbeak,synth_cells,25544
halfbeak,timed_endpoints,27895
halfbeak,wire_length_um,197084
halfbeak_eco1,bench_cycles,37283
halfbeak_eco1,bench_idle_end_ns,107158
halfbeak_eco1,bench_idle_start_ns,105380
halfbeak_eco1,bench_records,2312
halfbeak_eco1,bench_tile_overhead_cycles,24
halfbeak_eco1,bench_tiles,72
halfbeak_eco1,bench_workload_end_ns,105255
halfbeak_eco1,bench_workload_start_ns,72112
halfbeak_eco1,cell_area_um2,5172.87
halfbeak_eco1,core_area_um2,22027.2
halfbeak_eco1,die_area_um2,22353.6
halfbeak_eco1,excepted_endpoints,1018
halfbeak_eco1,exceptions,19
halfbeak_eco1,hold_slack_ns,0.016651
halfbeak_eco1,max_delays_ns,15.889
halfbeak_eco1,period_ns,0.889
halfbeak_eco1,power_mw,67.755
halfbeak_eco1,setup_slack_ns,0.003205
halfbeak_eco1,synth_cells,25876
halfbeak_eco1,timed_endpoints,28033
halfbeak_eco1,wire_length_um,199782
halfbeak_fast,bench_cycles,37283
halfbeak_fast,bench_idle_end_ns,107158
halfbeak_fast,bench_idle_start_ns,105380
halfbeak_fast,bench_records,2312
halfbeak_fast,bench_tile_overhead_cycles,24
halfbeak_fast,bench_tiles,72
halfbeak_fast,bench_workload_end_ns,105255
halfbeak_fast,bench_workload_start_ns,72112
halfbeak_fast,cell_area_um2,5054.65
halfbeak_fast,core_area_um2,22027.2
halfbeak_fast,die_area_um2,22353.6
halfbeak_fast,excepted_endpoints,1012
halfbeak_fast,exceptions,19
halfbeak_fast,hold_slack_ns,0.012982
halfbeak_fast,max_delays_ns,15.8
halfbeak_fast,period_ns,0.8
halfbeak_fast,power_mw,72.9922
halfbeak_fast,power_workload_ns,29826
halfbeak_fast,setup_slack_ns,0.034033
halfbeak_fast,synth_cells,26237
halfbeak_fast,timed_endpoints,27895
halfbeak_fast,wire_length_um,203154
halfbeak_fast_eco1,bench_cycles,37283
halfbeak_fast_eco1,bench_idle_end_ns,107158
halfbeak_fast_eco1,bench_idle_start_ns,105380
halfbeak_fast_eco1,bench_records,2312
halfbeak_fast_eco1,bench_tile_overhead_cycles,24
halfbeak_fast_eco1,bench_tiles,72
halfbeak_fast_eco1,bench_workload_end_ns,105255
halfbeak_fast_eco1,bench_workload_start_ns,72112
halfbeak_fast_eco1,cell_area_um2,5083.19
halfbeak_fast_eco1,core_area_um2,22027.2
halfbeak_fast_eco1,die_area_um2,22353.6
halfbeak_fast_eco1,excepted_endpoints,1018
halfbeak_fast_eco1,exceptions,19
halfbeak_fast_eco1,hold_slack_ns,0.012558
halfbeak_fast_eco1,max_delays_ns,15.8
halfbeak_fast_eco1,period_ns,0.8
halfbeak_fast_eco1,power_mw,72.9468
halfbeak_fast_eco1,power_workload_ns,29826
halfbeak_fast_eco1,setup_slack_ns,0.010092
halfbeak_fast_eco1,synth_cells,26503
halfbeak_fast_eco1,timed_endpoints,28033
halfbeak_fast_eco1,wire_length_um,208715
halfbeak_fast_recovered,bench_cycles,37283
halfbeak_fast_recovered,bench_idle_end_ns,107158
halfbeak_fast_recovered,bench_idle_start_ns,105380
halfbeak_fast_recovered,bench_records,2312
halfbeak_fast_recovered,bench_tile_overhead_cycles,24
halfbeak_fast_recovered,bench_tiles,72
halfbeak_fast_recovered,bench_workload_end_ns,105255
halfbeak_fast_recovered,bench_workload_start_ns,72112
halfbeak_fast_recovered,cell_area_um2,5054.65
halfbeak_fast_recovered,core_area_um2,22027.2
halfbeak_fast_recovered,die_area_um2,22353.6
halfbeak_fast_recovered,excepted_endpoints,1012
halfbeak_fast_recovered,exceptions,19
halfbeak_fast_recovered,hold_slack_ns,0.01236
halfbeak_fast_recovered,max_delays_ns,15.8
halfbeak_fast_recovered,period_ns,0.8
halfbeak_fast_recovered,power_mw,72.915
halfbeak_fast_recovered,power_workload_ns,29826
halfbeak_fast_recovered,setup_slack_ns,0.010134
halfbeak_fast_recovered,synth_cells,26237
halfbeak_fast_recovered,timed_endpoints,27895
halfbeak_fast_recovered,wire_length_um,203154
halfbeak_l3,bench_cycles,51131
halfbeak_l3,bench_idle_end_ns,119468
halfbeak_l3,bench_idle_start_ns,117690
halfbeak_l3,bench_records,2312
halfbeak_l3,bench_tile_overhead_cycles,24
halfbeak_l3,bench_tiles,72
halfbeak_l3,bench_workload_end_ns,117566
halfbeak_l3,bench_workload_start_ns,72112
halfbeak_l3,cell_area_um2,4242.5
halfbeak_l3,core_area_um2,17881.1
halfbeak_l3,die_area_um2,18175.3
halfbeak_l3,excepted_endpoints,1234
halfbeak_l3,exceptions,21
halfbeak_l3,hold_slack_ns,0.012682
halfbeak_l3,max_delays_ns,15.889
halfbeak_l3,multicycles,3
halfbeak_l3,period_ns,0.889
halfbeak_l3,power_mw,52.7283
halfbeak_l3,setup_slack_ns,0.04677
halfbeak_l3,synth_cells,21143
halfbeak_l3,timed_endpoints,23782
halfbeak_l3,wire_length_um,159243
halfbeak_l3_eco1,bench_cycles,51131
halfbeak_l3_eco1,bench_idle_end_ns,119468
halfbeak_l3_eco1,bench_idle_start_ns,117690
halfbeak_l3_eco1,bench_records,2312
halfbeak_l3_eco1,bench_tile_overhead_cycles,24
halfbeak_l3_eco1,bench_tiles,72
halfbeak_l3_eco1,bench_workload_end_ns,117566
halfbeak_l3_eco1,bench_workload_start_ns,72112
halfbeak_l3_eco1,cell_area_um2,4192.61
halfbeak_l3_eco1,core_area_um2,17881.1
halfbeak_l3_eco1,die_area_um2,18175.3
halfbeak_l3_eco1,excepted_endpoints,1232
halfbeak_l3_eco1,exceptions,21
halfbeak_l3_eco1,hold_slack_ns,0.011213
halfbeak_l3_eco1,max_delays_ns,15.889
halfbeak_l3_eco1,multicycles,3
halfbeak_l3_eco1,period_ns,0.889
halfbeak_l3_eco1,power_mw,52.5163
halfbeak_l3_eco1,setup_slack_ns,0.002249
halfbeak_l3_eco1,synth_cells,21192
halfbeak_l3_eco1,timed_endpoints,23781
halfbeak_l3_eco1,wire_length_um,159978
halfbeak_l3_recovered,bench_cycles,51131
halfbeak_l3_recovered,bench_idle_end_ns,119468
halfbeak_l3_recovered,bench_idle_start_ns,117690
halfbeak_l3_recovered,bench_records,2312
halfbeak_l3_recovered,bench_tile_overhead_cycles,24
halfbeak_l3_recovered,bench_tiles,72
halfbeak_l3_recovered,bench_workload_end_ns,117566
halfbeak_l3_recovered,bench_workload_start_ns,72112
halfbeak_l3_recovered,cell_area_um2,4242.5
halfbeak_l3_recovered,core_area_um2,17881.1
halfbeak_l3_recovered,die_area_um2,18175.3
halfbeak_l3_recovered,excepted_endpoints,1234
halfbeak_l3_recovered,exceptions,21
halfbeak_l3_recovered,hold_slack_ns,0.012521
halfbeak_l3_recovered,max_delays_ns,15.889
halfbeak_l3_recovered,multicycles,3
halfbeak_l3_recovered,period_ns,0.889
halfbeak_l3_recovered,power_mw,52.7076
halfbeak_l3_recovered,setup_slack_ns,0.01053
halfbeak_l3_recovered,synth_cells,21143
halfbeak_l3_recovered,timed_endpoints,23782
halfbeak_l3_recovered,wire_length_um,159243
halfbeak_lp,bench_cycles,37283
halfbeak_lp,bench_idle_end_ns,107158
halfbeak_lp,bench_idle_start_ns,105380
halfbeak_lp,bench_mask_end_ns,105171
halfbeak_lp,bench_mask_frac_zero_records,1976
halfbeak_lp,bench_mask_records,2322
halfbeak_lp,bench_mask_start_ns,72112
halfbeak_lp,bench_mask_tiles,72
halfbeak_lp,bench_records,2312
halfbeak_lp,bench_tile_overhead_cycles,24
halfbeak_lp,bench_tiles,72
halfbeak_lp,bench_workload_end_ns,105255
halfbeak_lp,bench_workload_start_ns,72112
halfbeak_lp,cell_area_um2,5028.61
halfbeak_lp,core_area_um2,22027.2
halfbeak_lp,die_area_um2,22353.6
halfbeak_lp,excepted_endpoints,1018
halfbeak_lp,exceptions,19
halfbeak_lp,hold_slack_ns,0.004303
halfbeak_lp,max_delays_ns,15.889
halfbeak_lp,period_ns,0.889
halfbeak_lp,power_mw,67.3454
halfbeak_lp,setup_slack_ns,0.095575
halfbeak_lp,synth_cells,25969
halfbeak_lp,timed_endpoints,28201
halfbeak_lp,wire_length_um,200983
halfbeak_lp_mask,bench_cycles,37283
halfbeak_lp_mask,bench_idle_end_ns,107158
halfbeak_lp_mask,bench_idle_start_ns,105380
halfbeak_lp_mask,bench_mask_end_ns,105171
halfbeak_lp_mask,bench_mask_frac_zero_records,1976
halfbeak_lp_mask,bench_mask_records,2322
halfbeak_lp_mask,bench_mask_start_ns,72112
halfbeak_lp_mask,bench_mask_tiles,72
halfbeak_lp_mask,bench_records,2312
halfbeak_lp_mask,bench_tile_overhead_cycles,21
halfbeak_lp_mask,bench_tiles,72
halfbeak_lp_mask,bench_workload_end_ns,105255
halfbeak_lp_mask,bench_workload_start_ns,72112
halfbeak_lp_mask,cell_area_um2,5028.61
halfbeak_lp_mask,core_area_um2,22027.2
halfbeak_lp_mask,die_area_um2,22353.6
halfbeak_lp_mask,excepted_endpoints,1018
halfbeak_lp_mask,exceptions,19
halfbeak_lp_mask,hold_slack_ns,0.004435
halfbeak_lp_mask,mask_frac_zero_share,0.850991
halfbeak_lp_mask,max_delays_ns,15.889
halfbeak_lp_mask,period_ns,0.889
halfbeak_lp_mask,power_mw,51.0874
halfbeak_lp_mask,setup_slack_ns,0.010312
halfbeak_lp_mask,synth_cells,25969
halfbeak_lp_mask,timed_endpoints,28201
halfbeak_lp_mask,wire_length_um,200983
halfbeak_lp_recovered,bench_cycles,37283
halfbeak_lp_recovered,bench_idle_end_ns,107158
halfbeak_lp_recovered,bench_idle_start_ns,105380
halfbeak_lp_recovered,bench_mask_end_ns,105171
halfbeak_lp_recovered,bench_mask_frac_zero_records,1976
halfbeak_lp_recovered,bench_mask_records,2322
halfbeak_lp_recovered,bench_mask_start_ns,72112
halfbeak_lp_recovered,bench_mask_tiles,72
halfbeak_lp_recovered,bench_records,2312
halfbeak_lp_recovered,bench_tile_overhead_cycles,24
halfbeak_lp_recovered,bench_tiles,72
halfbeak_lp_recovered,bench_workload_end_ns,105255
halfbeak_lp_recovered,bench_workload_start_ns,72112
halfbeak_lp_recovered,cell_area_um2,5028.61
halfbeak_lp_recovered,core_area_um2,22027.2
halfbeak_lp_recovered,die_area_um2,22353.6
halfbeak_lp_recovered,excepted_endpoints,1018
halfbeak_lp_recovered,exceptions,19
halfbeak_lp_recovered,hold_slack_ns,0.004435
halfbeak_lp_recovered,max_delays_ns,15.889
halfbeak_lp_recovered,period_ns,0.889
halfbeak_lp_recovered,power_mw,67.2939
halfbeak_lp_recovered,setup_slack_ns,0.010312
halfbeak_lp_recovered,synth_cells,25969
halfbeak_lp_recovered,timed_endpoints,28201
halfbeak_lp_recovered,wire_length_um,200983
halfbeak_mbist,bench_cycles,37283
halfbeak_mbist,bench_idle_end_ns,107158
halfbeak_mbist,bench_idle_start_ns,105380
halfbeak_mbist,bench_mask_end_ns,105171
halfbeak_mbist,bench_mask_frac_zero_records,1976
halfbeak_mbist,bench_mask_records,2322
halfbeak_mbist,bench_mask_start_ns,72112
halfbeak_mbist,bench_mask_tiles,72
halfbeak_mbist,bench_mbist_cycles,11316
halfbeak_mbist,bench_mbist_end_ns,10281
halfbeak_mbist,bench_mbist_peak_end_ns,4723
halfbeak_mbist,bench_mbist_peak_start_ns,214
halfbeak_mbist,bench_mbist_start_ns,168
halfbeak_mbist,bench_records,2312
halfbeak_mbist,bench_tile_overhead_cycles,24
halfbeak_mbist,bench_tiles,72
halfbeak_mbist,bench_workload_end_ns,105255
halfbeak_mbist,bench_workload_start_ns,72112
halfbeak_mbist,cell_area_um2,5369.11
halfbeak_mbist,core_area_um2,22027.2
halfbeak_mbist,die_area_um2,22353.6
halfbeak_mbist,excepted_endpoints,1018
halfbeak_mbist,exceptions,19
halfbeak_mbist,hold_slack_ns,0.011122
halfbeak_mbist,max_delays_ns,15.889
halfbeak_mbist,period_ns,0.889
halfbeak_mbist,power_mw,67.7732
halfbeak_mbist,setup_slack_ns,0.050424
halfbeak_mbist,synth_cells,28366
halfbeak_mbist,timed_endpoints,29123
halfbeak_mbist,wire_length_um,211204
halfbeak_mbist_mask,bench_cycles,37283
halfbeak_mbist_mask,bench_idle_end_ns,107158
halfbeak_mbist_mask,bench_idle_start_ns,105380
halfbeak_mbist_mask,bench_mask_end_ns,105171
halfbeak_mbist_mask,bench_mask_frac_zero_records,1976
halfbeak_mbist_mask,bench_mask_records,2322
halfbeak_mbist_mask,bench_mask_start_ns,72112
halfbeak_mbist_mask,bench_mask_tiles,72
halfbeak_mbist_mask,bench_mbist_cycles,11316
halfbeak_mbist_mask,bench_mbist_end_ns,10281
halfbeak_mbist_mask,bench_mbist_peak_end_ns,4723
halfbeak_mbist_mask,bench_mbist_peak_start_ns,214
halfbeak_mbist_mask,bench_mbist_start_ns,168
halfbeak_mbist_mask,bench_records,2312
halfbeak_mbist_mask,bench_tile_overhead_cycles,21
halfbeak_mbist_mask,bench_tiles,72
halfbeak_mbist_mask,bench_workload_end_ns,105255
halfbeak_mbist_mask,bench_workload_start_ns,72112
halfbeak_mbist_mask,cell_area_um2,5369.11
halfbeak_mbist_mask,core_area_um2,22027.2
halfbeak_mbist_mask,die_area_um2,22353.6
halfbeak_mbist_mask,excepted_endpoints,1018
halfbeak_mbist_mask,exceptions,19
halfbeak_mbist_mask,hold_slack_ns,0.011122
halfbeak_mbist_mask,mask_frac_zero_share,0.850991
halfbeak_mbist_mask,max_delays_ns,15.889
halfbeak_mbist_mask,period_ns,0.889
halfbeak_mbist_mask,power_mw,51.3591
halfbeak_mbist_mask,setup_slack_ns,0.010173
halfbeak_mbist_mask,synth_cells,28366
halfbeak_mbist_mask,timed_endpoints,29123
halfbeak_mbist_mask,wire_length_um,211204
halfbeak_mbist_recovered,bench_cycles,37283
halfbeak_mbist_recovered,bench_idle_end_ns,107158
halfbeak_mbist_recovered,bench_idle_start_ns,105380
halfbeak_mbist_recovered,bench_mask_end_ns,105171
halfbeak_mbist_recovered,bench_mask_frac_zero_records,1976
halfbeak_mbist_recovered,bench_mask_records,2322
halfbeak_mbist_recovered,bench_mask_start_ns,72112
halfbeak_mbist_recovered,bench_mask_tiles,72
halfbeak_mbist_recovered,bench_mbist_cycles,11316
halfbeak_mbist_recovered,bench_mbist_end_ns,10281
halfbeak_mbist_recovered,bench_mbist_peak_end_ns,4723
halfbeak_mbist_recovered,bench_mbist_peak_start_ns,214
halfbeak_mbist_recovered,bench_mbist_start_ns,168
halfbeak_mbist_recovered,bench_records,2312
halfbeak_mbist_recovered,bench_tile_overhead_cycles,24
halfbeak_mbist_recovered,bench_tiles,72
halfbeak_mbist_recovered,bench_workload_end_ns,105255
halfbeak_mbist_recovered,bench_workload_start_ns,72112
halfbeak_mbist_recovered,cell_area_um2,5369.11
halfbeak_mbist_recovered,core_area_um2,22027.2
halfbeak_mbist_recovered,die_area_um2,22353.6
halfbeak_mbist_recovered,excepted_endpoints,1018
halfbeak_mbist_recovered,exceptions,19
halfbeak_mbist_recovered,hold_slack_ns,0.011122
halfbeak_mbist_recovered,max_delays_ns,15.889
halfbeak_mbist_recovered,period_ns,0.889
halfbeak_mbist_recovered,power_mw,67.7304
halfbeak_mbist_recovered,setup_slack_ns,0.010173
halfbeak_mbist_recovered,synth_cells,28366
halfbeak_mbist_recovered,timed_endpoints,29123
halfbeak_mbist_recovered,wire_length_um,211204
halfbeak_mbist_test,bench_cycles,37283
halfbeak_mbist_test,bench_idle_end_ns,107158
halfbeak_mbist_test,bench_idle_start_ns,105380
halfbeak_mbist_test,bench_mask_end_ns,105171
halfbeak_mbist_test,bench_mask_frac_zero_records,1976
halfbeak_mbist_test,bench_mask_records,2322
halfbeak_mbist_test,bench_mask_start_ns,72112
halfbeak_mbist_test,bench_mask_tiles,72
halfbeak_mbist_test,bench_mbist_cycles,11316
halfbeak_mbist_test,bench_mbist_end_ns,10281
halfbeak_mbist_test,bench_mbist_peak_end_ns,4723
halfbeak_mbist_test,bench_mbist_peak_start_ns,214
halfbeak_mbist_test,bench_mbist_start_ns,168
halfbeak_mbist_test,bench_records,2312
halfbeak_mbist_test,bench_tile_overhead_cycles,24
halfbeak_mbist_test,bench_tiles,72
halfbeak_mbist_test,bench_workload_end_ns,105255
halfbeak_mbist_test,bench_workload_start_ns,72112
halfbeak_mbist_test,cell_area_um2,5369.11
halfbeak_mbist_test,core_area_um2,22027.2
halfbeak_mbist_test,die_area_um2,22353.6
halfbeak_mbist_test,excepted_endpoints,1018
halfbeak_mbist_test,exceptions,19
halfbeak_mbist_test,hold_slack_ns,0.011122
halfbeak_mbist_test,max_delays_ns,15.889
halfbeak_mbist_test,mbist_window_macro_energy_pj,111933
halfbeak_mbist_test,mbist_window_share,0.448214
halfbeak_mbist_test,period_ns,0.889
halfbeak_mbist_test,power_mw,53.0057
halfbeak_mbist_test,setup_slack_ns,0.010173
halfbeak_mbist_test,synth_cells,28366
halfbeak_mbist_test,timed_endpoints,29123
halfbeak_mbist_test,wire_length_um,211204
halfbeak_recovered,bench_cycles,37283
halfbeak_recovered,bench_idle_end_ns,107158
halfbeak_recovered,bench_idle_start_ns,105380
halfbeak_recovered,bench_records,2312
halfbeak_recovered,bench_tile_overhead_cycles,24
halfbeak_recovered,bench_tiles,72
halfbeak_recovered,bench_workload_end_ns,105255
halfbeak_recovered,bench_workload_start_ns,72112
halfbeak_recovered,cell_area_um2,5145.5
halfbeak_recovered,core_area_um2,22027.2
halfbeak_recovered,die_area_um2,22353.6
halfbeak_recovered,excepted_endpoints,1012
halfbeak_recovered,exceptions,19
halfbeak_recovered,hold_slack_ns,0.016627
halfbeak_recovered,max_delays_ns,15.889
halfbeak_recovered,period_ns,0.889
halfbeak_recovered,power_mw,67.7414
halfbeak_recovered,setup_slack_ns,0.010346
halfbeak_recovered,synth_cells,25544
halfbeak_recovered,timed_endpoints,27895
halfbeak_recovered,wire_length_um,197084
