# Faulty write block, beside the original
# lines: 1
s/^module txs_bank_write #($/module txs_bank_write_fault #(/
