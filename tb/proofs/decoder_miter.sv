// Original and mutated bank decoder side by side on the same fill beats. The
// beats keep the fill order that the top environment proof shows: a luma beat
// never arrives while a chroma pair waits or decodes.
module decoder_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         fill_valid_in,
  input logic         fill_plane,
  input logic [127:0] fill_data,
  input logic         qsel
);

  logic         fill_valid;
  logic         luma_store [2];
  logic         chroma_store [2];
  logic [127:0] luma_word [2];
  logic [255:0] chroma_word [2];
  logic [127:0] luma_bypass [2];
  logic [255:0] chroma_bypass [2];

  // Fill order
  // The unordered run drops it, to show that the mutant then differs. The
  // runs for mutants 93 and 107 also keep a plane's beat out of a beat
  // register that is still loaded. The interface (section Fill request and
  // fill data) answers each request with one beat, and the top order proof
  // shows the rule on the whole design.
`ifdef FILL_ANY_ORDER
  assign fill_valid = fill_valid_in;
`elsif SINGLE_BEAT
  assign fill_valid = fill_valid_in && (fill_plane ? !u_original.chroma_full : !u_original.chroma_full && !u_original.luma_full);
`else
  assign fill_valid = fill_valid_in && (fill_plane || !u_original.chroma_full);
`endif

  txs_bank_decoder u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fill_valid    (fill_valid),
    .fill_plane    (fill_plane),
    .fill_data     (fill_data),
    .qsel          (qsel),
    .luma_store    (luma_store[0]),
    .chroma_store  (chroma_store[0]),
    .luma_word     (luma_word[0]),
    .chroma_word   (chroma_word[0]),
    .luma_bypass   (luma_bypass[0]),
    .chroma_bypass (chroma_bypass[0])
  );

  txs_bank_decoder_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fill_valid    (fill_valid),
    .fill_plane    (fill_plane),
    .fill_data     (fill_data),
    .qsel          (qsel),
    .luma_store    (luma_store[1]),
    .chroma_store  (chroma_store[1]),
    .luma_word     (luma_word[1]),
    .chroma_word   (chroma_word[1]),
    .luma_bypass   (luma_bypass[1]),
    .chroma_bypass (chroma_bypass[1])
  );

  // Outputs agree in every cycle
  always_comb begin
    assert (luma_store[0] == luma_store[1]);
    assert (chroma_store[0] == chroma_store[1]);
    assert (luma_word[0] == luma_word[1]);
    assert (chroma_word[0] == chroma_word[1]);
    assert (luma_bypass[0] == luma_bypass[1]);
    assert (chroma_bypass[0] == chroma_bypass[1]);
  end

endmodule
