name,figure,value
line_monitor,bench_burst_interval_cycles,256
line_monitor,bench_cycles,18213
line_monitor,bench_update_latency_cycles,7
line_monitor,cell_area_um2,15344.2
line_monitor,core_area_um2,34169.7
line_monitor,die_area_um2,34995.5
line_monitor,excepted_endpoints,13242
line_monitor,exceptions,14
line_monitor,hold_slack_ns,0.008634
line_monitor,max_delays_ns,10.714
line_monitor,period_ns,0.714
line_monitor,power_mw,75.5936
line_monitor,setup_slack_ns,0.015746
line_monitor,synth_cells,95027
line_monitor,timed_endpoints,74171
line_monitor,wire_length_um,630784
line_monitor-1.3,bench_burst_interval_cycles,256
line_monitor-1.3,bench_cycles,18213
line_monitor-1.3,bench_update_latency_cycles,7
line_monitor-1.3,cell_area_um2,15854.7
line_monitor-1.3,core_area_um2,34169.7
line_monitor-1.3,die_area_um2,34995.5
line_monitor-1.3,excepted_endpoints,13756
line_monitor-1.3,exceptions,14
line_monitor-1.3,hold_slack_ns,0.007919
line_monitor-1.3,max_delays_ns,10.714
line_monitor-1.3,period_ns,0.714
line_monitor-1.3,power_mw,75.7505
line_monitor-1.3,setup_slack_ns,0.01434
line_monitor-1.3,synth_cells,97502
line_monitor-1.3,timed_endpoints,75203
line_monitor-1.3,wire_length_um,659507
line_monitor-1.4,bench_burst_interval_cycles,256
line_monitor-1.4,bench_cycles,18213
line_monitor-1.4,bench_update_latency_cycles,7
line_monitor-1.4,cell_area_um2,15787.8
line_monitor-1.4,core_area_um2,34169.7
line_monitor-1.4,die_area_um2,34995.5
line_monitor-1.4,excepted_endpoints,13756
line_monitor-1.4,exceptions,14
line_monitor-1.4,hold_slack_ns,0.008574
line_monitor-1.4,max_delays_ns,10.714
line_monitor-1.4,period_ns,0.714
line_monitor-1.4,power_mw,75.6667
line_monitor-1.4,setup_slack_ns,0.008791
line_monitor-1.4,synth_cells,96991
line_monitor-1.4,timed_endpoints,75203
line_monitor-1.4,wire_length_um,654550
line_monitor-1.5,bench_burst_interval_cycles,256
line_monitor-1.5,bench_cycles,18213
line_monitor-1.5,bench_update_latency_cycles,7
line_monitor-1.5,cell_area_um2,15808.6
line_monitor-1.5,core_area_um2,34169.7
line_monitor-1.5,die_area_um2,34995.5
line_monitor-1.5,excepted_endpoints,14164
line_monitor-1.5,exceptions,14
line_monitor-1.5,hold_slack_ns,0.007812
line_monitor-1.5,max_delays_ns,10.714
line_monitor-1.5,period_ns,0.714
line_monitor-1.5,power_mw,76.1088
line_monitor-1.5,setup_slack_ns,0.012354
line_monitor-1.5,synth_cells,98379
line_monitor-1.5,timed_endpoints,76019
line_monitor-1.5,wire_length_um,653521
line_monitor-eco,bench_burst_interval_cycles,256
line_monitor-eco,bench_cycles,18213
line_monitor-eco,bench_update_latency_cycles,7
line_monitor-eco,cell_area_um2,15619.2
line_monitor-eco,core_area_um2,34169.7
line_monitor-eco,die_area_um2,34995.5
line_monitor-eco,excepted_endpoints,13242
line_monitor-eco,exceptions,14
line_monitor-eco,hold_slack_ns,0.008643
line_monitor-eco,max_delays_ns,10.714
line_monitor-eco,period_ns,0.714
line_monitor-eco,power_mw,75.5996
line_monitor-eco,setup_slack_ns,0.01561
line_monitor-eco,spare_area_um2,274.979
line_monitor-eco,spare_cells,2378
line_monitor-eco,synth_cells,97185
line_monitor-eco,timed_endpoints,74175
line_monitor-eco,wire_length_um,636285
line_monitor-spares,bench_burst_interval_cycles,256
line_monitor-spares,bench_cycles,18213
line_monitor-spares,bench_update_latency_cycles,7
line_monitor-spares,cell_area_um2,15619.2
line_monitor-spares,core_area_um2,34169.7
line_monitor-spares,die_area_um2,34995.5
line_monitor-spares,excepted_endpoints,13242
line_monitor-spares,exceptions,14
line_monitor-spares,hold_slack_ns,0.008634
line_monitor-spares,max_delays_ns,10.714
line_monitor-spares,period_ns,0.714
line_monitor-spares,power_mw,75.5985
line_monitor-spares,setup_slack_ns,0.015618
line_monitor-spares,spare_area_um2,274.979
line_monitor-spares,spare_cells,2378
line_monitor-spares,synth_cells,95027
line_monitor-spares,timed_endpoints,74171
line_monitor-spares,wire_length_um,635868
line_monitor_1g5,bench_burst_interval_cycles,256
line_monitor_1g5,bench_cycles,18692
line_monitor_1g5,bench_update_latency_cycles,7
line_monitor_1g5,cell_area_um2,15879.3
line_monitor_1g5,core_area_um2,34169.7
line_monitor_1g5,die_area_um2,34995.5
line_monitor_1g5,excepted_endpoints,14164
line_monitor_1g5,exceptions,14
line_monitor_1g5,hold_slack_ns,0.005383
line_monitor_1g5,max_delays_ns,10.666
line_monitor_1g5,period_ns,0.666
line_monitor_1g5,power_mw,82.3204
line_monitor_1g5,setup_slack_ns,0.023939
line_monitor_1g5,synth_cells,97991
line_monitor_1g5,timed_endpoints,76019
line_monitor_1g5,wire_length_um,666233
line_monitor_e3,bench_burst_interval_cycles,342
line_monitor_e3,bench_cycles,73192
line_monitor_e3,bench_three_burst_interval_cycles,1024
line_monitor_e3,bench_update_latency_cycles,7
line_monitor_e3,cell_area_um2,14828.9
line_monitor_e3,core_area_um2,30755.6
line_monitor_e3,die_area_um2,31539.5
line_monitor_e3,excepted_endpoints,13910
line_monitor_e3,exceptions,14
line_monitor_e3,hold_slack_ns,0.006122
line_monitor_e3,max_delays_ns,10.714
line_monitor_e3,period_ns,0.714
line_monitor_e3,power_mw,59.2089
line_monitor_e3,setup_slack_ns,0.024495
line_monitor_e3,synth_cells,92538
line_monitor_e3,timed_endpoints,71729
line_monitor_e3,wire_length_um,634419
