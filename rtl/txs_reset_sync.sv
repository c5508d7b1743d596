// Reset synchroniser: assertion and release both take two clock edges.
// In test mode the raw input also asserts the reset directly. An AND with an
// OR is used rather than a mux, because a mux may be built with a
// consensus term that leaves the raw input live in functional mode.
module txs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2 & (rst_in_n | !test_mode);

endmodule
