name,figure,value
almandine_iotlb,bench_cycles,12333
almandine_iotlb,bench_hit_latency_max,6
almandine_iotlb,bench_lookup_rate,2
almandine_iotlb,bench_sweep_cycles,520
almandine_iotlb,bench_window_end_ns,8890.86
almandine_iotlb,bench_window_start_ns,7890.06
almandine_iotlb,cell_area_um2,12668.2
almandine_iotlb,core_area_um2,64821.6
almandine_iotlb,die_area_um2,67087
almandine_iotlb,excepted_endpoints,176
almandine_iotlb,exceptions,9
almandine_iotlb,hold_slack_ns,0.012569
almandine_iotlb,max_delays_ns,14.833
almandine_iotlb,period_ns,0.833
almandine_iotlb,power_mw,194.714
almandine_iotlb,setup_slack_ns,0.012165
almandine_iotlb,synth_cells,61833
almandine_iotlb,timed_endpoints,55486
almandine_iotlb,wire_length_um,1.24141e+06
almandine_iotlb_b0,bench_cycles,12333
almandine_iotlb_b0,bench_hit_latency_max,6
almandine_iotlb_b0,bench_lookup_rate,2
almandine_iotlb_b0,bench_sweep_cycles,520
almandine_iotlb_b0,bench_window_end_ns,8890.86
almandine_iotlb_b0,bench_window_start_ns,7890.06
almandine_iotlb_b0,cell_area_um2,12670.3
almandine_iotlb_b0,core_area_um2,64821.6
almandine_iotlb_b0,die_area_um2,67087
almandine_iotlb_b0,excepted_endpoints,176
almandine_iotlb_b0,exceptions,9
almandine_iotlb_b0,hold_slack_ns,0.007569
almandine_iotlb_b0,max_delays_ns,14.833
almandine_iotlb_b0,period_ns,0.833
almandine_iotlb_b0,power_mw,194.715
almandine_iotlb_b0,setup_slack_ns,0.011348
almandine_iotlb_b0,synth_cells,61833
almandine_iotlb_b0,timed_endpoints,55486
almandine_iotlb_b0,touched_share,0.000847726
almandine_iotlb_b0,wire_length_um,1.24143e+06
almandine_iotlb_b1,bench_cycles,12333
almandine_iotlb_b1,bench_hit_latency_max,6
almandine_iotlb_b1,bench_lookup_rate,2
almandine_iotlb_b1,bench_sweep_cycles,520
almandine_iotlb_b1,bench_window_end_ns,8890.86
almandine_iotlb_b1,bench_window_start_ns,7890.06
almandine_iotlb_b1,cell_area_um2,12670.3
almandine_iotlb_b1,core_area_um2,64821.6
almandine_iotlb_b1,die_area_um2,67087
almandine_iotlb_b1,excepted_endpoints,180
almandine_iotlb_b1,exceptions,9
almandine_iotlb_b1,hold_slack_ns,0.007569
almandine_iotlb_b1,max_delays_ns,14.833
almandine_iotlb_b1,period_ns,0.833
almandine_iotlb_b1,power_mw,194.716
almandine_iotlb_b1,setup_slack_ns,0.012129
almandine_iotlb_b1,synth_cells,62170
almandine_iotlb_b1,timed_endpoints,55496
almandine_iotlb_b1,wire_length_um,1.24225e+06
almandine_iotlb_c0,bench_cycles,12734
almandine_iotlb_c0,bench_hit_latency_max,6
almandine_iotlb_c0,bench_lookup_rate,2
almandine_iotlb_c0,bench_sweep_cycles,520
almandine_iotlb_c0,bench_window_end_ns,7806.52
almandine_iotlb_c0,bench_window_start_ns,6949.72
almandine_iotlb_c0,cell_area_um2,13195.3
almandine_iotlb_c0,core_area_um2,64821.6
almandine_iotlb_c0,die_area_um2,67087
almandine_iotlb_c0,excepted_endpoints,180
almandine_iotlb_c0,exceptions,9
almandine_iotlb_c0,hold_slack_ns,0.006702
almandine_iotlb_c0,max_delays_ns,14.714
almandine_iotlb_c0,period_ns,0.714
almandine_iotlb_c0,power_mw,227.837
almandine_iotlb_c0,setup_slack_ns,0.011416
almandine_iotlb_c0,synth_cells,60089
almandine_iotlb_c0,timed_endpoints,55506
almandine_iotlb_c0,wire_length_um,1.19957e+06
