name,figure,value
dms,bench_cycles,11948
dms,bench_resident_cycles,1698
dms,bench_resident_latency_cycles,18
dms,bench_resident_vertices,1698
dms,bench_row_passes,1
dms,cell_area_um2,7542.1
dms,core_area_um2,24562.8
dms,die_area_um2,26018.2
dms,excepted_endpoints,80
dms,exceptions,9
dms,hold_slack_ns,0.010784
dms,max_delays_ns,0.952
dms,period_ns,0.952
dms,power_mw,80.0139
dms,resident_throughput,1
dms,setup_slack_ns,0.051484
dms,synth_cells,36889
dms,timed_endpoints,46344
dms,wire_length_um,326925
