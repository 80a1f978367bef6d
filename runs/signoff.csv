name,figure,value
kex_engine,bench_cycles,340645
kex_engine,bench_handshake_cycles,55716
kex_engine,bench_lanes,3
kex_engine,cell_area_um2,17481.6
kex_engine,core_area_um2,76773.6
kex_engine,die_area_um2,79331
kex_engine,excepted_endpoints,1866
kex_engine,exceptions,12
kex_engine,handshake_cycles_lanes,167148
kex_engine,hold_slack_ns,0.009734
kex_engine,max_delays_ns,7.7407
kex_engine,period_ns,0.7407
kex_engine,power_mw,170.91
kex_engine,setup_slack_ns,0.013068
kex_engine,synth_cells,89943
kex_engine,timed_endpoints,91763
kex_engine,wire_length_um,1.71025e+06
kex_engine_b0,bench_cycles,340645
kex_engine_b0,bench_handshake_cycles,55716
kex_engine_b0,bench_lanes,3
kex_engine_b0,cell_area_um2,17481.6
kex_engine_b0,core_area_um2,76773.6
kex_engine_b0,die_area_um2,79331
kex_engine_b0,excepted_endpoints,1870
kex_engine_b0,exceptions,12
kex_engine_b0,handshake_cycles_lanes,167148
kex_engine_b0,hold_slack_ns,0.009734
kex_engine_b0,max_delays_ns,7.7407
kex_engine_b0,period_ns,0.7407
kex_engine_b0,power_mw,170.912
kex_engine_b0,setup_slack_ns,0.013068
kex_engine_b0,synth_cells,90412
kex_engine_b0,timed_endpoints,91767
kex_engine_b0,wire_length_um,1.71065e+06
