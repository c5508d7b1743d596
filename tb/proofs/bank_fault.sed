# Bank that takes the faulty write block, beside the original
# lines: 3
s/^module txs_bank #(/module txs_bank_fault #(/
s/^    txs_bank_write #($/    txs_bank_write_fault #(/
