# Bank survivor 91: the chroma sweep writes during sweep counts 32 to 127
# instead of 0 to 31
# lines: 2
s/^module txs_bank #(/module txs_bank_mutant #(/
s/^  assign chroma_sweep_write = miss_sweep \& (sweep_count\[6:5\] == 2'b00);$/  assign chroma_sweep_write = miss_sweep \& !(sweep_count[6:5] == 2'b00);/
