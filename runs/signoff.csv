name,figure,value
pallene_rvs,bench_cycles_per_pixel,16
pallene_rvs,cell_area_um2,11398.5
pallene_rvs,core_area_um2,37145.6
pallene_rvs,die_area_um2,38000
pallene_rvs,excepted_endpoints,928
pallene_rvs,exceptions,16
pallene_rvs,hold_slack_ns,0.009292
pallene_rvs,max_delays_ns,0.889
pallene_rvs,period_ns,0.889
pallene_rvs,pixel_rate_mpixels_per_s,70.3125
pallene_rvs,power_mw,44.8781
pallene_rvs,setup_slack_ns,0.033552
pallene_rvs,synth_cells,63400
pallene_rvs,timed_endpoints,57120
pallene_rvs,wire_length_um,502911
