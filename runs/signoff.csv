name,figure,value
galloon_mxu,bench_cycles,5213
galloon_mxu,bench_idle_end_ns,552.108
galloon_mxu,bench_idle_start_ns,218.508
galloon_mxu,bench_latency_tile_0,16
galloon_mxu,bench_latency_tile_1,16
galloon_mxu,bench_latency_tile_10,16
galloon_mxu,bench_latency_tile_11,16
galloon_mxu,bench_latency_tile_12,16
galloon_mxu,bench_latency_tile_13,16
galloon_mxu,bench_latency_tile_14,16
galloon_mxu,bench_latency_tile_15,16
galloon_mxu,bench_latency_tile_2,16
galloon_mxu,bench_latency_tile_3,16
galloon_mxu,bench_latency_tile_4,16
galloon_mxu,bench_latency_tile_5,16
galloon_mxu,bench_latency_tile_6,16
galloon_mxu,bench_latency_tile_7,16
galloon_mxu,bench_latency_tile_8,16
galloon_mxu,bench_latency_tile_9,16
galloon_mxu,bench_rate_lost_slots,0
galloon_mxu,bench_rate_nb1_pct,50
galloon_mxu,bench_rate_nb2_pct,98.63
galloon_mxu,bench_rate_nb3_pct,99.08
galloon_mxu,bench_rate_nb4_pct,99.31
galloon_mxu,bench_rate_nb5_pct,99.45
galloon_mxu,bench_rate_pct,99.92
galloon_mxu,bench_result_delay,18
galloon_mxu,bench_vector_results,1616
galloon_mxu,bench_wgt_ready_extra_stalls,0
galloon_mxu,cell_area_um2,9705.99
galloon_mxu,core_area_um2,145895
galloon_mxu,die_area_um2,147599
galloon_mxu,excepted_endpoints,0
galloon_mxu,exceptions,1
galloon_mxu,hold_slack_ns,0.00792
galloon_mxu,period_ns,0.8333
galloon_mxu,power_mw,262.287
galloon_mxu,setup_slack_ns,0.037867
galloon_mxu,synth_cells,25067
galloon_mxu,timed_endpoints,84896
galloon_mxu,wire_length_um,1.69257e+06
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
mxu_tile,bench_rate_nb1_pct,50
mxu_tile,bench_rate_nb2_pct,98.63
mxu_tile,bench_rate_nb3_pct,99.08
mxu_tile,bench_rate_nb4_pct,99.31
mxu_tile,bench_rate_nb5_pct,99.45
mxu_tile,bench_rate_pct,99.92
mxu_tile,bench_result_delay,18
mxu_tile,bench_vector_results,1616
mxu_tile,bench_wgt_ready_extra_stalls,0
mxu_tile,cell_area_um2,3224.44
mxu_tile,core_area_um2,4845.3
mxu_tile,die_area_um2,5153.46
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,1
mxu_tile,hold_slack_ns,0.008151
mxu_tile,period_ns,0.8333
mxu_tile,power_mw,8.84749
mxu_tile,setup_slack_ns,0.040979
mxu_tile,synth_cells,16229
mxu_tile,timed_endpoints,21022
mxu_tile,wire_length_um,110606
