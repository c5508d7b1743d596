VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_filter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 250 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - buffer_0_0 BUFx2_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - buffer_0_1 BUFx2_ASAP7_75t_R + PLACED ( 918 540 ) N ;
    - buffer_0_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + PLACED ( 1782 540 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_R + PLACED ( 2106 540 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + PLACED ( 2214 540 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_R + PLACED ( 2322 540 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_R + PLACED ( 2430 540 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + PLACED ( 2538 540 ) N ;
    - FILLER_0_11 FILLER_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + PLACED ( 2754 540 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - FILLER_0_14 FILLER_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - FILLER_0_15 FILLER_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
    - FILLER_0_16 FILLER_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - FILLER_0_17 FILLER_ASAP7_75t_R + PLACED ( 3294 540 ) N ;
    - FILLER_0_18 FILLER_ASAP7_75t_R + PLACED ( 3402 540 ) N ;
    - FILLER_0_19 FILLER_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - FILLER_0_20 FILLER_ASAP7_75t_R + PLACED ( 3618 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - buffer_1_0 BUFx2_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
    - buffer_1_1 BUFx2_ASAP7_75t_R + PLACED ( 918 810 ) FS ;
    - buffer_1_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + PLACED ( 1458 810 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + PLACED ( 1566 810 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + PLACED ( 1674 810 ) FS ;
    - FILLER_1_3 FILLER_ASAP7_75t_R + PLACED ( 1782 810 ) FS ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - FILLER_1_5 FILLER_ASAP7_75t_R + PLACED ( 1998 810 ) FS ;
    - FILLER_1_6 FILLER_ASAP7_75t_R + PLACED ( 2106 810 ) FS ;
    - FILLER_1_7 FILLER_ASAP7_75t_R + PLACED ( 2214 810 ) FS ;
    - FILLER_1_8 FILLER_ASAP7_75t_R + PLACED ( 2322 810 ) FS ;
    - FILLER_1_9 FILLER_ASAP7_75t_R + PLACED ( 2430 810 ) FS ;
    - FILLER_1_10 FILLER_ASAP7_75t_R + PLACED ( 2538 810 ) FS ;
    - FILLER_1_11 FILLER_ASAP7_75t_R + PLACED ( 2646 810 ) FS ;
    - FILLER_1_12 FILLER_ASAP7_75t_R + PLACED ( 2754 810 ) FS ;
    - FILLER_1_13 FILLER_ASAP7_75t_R + PLACED ( 2862 810 ) FS ;
    - FILLER_1_14 FILLER_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - FILLER_1_15 FILLER_ASAP7_75t_R + PLACED ( 3078 810 ) FS ;
    - FILLER_1_16 FILLER_ASAP7_75t_R + PLACED ( 3186 810 ) FS ;
    - FILLER_1_17 FILLER_ASAP7_75t_R + PLACED ( 3294 810 ) FS ;
    - FILLER_1_18 FILLER_ASAP7_75t_R + PLACED ( 3402 810 ) FS ;
    - FILLER_1_19 FILLER_ASAP7_75t_R + PLACED ( 3510 810 ) FS ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + PLACED ( 3618 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - buffer_2_0 BUFx2_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - buffer_2_1 BUFx2_ASAP7_75t_R + PLACED ( 918 1080 ) N ;
    - buffer_2_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - FILLER_2_0 FILLER_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - FILLER_2_1 FILLER_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - FILLER_2_2 FILLER_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - FILLER_2_3 FILLER_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - FILLER_2_4 FILLER_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - FILLER_2_5 FILLER_ASAP7_75t_R + PLACED ( 1998 1080 ) N ;
    - FILLER_2_6 FILLER_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - FILLER_2_7 FILLER_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
    - FILLER_2_8 FILLER_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - FILLER_2_9 FILLER_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - FILLER_2_10 FILLER_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - FILLER_2_11 FILLER_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - FILLER_2_12 FILLER_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
    - FILLER_2_13 FILLER_ASAP7_75t_R + PLACED ( 2862 1080 ) N ;
    - FILLER_2_14 FILLER_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - FILLER_2_15 FILLER_ASAP7_75t_R + PLACED ( 3078 1080 ) N ;
    - FILLER_2_16 FILLER_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - FILLER_2_17 FILLER_ASAP7_75t_R + PLACED ( 3294 1080 ) N ;
    - FILLER_2_18 FILLER_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
    - FILLER_2_19 FILLER_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - FILLER_2_20 FILLER_ASAP7_75t_R + PLACED ( 3618 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - buffer_3_0 BUFx2_ASAP7_75t_R + PLACED ( 648 1350 ) FS ;
    - buffer_3_1 BUFx2_ASAP7_75t_R + PLACED ( 918 1350 ) FS ;
    - buffer_3_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - FILLER_3_0 FILLER_ASAP7_75t_R + PLACED ( 1458 1350 ) FS ;
    - FILLER_3_1 FILLER_ASAP7_75t_R + PLACED ( 1566 1350 ) FS ;
    - FILLER_3_2 FILLER_ASAP7_75t_R + PLACED ( 1674 1350 ) FS ;
    - FILLER_3_3 FILLER_ASAP7_75t_R + PLACED ( 1782 1350 ) FS ;
    - FILLER_3_4 FILLER_ASAP7_75t_R + PLACED ( 1890 1350 ) FS ;
    - FILLER_3_5 FILLER_ASAP7_75t_R + PLACED ( 1998 1350 ) FS ;
    - FILLER_3_6 FILLER_ASAP7_75t_R + PLACED ( 2106 1350 ) FS ;
    - FILLER_3_7 FILLER_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
    - FILLER_3_8 FILLER_ASAP7_75t_R + PLACED ( 2322 1350 ) FS ;
    - FILLER_3_9 FILLER_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
    - FILLER_3_10 FILLER_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - FILLER_3_11 FILLER_ASAP7_75t_R + PLACED ( 2646 1350 ) FS ;
    - FILLER_3_12 FILLER_ASAP7_75t_R + PLACED ( 2754 1350 ) FS ;
    - FILLER_3_13 FILLER_ASAP7_75t_R + PLACED ( 2862 1350 ) FS ;
    - FILLER_3_14 FILLER_ASAP7_75t_R + PLACED ( 2970 1350 ) FS ;
    - FILLER_3_15 FILLER_ASAP7_75t_R + PLACED ( 3078 1350 ) FS ;
    - FILLER_3_16 FILLER_ASAP7_75t_R + PLACED ( 3186 1350 ) FS ;
    - FILLER_3_17 FILLER_ASAP7_75t_R + PLACED ( 3294 1350 ) FS ;
    - FILLER_3_18 FILLER_ASAP7_75t_R + PLACED ( 3402 1350 ) FS ;
    - FILLER_3_19 FILLER_ASAP7_75t_R + PLACED ( 3510 1350 ) FS ;
    - FILLER_3_20 FILLER_ASAP7_75t_R + PLACED ( 3618 1350 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - buffer_4_0 BUFx2_ASAP7_75t_R + PLACED ( 648 1620 ) N ;
    - buffer_4_1 BUFx2_ASAP7_75t_R + PLACED ( 918 1620 ) N ;
    - buffer_4_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - FILLER_4_0 FILLER_ASAP7_75t_R + PLACED ( 1458 1620 ) N ;
    - FILLER_4_1 FILLER_ASAP7_75t_R + PLACED ( 1566 1620 ) N ;
    - FILLER_4_2 FILLER_ASAP7_75t_R + PLACED ( 1674 1620 ) N ;
    - FILLER_4_3 FILLER_ASAP7_75t_R + PLACED ( 1782 1620 ) N ;
    - FILLER_4_4 FILLER_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - FILLER_4_5 FILLER_ASAP7_75t_R + PLACED ( 1998 1620 ) N ;
    - FILLER_4_6 FILLER_ASAP7_75t_R + PLACED ( 2106 1620 ) N ;
    - FILLER_4_7 FILLER_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
    - FILLER_4_8 FILLER_ASAP7_75t_R + PLACED ( 2322 1620 ) N ;
    - FILLER_4_9 FILLER_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
    - FILLER_4_10 FILLER_ASAP7_75t_R + PLACED ( 2538 1620 ) N ;
    - FILLER_4_11 FILLER_ASAP7_75t_R + PLACED ( 2646 1620 ) N ;
    - FILLER_4_12 FILLER_ASAP7_75t_R + PLACED ( 2754 1620 ) N ;
    - FILLER_4_13 FILLER_ASAP7_75t_R + PLACED ( 2862 1620 ) N ;
    - FILLER_4_14 FILLER_ASAP7_75t_R + PLACED ( 2970 1620 ) N ;
    - FILLER_4_15 FILLER_ASAP7_75t_R + PLACED ( 3078 1620 ) N ;
    - FILLER_4_16 FILLER_ASAP7_75t_R + PLACED ( 3186 1620 ) N ;
    - FILLER_4_17 FILLER_ASAP7_75t_R + PLACED ( 3294 1620 ) N ;
    - FILLER_4_18 FILLER_ASAP7_75t_R + PLACED ( 3402 1620 ) N ;
    - FILLER_4_19 FILLER_ASAP7_75t_R + PLACED ( 3510 1620 ) N ;
    - FILLER_4_20 FILLER_ASAP7_75t_R + PLACED ( 3618 1620 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - buffer_5_0 BUFx2_ASAP7_75t_R + PLACED ( 648 1890 ) FS ;
    - buffer_5_1 BUFx2_ASAP7_75t_R + PLACED ( 918 1890 ) FS ;
    - buffer_5_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - FILLER_5_0 FILLER_ASAP7_75t_R + PLACED ( 1458 1890 ) FS ;
    - FILLER_5_1 FILLER_ASAP7_75t_R + PLACED ( 1566 1890 ) FS ;
    - FILLER_5_2 FILLER_ASAP7_75t_R + PLACED ( 1674 1890 ) FS ;
    - FILLER_5_3 FILLER_ASAP7_75t_R + PLACED ( 1782 1890 ) FS ;
    - FILLER_5_4 FILLER_ASAP7_75t_R + PLACED ( 1890 1890 ) FS ;
    - FILLER_5_5 FILLER_ASAP7_75t_R + PLACED ( 1998 1890 ) FS ;
    - FILLER_5_6 FILLER_ASAP7_75t_R + PLACED ( 2106 1890 ) FS ;
    - FILLER_5_7 FILLER_ASAP7_75t_R + PLACED ( 2214 1890 ) FS ;
    - FILLER_5_8 FILLER_ASAP7_75t_R + PLACED ( 2322 1890 ) FS ;
    - FILLER_5_9 FILLER_ASAP7_75t_R + PLACED ( 2430 1890 ) FS ;
    - FILLER_5_10 FILLER_ASAP7_75t_R + PLACED ( 2538 1890 ) FS ;
    - FILLER_5_11 FILLER_ASAP7_75t_R + PLACED ( 2646 1890 ) FS ;
    - FILLER_5_12 FILLER_ASAP7_75t_R + PLACED ( 2754 1890 ) FS ;
    - FILLER_5_13 FILLER_ASAP7_75t_R + PLACED ( 2862 1890 ) FS ;
    - FILLER_5_14 FILLER_ASAP7_75t_R + PLACED ( 2970 1890 ) FS ;
    - FILLER_5_15 FILLER_ASAP7_75t_R + PLACED ( 3078 1890 ) FS ;
    - FILLER_5_16 FILLER_ASAP7_75t_R + PLACED ( 3186 1890 ) FS ;
    - FILLER_5_17 FILLER_ASAP7_75t_R + PLACED ( 3294 1890 ) FS ;
    - FILLER_5_18 FILLER_ASAP7_75t_R + PLACED ( 3402 1890 ) FS ;
    - FILLER_5_19 FILLER_ASAP7_75t_R + PLACED ( 3510 1890 ) FS ;
    - FILLER_5_20 FILLER_ASAP7_75t_R + PLACED ( 3618 1890 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - buffer_6_0 BUFx2_ASAP7_75t_R + PLACED ( 648 2160 ) N ;
    - buffer_6_1 BUFx2_ASAP7_75t_R + PLACED ( 918 2160 ) N ;
    - buffer_6_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 2160 ) N ;
    - FILLER_6_0 FILLER_ASAP7_75t_R + PLACED ( 1458 2160 ) N ;
    - FILLER_6_1 FILLER_ASAP7_75t_R + PLACED ( 1566 2160 ) N ;
    - FILLER_6_2 FILLER_ASAP7_75t_R + PLACED ( 1674 2160 ) N ;
    - FILLER_6_3 FILLER_ASAP7_75t_R + PLACED ( 1782 2160 ) N ;
    - FILLER_6_4 FILLER_ASAP7_75t_R + PLACED ( 1890 2160 ) N ;
    - FILLER_6_5 FILLER_ASAP7_75t_R + PLACED ( 1998 2160 ) N ;
    - FILLER_6_6 FILLER_ASAP7_75t_R + PLACED ( 2106 2160 ) N ;
    - FILLER_6_7 FILLER_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
    - FILLER_6_8 FILLER_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
    - FILLER_6_9 FILLER_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - FILLER_6_10 FILLER_ASAP7_75t_R + PLACED ( 2538 2160 ) N ;
    - FILLER_6_11 FILLER_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
    - FILLER_6_12 FILLER_ASAP7_75t_R + PLACED ( 2754 2160 ) N ;
    - FILLER_6_13 FILLER_ASAP7_75t_R + PLACED ( 2862 2160 ) N ;
    - FILLER_6_14 FILLER_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
    - FILLER_6_15 FILLER_ASAP7_75t_R + PLACED ( 3078 2160 ) N ;
    - FILLER_6_16 FILLER_ASAP7_75t_R + PLACED ( 3186 2160 ) N ;
    - FILLER_6_17 FILLER_ASAP7_75t_R + PLACED ( 3294 2160 ) N ;
    - FILLER_6_18 FILLER_ASAP7_75t_R + PLACED ( 3402 2160 ) N ;
    - FILLER_6_19 FILLER_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - FILLER_6_20 FILLER_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
    - buffer_7_0 BUFx2_ASAP7_75t_R + PLACED ( 648 2430 ) FS ;
    - buffer_7_1 BUFx2_ASAP7_75t_R + PLACED ( 918 2430 ) FS ;
    - buffer_7_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 2430 ) FS ;
    - FILLER_7_0 FILLER_ASAP7_75t_R + PLACED ( 1458 2430 ) FS ;
    - FILLER_7_1 FILLER_ASAP7_75t_R + PLACED ( 1566 2430 ) FS ;
    - FILLER_7_2 FILLER_ASAP7_75t_R + PLACED ( 1674 2430 ) FS ;
    - FILLER_7_3 FILLER_ASAP7_75t_R + PLACED ( 1782 2430 ) FS ;
    - FILLER_7_4 FILLER_ASAP7_75t_R + PLACED ( 1890 2430 ) FS ;
    - FILLER_7_5 FILLER_ASAP7_75t_R + PLACED ( 1998 2430 ) FS ;
    - FILLER_7_6 FILLER_ASAP7_75t_R + PLACED ( 2106 2430 ) FS ;
    - FILLER_7_7 FILLER_ASAP7_75t_R + PLACED ( 2214 2430 ) FS ;
    - FILLER_7_8 FILLER_ASAP7_75t_R + PLACED ( 2322 2430 ) FS ;
    - FILLER_7_9 FILLER_ASAP7_75t_R + PLACED ( 2430 2430 ) FS ;
    - FILLER_7_10 FILLER_ASAP7_75t_R + PLACED ( 2538 2430 ) FS ;
    - FILLER_7_11 FILLER_ASAP7_75t_R + PLACED ( 2646 2430 ) FS ;
    - FILLER_7_12 FILLER_ASAP7_75t_R + PLACED ( 2754 2430 ) FS ;
    - FILLER_7_13 FILLER_ASAP7_75t_R + PLACED ( 2862 2430 ) FS ;
    - FILLER_7_14 FILLER_ASAP7_75t_R + PLACED ( 2970 2430 ) FS ;
    - FILLER_7_15 FILLER_ASAP7_75t_R + PLACED ( 3078 2430 ) FS ;
    - FILLER_7_16 FILLER_ASAP7_75t_R + PLACED ( 3186 2430 ) FS ;
    - FILLER_7_17 FILLER_ASAP7_75t_R + PLACED ( 3294 2430 ) FS ;
    - FILLER_7_18 FILLER_ASAP7_75t_R + PLACED ( 3402 2430 ) FS ;
    - FILLER_7_19 FILLER_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - FILLER_7_20 FILLER_ASAP7_75t_R + PLACED ( 3618 2430 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - buffer_8_0 BUFx2_ASAP7_75t_R + PLACED ( 648 2700 ) N ;
    - buffer_8_1 BUFx2_ASAP7_75t_R + PLACED ( 918 2700 ) N ;
    - buffer_8_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - FILLER_8_0 FILLER_ASAP7_75t_R + PLACED ( 1458 2700 ) N ;
    - FILLER_8_1 FILLER_ASAP7_75t_R + PLACED ( 1566 2700 ) N ;
    - FILLER_8_2 FILLER_ASAP7_75t_R + PLACED ( 1674 2700 ) N ;
    - FILLER_8_3 FILLER_ASAP7_75t_R + PLACED ( 1782 2700 ) N ;
    - FILLER_8_4 FILLER_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - FILLER_8_5 FILLER_ASAP7_75t_R + PLACED ( 1998 2700 ) N ;
    - FILLER_8_6 FILLER_ASAP7_75t_R + PLACED ( 2106 2700 ) N ;
    - FILLER_8_7 FILLER_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
    - FILLER_8_8 FILLER_ASAP7_75t_R + PLACED ( 2322 2700 ) N ;
    - FILLER_8_9 FILLER_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - FILLER_8_10 FILLER_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - FILLER_8_11 FILLER_ASAP7_75t_R + PLACED ( 2646 2700 ) N ;
    - FILLER_8_12 FILLER_ASAP7_75t_R + PLACED ( 2754 2700 ) N ;
    - FILLER_8_13 FILLER_ASAP7_75t_R + PLACED ( 2862 2700 ) N ;
    - FILLER_8_14 FILLER_ASAP7_75t_R + PLACED ( 2970 2700 ) N ;
    - FILLER_8_15 FILLER_ASAP7_75t_R + PLACED ( 3078 2700 ) N ;
    - FILLER_8_16 FILLER_ASAP7_75t_R + PLACED ( 3186 2700 ) N ;
    - FILLER_8_17 FILLER_ASAP7_75t_R + PLACED ( 3294 2700 ) N ;
    - FILLER_8_18 FILLER_ASAP7_75t_R + PLACED ( 3402 2700 ) N ;
    - FILLER_8_19 FILLER_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - FILLER_8_20 FILLER_ASAP7_75t_R + PLACED ( 3618 2700 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 540 2970 ) FS ;
    - buffer_9_0 BUFx2_ASAP7_75t_R + PLACED ( 648 2970 ) FS ;
    - buffer_9_1 BUFx2_ASAP7_75t_R + PLACED ( 918 2970 ) FS ;
    - buffer_9_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 2970 ) FS ;
    - FILLER_9_0 FILLER_ASAP7_75t_R + PLACED ( 1458 2970 ) FS ;
    - FILLER_9_1 FILLER_ASAP7_75t_R + PLACED ( 1566 2970 ) FS ;
    - FILLER_9_2 FILLER_ASAP7_75t_R + PLACED ( 1674 2970 ) FS ;
    - FILLER_9_3 FILLER_ASAP7_75t_R + PLACED ( 1782 2970 ) FS ;
    - FILLER_9_4 FILLER_ASAP7_75t_R + PLACED ( 1890 2970 ) FS ;
    - FILLER_9_5 FILLER_ASAP7_75t_R + PLACED ( 1998 2970 ) FS ;
    - FILLER_9_6 FILLER_ASAP7_75t_R + PLACED ( 2106 2970 ) FS ;
    - FILLER_9_7 FILLER_ASAP7_75t_R + PLACED ( 2214 2970 ) FS ;
    - FILLER_9_8 FILLER_ASAP7_75t_R + PLACED ( 2322 2970 ) FS ;
    - FILLER_9_9 FILLER_ASAP7_75t_R + PLACED ( 2430 2970 ) FS ;
    - FILLER_9_10 FILLER_ASAP7_75t_R + PLACED ( 2538 2970 ) FS ;
    - FILLER_9_11 FILLER_ASAP7_75t_R + PLACED ( 2646 2970 ) FS ;
    - FILLER_9_12 FILLER_ASAP7_75t_R + PLACED ( 2754 2970 ) FS ;
    - FILLER_9_13 FILLER_ASAP7_75t_R + PLACED ( 2862 2970 ) FS ;
    - FILLER_9_14 FILLER_ASAP7_75t_R + PLACED ( 2970 2970 ) FS ;
    - FILLER_9_15 FILLER_ASAP7_75t_R + PLACED ( 3078 2970 ) FS ;
    - FILLER_9_16 FILLER_ASAP7_75t_R + PLACED ( 3186 2970 ) FS ;
    - FILLER_9_17 FILLER_ASAP7_75t_R + PLACED ( 3294 2970 ) FS ;
    - FILLER_9_18 FILLER_ASAP7_75t_R + PLACED ( 3402 2970 ) FS ;
    - FILLER_9_19 FILLER_ASAP7_75t_R + PLACED ( 3510 2970 ) FS ;
    - FILLER_9_20 FILLER_ASAP7_75t_R + PLACED ( 3618 2970 ) FS ;
END COMPONENTS
END DESIGN
