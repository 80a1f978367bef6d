name,figure,value
kex_engine,bench_cycles,336126
kex_engine,bench_handshake_cycles,167849
kex_engine,bench_lanes,1
kex_engine,cell_area_um2,17601.5
kex_engine,core_area_um2,55684.5
kex_engine,die_area_um2,57865.7
kex_engine,excepted_endpoints,1866
kex_engine,exceptions,12
kex_engine,handshake_cycles_lanes,167849
kex_engine,hold_slack_ns,0.004124
kex_engine,max_delays_ns,7.7407
kex_engine,period_ns,0.7407
kex_engine,power_mw,115.291
kex_engine,setup_slack_ns,0.026241
kex_engine,synth_cells,101084
kex_engine,timed_endpoints,89255
kex_engine,wire_length_um,1.17641e+06
