name,figure,value
megaclite_fec-func,bench_bist_cycles,2571
megaclite_fec-func,bench_latency_cycles,2056
megaclite_fec-func,bench_shift_end_ns,8299.7
megaclite_fec-func,bench_shift_start_ns,3300.9
megaclite_fec-func,bench_steady_end_ns,10033.2
megaclite_fec-func,bench_steady_start_ns,2642.9
megaclite_fec-func,bench_throughput_gbps,53.1253
megaclite_fec-func,bench_workload_end_ns,12510.6
megaclite_fec-func,bench_workload_start_ns,1397.9
megaclite_fec-func,cell_area_um2,8304.39
megaclite_fec-func,core_area_um2,35278.9
megaclite_fec-func,die_area_um2,36279.7
megaclite_fec-func,excepted_endpoints,1428
megaclite_fec-func,exceptions,58
megaclite_fec-func,hold_slack_ns,0.010926
megaclite_fec-func,max_delays_ns,2.4547
megaclite_fec-func,period_ns,1.2047
megaclite_fec-func,power_mw,34.1607
megaclite_fec-func,setup_slack_ns,0.102139
megaclite_fec-func,standard_cell_power_mw,11.9982
megaclite_fec-func,synth_cells,47667
megaclite_fec-func,timed_endpoints,79082
megaclite_fec-func,wire_length_um,572386
megaclite_fec-shift,bench_bist_cycles,2571
megaclite_fec-shift,bench_latency_cycles,2056
megaclite_fec-shift,bench_shift_end_ns,8299.7
megaclite_fec-shift,bench_shift_start_ns,3300.9
megaclite_fec-shift,bench_steady_end_ns,10033.2
megaclite_fec-shift,bench_steady_start_ns,2642.9
megaclite_fec-shift,bench_throughput_gbps,53.1253
megaclite_fec-shift,bench_workload_end_ns,12510.6
megaclite_fec-shift,bench_workload_start_ns,1397.9
megaclite_fec-shift,cell_area_um2,8304.39
megaclite_fec-shift,core_area_um2,35278.9
megaclite_fec-shift,die_area_um2,36279.7
megaclite_fec-shift,excepted_endpoints,1428
megaclite_fec-shift,exceptions,58
megaclite_fec-shift,hold_slack_ns,0.010926
megaclite_fec-shift,max_delays_ns,2.4547
megaclite_fec-shift,period_ns,1.2047
megaclite_fec-shift,power_mw,33.8415
megaclite_fec-shift,setup_slack_ns,0.102139
megaclite_fec-shift,synth_cells,47667
megaclite_fec-shift,timed_endpoints,79082
megaclite_fec-shift,wire_length_um,572386
megaclite_fec_1ghz-func,bench_bist_cycles,2571
megaclite_fec_1ghz-func,bench_latency_cycles,2056
megaclite_fec_1ghz-func,bench_shift_end_ns,8299.7
megaclite_fec_1ghz-func,bench_shift_start_ns,3300.9
megaclite_fec_1ghz-func,bench_steady_end_ns,8346.1
megaclite_fec_1ghz-func,bench_steady_start_ns,2211.5
megaclite_fec_1ghz-func,bench_throughput_gbps,64
megaclite_fec_1ghz-func,bench_workload_end_ns,10402.5
megaclite_fec_1ghz-func,bench_workload_start_ns,1178.1
megaclite_fec_1ghz-func,cell_area_um2,8363.39
megaclite_fec_1ghz-func,core_area_um2,35278.9
megaclite_fec_1ghz-func,die_area_um2,36279.7
megaclite_fec_1ghz-func,excepted_endpoints,1428
megaclite_fec_1ghz-func,exceptions,58
megaclite_fec_1ghz-func,hold_slack_ns,0.009914
megaclite_fec_1ghz-func,max_delays_ns,2.25
megaclite_fec_1ghz-func,period_ns,1
megaclite_fec_1ghz-func,power_mw,41.8312
megaclite_fec_1ghz-func,setup_slack_ns,0.09046
megaclite_fec_1ghz-func,standard_cell_power_mw,15.1266
megaclite_fec_1ghz-func,synth_cells,47667
megaclite_fec_1ghz-func,timed_endpoints,79082
megaclite_fec_1ghz-func,wire_length_um,572373
megaclite_fec_1ghz-shift,bench_bist_cycles,2571
megaclite_fec_1ghz-shift,bench_latency_cycles,2056
megaclite_fec_1ghz-shift,bench_shift_end_ns,8299.7
megaclite_fec_1ghz-shift,bench_shift_start_ns,3300.9
megaclite_fec_1ghz-shift,bench_steady_end_ns,8346.1
megaclite_fec_1ghz-shift,bench_steady_start_ns,2211.5
megaclite_fec_1ghz-shift,bench_throughput_gbps,64
megaclite_fec_1ghz-shift,bench_workload_end_ns,10402.5
megaclite_fec_1ghz-shift,bench_workload_start_ns,1178.1
megaclite_fec_1ghz-shift,cell_area_um2,8363.39
megaclite_fec_1ghz-shift,core_area_um2,35278.9
megaclite_fec_1ghz-shift,die_area_um2,36279.7
megaclite_fec_1ghz-shift,excepted_endpoints,1428
megaclite_fec_1ghz-shift,exceptions,58
megaclite_fec_1ghz-shift,hold_slack_ns,0.009914
megaclite_fec_1ghz-shift,max_delays_ns,2.25
megaclite_fec_1ghz-shift,period_ns,1
megaclite_fec_1ghz-shift,power_mw,38.4385
megaclite_fec_1ghz-shift,setup_slack_ns,0.09046
megaclite_fec_1ghz-shift,synth_cells,47667
megaclite_fec_1ghz-shift,timed_endpoints,79082
megaclite_fec_1ghz-shift,wire_length_um,572373
megaclite_fec_eco1-func,bench_bist_cycles,2571
megaclite_fec_eco1-func,bench_latency_cycles,2056
megaclite_fec_eco1-func,bench_shift_end_ns,8299.7
megaclite_fec_eco1-func,bench_shift_start_ns,3300.9
megaclite_fec_eco1-func,bench_steady_end_ns,10033.2
megaclite_fec_eco1-func,bench_steady_start_ns,2642.9
megaclite_fec_eco1-func,bench_throughput_gbps,53.1253
megaclite_fec_eco1-func,bench_workload_end_ns,12510.6
megaclite_fec_eco1-func,bench_workload_start_ns,1397.9
megaclite_fec_eco1-func,cell_area_um2,8252.18
megaclite_fec_eco1-func,core_area_um2,35278.9
megaclite_fec_eco1-func,die_area_um2,36279.7
megaclite_fec_eco1-func,excepted_endpoints,1388
megaclite_fec_eco1-func,exceptions,58
megaclite_fec_eco1-func,hold_slack_ns,0.009933
megaclite_fec_eco1-func,max_delays_ns,2.4547
megaclite_fec_eco1-func,period_ns,1.2047
megaclite_fec_eco1-func,power_mw,42.6511
megaclite_fec_eco1-func,setup_slack_ns,0.1486
megaclite_fec_eco1-func,synth_cells,50869
megaclite_fec_eco1-func,timed_endpoints,77102
megaclite_fec_eco1-func,wire_length_um,546652
megaclite_fec_eco1-shift,bench_bist_cycles,2571
megaclite_fec_eco1-shift,bench_latency_cycles,2056
megaclite_fec_eco1-shift,bench_shift_end_ns,8299.7
megaclite_fec_eco1-shift,bench_shift_start_ns,3300.9
megaclite_fec_eco1-shift,bench_steady_end_ns,10033.2
megaclite_fec_eco1-shift,bench_steady_start_ns,2642.9
megaclite_fec_eco1-shift,bench_throughput_gbps,53.1253
megaclite_fec_eco1-shift,bench_workload_end_ns,12510.6
megaclite_fec_eco1-shift,bench_workload_start_ns,1397.9
megaclite_fec_eco1-shift,cell_area_um2,8252.18
megaclite_fec_eco1-shift,core_area_um2,35278.9
megaclite_fec_eco1-shift,die_area_um2,36279.7
megaclite_fec_eco1-shift,excepted_endpoints,1388
megaclite_fec_eco1-shift,exceptions,58
megaclite_fec_eco1-shift,hold_slack_ns,0.009933
megaclite_fec_eco1-shift,max_delays_ns,2.4547
megaclite_fec_eco1-shift,period_ns,1.2047
megaclite_fec_eco1-shift,power_mw,33.546
megaclite_fec_eco1-shift,setup_slack_ns,0.1486
megaclite_fec_eco1-shift,synth_cells,50869
megaclite_fec_eco1-shift,timed_endpoints,77102
megaclite_fec_eco1-shift,wire_length_um,546652
megaclite_fec_eco2-func,bench_bist_cycles,2571
megaclite_fec_eco2-func,bench_latency_cycles,2056
megaclite_fec_eco2-func,bench_shift_end_ns,8299.7
megaclite_fec_eco2-func,bench_shift_start_ns,3300.9
megaclite_fec_eco2-func,bench_steady_end_ns,10033.2
megaclite_fec_eco2-func,bench_steady_start_ns,2642.9
megaclite_fec_eco2-func,bench_throughput_gbps,53.1253
megaclite_fec_eco2-func,bench_workload_end_ns,12510.6
megaclite_fec_eco2-func,bench_workload_start_ns,1397.9
megaclite_fec_eco2-func,cell_area_um2,8304.39
megaclite_fec_eco2-func,core_area_um2,35278.9
megaclite_fec_eco2-func,die_area_um2,36279.7
megaclite_fec_eco2-func,excepted_endpoints,1492
megaclite_fec_eco2-func,exceptions,58
megaclite_fec_eco2-func,hold_slack_ns,0.010926
megaclite_fec_eco2-func,max_delays_ns,2.4547
megaclite_fec_eco2-func,period_ns,1.2047
megaclite_fec_eco2-func,power_mw,34.1608
megaclite_fec_eco2-func,setup_slack_ns,0.102139
megaclite_fec_eco2-func,standard_cell_power_mw,11.9983
megaclite_fec_eco2-func,synth_cells,47165
megaclite_fec_eco2-func,timed_endpoints,79079
megaclite_fec_eco2-func,wire_length_um,572593
megaclite_fec_eco2-shift,bench_bist_cycles,2571
megaclite_fec_eco2-shift,bench_latency_cycles,2056
megaclite_fec_eco2-shift,bench_shift_end_ns,8299.7
megaclite_fec_eco2-shift,bench_shift_start_ns,3300.9
megaclite_fec_eco2-shift,bench_steady_end_ns,10033.2
megaclite_fec_eco2-shift,bench_steady_start_ns,2642.9
megaclite_fec_eco2-shift,bench_throughput_gbps,53.1253
megaclite_fec_eco2-shift,bench_workload_end_ns,12510.6
megaclite_fec_eco2-shift,bench_workload_start_ns,1397.9
megaclite_fec_eco2-shift,cell_area_um2,8304.39
megaclite_fec_eco2-shift,core_area_um2,35278.9
megaclite_fec_eco2-shift,die_area_um2,36279.7
megaclite_fec_eco2-shift,excepted_endpoints,1492
megaclite_fec_eco2-shift,exceptions,58
megaclite_fec_eco2-shift,hold_slack_ns,0.010926
megaclite_fec_eco2-shift,max_delays_ns,2.4547
megaclite_fec_eco2-shift,period_ns,1.2047
megaclite_fec_eco2-shift,power_mw,33.8427
megaclite_fec_eco2-shift,setup_slack_ns,0.102139
megaclite_fec_eco2-shift,synth_cells,47165
megaclite_fec_eco2-shift,timed_endpoints,79079
megaclite_fec_eco2-shift,wire_length_um,572593
