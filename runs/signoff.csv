name,figure,value
tarland_sync,bench_dropped_samples,0
tarland_sync,bench_header_latency,318
tarland_sync,bench_search_cycles,516
tarland_sync,cell_area_um2,7351.44
tarland_sync,core_area_um2,30516.5
tarland_sync,die_area_um2,31297.3
tarland_sync,excepted_endpoints,4040
tarland_sync,exceptions,18
tarland_sync,hold_slack_ns,0.010896
tarland_sync,max_delays_ns,14.909
tarland_sync,period_ns,0.909
tarland_sync,power_mw,52.7197
tarland_sync,setup_slack_ns,0.025178
tarland_sync,synth_cells,43401
tarland_sync,timed_endpoints,37680
tarland_sync,wire_length_um,286599
