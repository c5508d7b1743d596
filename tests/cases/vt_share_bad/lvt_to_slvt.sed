# Every LVT cell turned into its SLVT twin
s/_ASAP7_75t_L /_ASAP7_75t_SL /g
