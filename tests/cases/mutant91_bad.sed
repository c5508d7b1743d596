# Bank whose chroma sweep write no longer waits for miss_sweep, so it keeps
# writing set 0 after every sweep and no lookup reads its own chroma set: a
# real fault, which the sweep proof must reject
# lines: 2
s/^module txs_bank #(/module txs_bank_mutant #(/
s/^  assign chroma_sweep_write = miss_sweep \& (sweep_count\[6:5\] == 2'b00);$/  assign chroma_sweep_write = (sweep_count[6:5] == 2'b00);/
