name,figure,value
gsd_cluster,bench_cycles,2593
gsd_cluster,bench_half_duplicate_gbps,280.91
gsd_cluster,bench_half_duplicate_gbps_window_end_ns,3603.3
gsd_cluster,bench_half_duplicate_gbps_window_start_ns,1740.7
gsd_cluster,bench_lifetime_fixed_cycles,14
gsd_cluster,bench_long_latency_gbps,214.51
gsd_cluster,bench_long_latency_gbps_window_end_ns,4308.7
gsd_cluster,bench_long_latency_gbps_window_start_ns,1866.2
gsd_cluster,bench_random_port_gbps,256.63
gsd_cluster,bench_random_port_gbps_window_end_ns,3784.2
gsd_cluster,bench_random_port_gbps_window_start_ns,1770.7
gsd_cluster,bench_throughput_gbps,281.42
gsd_cluster,bench_throughput_gbps_window_end_ns,3600.5
gsd_cluster,bench_throughput_gbps_window_start_ns,1739.8
gsd_cluster,cell_area_um2,12462.3
gsd_cluster,core_area_um2,184167
gsd_cluster,die_area_um2,185179
gsd_cluster,excepted_endpoints,761
gsd_cluster,exceptions,14
gsd_cluster,hold_slack_ns,0.007688
gsd_cluster,max_delays_ns,0.909
gsd_cluster,period_ns,0.909
gsd_cluster,power_mw,277.815
gsd_cluster,setup_slack_ns,0.011865
gsd_cluster,synth_cells,40562
gsd_cluster,timed_endpoints,76402
gsd_cluster,wire_length_um,1.54443e+06
gsd_tile,bench_cycles,2593
gsd_tile,bench_half_duplicate_gbps,280.91
gsd_tile,bench_half_duplicate_gbps_window_end_ns,3603.3
gsd_tile,bench_half_duplicate_gbps_window_start_ns,1740.7
gsd_tile,bench_lifetime_fixed_cycles,14
gsd_tile,bench_long_latency_gbps,214.51
gsd_tile,bench_long_latency_gbps_window_end_ns,4308.7
gsd_tile,bench_long_latency_gbps_window_start_ns,1866.2
gsd_tile,bench_random_port_gbps,256.63
gsd_tile,bench_random_port_gbps_window_end_ns,3784.2
gsd_tile,bench_random_port_gbps_window_start_ns,1770.7
gsd_tile,bench_throughput_gbps,281.42
gsd_tile,bench_throughput_gbps_window_end_ns,3600.5
gsd_tile,bench_throughput_gbps_window_start_ns,1739.8
gsd_tile,cell_area_um2,11217.2
gsd_tile,core_area_um2,16378.9
gsd_tile,die_area_um2,16656.5
gsd_tile,excepted_endpoints,4
gsd_tile,exceptions,6
gsd_tile,hold_slack_ns,0.007783
gsd_tile,max_delays_ns,0.909
gsd_tile,period_ns,0.909
gsd_tile,power_mw,29.8949
gsd_tile,setup_slack_ns,0.018193
gsd_tile,synth_cells,58374
gsd_tile,timed_endpoints,68188
gsd_tile,wire_length_um,403713
