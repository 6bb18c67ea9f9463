name,figure,value
iotlb,bench_first_write_four_pages_read_100_cycles,5
iotlb,bench_first_write_four_pages_read_12_cycles,5
iotlb,bench_hit_latency_cycles,5
iotlb,bench_hit_latency_during_sweep_cycles,14
iotlb,bench_steady_end_ns,4811
iotlb,bench_steady_start_ns,1811
iotlb,bench_sustained_lookups_per_cycle,3.274
iotlb,cell_area_um2,12082.7
iotlb,core_area_um2,41601.3
iotlb,die_area_um2,43419
iotlb,excepted_endpoints,328
iotlb,exceptions,15
iotlb,hold_slack_ns,0.002174
iotlb,max_delays_ns,1
iotlb,period_ns,1
iotlb,power_mw,127.949
iotlb,setup_slack_ns,0.006908
iotlb,synth_cells,59700
iotlb,timed_endpoints,74145
iotlb,wire_length_um,773057
iotlb_eco,bench_first_write_four_pages_read_100_cycles,119
iotlb_eco,bench_first_write_four_pages_read_12_cycles,31
iotlb_eco,bench_hit_latency_cycles,8
iotlb_eco,bench_hit_latency_during_sweep_cycles,16
iotlb_eco,bench_steady_end_ns,4863
iotlb_eco,bench_steady_start_ns,1863
iotlb_eco,bench_sustained_lookups_per_cycle,3.247
iotlb_eco,cell_area_um2,12092.7
iotlb_eco,core_area_um2,41601.3
iotlb_eco,die_area_um2,43419
iotlb_eco,eco_cells_added_or_moved,114
iotlb_eco,eco_cells_resized,931
iotlb_eco,eco_nets_rerouted,1955
iotlb_eco,excepted_endpoints,328
iotlb_eco,exceptions,15
iotlb_eco,hold_slack_ns,0.002481
iotlb_eco,max_delays_ns,1
iotlb_eco,period_ns,1
iotlb_eco,power_mw,127.98
iotlb_eco,setup_slack_ns,0.004434
iotlb_eco,synth_cells,59579
iotlb_eco,timed_endpoints,74181
iotlb_eco,wire_length_um,776142
