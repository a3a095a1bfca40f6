name,figure,value
rast,bench_cycles,4007
rast,bench_dot_lines_clocks,600
rast,bench_edge_x2_clocks,1028
rast,bench_edge_x3_clocks,1029
rast,bench_edge_x5_clocks,1030
rast,bench_edge_y2_clocks,1028
rast,bench_edge_y3_clocks,1029
rast,bench_edge_y5_clocks,1030
rast,bench_empty_lines_clocks,600
rast,bench_empty_lines_ready_low,0
rast,bench_outside_x12_clocks,109
rast,bench_outside_x24_clocks,217
rast,bench_outside_x48_clocks,433
rast,bench_outside_x8_clocks,73
rast,bench_outside_x96_clocks,865
rast,bench_outside_x9_clocks,82
rast,bench_outside_y12_clocks,109
rast,bench_outside_y24_clocks,217
rast,bench_outside_y48_clocks,433
rast,bench_outside_y8_clocks,73
rast,bench_outside_y96_clocks,865
rast,bench_outside_y9_clocks,82
rast,bench_ready_low_pct,30.48
rast,bench_stamps_per_clock,7.965
rast,bench_workload_end_ns,3638.3
rast,bench_workload_start_ns,453.1
rast,cell_area_um2,17809.7
rast,core_area_um2,120696
rast,die_area_um2,124016
rast,excepted_endpoints,0
rast,exceptions,2
rast,hold_slack_ns,-0.007536
rast,period_ns,0.90909
rast,power_mw,258.338
rast,setup_slack_ns,-0.146482
rast,synth_cells,87921
rast,timed_endpoints,74615
rast,wire_length_um,1.34308e+06
rast_tile,bench_cycles,4007
rast_tile,bench_dot_lines_clocks,600
rast_tile,bench_edge_x2_clocks,1028
rast_tile,bench_edge_x3_clocks,1029
rast_tile,bench_edge_x5_clocks,1030
rast_tile,bench_edge_y2_clocks,1028
rast_tile,bench_edge_y3_clocks,1029
rast_tile,bench_edge_y5_clocks,1030
rast_tile,bench_empty_lines_clocks,600
rast_tile,bench_empty_lines_ready_low,0
rast_tile,bench_outside_x12_clocks,109
rast_tile,bench_outside_x24_clocks,217
rast_tile,bench_outside_x48_clocks,433
rast_tile,bench_outside_x8_clocks,73
rast_tile,bench_outside_x96_clocks,865
rast_tile,bench_outside_x9_clocks,82
rast_tile,bench_outside_y12_clocks,109
rast_tile,bench_outside_y24_clocks,217
rast_tile,bench_outside_y48_clocks,433
rast_tile,bench_outside_y8_clocks,73
rast_tile,bench_outside_y96_clocks,865
rast_tile,bench_outside_y9_clocks,82
rast_tile,bench_ready_low_pct,30.48
rast_tile,bench_stamps_per_clock,7.965
rast_tile,bench_workload_end_ns,3638.3
rast_tile,bench_workload_start_ns,453.1
rast_tile,cell_area_um2,4967.17
rast_tile,core_area_um2,7348.32
rast_tile,die_area_um2,7762.16
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.006875
rast_tile,period_ns,0.90909
rast_tile,power_mw,14.0335
rast_tile,setup_slack_ns,0.008451
rast_tile,synth_cells,36065
rast_tile,timed_endpoints,9164
rast_tile,wire_length_um,251173
