name,figure,value
txs_bank,bench_cycles,10254
txs_bank,bench_hit_latency_cycles,11
txs_bank,bench_hit_throughput_pct,100
txs_bank,bench_sustained_from_ns,8152
txs_bank,bench_sustained_to_ns,10165
txs_bank,cell_area_um2,1701.78
txs_bank,core_area_um2,10281.8
txs_bank,die_area_um2,10502.8
txs_bank,excepted_endpoints,1600
txs_bank,exceptions,2
txs_bank,hold_slack_ns,0.013508
txs_bank,period_ns,1
txs_bank,power_mw,29.4398
txs_bank,setup_slack_ns,0.02231
txs_bank,synth_cells,10264
txs_bank,timed_endpoints,7782
txs_bank,wire_length_um,104501
txs_bank_eco,bench_cycles,10254
txs_bank_eco,bench_hit_latency_cycles,11
txs_bank_eco,bench_hit_throughput_pct,100
txs_bank_eco,bench_sustained_from_ns,8152
txs_bank_eco,bench_sustained_to_ns,10165
txs_bank_eco,cell_area_um2,1701.78
txs_bank_eco,core_area_um2,10281.8
txs_bank_eco,die_area_um2,10502.8
txs_bank_eco,eco_cells_changed,0
txs_bank_eco,excepted_endpoints,1600
txs_bank_eco,exceptions,2
txs_bank_eco,hold_slack_ns,0.013508
txs_bank_eco,period_ns,1
txs_bank_eco,power_mw,29.4687
txs_bank_eco,setup_slack_ns,0.021242
txs_bank_eco,synth_cells,10300
txs_bank_eco,timed_endpoints,7786
txs_bank_eco,wire_length_um,105751
txs_filter,bench_cycles,10254
txs_filter,bench_hit_latency_cycles,11
txs_filter,bench_hit_throughput_pct,100
txs_filter,bench_sustained_from_ns,8152
txs_filter,bench_sustained_to_ns,10165
txs_filter,cell_area_um2,981.132
txs_filter,core_area_um2,1684.28
txs_filter,die_area_um2,1774.09
txs_filter,excepted_endpoints,785
txs_filter,exceptions,2
txs_filter,hold_slack_ns,0.010593
txs_filter,period_ns,1
txs_filter,power_mw,3.87261
txs_filter,setup_slack_ns,0.014717
txs_filter,synth_cells,6089
txs_filter,timed_endpoints,3227
txs_filter,wire_length_um,27485.3
txs_top,bench_cycles,10254
txs_top,bench_hit_latency_cycles,11
txs_top,bench_hit_throughput_pct,100
txs_top,bench_sustained_from_ns,8152
txs_top,bench_sustained_to_ns,10165
txs_top,cell_area_um2,3921.57
txs_top,core_area_um2,100124
txs_top,die_area_um2,100882
txs_top,excepted_endpoints,12148
txs_top,exceptions,15
txs_top,hold_slack_ns,0.007807
txs_top,max_delays_ns,17
txs_top,period_ns,1
txs_top,power_mw,129.624
txs_top,setup_slack_ns,0.08083
txs_top,synth_cells,16456
txs_top,timed_endpoints,25588
txs_top,wire_length_um,443409
txs_top_eco,bench_cycles,10254
txs_top_eco,bench_hit_latency_cycles,11
txs_top_eco,bench_hit_throughput_pct,100
txs_top_eco,bench_sustained_from_ns,8152
txs_top_eco,bench_sustained_to_ns,10165
txs_top_eco,cell_area_um2,3921.57
txs_top_eco,core_area_um2,100124
txs_top_eco,die_area_um2,100882
txs_top_eco,excepted_endpoints,12148
txs_top_eco,exceptions,15
txs_top_eco,hold_slack_ns,0.007807
txs_top_eco,max_delays_ns,17
txs_top_eco,period_ns,1
txs_top_eco,power_mw,129.739
txs_top_eco,setup_slack_ns,0.08083
txs_top_eco,synth_cells,16456
txs_top_eco,timed_endpoints,25588
txs_top_eco,wire_length_um,443409
txs_bank_l8,bench_cycles,9843
txs_bank_l8,bench_hit_latency_cycles,11
txs_bank_l8,bench_hit_throughput_pct,100
txs_bank_l8,bench_sustained_from_ns,7744
txs_bank_l8,bench_sustained_to_ns,9757
txs_bank_l8,cell_area_um2,2072.26
txs_bank_l8,core_area_um2,10883.7
txs_bank_l8,die_area_um2,11111.7
txs_bank_l8,excepted_endpoints,1597
txs_bank_l8,exceptions,2
txs_bank_l8,hold_slack_ns,0.007807
txs_bank_l8,period_ns,1
txs_bank_l8,power_mw,29.6138
txs_bank_l8,setup_slack_ns,0.023639
txs_bank_l8,synth_cells,13519
txs_bank_l8,timed_endpoints,7690
txs_bank_l8,wire_length_um,116297
txs_bank_l8_eco,bench_cycles,9843
txs_bank_l8_eco,bench_hit_latency_cycles,11
txs_bank_l8_eco,bench_hit_throughput_pct,100
txs_bank_l8_eco,bench_sustained_from_ns,7744
txs_bank_l8_eco,bench_sustained_to_ns,9757
txs_bank_l8_eco,cell_area_um2,2072.26
txs_bank_l8_eco,core_area_um2,10883.7
txs_bank_l8_eco,die_area_um2,11111.7
txs_bank_l8_eco,eco_cells_changed,0
txs_bank_l8_eco,excepted_endpoints,1597
txs_bank_l8_eco,exceptions,2
txs_bank_l8_eco,hold_slack_ns,0.008347
txs_bank_l8_eco,period_ns,1
txs_bank_l8_eco,power_mw,29.651
txs_bank_l8_eco,setup_slack_ns,0.02366
txs_bank_l8_eco,synth_cells,13742
txs_bank_l8_eco,timed_endpoints,7694
txs_bank_l8_eco,wire_length_um,118098
txs_top_l8,bench_cycles,9843
txs_top_l8,bench_hit_latency_cycles,11
txs_top_l8,bench_hit_throughput_pct,100
txs_top_l8,bench_sustained_from_ns,7744
txs_top_l8,bench_sustained_to_ns,9757
txs_top_l8,cell_area_um2,3906.33
txs_top_l8,core_area_um2,100124
txs_top_l8,die_area_um2,100882
txs_top_l8,excepted_endpoints,12148
txs_top_l8,exceptions,15
txs_top_l8,hold_slack_ns,0.008848
txs_top_l8,max_delays_ns,17
txs_top_l8,period_ns,1
txs_top_l8,power_mw,130.423
txs_top_l8,setup_slack_ns,0.083892
txs_top_l8,synth_cells,16456
txs_top_l8,timed_endpoints,25588
txs_top_l8,wire_length_um,444697
txs_top_l8_eco,bench_cycles,9843
txs_top_l8_eco,bench_hit_latency_cycles,11
txs_top_l8_eco,bench_hit_throughput_pct,100
txs_top_l8_eco,bench_sustained_from_ns,7744
txs_top_l8_eco,bench_sustained_to_ns,9757
txs_top_l8_eco,cell_area_um2,3906.33
txs_top_l8_eco,core_area_um2,100124
txs_top_l8_eco,die_area_um2,100882
txs_top_l8_eco,excepted_endpoints,12148
txs_top_l8_eco,exceptions,15
txs_top_l8_eco,hold_slack_ns,0.008848
txs_top_l8_eco,max_delays_ns,17
txs_top_l8_eco,period_ns,1
txs_top_l8_eco,power_mw,130.572
txs_top_l8_eco,setup_slack_ns,0.083892
txs_top_l8_eco,synth_cells,16456
txs_top_l8_eco,timed_endpoints,25588
txs_top_l8_eco,wire_length_um,444697
