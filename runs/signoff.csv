name,figure,value
gap_recovery,bench_feed_gbps,115.21
gap_recovery,bench_idle_latency_cycles,6
gap_recovery,cell_area_um2,8518.86
gap_recovery,core_area_um2,33941.4
gap_recovery,die_area_um2,35665.2
gap_recovery,excepted_endpoints,4518
gap_recovery,exceptions,16
gap_recovery,hold_slack_ns,0.004313
gap_recovery,max_delays_ns,1.111
gap_recovery,period_ns,1.111
gap_recovery,power_mw,58.326
gap_recovery,setup_slack_ns,0.007217
gap_recovery,synth_cells,53616
gap_recovery,timed_endpoints,43682
gap_recovery,wire_length_um,490272
