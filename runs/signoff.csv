name,figure,value
pallene_rvs,bench_cycles_per_pixel,16
pallene_rvs,cell_area_um2,11579
pallene_rvs,core_area_um2,37145.6
pallene_rvs,die_area_um2,38000
pallene_rvs,excepted_endpoints,42718
pallene_rvs,exceptions,17
pallene_rvs,hold_slack_ns,0.009083
pallene_rvs,max_delays_ns,11.689
pallene_rvs,period_ns,0.889
pallene_rvs,pixel_rate_mpixels_per_s,70.3125
pallene_rvs,power_mw,45.4146
pallene_rvs,setup_slack_ns,0.050085
pallene_rvs,synth_cells,63973
pallene_rvs,timed_endpoints,72194
pallene_rvs,wire_length_um,529356
pallene_rvs_1250,bench_cycles_per_pixel,16
pallene_rvs_1250,cell_area_um2,11579
pallene_rvs_1250,core_area_um2,37145.6
pallene_rvs_1250,die_area_um2,38000
pallene_rvs_1250,excepted_endpoints,42718
pallene_rvs_1250,exceptions,17
pallene_rvs_1250,hold_slack_ns,0.009083
pallene_rvs_1250,max_delays_ns,10.8
pallene_rvs_1250,period_ns,0.8
pallene_rvs_1250,pixel_rate_mpixels_per_s,78.125
pallene_rvs_1250,power_mw,47.6704
pallene_rvs_1250,setup_slack_ns,0.017039
pallene_rvs_1250,synth_cells,63973
pallene_rvs_1250,timed_endpoints,72194
pallene_rvs_1250,wire_length_um,529356
pallene_rvs_sq,bench_cycles_per_pixel,16
pallene_rvs_sq,cell_area_um2,11535.7
pallene_rvs_sq,core_area_um2,37164.1
pallene_rvs_sq,die_area_um2,38001.6
pallene_rvs_sq,excepted_endpoints,42718
pallene_rvs_sq,exceptions,17
pallene_rvs_sq,hold_slack_ns,0.008603
pallene_rvs_sq,max_delays_ns,11.689
pallene_rvs_sq,period_ns,0.889
pallene_rvs_sq,pixel_rate_mpixels_per_s,70.3125
pallene_rvs_sq,power_mw,45.4165
pallene_rvs_sq,setup_slack_ns,0.047254
pallene_rvs_sq,synth_cells,63973
pallene_rvs_sq,timed_endpoints,72194
pallene_rvs_sq,wire_length_um,512866
