name,figure,value
wdb,bench_capture_interval_cycles,1024
wdb,bench_capture_latency_cycles,4
wdb,bench_cycles,20466
wdb,bench_replay_end_ns,138046
wdb,bench_replay_start_ns,48957
wdb,cell_area_um2,448906
wdb,core_area_um2,3.20143e+06
wdb,die_area_um2,3.2856e+06
wdb,excepted_endpoints,1036
wdb,exceptions,8
wdb,hold_slack_ns,0.07769
wdb,max_delays_ns,48.695
wdb,period_ns,8.695
wdb,power_mw,45.3217
wdb,setup_slack_ns,0.673463
wdb,synth_cells,16824
wdb,timed_endpoints,15384
wdb,wire_length_um,1.89096e+06
