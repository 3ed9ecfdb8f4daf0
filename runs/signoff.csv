name,figure,value
fidx,bench_burst_records_per_cycle,0.5029
fidx,bench_cycles,16214
fidx,bench_init_cycles,262
fidx,bench_latency_cycles,9
fidx,bench_records_per_cycle,0.9715
fidx,bench_workload_end_ns,13402
fidx,bench_workload_start_ns,240
fidx,cell_area_um2,5746.88
fidx,core_area_um2,127587
fidx,die_area_um2,129216
fidx,excepted_endpoints,550
fidx,exceptions,19
fidx,hold_slack_ns,0.003272
fidx,max_delays_ns,0.833
fidx,period_ns,0.8333
fidx,power_mw,607.929
fidx,setup_slack_ns,0.037825
fidx,synth_cells,17224
fidx,timed_endpoints,26230
fidx,wire_length_um,564989
fidx_revb,bench_burst_records_per_cycle,0.5029
fidx_revb,bench_cycles,16214
fidx_revb,bench_init_cycles,262
fidx_revb,bench_latency_cycles,9
fidx_revb,bench_records_per_cycle,0.9715
fidx_revb,bench_workload_end_ns,13402
fidx_revb,bench_workload_start_ns,240
fidx_revb,cell_area_um2,5769.55
fidx_revb,core_area_um2,127587
fidx_revb,die_area_um2,129216
fidx_revb,eco_added_moved_pct,0.673119
fidx_revb,excepted_endpoints,550
fidx_revb,exceptions,19
fidx_revb,hold_slack_ns,0.003309
fidx_revb,max_delays_ns,0.833
fidx_revb,period_ns,0.8333
fidx_revb,power_mw,608.473
fidx_revb,setup_slack_ns,0.016118
fidx_revb,synth_cells,17224
fidx_revb,timed_endpoints,26230
fidx_revb,wire_length_um,564669
fidx_slice,bench_burst_records_per_cycle,0.5029
fidx_slice,bench_cycles,16214
fidx_slice,bench_init_cycles,262
fidx_slice,bench_latency_cycles,9
fidx_slice,bench_records_per_cycle,0.9715
fidx_slice,bench_workload_end_ns,13402
fidx_slice,bench_workload_start_ns,240
fidx_slice,cell_area_um2,4154.82
fidx_slice,core_area_um2,14982.5
fidx_slice,die_area_um2,16077.3
fidx_slice,excepted_endpoints,180
fidx_slice,exceptions,6
fidx_slice,hold_slack_ns,0.000638
fidx_slice,max_delays_ns,10.8333
fidx_slice,period_ns,0.8333
fidx_slice,power_mw,96.5801
fidx_slice,setup_slack_ns,0.004499
fidx_slice,synth_cells,23321
fidx_slice,timed_endpoints,17984
fidx_slice,wire_length_um,208014
fidx_slice_revb,bench_burst_records_per_cycle,0.5029
fidx_slice_revb,bench_cycles,16253
fidx_slice_revb,bench_init_cycles,264
fidx_slice_revb,bench_latency_cycles,9
fidx_slice_revb,bench_records_per_cycle,0.9697
fidx_slice_revb,bench_workload_end_ns,13434
fidx_slice_revb,bench_workload_start_ns,242
fidx_slice_revb,cell_area_um2,4243.61
fidx_slice_revb,core_area_um2,14982.5
fidx_slice_revb,die_area_um2,16077.3
fidx_slice_revb,eco_added_moved_pct,2.8283
fidx_slice_revb,excepted_endpoints,180
fidx_slice_revb,exceptions,6
fidx_slice_revb,hold_slack_ns,0.003155
fidx_slice_revb,max_delays_ns,10.8333
fidx_slice_revb,period_ns,0.8333
fidx_slice_revb,power_mw,96.6398
fidx_slice_revb,setup_slack_ns,0.005106
fidx_slice_revb,synth_cells,23321
fidx_slice_revb,timed_endpoints,17984
fidx_slice_revb,wire_length_um,210358
