# Top with a mutated bank at u_bank0, where the partition draws place it
# lines: 2
s/^module txs_top (/module txs_top_mutant (/
s/^  txs_bank u_bank0 ($/  txs_bank_mutant u_bank0 (/
