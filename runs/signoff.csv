name,figure,value
tarland_sync,bench_dropped_samples,0
tarland_sync,bench_header_latency,422
tarland_sync,bench_search_cycles,516
tarland_sync,cell_area_um2,7294.04
tarland_sync,core_area_um2,28601.8
tarland_sync,die_area_um2,31297.3
tarland_sync,excepted_endpoints,4530
tarland_sync,exceptions,18
tarland_sync,hold_slack_ns,0.010982
tarland_sync,max_delays_ns,14.909
tarland_sync,period_ns,0.909
tarland_sync,power_mw,52.4634
tarland_sync,setup_slack_ns,0.020262
tarland_sync,synth_cells,42118
tarland_sync,timed_endpoints,37461
tarland_sync,wire_length_um,297466
