name,figure,value
shp,bench_closure_latency_cycles,167
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.40011e+06
shp,core_area_um2,7.41545e+06
shp,die_area_um2,7.66274e+06
shp,excepted_endpoints,8070
shp,exceptions,10
shp,hold_slack_ns,0.026886
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,269.366
shp,setup_slack_ns,0.144507
shp,synth_cells,84005
shp,timed_endpoints,139310
shp,wire_length_um,6.28778e+06
