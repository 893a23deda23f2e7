name,figure,value
palmira_rast,bench_curved_segments_per_cycle,0.9969
palmira_rast,bench_cycles,9962
palmira_rast,bench_segments_per_cycle,0.9874
palmira_rast,cell_area_um2,881309
palmira_rast,core_area_um2,6.81557e+06
palmira_rast,die_area_um2,6.8483e+06
palmira_rast,excepted_endpoints,1694
palmira_rast,exceptions,27
palmira_rast,hold_slack_ns,0.089065
palmira_rast,max_delays_ns,10.342
palmira_rast,period_ns,7.142
palmira_rast,power_mw,139.329
palmira_rast,setup_slack_ns,0.271625
palmira_rast,synth_cells,28145
palmira_rast,timed_endpoints,37800
palmira_rast,wire_length_um,2.63412e+06
palmira_rast_eco,bench_curved_segments_per_cycle,0.9969
palmira_rast_eco,bench_cycles,10076
palmira_rast_eco,bench_segments_per_cycle,0.9874
palmira_rast_eco,cell_area_um2,881309
palmira_rast_eco,core_area_um2,6.81557e+06
palmira_rast_eco,die_area_um2,6.8483e+06
palmira_rast_eco,excepted_endpoints,1920
palmira_rast_eco,exceptions,27
palmira_rast_eco,hold_slack_ns,0.089065
palmira_rast_eco,max_delays_ns,10.342
palmira_rast_eco,period_ns,7.142
palmira_rast_eco,power_mw,138.666
palmira_rast_eco,setup_slack_ns,0.271642
palmira_rast_eco,synth_cells,28201
palmira_rast_eco,timed_endpoints,37800
palmira_rast_eco,wire_length_um,2.63428e+06
raster_tile,cell_area_um2,589537
raster_tile,core_area_um2,905150
raster_tile,die_area_um2,917030
raster_tile,excepted_endpoints,2096
raster_tile,exceptions,6
raster_tile,hold_slack_ns,0.117613
raster_tile,max_delays_ns,3
raster_tile,period_ns,7.142
raster_tile,power_mw,20.6726
raster_tile,setup_slack_ns,0.207931
raster_tile,synth_cells,35911
raster_tile,timed_endpoints,16642
raster_tile,wire_length_um,1.46058e+06
