name,figure,value
bcr_engine,bench_lines_per_lane,5
bcr_engine,bench_scan_cycles,1973
bcr_engine,cell_area_um2,12419.8
bcr_engine,core_area_um2,40808.8
bcr_engine,cycles_per_lane_line,394.6
bcr_engine,die_area_um2,41710.9
bcr_engine,excepted_endpoints,2430
bcr_engine,exceptions,18
bcr_engine,hold_slack_ns,0.008198
bcr_engine,max_delays_ns,1
bcr_engine,multicycles,3
bcr_engine,period_ns,1
bcr_engine,power_mw,32.1025
bcr_engine,setup_slack_ns,0.06376
bcr_engine,synth_cells,56711
bcr_engine,timed_endpoints,72590
bcr_engine,wire_length_um,395032
bcr_engine_fast,bench_lines_per_lane,5
bcr_engine_fast,bench_scan_cycles,1973
bcr_engine_fast,cell_area_um2,12356.2
bcr_engine_fast,core_area_um2,36430.3
bcr_engine_fast,cycles_per_lane_line,394.6
bcr_engine_fast,die_area_um2,37273
bcr_engine_fast,excepted_endpoints,2430
bcr_engine_fast,exceptions,18
bcr_engine_fast,hold_slack_ns,0.009537
bcr_engine_fast,max_delays_ns,0.909
bcr_engine_fast,multicycles,3
bcr_engine_fast,period_ns,0.909
bcr_engine_fast,power_mw,36.2652
bcr_engine_fast,setup_slack_ns,0.009063
bcr_engine_fast,synth_cells,56821
bcr_engine_fast,timed_endpoints,72590
bcr_engine_fast,wire_length_um,389397
bcr_engine_narrow,bench_lines_per_lane,5
bcr_engine_narrow,bench_scan_cycles,1973
bcr_engine_narrow,cell_area_um2,12206.7
bcr_engine_narrow,core_area_um2,36430.3
bcr_engine_narrow,cycles_per_lane_line,394.6
bcr_engine_narrow,die_area_um2,37273
bcr_engine_narrow,excepted_endpoints,2430
bcr_engine_narrow,exceptions,18
bcr_engine_narrow,hold_slack_ns,0.011908
bcr_engine_narrow,max_delays_ns,1
bcr_engine_narrow,multicycles,3
bcr_engine_narrow,period_ns,1
bcr_engine_narrow,power_mw,32.2441
bcr_engine_narrow,setup_slack_ns,0.05059
bcr_engine_narrow,synth_cells,56711
bcr_engine_narrow,timed_endpoints,72590
bcr_engine_narrow,wire_length_um,478555
