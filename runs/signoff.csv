name,figure,value
hse_lane,bench_clocks_per_tile,34.55
hse_lane,cell_area_um2,4905.53
hse_lane,core_area_um2,7675.52
hse_lane,die_area_um2,7887.1
hse_lane,excepted_endpoints,0
hse_lane,exceptions,2
hse_lane,hold_slack_ns,0.007541
hse_lane,period_ns,0.909
hse_lane,power_mw,11.6363
hse_lane,setup_slack_ns,0.005479
hse_lane,synth_cells,32476
hse_lane,timed_endpoints,15316
hse_lane,wire_length_um,176018
