name,figure,value
mxu_tile,bench_bf16_updates_per_cycle,1
mxu_tile,bench_fp8_updates_per_cycle,1
mxu_tile,bench_int8_updates_per_cycle,1
mxu_tile,bench_workload_end_ns,5503.1
mxu_tile,bench_workload_start_ns,371.9
mxu_tile,cell_area_um2,1973.53
mxu_tile,core_area_um2,3126.89
mxu_tile,die_area_um2,3126.89
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.007244
mxu_tile,period_ns,1.25
mxu_tile,power_mw,4.20542
mxu_tile,setup_slack_ns,0.189234
mxu_tile,synth_cells,12705
mxu_tile,timed_endpoints,7860
mxu_tile,wire_length_um,61839.8
mxu_tile_900,bench_bf16_updates_per_cycle,1
mxu_tile_900,bench_fp8_updates_per_cycle,1
mxu_tile_900,bench_int8_updates_per_cycle,1
mxu_tile_900,bench_workload_end_ns,4926.7
mxu_tile_900,bench_workload_start_ns,366.1
mxu_tile_900,cell_area_um2,1973.53
mxu_tile_900,core_area_um2,3126.89
mxu_tile_900,die_area_um2,3126.89
mxu_tile_900,excepted_endpoints,0
mxu_tile_900,exceptions,2
mxu_tile_900,hold_slack_ns,0.007244
mxu_tile_900,period_ns,1.111
mxu_tile_900,power_mw,4.7108
mxu_tile_900,setup_slack_ns,0.050234
mxu_tile_900,synth_cells,12705
mxu_tile_900,timed_endpoints,7860
mxu_tile_900,wire_length_um,61839.8
mxu_top,bench_bf16_updates_per_cycle,1
mxu_top,bench_fp8_updates_per_cycle,1
mxu_top,bench_int8_updates_per_cycle,1
mxu_top,bench_workload_end_ns,5503.1
mxu_top,bench_workload_start_ns,371.9
mxu_top,cell_area_um2,1374.54
mxu_top,core_area_um2,37552
mxu_top,die_area_um2,37552
mxu_top,excepted_endpoints,1534
mxu_top,exceptions,18
mxu_top,hold_slack_ns,0.006695
mxu_top,max_delays_ns,6.25
mxu_top,period_ns,1.25
mxu_top,power_mw,63.9432
mxu_top,setup_slack_ns,0.265289
mxu_top,synth_cells,6131
mxu_top,timed_endpoints,17648
mxu_top,wire_length_um,182819
mxu_top_900,bench_bf16_updates_per_cycle,1
mxu_top_900,bench_fp8_updates_per_cycle,1
mxu_top_900,bench_int8_updates_per_cycle,1
mxu_top_900,bench_workload_end_ns,4926.7
mxu_top_900,bench_workload_start_ns,366.1
mxu_top_900,cell_area_um2,1374.54
mxu_top_900,core_area_um2,37552
mxu_top_900,die_area_um2,37552
mxu_top_900,excepted_endpoints,1534
mxu_top_900,exceptions,18
mxu_top_900,hold_slack_ns,0.006695
mxu_top_900,max_delays_ns,6.111
mxu_top_900,period_ns,1.111
mxu_top_900,power_mw,70.2047
mxu_top_900,setup_slack_ns,0.169421
mxu_top_900,synth_cells,6131
mxu_top_900,timed_endpoints,17648
mxu_top_900,wire_length_um,182819
