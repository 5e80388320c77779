name,figure,value
almandine_iotlb,bench_cycles,12354
almandine_iotlb,bench_hit_latency_max,6
almandine_iotlb,bench_lookup_rate,2
almandine_iotlb,bench_sweep_cycles,520
almandine_iotlb,bench_window_end_ns,8890.86
almandine_iotlb,bench_window_start_ns,7890.06
almandine_iotlb,cell_area_um2,12124.3
almandine_iotlb,core_area_um2,64821.6
almandine_iotlb,die_area_um2,67087
almandine_iotlb,excepted_endpoints,176
almandine_iotlb,exceptions,9
almandine_iotlb,hold_slack_ns,0.015814
almandine_iotlb,max_delays_ns,14.833
almandine_iotlb,period_ns,0.833
almandine_iotlb,power_mw,193.284
almandine_iotlb,setup_slack_ns,0.013158
almandine_iotlb,synth_cells,56729
almandine_iotlb,timed_endpoints,52858
almandine_iotlb,wire_length_um,1.12468e+06
almandine_iotlb_b0,bench_cycles,12354
almandine_iotlb_b0,bench_hit_latency_max,6
almandine_iotlb_b0,bench_lookup_rate,2
almandine_iotlb_b0,bench_sweep_cycles,520
almandine_iotlb_b0,bench_window_end_ns,8890.86
almandine_iotlb_b0,bench_window_start_ns,7890.06
almandine_iotlb_b0,cell_area_um2,12127.1
almandine_iotlb_b0,core_area_um2,64821.6
almandine_iotlb_b0,die_area_um2,67087
almandine_iotlb_b0,excepted_endpoints,176
almandine_iotlb_b0,exceptions,9
almandine_iotlb_b0,hold_slack_ns,0.010814
almandine_iotlb_b0,max_delays_ns,14.833
almandine_iotlb_b0,period_ns,0.833
almandine_iotlb_b0,power_mw,193.286
almandine_iotlb_b0,setup_slack_ns,0.01337
almandine_iotlb_b0,synth_cells,56729
almandine_iotlb_b0,timed_endpoints,52858
almandine_iotlb_b0,touched_share,0.0011103
almandine_iotlb_b0,wire_length_um,1.12472e+06
