# Decoder whose first-plane record is stuck at 1 at both of its readers: a
# real fault, which the decoder proof must reject
# lines: 3
s/^module txs_bank_decoder #(/module txs_bank_decoder_mutant #(/
s/^  assign serve_chroma = chroma_full & (!luma_full | chroma_first);$/  assign serve_chroma = chroma_full \& (!luma_full | 1'b1);/
s/^  assign chroma_first_next = fill_valid ? !fill_plane : chroma_first;$/  assign chroma_first_next = fill_valid ? !fill_plane : 1'b1;/
