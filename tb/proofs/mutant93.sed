# Mutant 93: the first-plane record reads as 1 in its own hold term, so it
# sets on every edge without a beat
# lines: 2
s/^module txs_bank_decoder #(/module txs_bank_decoder_mutant #(/
s/^  assign chroma_first_next = fill_valid ? !fill_plane : chroma_first;$/  assign chroma_first_next = fill_valid ? !fill_plane : 1'b1;/
