name,figure,value
bcr_engine,bench_lines_per_lane,5
bcr_engine,bench_scan_cycles,1973
bcr_engine,cell_area_um2,12428.7
bcr_engine,core_area_um2,40808.8
bcr_engine,cycles_per_lane_line,394.6
bcr_engine,die_area_um2,41710.9
bcr_engine,excepted_endpoints,2430
bcr_engine,exceptions,18
bcr_engine,hold_slack_ns,0.0111
bcr_engine,max_delays_ns,1
bcr_engine,multicycles,3
bcr_engine,period_ns,1
bcr_engine,power_mw,32.4876
bcr_engine,setup_slack_ns,0.049433
bcr_engine,synth_cells,56174
bcr_engine,timed_endpoints,72574
bcr_engine,wire_length_um,395439
bcr_engine_eco,bench_lines_per_lane,5
bcr_engine_eco,bench_scan_cycles,1973
bcr_engine_eco,cell_area_um2,12428.7
bcr_engine_eco,core_area_um2,40808.8
bcr_engine_eco,cycles_per_lane_line,394.6
bcr_engine_eco,die_area_um2,41710.9
bcr_engine_eco,excepted_endpoints,2430
bcr_engine_eco,exceptions,18
bcr_engine_eco,hold_slack_ns,0.011086
bcr_engine_eco,max_delays_ns,1
bcr_engine_eco,multicycles,3
bcr_engine_eco,period_ns,1
bcr_engine_eco,power_mw,32.488
bcr_engine_eco,setup_slack_ns,0.049284
bcr_engine_eco,synth_cells,56615
bcr_engine_eco,timed_endpoints,72574
bcr_engine_eco,wire_length_um,396543
bcr_engine_fast,bench_lines_per_lane,5
bcr_engine_fast,bench_scan_cycles,1973
bcr_engine_fast,cell_area_um2,12480.8
bcr_engine_fast,core_area_um2,36430.3
bcr_engine_fast,cycles_per_lane_line,394.6
bcr_engine_fast,die_area_um2,37273
bcr_engine_fast,excepted_endpoints,2430
bcr_engine_fast,exceptions,18
bcr_engine_fast,hold_slack_ns,0.010786
bcr_engine_fast,max_delays_ns,0.909
bcr_engine_fast,multicycles,3
bcr_engine_fast,period_ns,0.909
bcr_engine_fast,power_mw,35.3673
bcr_engine_fast,setup_slack_ns,0.018754
bcr_engine_fast,synth_cells,56673
bcr_engine_fast,timed_endpoints,72574
bcr_engine_fast,wire_length_um,392678
bcr_engine_narrow,bench_lines_per_lane,5
bcr_engine_narrow,bench_scan_cycles,1973
bcr_engine_narrow,cell_area_um2,12345.8
bcr_engine_narrow,core_area_um2,36430.3
bcr_engine_narrow,cycles_per_lane_line,394.6
bcr_engine_narrow,die_area_um2,37273
bcr_engine_narrow,excepted_endpoints,2430
bcr_engine_narrow,exceptions,18
bcr_engine_narrow,hold_slack_ns,0.01189
bcr_engine_narrow,max_delays_ns,1
bcr_engine_narrow,multicycles,3
bcr_engine_narrow,period_ns,1
bcr_engine_narrow,power_mw,32.6654
bcr_engine_narrow,setup_slack_ns,0.061883
bcr_engine_narrow,synth_cells,56174
bcr_engine_narrow,timed_endpoints,72574
bcr_engine_narrow,wire_length_um,462818
bcr_engine_narrow_eco,bench_lines_per_lane,5
bcr_engine_narrow_eco,bench_scan_cycles,1973
bcr_engine_narrow_eco,cell_area_um2,12345.8
bcr_engine_narrow_eco,core_area_um2,36430.3
bcr_engine_narrow_eco,cycles_per_lane_line,394.6
bcr_engine_narrow_eco,die_area_um2,37273
bcr_engine_narrow_eco,excepted_endpoints,2430
bcr_engine_narrow_eco,exceptions,18
bcr_engine_narrow_eco,hold_slack_ns,0.01189
bcr_engine_narrow_eco,max_delays_ns,1
bcr_engine_narrow_eco,multicycles,3
bcr_engine_narrow_eco,period_ns,1
bcr_engine_narrow_eco,power_mw,32.666
bcr_engine_narrow_eco,setup_slack_ns,0.05988
bcr_engine_narrow_eco,synth_cells,56615
bcr_engine_narrow_eco,timed_endpoints,72574
bcr_engine_narrow_eco,wire_length_um,464032
