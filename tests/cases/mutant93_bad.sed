# Decoder that serves a waiting chroma pair ahead of the luma block it
# interrupts: a real fault, which the decoder proof must reject
# lines: 2
s/^module txs_bank_decoder #(/module txs_bank_decoder_mutant #(/
s/^  assign serve_chroma = chroma_full & (!luma_full | chroma_first);$/  assign serve_chroma = chroma_full \& (!luma_full | 1'b1);/
