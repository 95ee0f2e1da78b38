name,figure,value
shp,bench_closure_latency_cycles,167
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.43407e+06
shp,core_area_um2,7.48512e+06
shp,die_area_um2,7.73361e+06
shp,excepted_endpoints,8080
shp,exceptions,10
shp,hold_slack_ns,0.091063
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,271.615
shp,setup_slack_ns,0.185835
shp,synth_cells,89447
shp,timed_endpoints,140524
shp,wire_length_um,6.724e+06
