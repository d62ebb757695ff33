name,figure,value
mxu_tile,bench_cycles,5213
mxu_tile,bench_idle_end_ns,552.108
mxu_tile,bench_idle_start_ns,218.508
mxu_tile,bench_latency_tile_0,16
mxu_tile,bench_latency_tile_1,16
mxu_tile,bench_latency_tile_10,16
mxu_tile,bench_latency_tile_11,16
mxu_tile,bench_latency_tile_12,16
mxu_tile,bench_latency_tile_13,16
mxu_tile,bench_latency_tile_14,16
mxu_tile,bench_latency_tile_15,16
mxu_tile,bench_latency_tile_2,16
mxu_tile,bench_latency_tile_3,16
mxu_tile,bench_latency_tile_4,16
mxu_tile,bench_latency_tile_5,16
mxu_tile,bench_latency_tile_6,16
mxu_tile,bench_latency_tile_7,16
mxu_tile,bench_latency_tile_8,16
mxu_tile,bench_latency_tile_9,16
mxu_tile,bench_rate_lost_slots,0
mxu_tile,bench_rate_nb1_pct,28.57
mxu_tile,bench_rate_nb3_pct,85.71
mxu_tile,bench_rate_nb4_pct,99.31
mxu_tile,bench_rate_nb5_pct,99.45
mxu_tile,bench_rate_pct,99.92
mxu_tile,bench_result_delay,18
mxu_tile,bench_vector_results,1472
mxu_tile,bench_wgt_ready_extra_stalls,0
mxu_tile,cell_area_um2,3241.64
mxu_tile,core_area_um2,4845.3
mxu_tile,die_area_um2,5153.46
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.00993
mxu_tile,period_ns,0.8333
mxu_tile,power_mw,9.54426
mxu_tile,setup_slack_ns,0.041794
mxu_tile,synth_cells,16249
mxu_tile,timed_endpoints,16782
mxu_tile,wire_length_um,112026
