# Mutant 28: the reset of the first-plane record inverted, so that it loads
# in reset and is cleared out of it
# lines: 3
s/^module txs_bank_decoder #(/module txs_bank_decoder_mutant #(/
s/^      chroma_first <= 1'b0;$/      chroma_first <= CHROMA_FIRST_IN_RESET;/
s/^      chroma_first <= chroma_first_next;$/      chroma_first <= 1'b0;/
s/CHROMA_FIRST_IN_RESET/chroma_first_next/
