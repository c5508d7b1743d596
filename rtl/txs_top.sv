// Roseroot-TXS sampler. The four cache banks and the filter are hardened
// partitions, and the top adds the request path, the fill port, the configuration
// registers and the ring node. The core reset leaves its synchroniser through two
// more flops, which feed the partitions and our own logic alike, so that all leave
// reset on one edge. The ring node runs on ring_clk, and the commit handshake and
// the two resets are the only crossings.
module txs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [39:0]  fill_req_data,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [127:0] fill_rsp_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains (bits 27:20) are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0]  scan_out
);

  logic                core_reset_sync_n;
  logic                core_reset_stage;
  logic                core_rst_n;
  logic                filter_res_valid;
  logic                ring_logic_rst_n;

  logic                hold;
  logic [3:0]          miss_hold;
  logic [3:0]          miss_luma;
  logic [3:0]          miss_chroma;
  logic [3:0]          miss_sweep;
  logic [3:0][36:0]    fill_luma_addr;
  logic [3:0][25:0]    fill_chroma_addr;
  logic [3:0][31:0]    tex_luma;
  logic [3:0][63:0]    tex_chroma;
  logic                stall_full;

  logic [3:0]          lkp_luma_valid;
  logic [3:0][36:0]    lkp_luma_addr;
  logic [3:0][3:0]     lkp_luma_pos_en;
  logic [15:0]         lkp_luma_pos_idx;
  logic [3:0]          lkp_chroma_valid;
  logic [3:0][25:0]    lkp_chroma_addr;
  logic [3:0][3:0]     lkp_chroma_pos_en;
  logic [15:0]         lkp_chroma_pos_idx;
  logic                lkp_qsel;
  logic                lkp_sweep;

  logic                smp_valid;
  logic [7:0]          smp_tag;
  logic [7:0]          smp_luma_wx;
  logic [7:0]          smp_luma_wy;
  logic [7:0]          smp_chroma_wx;
  logic [7:0]          smp_chroma_wy;

  logic [3:0]          fill_valid;
  logic                fill_plane;
  logic [127:0]        fill_data;

  logic [7:0][116:0]   descriptors;
  logic [107:0]        mat_coef;
  logic [23:0]         mat_offset;
  logic [9:0]          chroma_window;
  logic                pipeline_empty;
  logic                requests_blocked;

  logic                commit_request;
  logic                commit_request_sync;
  logic                commit_ack;
  logic                commit_ack_sync;
  logic                commit_select;
  logic [1:0]          commit_invalidate;
  logic [1077:0]       snapshot0;
  logic [1077:0]       snapshot1;

  // Resets
  txs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= core_reset_sync_n;
    core_rst_n <= core_reset_stage;
  end

  txs_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_logic_rst_n)
  );

  // Commit handshake synchronisers
  txs_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (commit_request),
    .data_out (commit_request_sync)
  );

  txs_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_logic_rst_n),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  // Global hold
  assign hold = (miss_hold != 4'b0000) || stall_full;

  // Own logic
  txs_top_sample u_sample (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hold               (hold),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .requests_blocked   (requests_blocked),
    .tag_sweep          (miss_sweep != 4'b0000),
    .descriptors        (descriptors),
    .pipeline_empty     (pipeline_empty),
    .lkp_luma_valid     (lkp_luma_valid),
    .lkp_luma_addr      (lkp_luma_addr),
    .lkp_luma_pos_en    (lkp_luma_pos_en),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid),
    .lkp_chroma_addr    (lkp_chroma_addr),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .smp_valid          (smp_valid),
    .smp_tag            (smp_tag),
    .smp_luma_wx        (smp_luma_wx),
    .smp_luma_wy        (smp_luma_wy),
    .smp_chroma_wx      (smp_chroma_wx),
    .smp_chroma_wy      (smp_chroma_wy)
  );

  txs_top_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .miss_luma        (miss_luma),
    .miss_chroma      (miss_chroma),
    .fill_luma_addr   (fill_luma_addr),
    .fill_chroma_addr (fill_chroma_addr),
    .chroma_window    (chroma_window),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_data    (fill_req_data),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_data    (fill_rsp_data),
    .fill_valid       (fill_valid),
    .fill_plane       (fill_plane),
    .fill_data        (fill_data)
  );

  txs_top_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .commit_request    (commit_request_sync),
    .pipeline_empty    (pipeline_empty),
    .commit_select     (commit_select),
    .commit_invalidate (commit_invalidate),
    .snapshot0         (snapshot0),
    .snapshot1         (snapshot1),
    .commit_ack        (commit_ack),
    .requests_blocked  (requests_blocked),
    .lkp_sweep         (lkp_sweep),
    .descriptors       (descriptors),
    .mat_coef          (mat_coef),
    .mat_offset        (mat_offset),
    .chroma_window     (chroma_window)
  );

  txs_top_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_logic_rst_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .commit_ack        (commit_ack_sync),
    .commit_request    (commit_request),
    .commit_select     (commit_select),
    .commit_invalidate (commit_invalidate),
    .snapshot0         (snapshot0),
    .snapshot1         (snapshot1)
  );

  // Partitions
  txs_bank u_bank0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .hold_miss          (miss_hold),
    .hold_stall         (stall_full),
    .lkp_luma_valid     (lkp_luma_valid[0]),
    .lkp_luma_addr      (lkp_luma_addr[0]),
    .lkp_luma_pos_en    (lkp_luma_pos_en[0]),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid[0]),
    .lkp_chroma_addr    (lkp_chroma_addr[0]),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en[0]),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (lkp_sweep),
    .fill_valid         (fill_valid[0]),
    .fill_plane         (fill_plane),
    .fill_data          (fill_data),
    .miss_hold          (miss_hold[0]),
    .miss_luma          (miss_luma[0]),
    .miss_chroma        (miss_chroma[0]),
    .miss_sweep         (miss_sweep[0]),
    .fill_luma_addr     (fill_luma_addr[0]),
    .fill_chroma_addr   (fill_chroma_addr[0]),
    .tex_luma           (tex_luma[0]),
    .tex_chroma         (tex_chroma[0])
  );

  txs_bank u_bank1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .hold_miss          (miss_hold),
    .hold_stall         (stall_full),
    .lkp_luma_valid     (lkp_luma_valid[1]),
    .lkp_luma_addr      (lkp_luma_addr[1]),
    .lkp_luma_pos_en    (lkp_luma_pos_en[1]),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid[1]),
    .lkp_chroma_addr    (lkp_chroma_addr[1]),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en[1]),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (lkp_sweep),
    .fill_valid         (fill_valid[1]),
    .fill_plane         (fill_plane),
    .fill_data          (fill_data),
    .miss_hold          (miss_hold[1]),
    .miss_luma          (miss_luma[1]),
    .miss_chroma        (miss_chroma[1]),
    .miss_sweep         (miss_sweep[1]),
    .fill_luma_addr     (fill_luma_addr[1]),
    .fill_chroma_addr   (fill_chroma_addr[1]),
    .tex_luma           (tex_luma[1]),
    .tex_chroma         (tex_chroma[1])
  );

  txs_bank u_bank2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .hold_miss          (miss_hold),
    .hold_stall         (stall_full),
    .lkp_luma_valid     (lkp_luma_valid[2]),
    .lkp_luma_addr      (lkp_luma_addr[2]),
    .lkp_luma_pos_en    (lkp_luma_pos_en[2]),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid[2]),
    .lkp_chroma_addr    (lkp_chroma_addr[2]),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en[2]),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (lkp_sweep),
    .fill_valid         (fill_valid[2]),
    .fill_plane         (fill_plane),
    .fill_data          (fill_data),
    .miss_hold          (miss_hold[2]),
    .miss_luma          (miss_luma[2]),
    .miss_chroma        (miss_chroma[2]),
    .miss_sweep         (miss_sweep[2]),
    .fill_luma_addr     (fill_luma_addr[2]),
    .fill_chroma_addr   (fill_chroma_addr[2]),
    .tex_luma           (tex_luma[2]),
    .tex_chroma         (tex_chroma[2])
  );

  txs_bank u_bank3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .hold_miss          (miss_hold),
    .hold_stall         (stall_full),
    .lkp_luma_valid     (lkp_luma_valid[3]),
    .lkp_luma_addr      (lkp_luma_addr[3]),
    .lkp_luma_pos_en    (lkp_luma_pos_en[3]),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid[3]),
    .lkp_chroma_addr    (lkp_chroma_addr[3]),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en[3]),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (lkp_sweep),
    .fill_valid         (fill_valid[3]),
    .fill_plane         (fill_plane),
    .fill_data          (fill_data),
    .miss_hold          (miss_hold[3]),
    .miss_luma          (miss_luma[3]),
    .miss_chroma        (miss_chroma[3]),
    .miss_sweep         (miss_sweep[3]),
    .fill_luma_addr     (fill_luma_addr[3]),
    .fill_chroma_addr   (fill_chroma_addr[3]),
    .tex_luma           (tex_luma[3]),
    .tex_chroma         (tex_chroma[3])
  );

  txs_filter u_filter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .hold_miss     (miss_hold),
    .hold_stall    (stall_full),
    .tex_luma0     (tex_luma[0]),
    .tex_luma1     (tex_luma[1]),
    .tex_luma2     (tex_luma[2]),
    .tex_luma3     (tex_luma[3]),
    .tex_chroma0   (tex_chroma[0]),
    .tex_chroma1   (tex_chroma[1]),
    .tex_chroma2   (tex_chroma[2]),
    .tex_chroma3   (tex_chroma[3]),
    .smp_valid     (smp_valid),
    .smp_tag       (smp_tag),
    .smp_luma_wx   (smp_luma_wx),
    .smp_luma_wy   (smp_luma_wy),
    .smp_chroma_wx (smp_chroma_wx),
    .smp_chroma_wy (smp_chroma_wy),
    .mat_coef      (mat_coef),
    .mat_offset    (mat_offset),
    .res_ready     (res_ready),
    .res_valid     (filter_res_valid),
    .res_data      (res_data),
    .stall_full    (stall_full)
  );

  // No result is offered while the core is in reset
  assign res_valid = filter_res_valid & core_rst_n;

  // The top's own chains
  assign scan_out[27:20] = 8'd0;

endmodule
