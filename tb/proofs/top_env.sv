// The sampler at its ports under the interface's rules, with the two facts that
// the decoder and plane proofs take as assumptions
module top_env (
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic [63:0]  req_data,
  input logic         fill_req_ready,
  input logic         fill_rsp_valid,
  input logic [127:0] fill_rsp_data,
  input logic         res_ready,
  input logic [7:0]   ring_in_data,
  input logic         ring_in_frame
);

  logic         req_ready;
  logic         fill_req_valid;
  logic [39:0]  fill_req_data;
  logic         fill_rsp_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [27:0]  scan_out;

  // Functional mode, with the ring node cut out by the proof script
  txs_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_data  (fill_req_data),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // Core reset: low at power-up, and at least 8 cycles whenever it falls
  logic [3:0] low_cycles = 4'd0;
  logic       powered = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 4'd0;
    end else if (low_cycles != 4'd8) begin
      low_cycles <= low_cycles + 4'd1;
    end

    if (low_cycles == 4'd8) begin
      powered <= 1'b1;
    end
  end

  always_comb begin
    if (!powered || (low_cycles != 4'd0 && low_cycles != 4'd8)) begin
      assume (!rst_n);
    end
  end

  // Memory side
  // It is reset with the core and answers each request with one beat, so a
  // beat is taken only while a request made since the reset is unanswered.
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(fill_req_valid && fill_req_ready) - 5'(fill_rsp_valid && fill_rsp_ready);
    end
  end

  always_comb begin
    if (fill_rsp_valid && fill_rsp_ready) begin
      assume (outstanding != 5'd0);
    end
  end

  // Checks from the first edge of core reset on
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_dut.core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  logic [3:0] chroma_waiting;

  assign chroma_waiting = {u_dut.u_bank3.u_decoder.chroma_full, u_dut.u_bank2.u_decoder.chroma_full,
                           u_dut.u_bank1.u_decoder.chroma_full, u_dut.u_bank0.u_decoder.chroma_full};

  always_comb begin
    if (core_reset_seen) begin
`ifdef CHECK_ORDER
      // Fill order: no luma beat reaches a bank whose chroma pair waits or decodes
      assert ((u_dut.fill_plane ? 4'd0 : u_dut.fill_valid & chroma_waiting) == 4'd0);
      assert (outstanding <= 5'd8);
`endif
`ifdef CHECK_SWEEP
      // Sweep: no lookup is presented to a bank that sweeps its tags
      assert (((u_dut.lkp_luma_valid | u_dut.lkp_chroma_valid) & u_dut.miss_sweep) == 4'd0);
`endif
    end
  end

endmodule
