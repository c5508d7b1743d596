name,figure,value
txs_bank,bench_cycles,10254
txs_bank,bench_hit_latency_cycles,11
txs_bank,bench_hit_throughput_pct,100
txs_bank,cell_area_um2,1838.47
txs_bank,core_area_um2,10281.8
txs_bank,die_area_um2,10502.8
txs_bank,excepted_endpoints,0
txs_bank,exceptions,2
txs_bank,hold_slack_ns,0.00145
txs_bank,period_ns,1
txs_bank,power_mw,28.359
txs_bank,setup_slack_ns,0.016217
txs_bank,synth_cells,10264
txs_bank,timed_endpoints,7726
txs_bank,wire_length_um,110521
txs_filter,bench_cycles,10254
txs_filter,bench_hit_latency_cycles,11
txs_filter,bench_hit_throughput_pct,100
txs_filter,cell_area_um2,1056.73
txs_filter,core_area_um2,2551.5
txs_filter,die_area_um2,2771.37
txs_filter,excepted_endpoints,0
txs_filter,exceptions,2
txs_filter,hold_slack_ns,0.002097
txs_filter,period_ns,1
txs_filter,power_mw,1.53833
txs_filter,setup_slack_ns,0.001226
txs_filter,synth_cells,6075
txs_filter,timed_endpoints,3202
txs_filter,wire_length_um,47127.1
txs_top,bench_cycles,10254
txs_top,bench_hit_latency_cycles,11
txs_top,bench_hit_throughput_pct,100
txs_top,cell_area_um2,4263.31
txs_top,core_area_um2,100124
txs_top,die_area_um2,100882
txs_top,excepted_endpoints,6582
txs_top,exceptions,15
txs_top,hold_slack_ns,0.004111
txs_top,max_delays_ns,17
txs_top,period_ns,1
txs_top,power_mw,118.195
txs_top,setup_slack_ns,0.043887
txs_top,synth_cells,16456
txs_top,timed_endpoints,25520
txs_top,wire_length_um,428638
