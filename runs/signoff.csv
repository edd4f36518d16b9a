name,figure,value
cocoa_exc,bench_clocks_per_kick,2
cocoa_exc,bench_kick_latency_clocks,4
cocoa_exc,cell_area_um2,557950
cocoa_exc,core_area_um2,5.80754e+06
cocoa_exc,die_area_um2,5.87538e+06
cocoa_exc,excepted_endpoints,354
cocoa_exc,exceptions,22
cocoa_exc,hold_slack_ns,0.090144
cocoa_exc,max_delays_ns,12.475
cocoa_exc,period_ns,12.475
cocoa_exc,power_mw,97.3149
cocoa_exc,setup_slack_ns,1.824
cocoa_exc,synth_cells,39245
cocoa_exc,timed_endpoints,34041
cocoa_exc,wire_length_um,2.80889e+06
cocoa_exc_eco,bench_clocks_per_kick,2
cocoa_exc_eco,bench_kick_latency_clocks,4
cocoa_exc_eco,cell_area_um2,560988
cocoa_exc_eco,core_area_um2,5.80754e+06
cocoa_exc_eco,die_area_um2,5.87538e+06
cocoa_exc_eco,excepted_endpoints,354
cocoa_exc_eco,exceptions,22
cocoa_exc_eco,hold_slack_ns,0.090144
cocoa_exc_eco,max_delays_ns,12.475
cocoa_exc_eco,period_ns,12.475
cocoa_exc_eco,power_mw,90.9351
cocoa_exc_eco,setup_slack_ns,0.420124
cocoa_exc_eco,synth_cells,39315
cocoa_exc_eco,timed_endpoints,34169
cocoa_exc_eco,wire_length_um,2.83826e+06
