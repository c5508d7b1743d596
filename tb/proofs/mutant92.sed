# Mutant 92: reset no longer opens the clock gate of the not-recently-used bits
# lines: 2
s/^module txs_bank_plane #(/module txs_bank_plane_mutant #(/
s/^    \.enable      (nru_write | sweep_start | !rst_n),$/    .enable      (nru_write | sweep_start | 1'b0),/
