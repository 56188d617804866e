name,figure,value
sma,bench_event_cycles,1084
sma,bench_steady_from_ns,109326
sma,bench_steady_to_ns,163491
sma,cell_area_um2,510610
sma,core_area_um2,1.5837e+06
sma,die_area_um2,1.64456e+06
sma,excepted_endpoints,2756
sma,exceptions,7
sma,hold_slack_ns,0.102491
sma,max_delays_ns,7
sma,period_ns,7.142
sma,power_mw,38.3419
sma,setup_slack_ns,0.7553
sma,synth_cells,20758
sma,timed_endpoints,20352
sma,wire_length_um,1.70351e+06
sma_160,bench_event_cycles,1084
sma_160,bench_steady_from_ns,105591
sma_160,bench_steady_to_ns,152978
sma_160,cell_area_um2,535957
sma_160,core_area_um2,1.5837e+06
sma_160,die_area_um2,1.64456e+06
sma_160,excepted_endpoints,2768
sma_160,exceptions,7
sma_160,hold_slack_ns,0.049293
sma_160,max_delays_ns,6
sma_160,period_ns,6.25
sma_160,power_mw,45.4157
sma_160,setup_slack_ns,0.038325
sma_160,synth_cells,21548
sma_160,timed_endpoints,21196
sma_160,wire_length_um,1.63826e+06
sma_1lane,bench_event_cycles,2078
sma_1lane,bench_steady_from_ns,130724
sma_1lane,bench_steady_to_ns,234590
sma_1lane,cell_area_um2,461545
sma_1lane,core_area_um2,1.41802e+06
sma_1lane,die_area_um2,1.48003e+06
sma_1lane,excepted_endpoints,2910
sma_1lane,exceptions,7
sma_1lane,hold_slack_ns,0.092663
sma_1lane,max_delays_ns,7
sma_1lane,period_ns,7.142
sma_1lane,power_mw,23.3504
sma_1lane,setup_slack_ns,0.448343
sma_1lane,synth_cells,16321
sma_1lane,timed_endpoints,18828
sma_1lane,wire_length_um,1.52335e+06
sma_1lane_revb,bench_event_cycles,2078
sma_1lane_revb,bench_steady_from_ns,130724
sma_1lane_revb,bench_steady_to_ns,234590
sma_1lane_revb,cell_area_um2,461545
sma_1lane_revb,core_area_um2,1.41802e+06
sma_1lane_revb,die_area_um2,1.48003e+06
sma_1lane_revb,excepted_endpoints,2910
sma_1lane_revb,exceptions,7
sma_1lane_revb,hold_slack_ns,0.092664
sma_1lane_revb,max_delays_ns,7
sma_1lane_revb,period_ns,7.142
sma_1lane_revb,power_mw,23.3502
sma_1lane_revb,setup_slack_ns,0.448496
sma_1lane_revb,synth_cells,16348
sma_1lane_revb,timed_endpoints,18832
sma_1lane_revb,wire_length_um,1.52584e+06
sma_revb,bench_event_cycles,1084
sma_revb,bench_steady_from_ns,109326
sma_revb,bench_steady_to_ns,163491
sma_revb,cell_area_um2,510610
sma_revb,core_area_um2,1.5837e+06
sma_revb,die_area_um2,1.64456e+06
sma_revb,excepted_endpoints,2756
sma_revb,exceptions,7
sma_revb,hold_slack_ns,0.102491
sma_revb,max_delays_ns,7
sma_revb,period_ns,7.142
sma_revb,power_mw,38.345
sma_revb,setup_slack_ns,0.755241
sma_revb,synth_cells,20816
sma_revb,timed_endpoints,20354
sma_revb,wire_length_um,1.70572e+06
sma_revc,bench_event_cycles,1084
sma_revc,bench_steady_from_ns,109326
sma_revc,bench_steady_to_ns,163491
sma_revc,cell_area_um2,531735
sma_revc,core_area_um2,1.5837e+06
sma_revc,die_area_um2,1.64456e+06
sma_revc,excepted_endpoints,2718
sma_revc,exceptions,7
sma_revc,hold_slack_ns,0.073535
sma_revc,max_delays_ns,7
sma_revc,period_ns,7.142
sma_revc,power_mw,28.111
sma_revc,setup_slack_ns,0.838156
sma_revc,synth_cells,20895
sma_revc,timed_endpoints,20504
sma_revc,wire_length_um,1.71409e+06
sma_revd,bench_event_cycles,1084
sma_revd,bench_steady_from_ns,109326
sma_revd,bench_steady_to_ns,163491
sma_revd,cell_area_um2,531735
sma_revd,core_area_um2,1.5837e+06
sma_revd,die_area_um2,1.64456e+06
sma_revd,excepted_endpoints,2736
sma_revd,exceptions,7
sma_revd,hold_slack_ns,0.073453
sma_revd,max_delays_ns,7
sma_revd,period_ns,7.142
sma_revd,power_mw,28.1145
sma_revd,setup_slack_ns,0.838155
sma_revd,synth_cells,20866
sma_revd,timed_endpoints,20542
sma_revd,wire_length_um,1.72085e+06
