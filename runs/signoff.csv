name,figure,value
demosaic,bench_latency_cycles,36
demosaic,bench_mbist_cycles,2646
demosaic,bench_pixels_per_kcycle,1000
demosaic,cell_area_um2,7912.13
demosaic,core_area_um2,38970.2
demosaic,die_area_um2,39880.5
demosaic,excepted_endpoints,582
demosaic,exceptions,12
demosaic,hold_slack_ns,0.007553
demosaic,max_delays_ns,9.889
demosaic,period_ns,0.889
demosaic,power_mw,105.27
demosaic,setup_slack_ns,0.040223
demosaic,synth_cells,43346
demosaic,timed_endpoints,72722
demosaic,wire_length_um,364788
