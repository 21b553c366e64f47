name,figure,value
dms,bench_cycles,12021
dms,bench_resident_cycles,1717
dms,bench_resident_latency_cycles,18
dms,bench_resident_vertices,1717
dms,bench_row_passes,1
dms,cell_area_um2,7584.71
dms,core_area_um2,24562.8
dms,die_area_um2,26018.2
dms,excepted_endpoints,80
dms,exceptions,9
dms,hold_slack_ns,0.011148
dms,max_delays_ns,0.952
dms,period_ns,0.952
dms,power_mw,79.8806
dms,resident_throughput,1
dms,setup_slack_ns,0.036169
dms,synth_cells,36874
dms,timed_endpoints,46350
dms,wire_length_um,329008
dms-eco1,bench_cycles,12021
dms-eco1,bench_resident_cycles,1717
dms-eco1,bench_resident_latency_cycles,18
dms-eco1,bench_resident_vertices,1717
dms-eco1,bench_row_passes,1
dms-eco1,cell_area_um2,7552.24
dms-eco1,core_area_um2,24562.8
dms-eco1,die_area_um2,26018.2
dms-eco1,excepted_endpoints,92
dms-eco1,exceptions,9
dms-eco1,hold_slack_ns,0.009834
dms-eco1,max_delays_ns,0.952
dms-eco1,period_ns,0.952
dms-eco1,power_mw,79.8853
dms-eco1,resident_throughput,1
dms-eco1,setup_slack_ns,0.049534
dms-eco1,synth_cells,37081
dms-eco1,timed_endpoints,46442
dms-eco1,wire_length_um,333950
dms-eco2,bench_cycles,12303
dms-eco2,bench_fill_time_r10_cycles,165
dms-eco2,bench_fill_time_r30_cycles,189
dms-eco2,bench_resident_cycles,1725
dms-eco2,bench_resident_latency_cycles,18
dms-eco2,bench_resident_vertices,1725
dms-eco2,bench_row_passes,1
dms-eco2,cell_area_um2,7730.37
dms-eco2,core_area_um2,19369.2
dms-eco2,die_area_um2,20667.4
dms-eco2,excepted_endpoints,92
dms-eco2,exceptions,9
dms-eco2,hold_slack_ns,0.012558
dms-eco2,max_delays_ns,0.833
dms-eco2,period_ns,0.833
dms-eco2,power_mw,72.9191
dms-eco2,resident_throughput,1
dms-eco2,setup_slack_ns,0.039404
dms-eco2,synth_cells,37153
dms-eco2,timed_endpoints,47668
dms-eco2,wire_length_um,340122
dms-g12,bench_cycles,11991
dms-g12,bench_resident_cycles,1697
dms-g12,bench_resident_latency_cycles,18
dms-g12,bench_resident_vertices,1697
dms-g12,bench_row_passes,1
dms-g12,cell_area_um2,7617.85
dms-g12,core_area_um2,24562.8
dms-g12,die_area_um2,26018.2
dms-g12,excepted_endpoints,92
dms-g12,exceptions,9
dms-g12,hold_slack_ns,0.01207
dms-g12,max_delays_ns,0.833
dms-g12,period_ns,0.833
dms-g12,power_mw,90.9317
dms-g12,resident_throughput,1
dms-g12,setup_slack_ns,0.037538
dms-g12,synth_cells,36664
dms-g12,timed_endpoints,47592
dms-g12,wire_length_um,333577
dms-g12-cr,bench_cycles,11991
dms-g12-cr,bench_resident_cycles,1697
dms-g12-cr,bench_resident_latency_cycles,18
dms-g12-cr,bench_resident_vertices,1697
dms-g12-cr,bench_row_passes,1
dms-g12-cr,cell_area_um2,7829.56
dms-g12-cr,core_area_um2,19369.2
dms-g12-cr,die_area_um2,20667.4
dms-g12-cr,excepted_endpoints,92
dms-g12-cr,exceptions,9
dms-g12-cr,hold_slack_ns,0.012342
dms-g12-cr,max_delays_ns,0.833
dms-g12-cr,period_ns,0.833
dms-g12-cr,power_mw,74.0992
dms-g12-cr,resident_throughput,1
dms-g12-cr,setup_slack_ns,0.029332
dms-g12-cr,synth_cells,37483
dms-g12-cr,timed_endpoints,47668
dms-g12-cr,wire_length_um,357387
dms-g12-lp,bench_cycles,11991
dms-g12-lp,bench_resident_cycles,1697
dms-g12-lp,bench_resident_latency_cycles,18
dms-g12-lp,bench_resident_vertices,1697
dms-g12-lp,bench_row_passes,1
dms-g12-lp,cell_area_um2,7754.71
dms-g12-lp,core_area_um2,24562.8
dms-g12-lp,die_area_um2,26018.2
dms-g12-lp,excepted_endpoints,92
dms-g12-lp,exceptions,9
dms-g12-lp,hold_slack_ns,0.011182
dms-g12-lp,max_delays_ns,0.833
dms-g12-lp,period_ns,0.833
dms-g12-lp,power_mw,74.1218
dms-g12-lp,resident_throughput,1
dms-g12-lp,setup_slack_ns,0.02543
dms-g12-lp,synth_cells,37483
dms-g12-lp,timed_endpoints,47668
dms-g12-lp,wire_length_um,339061
dms-lite,bench_cycles,10864
dms-lite,bench_fill_time_r10_cycles,165
dms-lite,bench_fill_time_r30_cycles,189
dms-lite,bench_resident_cycles,845
dms-lite,bench_resident_latency_cycles,18
dms-lite,bench_resident_vertices,845
dms-lite,bench_row_passes,1
dms-lite,cell_area_um2,7164.86
dms-lite,core_area_um2,15376.4
dms-lite,die_area_um2,16532.3
dms-lite,excepted_endpoints,80
dms-lite,exceptions,9
dms-lite,hold_slack_ns,0.011819
dms-lite,max_delays_ns,0.833
dms-lite,period_ns,0.833
dms-lite,power_mw,71.9025
dms-lite,resident_throughput,1
dms-lite,setup_slack_ns,0.022012
dms-lite,synth_cells,34921
dms-lite,timed_endpoints,42956
dms-lite,wire_length_um,309316
