# Decoder whose first-plane record is inverted: a real fault, which the
# decoder proof must reject
# lines: 2
s/^module txs_bank_decoder #(/module txs_bank_decoder_mutant #(/
s/^  assign chroma_first_next = fill_valid ? !fill_plane : chroma_first;$/  assign chroma_first_next = fill_valid ? fill_plane : chroma_first;/
