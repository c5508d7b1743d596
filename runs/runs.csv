run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,2026-12-23,ea89a15,txs_bank,synthesis,-0.193,-61.458,,,,4642.5,10095
synth-1,2026-12-23,ea89a15,txs_filter,synthesis,-0.160,-11.006,,,,846.8,5987
synth-1,2026-12-23,ea89a15,txs_top,synthesis,-0.030,-0.551,,,,2632.1,15536
lanes-2,2026-12-23,ea89a15,txs_bank,synthesis,-0.218,-45.539,,,,4601.1,9441
lanes-8,2026-12-23,ea89a15,txs_bank,synthesis,-0.195,-48.555,,,,5048.2,14207
place-1,2026-12-23,5e146dd,txs_bank,3_5_place_dp,0.011,0.000,,0,,5461.0,17375
place-1,2026-12-23,5e146dd,txs_filter,3_5_place_dp,0.020,0.000,,0,,1018.0,8482
place-1,2026-12-23,5e146dd,txs_top,3_5_place_dp,-0.002,-0.002,,0,,3820.0,29885
