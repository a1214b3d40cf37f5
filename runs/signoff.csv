name,figure,value
wdb,bench_capture_interval_cycles,1024
wdb,bench_capture_latency_cycles,4
wdb,bench_cycles,20466
wdb,bench_replay_end_ns,138046
wdb,bench_replay_start_ns,48957
wdb,cell_area_um2,469933
wdb,core_area_um2,3.20143e+06
wdb,die_area_um2,3.2856e+06
wdb,excepted_endpoints,1222
wdb,exceptions,8
wdb,hold_slack_ns,0.073425
wdb,max_delays_ns,48.695
wdb,period_ns,8.695
wdb,power_mw,46.8768
wdb,setup_slack_ns,0.601667
wdb,synth_cells,16824
wdb,timed_endpoints,15693
wdb,wire_length_um,1.99811e+06
wdb_eco,bench_capture_interval_cycles,1024
wdb_eco,bench_capture_latency_cycles,4
wdb_eco,bench_cycles,20466
wdb_eco,bench_replay_end_ns,138046
wdb_eco,bench_replay_start_ns,48957
wdb_eco,bench_tolerance_flag_latency_cycles,4
wdb_eco,cell_area_um2,472731
wdb_eco,core_area_um2,3.20143e+06
wdb_eco,die_area_um2,3.2856e+06
wdb_eco,disturbance,248
wdb_eco,excepted_endpoints,1238
wdb_eco,exceptions,8
wdb_eco,hold_slack_ns,0.074118
wdb_eco,max_delays_ns,48.695
wdb_eco,period_ns,8.695
wdb_eco,power_mw,46.9388
wdb_eco,setup_slack_ns,0.165
wdb_eco,synth_cells,16610
wdb_eco,timed_endpoints,15741
wdb_eco,wire_length_um,2.01111e+06
wdb_meco,bench_capture_interval_cycles,1024
wdb_meco,bench_capture_latency_cycles,4
wdb_meco,bench_cycles,20466
wdb_meco,bench_replay_end_ns,138046
wdb_meco,bench_replay_start_ns,48957
wdb_meco,cell_area_um2,469933
wdb_meco,core_area_um2,3.20143e+06
wdb_meco,die_area_um2,3.2856e+06
wdb_meco,disturbance,0
wdb_meco,excepted_endpoints,1222
wdb_meco,exceptions,8
wdb_meco,hold_slack_ns,0.073533
wdb_meco,max_delays_ns,48.695
wdb_meco,period_ns,8.695
wdb_meco,power_mw,46.8776
wdb_meco,setup_slack_ns,0.602901
wdb_meco,synth_cells,17812
wdb_meco,timed_endpoints,15695
wdb_meco,wire_length_um,2.00021e+06
