name,figure,value
shp,bench_closure_latency_cycles,167
shp,bench_row_clear_cycles,5090
shp,cell_area_um2,1.40442e+06
shp,core_area_um2,7.29412e+06
shp,die_area_um2,7.53993e+06
shp,excepted_endpoints,9642
shp,exceptions,10
shp,hold_slack_ns,0.101753
shp,max_delays_ns,10
shp,period_ns,10
shp,power_mw,192.874
shp,setup_slack_ns,0.220802
shp,synth_cells,87597
shp,timed_endpoints,125920
shp,wire_length_um,6.57734e+06
