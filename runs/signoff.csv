name,figure,value
ipp_cluster,bench_min_port_gbps,272.1
ipp_cluster,cell_area_um2,6877.94
ipp_cluster,core_area_um2,432316
ipp_cluster,die_area_um2,435379
ipp_cluster,excepted_endpoints,31439
ipp_cluster,exceptions,13
ipp_cluster,hold_slack_ns,0.003245
ipp_cluster,max_delays_ns,32.823
ipp_cluster,period_ns,0.941
ipp_cluster,power_mw,1012.07
ipp_cluster,setup_slack_ns,0.011387
ipp_cluster,synth_cells,20994
ipp_cluster,timed_endpoints,62976
ipp_cluster,wire_length_um,1.24938e+06
ipp_port,bench_max_lookup_cycles,32
ipp_port,bench_min_port_gbps,272.1
ipp_port,cell_area_um2,9530.09
ipp_port,core_area_um2,44608
ipp_port,die_area_um2,45525.6
ipp_port,excepted_endpoints,26376
ipp_port,exceptions,9
ipp_port,hold_slack_ns,0.007854
ipp_port,max_delays_ns,12.823
ipp_port,period_ns,0.941
ipp_port,power_mw,122.387
ipp_port,setup_slack_ns,0.058058
ipp_port,synth_cells,48199
ipp_port,timed_endpoints,70274
ipp_port,wire_length_um,519762
