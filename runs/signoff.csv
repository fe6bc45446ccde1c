name,figure,value
pb_bank,bench_read_gbps,542.95
pb_bank,bench_read_latency_max_cycles,14
pb_bank,bench_read_latency_spread_cycles,0
pb_bank,bench_window_end_ns,2661.62
pb_bank,bench_window_start_ns,730.353
pb_bank,bench_write_gbps,542.95
pb_bank,cell_area_um2,2548.02
pb_bank,core_area_um2,16987.3
pb_bank,die_area_um2,17557
pb_bank,excepted_endpoints,1293
pb_bank,exceptions,8
pb_bank,hold_slack_ns,0.007542
pb_bank,max_delays_ns,1.093
pb_bank,period_ns,0.943
pb_bank,power_mw,56.422
pb_bank,setup_slack_ns,0.014021
pb_bank,synth_cells,15225
pb_bank,timed_endpoints,12374
pb_bank,wire_length_um,263535
pb_slice,bench_read_gbps,542.95
pb_slice,bench_read_latency_max_cycles,14
pb_slice,bench_read_latency_spread_cycles,0
pb_slice,bench_window_end_ns,2661.62
pb_slice,bench_window_start_ns,730.353
pb_slice,bench_write_gbps,542.95
pb_slice,cell_area_um2,6958.36
pb_slice,core_area_um2,164984
pb_slice,die_area_um2,165302
pb_slice,excepted_endpoints,328
pb_slice,exceptions,12
pb_slice,hold_slack_ns,0.008221
pb_slice,max_delays_ns,0.943
pb_slice,period_ns,0.943
pb_slice,power_mw,469.493
pb_slice,setup_slack_ns,0.045643
pb_slice,synth_cells,34099
pb_slice,timed_endpoints,59726
pb_slice,wire_length_um,604522
