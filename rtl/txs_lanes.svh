// Decoder lanes of every bank: 2, 4 or 8. A build may define TXS_DECODER_LANES itself.
`ifndef TXS_DECODER_LANES
`define TXS_DECODER_LANES 4
`endif
