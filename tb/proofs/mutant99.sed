# Bank survivor 99: alloc_count resets to 2 instead of 0, so miss_hold rises
# at the first edge out of reset and holds every partition at the second
# lines: 2
s/^module txs_bank #(/module txs_bank_mutant #(/
s/^      alloc_count <= 2'd0;$/      alloc_count <= 2'd2;/
