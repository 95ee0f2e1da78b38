name,figure,value
shp,bench_closure_latency_cycles,167
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.36601e+06
shp,core_area_um2,7.29705e+06
shp,die_area_um2,7.54386e+06
shp,excepted_endpoints,9818
shp,exceptions,10
shp,hold_slack_ns,0.069566
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,165.961
shp,setup_slack_ns,0.186114
shp,synth_cells,87945
shp,timed_endpoints,125972
shp,wire_length_um,6.66695e+06
