# Bank that restarts its allocation count on every edge where the tag stage
# holds a miss, held or not, so a lookup that waits behind a miss and misses
# too never has its tag written and never gets its block: the decoder run
# must fail (here by its watchdog) in the samples in a row
# file: txs_bank.sv
# lanes: 4
# section: three samples in a row
# lines: 1
s/^  assign miss_start = advance & (luma_miss_now | chroma_miss_now);$/  assign miss_start = luma_miss_now | chroma_miss_now;/
