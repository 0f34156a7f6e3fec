name,figure,value
demosaic,bench_latency_cycles,36
demosaic,bench_mbist_cycles,2645
demosaic,bench_pixels_per_kcycle,1000
demosaic,cell_area_um2,8011.9
demosaic,core_area_um2,38970.2
demosaic,die_area_um2,39880.5
demosaic,excepted_endpoints,582
demosaic,exceptions,12
demosaic,hold_slack_ns,0.007969
demosaic,max_delays_ns,9.889
demosaic,period_ns,0.889
demosaic,power_mw,105.348
demosaic,setup_slack_ns,0.026389
demosaic,synth_cells,43296
demosaic,timed_endpoints,73212
demosaic,wire_length_um,385471
demosaic_1250,bench_latency_cycles,36
demosaic_1250,bench_mbist_cycles,2645
demosaic_1250,bench_pixels_per_kcycle,1000
demosaic_1250,cell_area_um2,8090.21
demosaic_1250,core_area_um2,38970.2
demosaic_1250,die_area_um2,39880.5
demosaic_1250,excepted_endpoints,582
demosaic_1250,exceptions,12
demosaic_1250,hold_slack_ns,0.007234
demosaic_1250,max_delays_ns,9.8
demosaic_1250,period_ns,0.8
demosaic_1250,power_mw,114.152
demosaic_1250,setup_slack_ns,0.03562
demosaic_1250,synth_cells,44132
demosaic_1250,timed_endpoints,73212
demosaic_1250,wire_length_um,369260
demosaic_1250_eco1,bench_latency_cycles,36
demosaic_1250_eco1,bench_mbist_cycles,2645
demosaic_1250_eco1,bench_pixels_per_kcycle,1000
demosaic_1250_eco1,cell_area_um2,8243.4
demosaic_1250_eco1,core_area_um2,38970.2
demosaic_1250_eco1,die_area_um2,39880.5
demosaic_1250_eco1,excepted_endpoints,582
demosaic_1250_eco1,exceptions,12
demosaic_1250_eco1,hold_slack_ns,0.00819
demosaic_1250_eco1,max_delays_ns,9.8
demosaic_1250_eco1,period_ns,0.8
demosaic_1250_eco1,power_mw,115.104
demosaic_1250_eco1,setup_slack_ns,0.026693
demosaic_1250_eco1,synth_cells,43925
demosaic_1250_eco1,timed_endpoints,73212
demosaic_1250_eco1,wire_length_um,381611
demosaic_compact,bench_latency_cycles,36
demosaic_compact,bench_mbist_cycles,2645
demosaic_compact,bench_pixels_per_kcycle,1000
demosaic_compact,cell_area_um2,8066.82
demosaic_compact,core_area_um2,34153.9
demosaic_compact,die_area_um2,35006.6
demosaic_compact,excepted_endpoints,582
demosaic_compact,exceptions,12
demosaic_compact,hold_slack_ns,0.007228
demosaic_compact,max_delays_ns,9.889
demosaic_compact,period_ns,0.889
demosaic_compact,power_mw,105.423
demosaic_compact,setup_slack_ns,0.03072
demosaic_compact,synth_cells,43296
demosaic_compact,timed_endpoints,73188
demosaic_compact,wire_length_um,409197
demosaic_eco1,bench_latency_cycles,36
demosaic_eco1,bench_mbist_cycles,2645
demosaic_eco1,bench_pixels_per_kcycle,1000
demosaic_eco1,cell_area_um2,7992.57
demosaic_eco1,core_area_um2,38970.2
demosaic_eco1,die_area_um2,39880.5
demosaic_eco1,excepted_endpoints,582
demosaic_eco1,exceptions,12
demosaic_eco1,hold_slack_ns,0.008768
demosaic_eco1,max_delays_ns,9.889
demosaic_eco1,period_ns,0.889
demosaic_eco1,power_mw,105.298
demosaic_eco1,setup_slack_ns,0.042551
demosaic_eco1,synth_cells,43360
demosaic_eco1,timed_endpoints,73196
demosaic_eco1,wire_length_um,370581
