name,figure,value
cocoa_exc,bench_clocks_per_kick,2
cocoa_exc,bench_kick_latency_clocks,4
cocoa_exc,cell_area_um2,536731
cocoa_exc,core_area_um2,5.81124e+06
cocoa_exc,die_area_um2,5.87911e+06
cocoa_exc,excepted_endpoints,354
cocoa_exc,exceptions,22
cocoa_exc,hold_slack_ns,0.091567
cocoa_exc,max_delays_ns,12.475
cocoa_exc,period_ns,12.475
cocoa_exc,power_mw,62.8575
cocoa_exc,setup_slack_ns,0.921855
cocoa_exc,synth_cells,39342
cocoa_exc,timed_endpoints,33393
cocoa_exc,wire_length_um,2.86439e+06
cocoa_exc_eco,bench_clocks_per_kick,2
cocoa_exc_eco,bench_kick_latency_clocks,4
cocoa_exc_eco,cell_area_um2,539537
cocoa_exc_eco,core_area_um2,5.81124e+06
cocoa_exc_eco,die_area_um2,5.87911e+06
cocoa_exc_eco,excepted_endpoints,354
cocoa_exc_eco,exceptions,22
cocoa_exc_eco,hold_slack_ns,0.091567
cocoa_exc_eco,max_delays_ns,12.475
cocoa_exc_eco,period_ns,12.475
cocoa_exc_eco,power_mw,57.0207
cocoa_exc_eco,setup_slack_ns,0.351517
cocoa_exc_eco,synth_cells,39171
cocoa_exc_eco,timed_endpoints,33521
cocoa_exc_eco,wire_length_um,2.89651e+06
