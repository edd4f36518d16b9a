name,figure,value
cocoa_exc,bench_clocks_per_kick,2
cocoa_exc,bench_kick_latency_clocks,4
cocoa_exc,cell_area_um2,536687
cocoa_exc,core_area_um2,5.80754e+06
cocoa_exc,die_area_um2,5.87538e+06
cocoa_exc,excepted_endpoints,354
cocoa_exc,exceptions,22
cocoa_exc,hold_slack_ns,0.08406
cocoa_exc,max_delays_ns,12.475
cocoa_exc,period_ns,12.475
cocoa_exc,power_mw,96.4908
cocoa_exc,setup_slack_ns,1.06331
cocoa_exc,synth_cells,39245
cocoa_exc,timed_endpoints,33845
cocoa_exc,wire_length_um,2.79818e+06
