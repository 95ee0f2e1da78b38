name,figure,value
shp,bench_closure_latency_cycles,200
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.38515e+06
shp,core_area_um2,7.29705e+06
shp,die_area_um2,7.54386e+06
shp,excepted_endpoints,9612
shp,exceptions,10
shp,hold_slack_ns,0.094635
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,165.769
shp,setup_slack_ns,0.155069
shp,synth_cells,87764
shp,timed_endpoints,125941
shp,wire_length_um,6.67319e+06
