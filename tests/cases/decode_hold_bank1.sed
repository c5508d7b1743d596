# Bank that leaves bank 1's miss_hold out of its hold, so the other banks
# move on while bank 1 still decodes: the decoder run must fail in the luma
# misses of banks 0 and 1
# file: txs_bank.sv
# lanes: 8
# section: luma misses of one sample in banks 0 and 1
# lines: 1
s/^  assign hold = (|hold_miss) | hold_stall;$/  assign hold = hold_miss[0] | (|hold_miss[3:2]) | hold_stall;/
