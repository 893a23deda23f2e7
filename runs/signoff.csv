name,figure,value
palmira_rast,bench_curved_segments_per_cycle,0.9969
palmira_rast,bench_cycles,10076
palmira_rast,bench_segments_per_cycle,0.9874
palmira_rast,cell_area_um2,848181
palmira_rast,core_area_um2,6.81557e+06
palmira_rast,die_area_um2,6.8483e+06
palmira_rast,excepted_endpoints,1922
palmira_rast,exceptions,27
palmira_rast,hold_slack_ns,0.09235
palmira_rast,max_delays_ns,10.342
palmira_rast,period_ns,7.142
palmira_rast,power_mw,126.179
palmira_rast,setup_slack_ns,0.421098
palmira_rast,synth_cells,28202
palmira_rast,timed_endpoints,36422
palmira_rast,wire_length_um,2.50277e+06
palmira_rast_160,bench_curved_segments_per_cycle,0.9969
palmira_rast_160,bench_cycles,10203
palmira_rast_160,bench_segments_per_cycle,0.9874
palmira_rast_160,cell_area_um2,864480
palmira_rast_160,core_area_um2,6.81557e+06
palmira_rast_160,die_area_um2,6.8483e+06
palmira_rast_160,excepted_endpoints,1922
palmira_rast_160,exceptions,27
palmira_rast_160,hold_slack_ns,0.066193
palmira_rast_160,max_delays_ns,9.45
palmira_rast_160,period_ns,6.25
palmira_rast_160,power_mw,145.496
palmira_rast_160,setup_slack_ns,0.339167
palmira_rast_160,synth_cells,28963
palmira_rast_160,timed_endpoints,36422
palmira_rast_160,wire_length_um,2.5438e+06
raster_tile,cell_area_um2,576177
raster_tile,core_area_um2,905150
raster_tile,die_area_um2,917030
raster_tile,excepted_endpoints,2016
raster_tile,exceptions,6
raster_tile,hold_slack_ns,0.072779
raster_tile,max_delays_ns,3
raster_tile,period_ns,7.142
raster_tile,power_mw,18.6532
raster_tile,setup_slack_ns,0.307491
raster_tile,synth_cells,35911
raster_tile,timed_endpoints,15896
raster_tile,wire_length_um,1.45994e+06
raster_tile_160,cell_area_um2,581082
raster_tile_160,core_area_um2,905150
raster_tile_160,die_area_um2,917030
raster_tile_160,excepted_endpoints,2016
raster_tile_160,exceptions,6
raster_tile_160,hold_slack_ns,0.072959
raster_tile_160,max_delays_ns,3
raster_tile_160,period_ns,6.25
raster_tile_160,power_mw,21.8065
raster_tile_160,setup_slack_ns,0.090473
raster_tile_160,synth_cells,36068
raster_tile_160,timed_endpoints,15898
raster_tile_160,wire_length_um,1.46255e+06
