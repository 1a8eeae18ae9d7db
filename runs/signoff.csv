name,figure,value
farad_mle-base,bench_cycles,20229
farad_mle-base,bench_latency_cycles,26
farad_mle-base,bench_lookups_per_cycle,1
farad_mle-base,bench_traffic_end_ns,343392
farad_mle-base,bench_traffic_start_ns,326400
farad_mle-base,cell_area_um2,5788.64
farad_mle-base,core_area_um2,43352.9
farad_mle-base,die_area_um2,45276.5
farad_mle-base,excepted_endpoints,11160
farad_mle-base,exceptions,16
farad_mle-base,hold_slack_ns,0.006583
farad_mle-base,max_delays_ns,37.52
farad_mle-base,multicycles,2
farad_mle-base,period_ns,0.84
farad_mle-base,power_mw,98.12
farad_mle-base,setup_slack_ns,0.00609
farad_mle-base,synth_cells,29975
farad_mle-base,timed_endpoints,33902
farad_mle-base,wire_length_um,382230
farad_mle-eco,bench_cycles,20229
farad_mle-eco,bench_latency_cycles,26
farad_mle-eco,bench_lookups_per_cycle,1
farad_mle-eco,bench_traffic_end_ns,342704
farad_mle-eco,bench_traffic_start_ns,326400
farad_mle-eco,cell_area_um2,5788.38
farad_mle-eco,core_area_um2,43352.9
farad_mle-eco,die_area_um2,45276.5
farad_mle-eco,excepted_endpoints,11160
farad_mle-eco,exceptions,16
farad_mle-eco,hold_slack_ns,0.00503
farad_mle-eco,max_delays_ns,37.418
farad_mle-eco,multicycles,2
farad_mle-eco,period_ns,0.806
farad_mle-eco,power_mw,101.086
farad_mle-eco,setup_slack_ns,0.00048
farad_mle-eco,synth_cells,29975
farad_mle-eco,timed_endpoints,33902
farad_mle-eco,wire_length_um,382231
