run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,2026-12-23,ea89a15,txs_bank,synthesis,-0.193,-61.458,,,,4642.5,10095
synth-1,2026-12-23,ea89a15,txs_filter,synthesis,-0.160,-11.006,,,,846.8,5987
synth-1,2026-12-23,ea89a15,txs_top,synthesis,-0.030,-0.551,,,,2632.1,15536
lanes-2,2026-12-23,ea89a15,txs_bank,synthesis,-0.218,-45.539,,,,4601.1,9441
lanes-8,2026-12-23,ea89a15,txs_bank,synthesis,-0.195,-48.555,,,,5048.2,14207
place-1,2026-12-23,5e146dd,txs_bank,3_5_place_dp,0.011,0.000,,0,,5461.0,17375
place-1,2026-12-23,5e146dd,txs_filter,3_5_place_dp,0.020,0.000,,0,,1018.0,8482
place-1,2026-12-23,5e146dd,txs_top,3_5_place_dp,-0.002,-0.002,,0,,3820.0,29885
route-1,2026-12-24,2cb6fbc,txs_bank,4_cts,-0.095,-95.8,0.001,,,2171,
route-2,2026-12-24,2cb6fbc,txs_bank,6_final,0.005,0.000,-0.035,21,0,2171,
route-3,2026-12-24,2cb6fbc,txs_bank,6_final,0.014,0.000,-0.054,,0,2169,
route-4,2026-12-24,2cb6fbc,txs_bank,6_final,-0.006,-0.006,-0.002,,0,2177,
route-5,2026-12-24,2cb6fbc,txs_bank,6_final,0.012,0.000,-0.001,57,0,2174,18082
route-1,2026-12-24,2cb6fbc,txs_filter,5_2_route,-0.022,-0.318,-0.062,2161,22,1231,
route-2,2026-12-24,2cb6fbc,txs_filter,6_final,0.019,0.000,-0.022,3,0,1055,
route-3,2026-12-24,2cb6fbc,txs_filter,6_final,0.023,0.000,-0.008,,0,1066,
route-4,2026-12-24,2cb6fbc,txs_filter,6_final,0.001,0.000,0.002,9,0,1057,
route-1,2026-12-24,2cb6fbc,txs_top,6_final,-0.188,,0.008,,0,,
route-2,2026-12-24,2cb6fbc,txs_top,6_final,0.021,0.000,0.007,,0,5027,
route-3,2026-12-24,2cb6fbc,txs_top,6_final,0.051,0.000,0.011,82,0,4490,
route-4,2026-12-24,2cb6fbc,txs_top,6_final,0.032,0.000,0.003,200,0,4484,32077
route-6,2026-12-24,53948f3,txs_bank,6_final,0.010,0.000,0.003,57,0,2174,18082
route-5,2026-12-24,53948f3,txs_top,6_final,0.034,0.000,0.004,625,0,4497,32147
route-7,2026-12-24,f356283,txs_bank,6_final,0.019,0.000,0.003,,0,1874,
route-8,2026-12-24,476106f,txs_bank,6_final,0.016,0.000,0.001,84,0,1838,14524
route-6,2026-12-24,476106f,txs_top,6_final,0.044,0.000,0.004,1246,0,4263,29790
route-9,2026-12-24,a66e7ec,txs_bank,6_final,0.009,0.000,0.006,78,0,1844,14647
route-5,2026-12-24,a66e7ec,txs_filter,6_final,0.005,0.000,0.005,0,0,1042,7770
route-7,2026-12-24,a66e7ec,txs_top,6_final,0.051,0.000,0.005,,0,,
route-8,2026-12-24,5702e66,txs_top,6_final,0.045,0.000,0.017,15,0,4400,30375
route-9,2026-12-24,862e4ef,txs_top,6_final,0.044,0.000,0.019,338,0,4282,28665
eco-1,2026-12-24,fcadfb3,txs_bank_eco,6_final,0.010,0.000,0.010,4,0,1850,14694
route-10,2026-12-24,88d3236,txs_bank,6_final,0.021,0.000,0.010,,0,1719,12633
route-6,2026-12-24,88d3236,txs_filter,6_final,0.016,0.000,,,0,,
route-7,2026-12-24,a26824e,txs_filter,6_final,0.017,0.000,0.007,,0,995,7214
route-10,2026-12-24,a26824e,txs_top,6_final,0.083,0.000,,,0,,
route-11,2026-12-24,0980c83,txs_top,6_final,0.107,0.000,,,0,,
route-11,2026-12-24,75608e4,txs_bank,6_final,0.019,0.000,0.010,,0,1746.2,12588
route-8,2026-12-24,75608e4,txs_filter,6_final,0.024,0.000,0.005,,0,999.4,7126
route-12,2026-12-24,75608e4,txs_top,6_final,0.087,0.000,0.007,,0,4110.2,23146
route-12,2026-12-24,none,txs_bank,6_final,-0.002,-0.002,,,0,,
route-13,2026-12-24,4adacd8,txs_bank,6_final,0.007,0.000,0.006,50,0,1682.7,12000
route-10,2026-12-24,4adacd8,txs_filter,6_final,0.023,0.000,0.008,0,0,976.4,6870
route-13,2026-12-24,4adacd8,txs_top,6_final,0.108,0.000,0.004,165,0,4123.3,23284
route-14,2026-12-24,none,txs_bank,6_final,0.004,0.000,0.008,,0,,
route-11,2026-12-24,none,txs_filter,6_final,0.023,0.000,0.008,,0,,
route-14,2026-12-24,none,txs_top,6_final,0.106,0.000,0.006,,0,,
eco-2,2026-12-24,4adacd8,txs_bank_eco,6_final,0.013,0.000,0.005,,0,1650.7,12048
route-15,2026-12-24,cb47e6d,txs_bank,6_final,0.015,0.000,0.014,49,0,1712.1,12685
route-12,2026-12-24,cb47e6d,txs_filter,6_final,0.021,0.000,0.011,0,0,962.2,6838
route-15,2026-12-24,cb47e6d,txs_top,6_final,0.033,0.000,0.007,34,0,3941.0,23631
eco-3,2026-12-24,cb47e6d,txs_bank_eco,6_final,0.015,0.000,0.014,,0,1717.9,12733
route-16,2026-12-25,b69c6a5,txs_top,6_final,0.055,0.000,-0.006,96,0,,
route-17,2026-12-25,69ecd9d,txs_top,6_final,0.128,0.000,-0.002,68,0,3952.6,23586
synth-1,2026-12-25,5eb50e9,txs_bank_l8,synthesis,-0.191,-47.269,,,,4987.7,13523
route-1,2026-12-25,,txs_bank_l8,6_final,0.013,0.000,0.011,71,0,,
route-2,2026-12-25,,txs_bank_l8,6_final,0.021,0.000,0.010,49,0,,
route-3,2026-12-25,,txs_bank_l8,6_final,0.011,0.000,0.013,,0,,
route-4,2026-12-25,5eb50e9,txs_bank_l8,6_final,0.022,0.000,0.011,17,0,2008.7,15476
route-5,2026-12-25,,txs_bank_l8,6_final,0.022,0.000,0.007,,0,,
route-6,2026-12-25,8d5570d,txs_bank_l8,6_final,0.026,0.000,0.012,23,0,1987.8,15518
route-7,2026-12-25,34a1e5b,txs_bank_l8,6_final,0.026,0.000,0.012,19,0,,
route-1,2026-12-25,,txs_top_l8,6_final,0.087,0.000,0.003,69,0,,
route-2,2026-12-25,,txs_top_l8,6_final,0.094,0.000,-0.002,,0,,
route-3,2026-12-25,,txs_top_l8,6_final,0.064,0.000,0.005,,0,,
route-4,2026-12-25,5eb50e9,txs_top_l8,6_final,0.080,0.000,0.008,193,0,3925.1,23591
route-5,2026-12-25,8d5570d,txs_top_l8,6_final,0.095,0.000,0.010,108,0,3930.1,23192
route-6,2026-12-25,d8c4684,txs_top_l8,6_final,0.076,0.000,0.010,242,0,3875.7,23189
spares-5,2026-12-25,5bae3ef,txs_bank,6_final,0.027,0.000,0.014,45,0,1699.5,12318
spares-5,2026-12-25,5bae3ef,txs_filter,6_final,0.031,0.000,0.011,0,0,981.7,6970
spares-5,2026-12-25,5bae3ef,txs_bank_l8,6_final,0.017,0.000,0.010,16,0,2080.2,16239
spares-5,2026-12-25,5bae3ef,txs_top,6_final,0.061,0.000,-0.009,110,0,3880.8,22984
spares-5,2026-12-25,5bae3ef,txs_top_l8,6_final,0.088,0.000,-0.000,184,0,3943.7,23794
eco-4,2026-12-25,c701c01,txs_bank_eco,6_final,0.019,0.000,0.014,,0,1699.5,12318
eco-l8-2,2026-12-25,c701c01,txs_bank_l8_eco,6_final,-0.004,0.000,0.010,,0,2080.2,16239
spares-6,2026-12-25,70bb150,txs_top,6_final,0.063,0.000,-0.004,125,0,3869.7,22915
spares-6,2026-12-25,70bb150,txs_top_l8,6_final,0.088,0.000,-0.000,184,0,3943.7,23794
eco-l8-3,2026-12-25,856bd26,txs_bank_l8_eco,6_final,0.017,0.000,0.010,,0,2080.2,16239
scan-1,2026-12-26,96c1917,txs_bank,6_final,0.019,0.000,0.014,40,0,1701.8,12339
scan-1,2026-12-26,96c1917,txs_filter,6_final,0.014,0.000,0.011,0,0,981.1,6962
scan-1,2026-12-26,96c1917,txs_top,6_final,0.069,0.000,-0.000,62,0,3921.6,23474
scan-1,2026-12-26,96c1917,txs_bank_l8,6_final,0.017,0.000,0.006,33,0,2072.3,16251
scan-1,2026-12-26,96c1917,txs_top_l8,6_final,0.080,0.000,-0.005,115,0,3906.3,23287
eco-5,2026-12-26,225fc80,txs_bank_eco,6_final,0.018,0.000,0.014,,0,1701.8,12339
eco-l8-4,2026-12-26,225fc80,txs_bank_l8_eco,6_final,0.017,0.000,0.006,,0,2072.3,16251
