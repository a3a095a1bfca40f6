name,figure,value
rast,bench_cycles,4008
rast,bench_ready_low_pct,30.47
rast,bench_stamps_per_clock,7.965
rast,bench_workload_end_ns,3639.2
rast,bench_workload_start_ns,454
rast,cell_area_um2,16331.4
rast,core_area_um2,118574
rast,die_area_um2,121865
rast,excepted_endpoints,0
rast,exceptions,2
rast,hold_slack_ns,-0.017509
rast,period_ns,0.90909
rast,power_mw,250.915
rast,setup_slack_ns,-0.190699
rast,synth_cells,85091
rast,timed_endpoints,68557
rast,wire_length_um,1.28965e+06
rast_tile,bench_cycles,4008
rast_tile,bench_ready_low_pct,30.47
rast_tile,bench_stamps_per_clock,7.965
rast_tile,bench_workload_end_ns,3639.2
rast_tile,bench_workload_start_ns,454
rast_tile,cell_area_um2,4967.17
rast_tile,core_area_um2,7348.32
rast_tile,die_area_um2,7762.16
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.006875
rast_tile,period_ns,0.90909
rast_tile,power_mw,14.0315
rast_tile,setup_slack_ns,0.008451
rast_tile,synth_cells,36065
rast_tile,timed_endpoints,9164
rast_tile,wire_length_um,251173
