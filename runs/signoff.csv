name,figure,value
renderer,bench_cycles,138896
renderer,bench_glyph_wait_cycles,8
renderer,bench_latency_cycles,12
renderer,bench_pixels_per_cycle,1
renderer,cell_area_um2,1.00598e+06
renderer,core_area_um2,2.28958e+06
renderer,die_area_um2,2.35697e+06
renderer,excepted_endpoints,11892
renderer,exceptions,16
renderer,hold_slack_ns,0.052607
renderer,max_delays_ns,7
renderer,period_ns,7.1428
renderer,power_mw,57.4983
renderer,setup_slack_ns,0.071554
renderer,synth_cells,40552
renderer,timed_endpoints,36045
renderer,wire_length_um,3.34315e+06
