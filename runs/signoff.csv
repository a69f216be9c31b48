name,figure,value
renderer,bench_cycles,138896
renderer,bench_latency_cycles,12
renderer,bench_pixels_per_cycle,1
renderer,cell_area_um2,1.02602e+06
renderer,core_area_um2,2.28958e+06
renderer,die_area_um2,2.35697e+06
renderer,excepted_endpoints,11842
renderer,exceptions,16
renderer,hold_slack_ns,0.103406
renderer,max_delays_ns,7
renderer,period_ns,7.1428
renderer,power_mw,58.834
renderer,setup_slack_ns,-0.394182
renderer,synth_cells,39728
renderer,timed_endpoints,35895
renderer,wire_length_um,3.39326e+06
