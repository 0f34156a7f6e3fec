name,figure,value
demosaic,bench_latency_cycles,36
demosaic,bench_mbist_cycles,2646
demosaic,bench_pixels_per_kcycle,1000
demosaic,cell_area_um2,8011.86
demosaic,core_area_um2,38970.2
demosaic,die_area_um2,39880.5
demosaic,excepted_endpoints,582
demosaic,exceptions,12
demosaic,hold_slack_ns,0.007515
demosaic,max_delays_ns,9.889
demosaic,period_ns,0.889
demosaic,power_mw,107.24
demosaic,setup_slack_ns,0.034509
demosaic,synth_cells,46145
demosaic,timed_endpoints,72573
demosaic,wire_length_um,372126
