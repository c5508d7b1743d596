// Luma bypass register of the eight-lane decoder, loaded only at a luma
// store. The beats keep the fill order that the top environment proof shows
// and come one a request, so a plane's beat register is empty when its beat
// arrives.
module bypass_store (
  input logic         clk,
  input logic         rst_n,
  input logic         fill_valid_in,
  input logic         fill_plane,
  input logic [127:0] fill_data,
  input logic         qsel
);

  logic         fill_valid;
  logic         luma_store;
  logic         chroma_store;
  logic [127:0] luma_word;
  logic [255:0] chroma_word;
  logic [127:0] luma_bypass;
  logic [255:0] chroma_bypass;

  // The bad input drops the rule, to show that the proof needs it
`ifdef FILL_ANY_ORDER
  assign fill_valid = fill_valid_in;
`else
  assign fill_valid = fill_valid_in && (fill_plane ? !u_decoder.chroma_full : !u_decoder.chroma_full && !u_decoder.luma_full);
`endif

  txs_bank_decoder #(
    .LANES (8)
  ) u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fill_valid    (fill_valid),
    .fill_plane    (fill_plane),
    .fill_data     (fill_data),
    .qsel          (qsel),
    .luma_store    (luma_store),
    .chroma_store  (chroma_store),
    .luma_word     (luma_word),
    .chroma_word   (chroma_word),
    .luma_bypass   (luma_bypass),
    .chroma_bypass (chroma_bypass)
  );

  logic         was_known = 1'b0;
  logic         was_store;
  logic [127:0] was_bypass;

  always_ff @(posedge clk) begin
    was_known <= 1'b1;
    was_store <= luma_store;
    was_bypass <= luma_bypass;
  end

  always_comb begin
    if (was_known && !was_store) begin
      assert (luma_bypass == was_bypass);
    end
  end

  // Invariant for the induction: the second step belongs to a full pair
`ifndef FILL_ANY_ORDER
  always_comb begin
    if (u_decoder.step != 1'b0) begin
      assert (u_decoder.serve_chroma);
    end
  end
`endif

endmodule
