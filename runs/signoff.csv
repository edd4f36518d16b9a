name,figure,value
cocoa_exc,bench_clocks_per_kick,2
cocoa_exc,bench_kick_latency_clocks,4
cocoa_exc,cell_area_um2,551921
cocoa_exc,core_area_um2,5.81546e+06
cocoa_exc,die_area_um2,5.88338e+06
cocoa_exc,excepted_endpoints,354
cocoa_exc,exceptions,22
cocoa_exc,hold_slack_ns,0.090212
cocoa_exc,max_delays_ns,12.475
cocoa_exc,period_ns,12.475
cocoa_exc,power_mw,63.2944
cocoa_exc,setup_slack_ns,1.29021
cocoa_exc,synth_cells,39143
cocoa_exc,timed_endpoints,33761
cocoa_exc,wire_length_um,2.87432e+06
cocoa_exc_eco,bench_clocks_per_kick,2
cocoa_exc_eco,bench_kick_latency_clocks,4
cocoa_exc_eco,cell_area_um2,553958
cocoa_exc_eco,core_area_um2,5.81546e+06
cocoa_exc_eco,die_area_um2,5.88338e+06
cocoa_exc_eco,excepted_endpoints,354
cocoa_exc_eco,exceptions,22
cocoa_exc_eco,hold_slack_ns,0.082753
cocoa_exc_eco,max_delays_ns,12.475
cocoa_exc_eco,period_ns,12.475
cocoa_exc_eco,power_mw,56.908
cocoa_exc_eco,setup_slack_ns,0.53358
cocoa_exc_eco,synth_cells,40208
cocoa_exc_eco,timed_endpoints,33889
cocoa_exc_eco,wire_length_um,2.90531e+06
