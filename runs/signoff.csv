name,figure,value
shp,bench_closure_latency_cycles,179
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.38479e+06
shp,core_area_um2,7.41545e+06
shp,die_area_um2,7.66274e+06
shp,excepted_endpoints,8072
shp,exceptions,10
shp,hold_slack_ns,0.071629
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,269.387
shp,setup_slack_ns,0.217288
shp,synth_cells,84005
shp,timed_endpoints,139311
shp,wire_length_um,6.1891e+06
