name,figure,value
ipp_cluster,bench_min_port_gbps,272.1
ipp_cluster,cell_area_um2,6758.34
ipp_cluster,core_area_um2,432316
ipp_cluster,die_area_um2,435379
ipp_cluster,excepted_endpoints,520
ipp_cluster,exceptions,13
ipp_cluster,hold_slack_ns,-0.000687
ipp_cluster,max_delays_ns,12.823
ipp_cluster,period_ns,0.941
ipp_cluster,power_mw,1008.85
ipp_cluster,setup_slack_ns,0.032357
ipp_cluster,synth_cells,20994
ipp_cluster,timed_endpoints,52604
ipp_cluster,wire_length_um,1.23168e+06
ipp_port,bench_max_lookup_cycles,35
ipp_port,bench_min_port_gbps,272.1
ipp_port,cell_area_um2,9360.91
ipp_port,core_area_um2,44608
ipp_port,die_area_um2,45525.6
ipp_port,excepted_endpoints,404
ipp_port,exceptions,10
ipp_port,hold_slack_ns,-0.010403
ipp_port,max_delays_ns,12.823
ipp_port,period_ns,0.941
ipp_port,power_mw,121.982
ipp_port,setup_slack_ns,0.053782
ipp_port,synth_cells,48659
ipp_port,timed_endpoints,57082
ipp_port,wire_length_um,523158
