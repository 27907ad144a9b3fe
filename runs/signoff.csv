name,figure,value
mxu_tile,bench_bf16_updates_per_cycle,1
mxu_tile,bench_fp8_updates_per_cycle,1
mxu_tile,bench_int8_updates_per_cycle,1
mxu_tile,bench_workload_end_ns,5465.6
mxu_tile,bench_workload_start_ns,334.4
mxu_tile,cell_area_um2,1887.25
mxu_tile,core_area_um2,3126.89
mxu_tile,die_area_um2,3126.89
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.007172
mxu_tile,period_ns,1.25
mxu_tile,power_mw,5.63898
mxu_tile,setup_slack_ns,0.047988
mxu_tile,synth_cells,12103
mxu_tile,timed_endpoints,7782
mxu_tile,wire_length_um,58334.9
mxu_top,bench_bf16_updates_per_cycle,1
mxu_top,bench_fp8_updates_per_cycle,1
mxu_top,bench_int8_updates_per_cycle,1
mxu_top,bench_workload_end_ns,5465.6
mxu_top,bench_workload_start_ns,334.4
mxu_top,cell_area_um2,1315.98
mxu_top,core_area_um2,37552
mxu_top,die_area_um2,37552
mxu_top,excepted_endpoints,1455
mxu_top,exceptions,18
mxu_top,hold_slack_ns,0.006089
mxu_top,max_delays_ns,6.25
mxu_top,period_ns,1.25
mxu_top,power_mw,75.2659
mxu_top,setup_slack_ns,0.252914
mxu_top,synth_cells,5909
mxu_top,timed_endpoints,17453
mxu_top,wire_length_um,179938
mxu_top_updates,bench_bf16_updates_per_cycle,1
mxu_top_updates,bench_fp8_updates_per_cycle,1
mxu_top_updates,bench_int8_updates_per_cycle,1
mxu_top_updates,bench_workload_end_ns,5503.1
mxu_top_updates,bench_workload_start_ns,371.9
mxu_top_updates,cell_area_um2,1351.16
mxu_top_updates,core_area_um2,37552
mxu_top_updates,die_area_um2,37552
mxu_top_updates,excepted_endpoints,1526
mxu_top_updates,exceptions,18
mxu_top_updates,hold_slack_ns,0.005996
mxu_top_updates,max_delays_ns,6.25
mxu_top_updates,period_ns,1.25
mxu_top_updates,power_mw,75.3147
mxu_top_updates,setup_slack_ns,0.251241
mxu_top_updates,synth_cells,6098
mxu_top_updates,timed_endpoints,17651
mxu_top_updates,wire_length_um,184673
