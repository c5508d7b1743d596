name,figure,value
txs_bank,bench_cycles,10254
txs_bank,bench_hit_latency_cycles,11
txs_bank,bench_hit_throughput_pct,100
txs_bank,cell_area_um2,1843.92
txs_bank,core_area_um2,10281.8
txs_bank,die_area_um2,10502.8
txs_bank,excepted_endpoints,0
txs_bank,exceptions,2
txs_bank,hold_slack_ns,0.005596
txs_bank,period_ns,1
txs_bank,power_mw,28.3062
txs_bank,setup_slack_ns,0.008775
txs_bank,synth_cells,10264
txs_bank,timed_endpoints,7726
txs_bank,wire_length_um,109851
txs_bank_eco,bench_cycles,10254
txs_bank_eco,bench_hit_latency_cycles,11
txs_bank_eco,bench_hit_throughput_pct,100
txs_bank_eco,cell_area_um2,1849.58
txs_bank_eco,core_area_um2,10281.8
txs_bank_eco,die_area_um2,10502.8
txs_bank_eco,eco_cells_changed,47
txs_bank_eco,excepted_endpoints,0
txs_bank_eco,exceptions,2
txs_bank_eco,hold_slack_ns,0.009795
txs_bank_eco,period_ns,1
txs_bank_eco,power_mw,28.3135
txs_bank_eco,setup_slack_ns,0.009833
txs_bank_eco,synth_cells,10300
txs_bank_eco,timed_endpoints,7734
txs_bank_eco,wire_length_um,110635
txs_filter,bench_cycles,10254
txs_filter,bench_hit_latency_cycles,11
txs_filter,bench_hit_throughput_pct,100
txs_filter,cell_area_um2,1041.96
txs_filter,core_area_um2,1808.36
txs_filter,die_area_um2,1901.38
txs_filter,excepted_endpoints,0
txs_filter,exceptions,2
txs_filter,hold_slack_ns,0.005275
txs_filter,period_ns,1
txs_filter,power_mw,1.38623
txs_filter,setup_slack_ns,0.005125
txs_filter,synth_cells,6089
txs_filter,timed_endpoints,3202
txs_filter,wire_length_um,28941.4
txs_top,bench_cycles,10254
txs_top,bench_hit_latency_cycles,11
txs_top,bench_hit_throughput_pct,100
txs_top,cell_area_um2,4400.29
txs_top,core_area_um2,100124
txs_top,die_area_um2,100882
txs_top,excepted_endpoints,6582
txs_top,exceptions,15
txs_top,hold_slack_ns,0.017054
txs_top,max_delays_ns,17
txs_top,period_ns,1
txs_top,power_mw,117.272
txs_top,setup_slack_ns,0.045145
txs_top,synth_cells,16456
txs_top,timed_endpoints,25520
txs_top,wire_length_um,393800
