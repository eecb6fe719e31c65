name,figure,value
tarland_sync,bench_dropped_samples,0
tarland_sync,bench_header_latency,422
tarland_sync,bench_search_cycles,516
tarland_sync,cell_area_um2,7394.06
tarland_sync,core_area_um2,28601.8
tarland_sync,die_area_um2,31297.3
tarland_sync,excepted_endpoints,4532
tarland_sync,exceptions,18
tarland_sync,hold_slack_ns,0.013375
tarland_sync,max_delays_ns,14.909
tarland_sync,period_ns,0.909
tarland_sync,power_mw,34.2059
tarland_sync,setup_slack_ns,0.020799
tarland_sync,synth_cells,42203
tarland_sync,timed_endpoints,37660
tarland_sync,wire_length_um,324456
tarland_sync_eco,bench_dropped_samples,0
tarland_sync_eco,bench_header_latency,422
tarland_sync_eco,bench_search_cycles,516
tarland_sync_eco,cell_area_um2,7394.06
tarland_sync_eco,core_area_um2,28601.8
tarland_sync_eco,die_area_um2,31297.3
tarland_sync_eco,excepted_endpoints,4532
tarland_sync_eco,exceptions,18
tarland_sync_eco,hold_slack_ns,0.013375
tarland_sync_eco,max_delays_ns,14.909
tarland_sync_eco,period_ns,0.909
tarland_sync_eco,power_mw,34.2062
tarland_sync_eco,setup_slack_ns,0.020799
tarland_sync_eco,synth_cells,42203
tarland_sync_eco,timed_endpoints,37660
tarland_sync_eco,wire_length_um,324561
