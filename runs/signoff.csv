name,figure,value
ipp_cluster,bench_min_port_gbps,272.1
ipp_cluster,cell_area_um2,6991.87
ipp_cluster,core_area_um2,432316
ipp_cluster,die_area_um2,435379
ipp_cluster,excepted_endpoints,31439
ipp_cluster,exceptions,13
ipp_cluster,hold_slack_ns,0.004968
ipp_cluster,max_delays_ns,32.823
ipp_cluster,period_ns,0.941
ipp_cluster,power_mw,1009.1
ipp_cluster,setup_slack_ns,0.026696
ipp_cluster,synth_cells,20994
ipp_cluster,timed_endpoints,62976
ipp_cluster,wire_length_um,1.24992e+06
ipp_port,bench_max_lookup_cycles,32
ipp_port,bench_min_port_gbps,272.1
ipp_port,cell_area_um2,9480.76
ipp_port,core_area_um2,44608
ipp_port,die_area_um2,45525.6
ipp_port,excepted_endpoints,26356
ipp_port,exceptions,9
ipp_port,hold_slack_ns,0.008927
ipp_port,max_delays_ns,12.823
ipp_port,period_ns,0.941
ipp_port,power_mw,121.975
ipp_port,setup_slack_ns,0.048078
ipp_port,synth_cells,48607
ipp_port,timed_endpoints,70224
ipp_port,wire_length_um,514740
