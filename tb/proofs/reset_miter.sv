// The sampler beside a copy whose bank 0 holds survivor 99, on the same
// ports and from the same power-up state. The mutant raises miss_hold at the
// first edge out of reset, so every partition holds at the second. The
// window run follows the copies through the last eight edges of a reset
// and its release, and shows that the registers agree again after the
// second edge out of reset. The edge run shows that agreeing registers
// stay equal, or differ only in alloc_count once a reset edge comes.
module reset_miter (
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

  logic         rst_n_tops;
  logic         req_ready [2];
  logic         fill_req_valid [2];
  logic [39:0]  fill_req_data [2];
  logic         fill_rsp_ready [2];
  logic         res_valid [2];
  logic [31:0]  res_data [2];
  logic [7:0]   ring_out_data [2];
  logic         ring_out_frame [2];
  logic [27:0]  scan_out [2];

  txs_top u_original (
    .clk            (clk),
    .rst_n          (rst_n_tops),
    .req_valid      (req_valid),
    .req_ready      (req_ready[0]),
    .req_data       (req_data),
    .fill_req_valid (fill_req_valid[0]),
    .fill_req_ready (fill_req_ready),
    .fill_req_data  (fill_req_data[0]),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready[0]),
    .fill_rsp_data  (fill_rsp_data),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready),
    .res_data       (res_data[0]),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data[0]),
    .ring_out_frame (ring_out_frame[0]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out[0])
  );

  txs_top_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n_tops),
    .req_valid      (req_valid),
    .req_ready      (req_ready[1]),
    .req_data       (req_data),
    .fill_req_valid (fill_req_valid[1]),
    .fill_req_ready (fill_req_ready),
    .fill_req_data  (fill_req_data[1]),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready[1]),
    .fill_rsp_data  (fill_rsp_data),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready),
    .res_data       (res_data[1]),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data[1]),
    .ring_out_frame (ring_out_frame[1]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out[1])
  );

  // Register comparisons
  logic same_but_alloc;
  logic same;
  logic reset_state;

`include "reset_state.svh"

  assign same = same_but_alloc && u_mutant.u_bank0.alloc_count == u_original.u_bank0.alloc_count;

  // A reset edge leaves alloc_count apart and both planes' data stages empty
  assign reset_state = same_but_alloc && !u_original.u_bank0.u_luma.data_valid
                       && !u_original.u_bank0.u_chroma.data_valid;

  // Ring node
  // Both nodes see the same ring inputs and the same commit_ack, which is
  // asserted below, so the script cuts the original's node out and wires
  // the mutant to its outputs.
  always_comb begin
    assume (u_mutant.commit_request == u_original.commit_request);
    assume (u_mutant.commit_select == u_original.commit_select);
    assume (u_mutant.commit_invalidate == u_original.commit_invalidate);
    assume (u_mutant.snapshot0 == u_original.snapshot0);
    assume (u_mutant.snapshot1 == u_original.snapshot1);
    assume (ring_out_data[1] == ring_out_data[0]);
    assume (ring_out_frame[1] == ring_out_frame[0]);
  end

  // SRAM read ports
  // The script makes the original's read ports free and wires the mutant's
  // to them. Both copies write the same words, asserted below, so their
  // SRAMs hold the same contents, and where the original reads, the mutant
  // must read the same address. Where the original's port is unknown it may
  // show any word, so also the one the mutant's port shows.
`define SHARED_READ(bank, sram) \
    assume (u_mutant.bank.sram.rdata == u_original.bank.sram.rdata);

`define SAME_COMMANDS(bank, sram) \
    assert (!(u_original.bank.sram.ce && !u_original.bank.sram.we) \
            || (u_mutant.bank.sram.ce && !u_mutant.bank.sram.we \
                && u_mutant.bank.sram.addr == u_original.bank.sram.addr)); \
    assert ((u_mutant.bank.sram.ce && u_mutant.bank.sram.we) \
            == (u_original.bank.sram.ce && u_original.bank.sram.we)); \
    assert (!(u_original.bank.sram.ce && u_original.bank.sram.we) \
            || (u_mutant.bank.sram.addr == u_original.bank.sram.addr \
                && u_mutant.bank.sram.wdata == u_original.bank.sram.wdata));

`define SHARED_READS(bank) \
    `SHARED_READ(bank, u_luma_tag) \
    `SHARED_READ(bank, u_chroma_tag) \
    `SHARED_READ(bank, u_luma_data) \
    `SHARED_READ(bank, u_chroma_data)

`define BANK_COMMANDS(bank) \
    `SAME_COMMANDS(bank, u_luma_tag) \
    `SAME_COMMANDS(bank, u_chroma_tag) \
    `SAME_COMMANDS(bank, u_luma_data) \
    `SAME_COMMANDS(bank, u_chroma_data)

  always_comb begin
    `SHARED_READS(u_bank0)
    `SHARED_READS(u_bank1)
    `SHARED_READS(u_bank2)
    `SHARED_READS(u_bank3)
  end

  // Core reset
  // The window run starts four cycles before a release, with the reset
  // pipeline low from the four cycles before, and holds rst_n low for those
  // four in the miter itself, so that the prover sees the same reset edges
  // in both copies. After that, and in the edge run, rst_n is free under the
  // interface's rule: at least 8 cycles low whenever it falls.
  logic [2:0] window_count = 3'd0;
  logic       forced_low;

  always_ff @(posedge clk) begin
    if (window_count != 3'd4) begin
      window_count <= window_count + 3'd1;
    end
  end

`ifdef RESET_WINDOW
  assign forced_low = window_count != 3'd4;
  logic [3:0] low_cycles = 4'd4;
`else
  assign forced_low = 1'b0;
  logic [3:0] low_cycles = 4'd8;
`endif

  assign rst_n_tops = rst_n && !forced_low;

  always_ff @(posedge clk) begin
    if (rst_n_tops) begin
      low_cycles <= 4'd0;
    end else if (low_cycles != 4'd8) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  always_comb begin
    if (low_cycles != 4'd0 && low_cycles != 4'd8) begin
      assume (!rst_n_tops);
    end
  end

  // Starting state
  // The script starts the mutant's registers from the original's, all but
  // alloc_count: any pair of states that agree, or that a reset edge has
  // left apart in alloc_count alone. In the window run the script also
  // starts the reset pipeline low.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same || reset_state);
`ifdef RESET_WINDOW
      assume (!u_original.u_core_reset_sync.stage1 && !u_original.u_core_reset_sync.stage2);
      assume (!u_original.core_reset_stage && !u_original.core_rst_n);
`endif
    end
  end

  // Ports agree, and so do the commands into the SRAMs
  // The edge run checks them in its first cycle only, since its second cycle
  // is the first of another run of the same check.
  logic check_ports;

`ifdef RESET_WINDOW
  assign check_ports = 1'b1;
`else
  assign check_ports = first;
`endif

  always_comb begin
    if (check_ports) begin
      assert (req_ready[1] == req_ready[0]);
      assert (fill_req_valid[1] == fill_req_valid[0]);
      assert (fill_req_data[1] == fill_req_data[0]);
      assert (fill_rsp_ready[1] == fill_rsp_ready[0]);
      assert (res_valid[1] == res_valid[0]);
      assert (res_data[1] == res_data[0]);
      assert (scan_out[1] == scan_out[0]);
      assert (u_mutant.commit_ack == u_original.commit_ack);

`ifndef OUTPUTS_ONLY
      `BANK_COMMANDS(u_bank0)
      `BANK_COMMANDS(u_bank1)
      `BANK_COMMANDS(u_bank2)
      `BANK_COMMANDS(u_bank3)
`endif
    end
  end

  // Registers after each edge
  // reset_edge: the last edge was a reset edge. released: edges out of
  // reset since then, up to 2.
  logic       reset_edge;
  logic [1:0] released;
  logic       came_from_same;

  always_ff @(posedge clk) begin
    reset_edge <= !u_original.core_rst_n;
    came_from_same <= same;
    if (!u_original.core_rst_n) begin
      released <= 2'd0;
    end else if (released != 2'd2) begin
      released <= released + 2'd1;
    end
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (!first) begin
      if (reset_edge) begin
        assert (reset_state);
      end
`ifdef RESET_WINDOW
      if (released == 2'd2) begin
        assert (same);
      end
`else
      if (!reset_edge && came_from_same) begin
        assert (same);
      end
`endif
    end
  end
`endif

endmodule
