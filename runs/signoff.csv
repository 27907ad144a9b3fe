name,figure,value
mxu_tile,bench_bf16_updates_per_cycle,1
mxu_tile,bench_fp8_updates_per_cycle,1
mxu_tile,bench_int8_updates_per_cycle,1
mxu_tile,bench_workload_end_ns,5465.6
mxu_tile,bench_workload_start_ns,334.4
mxu_tile,cell_area_um2,1942.95
mxu_tile,core_area_um2,3126.89
mxu_tile,die_area_um2,3126.89
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008141
mxu_tile,period_ns,1.25
mxu_tile,power_mw,4.13749
mxu_tile,setup_slack_ns,0.054157
mxu_tile,synth_cells,12110
mxu_tile,timed_endpoints,7860
mxu_tile,wire_length_um,59717.8
mxu_top,bench_bf16_updates_per_cycle,1
mxu_top,bench_fp8_updates_per_cycle,1
mxu_top,bench_int8_updates_per_cycle,1
mxu_top,bench_workload_end_ns,5465.6
mxu_top,bench_workload_start_ns,334.4
mxu_top,cell_area_um2,1335
mxu_top,core_area_um2,37552
mxu_top,die_area_um2,37552
mxu_top,excepted_endpoints,1463
mxu_top,exceptions,18
mxu_top,hold_slack_ns,0.005188
mxu_top,max_delays_ns,6.25
mxu_top,period_ns,1.25
mxu_top,power_mw,63.3151
mxu_top,setup_slack_ns,0.181748
mxu_top,synth_cells,5955
mxu_top,timed_endpoints,17456
mxu_top,wire_length_um,182394
mxu_top_updates,bench_bf16_updates_per_cycle,1
mxu_top_updates,bench_fp8_updates_per_cycle,1
mxu_top_updates,bench_int8_updates_per_cycle,1
mxu_top_updates,bench_workload_end_ns,5503.1
mxu_top_updates,bench_workload_start_ns,371.9
mxu_top_updates,cell_area_um2,1371.02
mxu_top_updates,core_area_um2,37552
mxu_top_updates,die_area_um2,37552
mxu_top_updates,excepted_endpoints,1534
mxu_top_updates,exceptions,18
mxu_top_updates,hold_slack_ns,0.005302
mxu_top_updates,max_delays_ns,6.25
mxu_top_updates,period_ns,1.25
mxu_top_updates,power_mw,63.3611
mxu_top_updates,setup_slack_ns,0.180861
mxu_top_updates,synth_cells,6136
mxu_top_updates,timed_endpoints,17654
mxu_top_updates,wire_length_um,187275
