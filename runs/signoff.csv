name,figure,value
halfbeak,bench_cycles,37283
halfbeak,bench_idle_end_ns,107158
halfbeak,bench_idle_start_ns,105380
halfbeak,bench_records,2312
halfbeak,bench_tile_overhead_cycles,24
halfbeak,bench_tiles,72
halfbeak,bench_workload_end_ns,105255
halfbeak,bench_workload_start_ns,72112
halfbeak,cell_area_um2,5034.63
halfbeak,core_area_um2,22027.2
halfbeak,die_area_um2,22353.6
halfbeak,excepted_endpoints,1012
halfbeak,exceptions,19
halfbeak,hold_slack_ns,0.008926
halfbeak,max_delays_ns,15.889
halfbeak,period_ns,0.889
halfbeak,power_mw,67.6224
halfbeak,setup_slack_ns,0.098126
halfbeak,synth_cells,25544
halfbeak,timed_endpoints,27895
halfbeak,wire_length_um,196209
