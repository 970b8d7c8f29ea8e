name,figure,value
gs_bank,bench_build_cycles,343887
gs_bank,bench_cycles,355625
gs_bank,bench_load_cycles,6626
gs_bank,bench_pairs_per_cycle,2.836
gs_bank,bench_partial_latency_cycles,7
gs_bank,bench_tile_latency_cycles,6
gs_bank,cell_area_um2,4208.56
gs_bank,core_area_um2,12191.2
gs_bank,die_area_um2,12285
gs_bank,excepted_endpoints,0
gs_bank,exceptions,2
gs_bank,hold_slack_ns,9.5e-05
gs_bank,period_ns,0.889
gs_bank,power_mw,67.3201
gs_bank,setup_slack_ns,0.004911
gs_bank,synth_cells,20771
gs_bank,timed_endpoints,21938
gs_bank,wire_length_um,290330
gs_engine,bench_build_cycles,343887
gs_engine,bench_cycles,355625
gs_engine,bench_load_cycles,6626
gs_engine,bench_pairs_per_cycle,2.836
gs_engine,bench_partial_latency_cycles,7
gs_engine,bench_tile_latency_cycles,6
gs_engine,cell_area_um2,7697.55
gs_engine,core_area_um2,120736
gs_engine,die_area_um2,121268
gs_engine,excepted_endpoints,484
gs_engine,exceptions,13
gs_engine,hold_slack_ns,-0.021761
gs_engine,max_delays_ns,5.889
gs_engine,period_ns,0.889
gs_engine,power_mw,314.404
gs_engine,setup_slack_ns,-0.052597
gs_engine,synth_cells,39103
gs_engine,timed_endpoints,39454
gs_engine,wire_length_um,874355
