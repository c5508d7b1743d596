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
`ifdef CHECK_SWEEP
      // Sweep: no lookup is presented to a bank that sweeps its tags
      assert (((u_dut.lkp_luma_valid | u_dut.lkp_chroma_valid) & u_dut.miss_sweep) == 4'd0);
`endif
    end
  end

`ifdef CHECK_ORDER
  // Invariants for the induction
  // Flag i is bank i / 2 and plane i % 2, as in the fill unit. A flag's
  // request is offered, queued, delivered towards the bank or loaded in the
  // decoder, one of these at a time, and a bank's chroma request never gets
  // ahead of its luma request.
  logic [7:0] flag;
  logic [7:0] offered;
  logic [7:0] queued;
  logic [7:0] delivered;
  logic [7:0] loaded;
  logic [3:0] count;
  logic [3:0] alloc_busy;
  logic [7:0] in_window;
  logic [2:0] position [8];

  assign flag = u_dut.u_fill.outstanding;
  assign offered = u_dut.u_fill.offered;
  assign count = u_dut.u_fill.write_pointer - u_dut.u_fill.read_pointer;
  assign alloc_busy = {u_dut.u_bank3.alloc_count != 2'd0, u_dut.u_bank2.alloc_count != 2'd0,
                       u_dut.u_bank1.alloc_count != 2'd0, u_dut.u_bank0.alloc_count != 2'd0};
  assign loaded = {chroma_waiting[3], u_dut.u_bank3.u_decoder.luma_full,
                   chroma_waiting[2], u_dut.u_bank2.u_decoder.luma_full,
                   chroma_waiting[1], u_dut.u_bank1.u_decoder.luma_full,
                   chroma_waiting[0], u_dut.u_bank0.u_decoder.luma_full};

  // FIFO slot k holds a request when its distance from the read pointer is below the count
  always_comb begin
    queued = '0;
    delivered = '0;
    for (int k = 0; k < 8; k++) begin
      position[k] = 3'(k) - u_dut.u_fill.read_pointer[2:0];
      in_window[k] = 4'(position[k]) < count;
      for (int i = 0; i < 8; i++) begin
        if (in_window[k] && u_dut.u_fill.fifo[k] == 3'(i)) begin
          queued[i] = 1'b1;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (u_dut.fill_valid[bank]) begin
        delivered[2 * bank + int'(u_dut.fill_plane)] = 1'b1;
      end
    end
  end

  // All of them in one check, which is then inductive on its own, with the
  // fill order itself: no luma beat reaches a bank whose chroma pair waits
  // or decodes, and no beat reaches a beat register that is still loaded
  // The run on a bad input checks the fill order alone, so that only it can fail.
  logic order_kept;
  logic order_holds;

  assign order_kept = (u_dut.fill_plane ? 4'd0 : u_dut.fill_valid & chroma_waiting) == 4'd0
                      && (delivered & loaded) == 8'd0;

  always_comb begin
    order_holds = order_kept;
    order_holds &= count <= 4'd8;
    order_holds &= u_dut.miss_hold == (u_dut.miss_luma | u_dut.miss_chroma | alloc_busy);
    order_holds &= $countones(u_dut.fill_valid) <= 1;

    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (j != k && in_window[j] && in_window[k]) begin
          order_holds &= u_dut.u_fill.fifo[j] != u_dut.u_fill.fifo[k];
          if (position[j] < position[k] && u_dut.u_fill.fifo[j][2:1] == u_dut.u_fill.fifo[k][2:1]) begin
            order_holds &= !(u_dut.u_fill.fifo[j][0] && !u_dut.u_fill.fifo[k][0]);
          end
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      order_holds &= int'(offered[i]) + int'(queued[i]) + int'(delivered[i]) + int'(loaded[i]) <= 1;
      order_holds &= !(offered[i] || queued[i] || delivered[i] || loaded[i]) || flag[i];
      order_holds &= !(queued[i] || delivered[i] || loaded[i]) || u_dut.u_fill.requested[i];
      order_holds &= !(flag[i] && !u_dut.u_fill.requested[i]) || !(queued[i] || delivered[i] || loaded[i]);
      order_holds &= !(flag[i] && u_dut.u_fill.requested[i]) || queued[i] || delivered[i] || loaded[i];
      order_holds &= !offered[i] || !u_dut.u_fill.requested[i];
    end

    for (int bank = 0; bank < 4; bank++) begin
      order_holds &= !loaded[2 * bank + 1] || !(offered[2 * bank] || queued[2 * bank] || delivered[2 * bank]);
      order_holds &= !delivered[2 * bank + 1] || !(offered[2 * bank] || queued[2 * bank]);
      order_holds &= !queued[2 * bank + 1] || !offered[2 * bank];
      order_holds &= !((offered[2 * bank + 1] || u_dut.u_fill.requested[2 * bank + 1]) && flag[2 * bank])
                     || u_dut.u_fill.requested[2 * bank];
    end
  end

  always_comb begin
    if (core_reset_seen) begin
`ifdef ORDER_ALONE
      assert (order_kept);
`else
      assert (order_holds);
`endif
    end
  end
`endif

endmodule
