# Bank whose reset sets the luma flag, so that it asks for a block nobody
# looked up after every core reset: a real fault, which the reset proof
# must reject
# lines: 2
s/^module txs_bank #(/module txs_bank_mutant #(/
s/^      miss_luma <= 1'b0;$/      miss_luma <= 1'b1;/
