name,figure,value
fidx,bench_burst_records_per_cycle,0.5029
fidx,bench_cycles,16214
fidx,bench_init_cycles,262
fidx,bench_latency_cycles,9
fidx,bench_records_per_cycle,0.9715
fidx,bench_workload_end_ns,13402
fidx,bench_workload_start_ns,240
fidx,cell_area_um2,3844.72
fidx,core_area_um2,115568
fidx,die_area_um2,117120
fidx,excepted_endpoints,494
fidx,exceptions,16
fidx,hold_slack_ns,-0.010263
fidx,max_delays_ns,0.833
fidx,period_ns,0.8333
fidx,power_mw,598.649
fidx,setup_slack_ns,-0.286477
fidx,synth_cells,12482
fidx,timed_endpoints,18108
fidx,wire_length_um,478391
fidx_slice,bench_burst_records_per_cycle,0.5029
fidx_slice,bench_cycles,16214
fidx_slice,bench_init_cycles,262
fidx_slice,bench_latency_cycles,9
fidx_slice,bench_records_per_cycle,0.9715
fidx_slice,bench_workload_end_ns,13402
fidx_slice,bench_workload_start_ns,240
fidx_slice,cell_area_um2,4107.58
fidx_slice,core_area_um2,13307.7
fidx_slice,die_area_um2,14341.8
fidx_slice,excepted_endpoints,180
fidx_slice,exceptions,6
fidx_slice,hold_slack_ns,0.003467
fidx_slice,max_delays_ns,10.8333
fidx_slice,period_ns,0.8333
fidx_slice,power_mw,96.4765
fidx_slice,setup_slack_ns,0.011418
fidx_slice,synth_cells,23321
fidx_slice,timed_endpoints,17984
fidx_slice,wire_length_um,206609
