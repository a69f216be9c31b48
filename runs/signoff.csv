name,figure,value
renderer,bench_cycles,138896
renderer,bench_glyph_wait_cycles,8
renderer,bench_latency_cycles,12
renderer,bench_pixels_per_cycle,1
renderer,cell_area_um2,1.02143e+06
renderer,core_area_um2,2.28958e+06
renderer,die_area_um2,2.35697e+06
renderer,excepted_endpoints,12040
renderer,exceptions,16
renderer,hold_slack_ns,0.039083
renderer,max_delays_ns,7
renderer,period_ns,7.1428
renderer,power_mw,40.5415
renderer,setup_slack_ns,0.066504
renderer,synth_cells,40496
renderer,timed_endpoints,36518
renderer,wire_length_um,3.41536e+06
renderer_trial,bench_cycles,138896
renderer_trial,bench_glyph_wait_cycles,8
renderer_trial,bench_latency_cycles,12
renderer_trial,bench_pixels_per_cycle,1
renderer_trial,cell_area_um2,1.02143e+06
renderer_trial,core_area_um2,2.28958e+06
renderer_trial,die_area_um2,2.35697e+06
renderer_trial,excepted_endpoints,12042
renderer_trial,exceptions,16
renderer_trial,hold_slack_ns,0.016979
renderer_trial,max_delays_ns,7
renderer_trial,period_ns,7.1428
renderer_trial,power_mw,40.5493
renderer_trial,setup_slack_ns,0.066588
renderer_trial,synth_cells,40472
renderer_trial,timed_endpoints,36522
renderer_trial,wire_length_um,3.41617e+06
