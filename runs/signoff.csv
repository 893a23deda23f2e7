name,figure,value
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
