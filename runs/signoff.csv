name,figure,value
hse,bench_clocks_per_tile,34.55
hse,cell_area_um2,8525.71
hse,core_area_um2,104056
hse,die_area_um2,105950
hse,excepted_endpoints,74
hse,exceptions,12
hse,hold_slack_ns,0.00292
hse,max_delays_ns,0.909
hse,period_ns,0.909
hse,power_mw,194.952
hse,setup_slack_ns,0.003432
hse,synth_cells,40924
hse,timed_endpoints,49830
hse,wire_length_um,510905
hse_lane,bench_clocks_per_tile,34.55
hse_lane,cell_area_um2,4891.08
hse_lane,core_area_um2,7675.52
hse_lane,die_area_um2,7889.24
hse_lane,excepted_endpoints,0
hse_lane,exceptions,2
hse_lane,hold_slack_ns,0.01216
hse_lane,period_ns,0.909
hse_lane,power_mw,11.6493
hse_lane,setup_slack_ns,0.01752
hse_lane,synth_cells,32500
hse_lane,timed_endpoints,15316
hse_lane,wire_length_um,175200
