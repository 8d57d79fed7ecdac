name,figure,value
l2s_bank,bench_cycles,2107
l2s_bank,bench_holds,739
l2s_bank,bench_latency_bank0,9
l2s_bank,bench_latency_bank1,9
l2s_bank,bench_latency_bank2,9
l2s_bank,bench_latency_bank3,9
l2s_bank,bench_latency_bank4,9
l2s_bank,bench_latency_bank5,9
l2s_bank,bench_latency_bank6,9
l2s_bank,bench_latency_bank7,9
l2s_bank,bench_latency_same_bank_port1,10
l2s_bank,bench_split_queue_full_accepted,4
l2s_bank,bench_split_stream_cycles_for_40,85
l2s_bank,bench_split_wait_cycles,91
l2s_bank,bench_starvation_release_cycles,62
l2s_bank,bench_starvation_release_cycles_limit0,31
l2s_bank,bench_starvation_release_cycles_limit4,31
l2s_bank,bench_sustained_gbps,67.84
l2s_bank,bench_walker_alone_release_cycles,282
l2s_bank,bench_walker_drain_cycles_256,787
l2s_bank,bench_walker_writeback_gap,3
l2s_bank,bench_wb_burst_cycles_for_6,6
l2s_bank,bench_wb_rate_eight_banks,0.91
l2s_bank,bench_wb_rate_one_bank,0.47
l2s_bank,bench_wb_unacked_peak,256
l2s_bank,cell_area_um2,4811.52
l2s_bank,core_area_um2,11787.6
l2s_bank,die_area_um2,12271.7
l2s_bank,excepted_endpoints,0
l2s_bank,exceptions,1
l2s_bank,hold_slack_ns,0.007997
l2s_bank,period_ns,0.9434
l2s_bank,power_mw,70.6285
l2s_bank,setup_slack_ns,0.002402
l2s_bank,synth_cells,31273
l2s_bank,timed_endpoints,29835
l2s_bank,wire_length_um,287910
l2s_slice,bench_cycles,2107
l2s_slice,bench_holds,739
l2s_slice,bench_latency_bank0,9
l2s_slice,bench_latency_bank1,9
l2s_slice,bench_latency_bank2,9
l2s_slice,bench_latency_bank3,9
l2s_slice,bench_latency_bank4,9
l2s_slice,bench_latency_bank5,9
l2s_slice,bench_latency_bank6,9
l2s_slice,bench_latency_bank7,9
l2s_slice,bench_latency_same_bank_port1,10
l2s_slice,bench_split_queue_full_accepted,4
l2s_slice,bench_split_stream_cycles_for_40,85
l2s_slice,bench_split_wait_cycles,91
l2s_slice,bench_starvation_release_cycles,62
l2s_slice,bench_starvation_release_cycles_limit0,31
l2s_slice,bench_starvation_release_cycles_limit4,31
l2s_slice,bench_sustained_gbps,67.84
l2s_slice,bench_walker_alone_release_cycles,282
l2s_slice,bench_walker_drain_cycles_256,787
l2s_slice,bench_walker_writeback_gap,3
l2s_slice,bench_wb_burst_cycles_for_6,6
l2s_slice,bench_wb_rate_eight_banks,0.91
l2s_slice,bench_wb_rate_one_bank,0.47
l2s_slice,bench_wb_unacked_peak,256
l2s_slice,cell_area_um2,7057.39
l2s_slice,core_area_um2,142663
l2s_slice,die_area_um2,147596
l2s_slice,excepted_endpoints,364
l2s_slice,exceptions,9
l2s_slice,hold_slack_ns,-0.000889
l2s_slice,max_delays_ns,2.6634
l2s_slice,period_ns,0.9434
l2s_slice,power_mw,586.786
l2s_slice,setup_slack_ns,0.002272
l2s_slice,synth_cells,33890
l2s_slice,timed_endpoints,42982
l2s_slice,wire_length_um,1.38847e+06
