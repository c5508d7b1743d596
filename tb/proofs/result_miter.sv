// The filter with a mutated copy of its result buffer beside the original,
// fed from the original buffer's own port signals. The filter's hold_stall
// is its own stall_full, as the top returns it.
module result_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   hold_miss,
  input logic         hold_stall_free,
  input logic [31:0]  tex_luma0,
  input logic [31:0]  tex_luma1,
  input logic [31:0]  tex_luma2,
  input logic [31:0]  tex_luma3,
  input logic [63:0]  tex_chroma0,
  input logic [63:0]  tex_chroma1,
  input logic [63:0]  tex_chroma2,
  input logic [63:0]  tex_chroma3,
  input logic         smp_valid,
  input logic [7:0]   smp_tag,
  input logic [7:0]   smp_luma_wx,
  input logic [7:0]   smp_luma_wy,
  input logic [7:0]   smp_chroma_wx,
  input logic [7:0]   smp_chroma_wy,
  input logic [107:0] mat_coef,
  input logic [23:0]  mat_offset,
  input logic         res_ready
);

  logic        hold_stall;
  logic [3:0]  scan_out;
  logic        res_valid [2];
  logic [31:0] res_data [2];
  logic        stall_full [2];

  // Interface, section Partition ports: hold_stall of the filter is its own
  // stall_full. The unheld run leaves it free, to show that the mutant then
  // differs.
`ifdef HOLD_FREE
  assign hold_stall = hold_stall_free;
`else
  assign hold_stall = stall_full[0];
`endif

  txs_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .hold_miss     (hold_miss),
    .hold_stall    (hold_stall),
    .tex_luma0     (tex_luma0),
    .tex_luma1     (tex_luma1),
    .tex_luma2     (tex_luma2),
    .tex_luma3     (tex_luma3),
    .tex_chroma0   (tex_chroma0),
    .tex_chroma1   (tex_chroma1),
    .tex_chroma2   (tex_chroma2),
    .tex_chroma3   (tex_chroma3),
    .smp_valid     (smp_valid),
    .smp_tag       (smp_tag),
    .smp_luma_wx   (smp_luma_wx),
    .smp_luma_wy   (smp_luma_wy),
    .smp_chroma_wx (smp_chroma_wx),
    .smp_chroma_wy (smp_chroma_wy),
    .mat_coef      (mat_coef),
    .mat_offset    (mat_offset),
    .res_ready     (res_ready),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .stall_full    (stall_full[0])
  );

  txs_filter_result_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .write      (u_filter.u_result.write),
    .write_data (u_filter.u_result.write_data),
    .res_ready  (res_ready),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .full       (stall_full[1])
  );

  // Outputs agree in every cycle
  always_comb begin
    assert (res_valid[0] == res_valid[1]);
    assert (res_data[0] == res_data[1]);
    assert (stall_full[0] == stall_full[1]);
  end

endmodule
