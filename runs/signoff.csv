name,figure,value
palmira_rast,bench_curved_segments_per_cycle,0.9969
palmira_rast,bench_cycles,10076
palmira_rast,bench_segments_per_cycle,0.9874
palmira_rast,cell_area_um2,863838
palmira_rast,core_area_um2,6.81557e+06
palmira_rast,die_area_um2,6.8483e+06
palmira_rast,excepted_endpoints,1434
palmira_rast,exceptions,26
palmira_rast,hold_slack_ns,0.122327
palmira_rast,max_delays_ns,7.142
palmira_rast,period_ns,7.142
palmira_rast,power_mw,130.914
palmira_rast,setup_slack_ns,0.265732
palmira_rast,synth_cells,27674
palmira_rast,timed_endpoints,35784
palmira_rast,wire_length_um,2.54909e+06
raster_tile,cell_area_um2,585559
raster_tile,core_area_um2,905150
raster_tile,die_area_um2,917030
raster_tile,excepted_endpoints,1998
raster_tile,exceptions,6
raster_tile,hold_slack_ns,0.135398
raster_tile,max_delays_ns,7.142
raster_tile,period_ns,7.142
raster_tile,power_mw,19.2377
raster_tile,setup_slack_ns,0.612002
raster_tile,synth_cells,35911
raster_tile,timed_endpoints,15731
raster_tile,wire_length_um,1.46656e+06
