name,figure,value
sma,bench_event_cycles,1084
sma,bench_steady_from_ns,109326
sma,bench_steady_to_ns,163491
sma,cell_area_um2,505323
sma,core_area_um2,1.5837e+06
sma,die_area_um2,1.64456e+06
sma,excepted_endpoints,2768
sma,exceptions,7
sma,hold_slack_ns,0.076869
sma,max_delays_ns,7
sma,period_ns,7.142
sma,power_mw,38.1554
sma,setup_slack_ns,0.549978
sma,synth_cells,20801
sma,timed_endpoints,20354
sma,wire_length_um,1.67268e+06
