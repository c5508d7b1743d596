// Sample path of the top, from the request port to the lookup and side data registers.
// A request enters the request register directly when the two-entry buffer is empty
// and the pipeline advances, else it waits in the buffer. Edges 1 and 2 compute the
// footprint of both planes, and the side data (tag, weights) then follows the banks'
// three stages so that it reaches the filter's gather stage with the texels. Shadow
// valid bits follow the filter's stages up to the sums stage, so the commit logic
// knows when the pipeline is empty.
module txs_top_sample (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hold,
  input  logic                   req_valid,
  output logic                   req_ready,
  // Bits 55:51 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   requests_blocked,
  input  logic                   tag_sweep,
  input  logic [7:0][116:0]      descriptors,
  output logic                   pipeline_empty,
  output logic [3:0]             lkp_luma_valid,
  output logic [3:0][36:0]       lkp_luma_addr,
  output logic [3:0][3:0]        lkp_luma_pos_en,
  output logic [15:0]            lkp_luma_pos_idx,
  output logic [3:0]             lkp_chroma_valid,
  output logic [3:0][25:0]       lkp_chroma_addr,
  output logic [3:0][3:0]        lkp_chroma_pos_en,
  output logic [15:0]            lkp_chroma_pos_idx,
  output logic                   lkp_qsel,
  output logic                   smp_valid,
  output logic [7:0]             smp_tag,
  output logic [7:0]             smp_luma_wx,
  output logic [7:0]             smp_luma_wy,
  output logic [7:0]             smp_chroma_wx,
  output logic [7:0]             smp_chroma_wy
);

  // Request fields {tag, v, u, desc}
  localparam int REQUEST_BITS = 59;

  // Side data {tag, luma wx, luma wy, chroma wx, chroma wy}
  localparam int SIDE_BITS = 40;

  logic                    advance;
  logic                    accept;
  logic                    buffered;
  logic                    take;
  logic                    push;
  logic                    pop;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    slot;
  logic                    ready_q;
  logic [REQUEST_BITS-1:0] request_in;
  logic [REQUEST_BITS-1:0] buffer [2];

  logic                    buffer_clk;
  logic                    request_clk;
  logic                    stage1_clk;
  logic                    stage2_clk;
  logic                    stage3_clk;
  logic                    stage4_clk;
  logic                    stage5_clk;

  logic [10:0]             valid;

  logic [7:0]              request_tag;
  logic [23:0]             request_u;
  logic [23:0]             request_v;
  logic [2:0]              request_desc;
  logic [116:0]            descriptor;

  logic [7:0]              luma_wx;
  logic [7:0]              luma_wy;
  logic [7:0]              chroma_wx;
  logic [7:0]              chroma_wy;
  logic                    qsel_q;
  logic [SIDE_BITS-1:0]    side1;
  logic [SIDE_BITS-1:0]    side2;
  logic [SIDE_BITS-1:0]    side3;
  logic [SIDE_BITS-1:0]    side4;

  // Advance and transfers
  assign advance = !hold;

  assign req_ready = ready_q && rst_n;

  assign accept = req_valid && req_ready;

  assign request_in = {req_data[63:56], req_data[50:27], req_data[26:3], req_data[2:0]};

  // Request buffer
  assign buffered = count != 2'd0;
  assign take = advance && (buffered || accept);
  assign pop = advance && buffered;
  assign push = accept && (buffered || hold);
  assign count_next = count + 2'(push) - 2'(pop);
  assign slot = count[0] ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= (count_next != 2'd2) && !requests_blocked && !tag_sweep;
    end
  end

  txs_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
    end

    if (push) begin
      buffer[slot] <= request_in;
    end
  end

  // Edge 0: request register
  txs_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    {request_tag, request_v, request_u, request_desc} <= buffered ? buffer[0] : request_in;
  end

  // Stage valid bits, edges 0 to 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[9:0], buffered || accept};
    end
  end

  assign pipeline_empty = !buffered && (valid == '0);

  // Stage clock gates
  txs_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  txs_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  txs_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  txs_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance && valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  txs_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (advance && valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  // Edge 1: descriptor read and footprint
  assign descriptor = descriptors[request_desc];

  txs_top_plane #(
    .COORD_BITS (16),
    .PITCH_BITS (14),
    .TILE_BITS  (37)
  ) u_luma (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .stage1_clk   (stage1_clk),
    .stage2_clk   (stage2_clk),
    .u            (request_u),
    .v            (request_v),
    .width16_m1   (descriptor[62:51]),
    .height16_m1  (descriptor[74:63]),
    .wrap_u       (descriptor[114]),
    .wrap_v       (descriptor[115]),
    .base         (descriptor[36:0]),
    .pitch        (descriptor[50:37]),
    .sample_valid (valid[1]),
    .weight_x     (luma_wx),
    .weight_y     (luma_wy),
    .lkp_valid    (lkp_luma_valid),
    .lkp_addr     (lkp_luma_addr),
    .lkp_pos_en   (lkp_luma_pos_en),
    .lkp_pos_idx  (lkp_luma_pos_idx)
  );

  txs_top_plane #(
    .COORD_BITS (15),
    .PITCH_BITS (13),
    .TILE_BITS  (26)
  ) u_chroma (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .stage1_clk   (stage1_clk),
    .stage2_clk   (stage2_clk),
    .u            (request_u[23:1]),
    .v            (request_v[23:1]),
    .width16_m1   (descriptor[62:51]),
    .height16_m1  (descriptor[74:63]),
    .wrap_u       (descriptor[114]),
    .wrap_v       (descriptor[115]),
    .base         (descriptor[100:75]),
    .pitch        (descriptor[113:101]),
    .sample_valid (valid[1]),
    .weight_x     (chroma_wx),
    .weight_y     (chroma_wy),
    .lkp_valid    (lkp_chroma_valid),
    .lkp_addr     (lkp_chroma_addr),
    .lkp_pos_en   (lkp_chroma_pos_en),
    .lkp_pos_idx  (lkp_chroma_pos_idx)
  );

  always_ff @(posedge stage1_clk) begin
    side1 <= {request_tag, luma_wx, luma_wy, chroma_wx, chroma_wy};
    qsel_q <= descriptor[116];
  end

  // Edge 2: side data beside the lookup registers
  always_ff @(posedge stage2_clk) begin
    side2 <= side1;
    lkp_qsel <= qsel_q;
  end

  // Edges 3 and 4: beside the banks' tag and data stages
  always_ff @(posedge stage3_clk) begin
    side3 <= side2;
  end

  always_ff @(posedge stage4_clk) begin
    side4 <= side3;
  end

  // Edge 5: to the filter
  always_ff @(posedge stage5_clk) begin
    {smp_tag, smp_luma_wx, smp_luma_wy, smp_chroma_wx, smp_chroma_wy} <= side4;
  end

  assign smp_valid = valid[5];

endmodule
