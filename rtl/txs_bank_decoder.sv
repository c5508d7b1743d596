// Block decoder of a bank. Fill beats are dequantized as they load and wait
// in one terms register per block until the decoder takes them, oldest plane
// first. A full block runs four row passes and then four column passes on
// LANES four-point lanes (Cb before Cr in a pair), and flat blocks are simply
// replicated. We load each lane's operand registers one edge ahead, so the
// path into the data SRAM write pins starts right at the lanes.
`include "txs_lanes.svh"

module txs_bank_decoder #(
  parameter int LANES = `TXS_DECODER_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic         fill_plane,
  input  logic [127:0] fill_data,
  input  logic         qsel,
  output logic         luma_store,
  output logic         chroma_store,
  output logic [127:0] luma_word,
  output logic [255:0] chroma_word,
  output logic [127:0] luma_bypass,
  output logic [255:0] chroma_bypass
);

  localparam int BLOCK_STEPS = 8 / LANES;
  localparam int PAIR_STEPS = 16 / LANES;
  localparam int STEP_WIDTH = (LANES == 2) ? 3 : (LANES == 4) ? 2 : 1;

  // Terms of a block, from the top: full bit, DC or flat value, z13 down to z1
  localparam int TERMS_WIDTH = 138;
  localparam int FULL_BIT = 137;
  localparam int VALUE_LOW = 129;

  // Field and term positions of coefficient zk, k = 1 to 13
  function automatic int field_width(int k);
    return (k <= 3) ? 5 : (k <= 9) ? 4 : 3;
  endfunction

  function automatic int field_low(int k);
    return (k <= 3) ? 51 - 5 * k : (k <= 9) ? 48 - 4 * k : 39 - 3 * k;
  endfunction

  function automatic int term_low(int k);
    return (k <= 3) ? 11 * (k - 1) : (k <= 9) ? 10 * k - 7 : 9 * k + 3;
  endfunction

  // Zigzag index k of frequency position 4r + c (14 for the zero positions)
  function automatic int zigzag(int position);
    case (position)
      0: return 0;
      1: return 1;
      2: return 5;
      3: return 6;
      4: return 2;
      5: return 4;
      6: return 7;
      7: return 12;
      8: return 3;
      9: return 8;
      10: return 11;
      11: return 13;
      12: return 9;
      13: return 10;
      default: return 14;
    endcase
  endfunction

  // Clamp of a column result shifted right by six (it already carries the +32)
  function automatic logic [7:0] clamp_sample(input logic signed [13:0] value);
    return value[13] ? 8'd0 : (|value[12:8]) ? 8'hff : value[7:0];
  endfunction

  logic [TERMS_WIDTH-1:0]  fill_terms [2];
  logic                    luma_load;
  logic                    chroma_load;
  logic                    luma_beat_clk;
  logic                    chroma_beat_clk;
  logic [TERMS_WIDTH-1:0]  luma_terms;
  logic [TERMS_WIDTH-1:0]  cb_terms;
  logic [TERMS_WIDTH-1:0]  cr_terms;
  logic                    luma_full;
  logic                    chroma_full;
  logic                    chroma_first;
  logic                    luma_full_next;
  logic                    chroma_full_next;
  logic                    chroma_first_next;
  logic                    serve_luma;
  logic                    serve_chroma;
  logic                    serve_chroma_next;
  logic                    luma_flat;
  logic                    pair_flat;
  logic [STEP_WIDTH-1:0]   step;
  logic [STEP_WIDTH-1:0]   step_next;
  logic [STEP_WIDTH-1:0]   last_step;
  logic                    busy;
  logic                    busy_next;
  logic                    done;
  logic                    cr_phase;
  logic                    cr_phase_next;
  logic                    column_pass;
  logic                    operand_clk;
  logic [TERMS_WIDTH-1:0]  next_terms;
  logic signed [15:0]      coefficient [16];
  logic [127:0]            block_word;
  logic                    luma_bypass_clk;
  logic                    chroma_bypass_clk;

  // Dequantize both halves of the beat
  // This is done on the fill path to keep the multiply off the decode path.
  for (genvar half = 0; half < 2; half++) begin : g_dequant
    logic [63:0] block;
    logic        full;
    logic [1:0]  odd;
    logic [2:0]  shift;
    logic [2:0]  total_shift;

    assign block = fill_data[64*half +: 64];
    assign full = block[63];

    // Step for qp as {1, 3, 5, 7} << shift
    always_comb begin
      case (block[62:59])
        4'd0: {odd, shift} = {2'd0, 3'd0};
        4'd1: {odd, shift} = {2'd0, 3'd1};
        4'd2: {odd, shift} = {2'd1, 3'd0};
        4'd3: {odd, shift} = {2'd0, 3'd2};
        4'd4: {odd, shift} = {2'd2, 3'd0};
        4'd5: {odd, shift} = {2'd1, 3'd1};
        4'd6: {odd, shift} = {2'd3, 3'd0};
        4'd7: {odd, shift} = {2'd0, 3'd3};
        4'd8: {odd, shift} = {2'd2, 3'd1};
        4'd9: {odd, shift} = {2'd1, 3'd2};
        4'd10: {odd, shift} = {2'd3, 3'd1};
        4'd11: {odd, shift} = {2'd0, 3'd4};
        4'd12: {odd, shift} = {2'd2, 3'd2};
        4'd13: {odd, shift} = {2'd1, 3'd3};
        4'd14: {odd, shift} = {2'd3, 3'd2};
        default: {odd, shift} = {2'd0, 3'd5};
      endcase
    end

    assign total_shift = shift + {2'b00, qsel};
    assign fill_terms[half][FULL_BIT] = full;
    assign fill_terms[half][VALUE_LOW +: 8] = full ? block[58:51] : block[7:0];

    for (genvar k = 1; k <= 13; k++) begin : g_term
      localparam int WIDTH = field_width(k);

      logic signed [WIDTH-1:0] z;
      logic signed [WIDTH+2:0] multiple [4];
      logic signed [WIDTH+5:0] term;

      assign z = block[field_low(k) +: WIDTH] & {WIDTH{full}};
      assign multiple[0] = (WIDTH+3)'(z);
      assign multiple[1] = (WIDTH+3)'(z) + ((WIDTH+3)'(z) <<< 1);
      assign multiple[2] = (WIDTH+3)'(z) + ((WIDTH+3)'(z) <<< 2);
      assign multiple[3] = ((WIDTH+3)'(z) <<< 3) - (WIDTH+3)'(z);

      // The product never needs more than WIDTH + 6 bits, so the shift
      // drops only copies of the sign.
      assign term = (WIDTH+6)'(multiple[odd]) <<< total_shift;
      assign fill_terms[half][term_low(k) +: WIDTH + 6] = term;
    end
  end

  // Terms registers
  assign luma_load = fill_valid & !fill_plane;
  assign chroma_load = fill_valid & fill_plane;

  txs_clock_gate u_luma_beat_gate (
    .clk         (clk),
    .enable      (luma_load),
    .test_enable (scan_en),
    .gated_clk   (luma_beat_clk)
  );

  txs_clock_gate u_chroma_beat_gate (
    .clk         (clk),
    .enable      (chroma_load),
    .test_enable (scan_en),
    .gated_clk   (chroma_beat_clk)
  );

  always_ff @(posedge luma_beat_clk) begin
    luma_terms <= fill_terms[0];
  end

  always_ff @(posedge chroma_beat_clk) begin
    cb_terms <= fill_terms[0];
    cr_terms <= fill_terms[1];
  end

  // Job order and step count
  assign serve_chroma = chroma_full & (!luma_full | chroma_first);
  assign serve_luma = luma_full & !serve_chroma;
  assign luma_flat = !luma_terms[FULL_BIT];
  assign pair_flat = !cb_terms[FULL_BIT] & !cr_terms[FULL_BIT];
  assign busy = luma_full | chroma_full;

  always_comb begin
    if (serve_chroma) begin
      last_step = pair_flat ? '0 : STEP_WIDTH'(PAIR_STEPS - 1);
    end else begin
      last_step = luma_flat ? '0 : STEP_WIDTH'(BLOCK_STEPS - 1);
    end
  end

  assign done = busy & (step == last_step);
  assign luma_store = serve_luma & done;
  assign chroma_store = serve_chroma & done;

  always_comb begin
    if (luma_load) begin
      luma_full_next = 1'b1;
    end else if (luma_store) begin
      luma_full_next = 1'b0;
    end else begin
      luma_full_next = luma_full;
    end

    if (chroma_load) begin
      chroma_full_next = 1'b1;
    end else if (chroma_store) begin
      chroma_full_next = 1'b0;
    end else begin
      chroma_full_next = chroma_full;
    end

    if (done) begin
      step_next = '0;
    end else if (busy) begin
      step_next = step + STEP_WIDTH'(1);
    end else begin
      step_next = step;
    end
  end

  assign chroma_first_next = fill_valid ? !fill_plane : chroma_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_full <= 1'b0;
      chroma_full <= 1'b0;
      chroma_first <= 1'b0;
      step <= '0;
    end else begin
      luma_full <= luma_full_next;
      chroma_full <= chroma_full_next;
      chroma_first <= chroma_first_next;
      step <= step_next;
    end
  end

  // Current and next step
  assign cr_phase = step[STEP_WIDTH-1];
  assign busy_next = luma_full_next | chroma_full_next;
  assign serve_chroma_next = chroma_full_next & (!luma_full_next | chroma_first_next);
  assign cr_phase_next = step_next[STEP_WIDTH-1];

  // Terms of the next step's block
  // A beat that loads at this edge is taken straight from the fill. The Cr
  // phase never starts at that edge.
  always_comb begin
    if (serve_chroma_next && cr_phase_next) begin
      next_terms = cr_terms;
    end else if (serve_chroma_next) begin
      next_terms = chroma_load ? fill_terms[0] : cb_terms;
    end else begin
      next_terms = luma_load ? fill_terms[0] : luma_terms;
    end
  end

  // Unpack the next step's block into W[r][c] at index 4r + c
  // The rounding constant of the last step (+32) is added to W[0][0]. It
  // reaches every row result of row 0 and from there every column result
  // unshifted, so the clamp only drops six bits.
  for (genvar position = 0; position < 16; position++) begin : g_unpack
    localparam int K = zigzag(position);

    if (K == 0) begin : g_dc
      assign coefficient[position] = {2'b00, next_terms[VALUE_LOW +: 8], 6'b100000};
    end else if (K <= 13) begin : g_ac
      assign coefficient[position] = 16'(signed'(next_terms[term_low(K) +: field_width(K) + 6]));
    end else begin : g_zero
      assign coefficient[position] = '0;
    end
  end

  // Operand registers and transform
  txs_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (busy_next),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  if (LANES < 8) begin : g_shared
    logic               group;
    logic               group_next;
    logic               column_pass_next;
    logic signed [17:0] operand [LANES][4];
    logic signed [17:0] operand_next [LANES][4];
    logic signed [19:0] lane_out [LANES][4];
    logic signed [17:0] row_result [4][4];
    logic [127:0]       current_bypass;

    assign group = (LANES == 2) ? step[0] : 1'b0;
    assign group_next = (LANES == 2) ? step_next[0] : 1'b0;
    assign column_pass = step[STEP_WIDTH-2];
    assign column_pass_next = step_next[STEP_WIDTH-2];

    // Row results H[r][c]
    // With two lanes, rows 0 and 1 wait for both column steps and rows 2 and
    // 3 only for the second one. The first column step takes rows 2 and 3
    // straight from the lanes.
    if (LANES == 4) begin : g_direct
      for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
          assign row_result[row][column] = lane_out[row][column][17:0];
        end
      end
    end else begin : g_partial
      logic               partial_clk;
      logic signed [17:0] first_rows [2][4];
      logic signed [17:0] last_rows [2][2];

      txs_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (busy & !column_pass),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
      );

      always_ff @(posedge partial_clk) begin
        for (int row = 0; row < 2; row++) begin
          if (!group) begin
            for (int column = 0; column < 4; column++) begin
              first_rows[row][column] <= lane_out[row][column][17:0];
            end
          end else begin
            for (int column = 0; column < 2; column++) begin
              last_rows[row][column] <= lane_out[row][column + 2][17:0];
            end
          end
        end
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
          if (row < 2) begin : g_first
            assign row_result[row][column] = first_rows[row][column];
          end else if (column < 2) begin : g_lane
            assign row_result[row][column] = lane_out[row - 2][column][17:0];
          end else begin : g_last
            assign row_result[row][column] = last_rows[row - 2][column - 2];
          end
        end
      end
    end

    // Operands of the next step
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [1:0] line;

      assign line = 2'(lane + LANES * int'(group_next));

      for (genvar k = 0; k < 4; k++) begin : g_input
        assign operand_next[lane][k] = column_pass_next ? row_result[k][line] : 18'(coefficient[4 * line + k]);
      end

      txs_bank_lane #(
        .WIDTH (18)
      ) u_lane (
        .a  (operand[lane][0]),
        .b  (operand[lane][1]),
        .c  (operand[lane][2]),
        .d  (operand[lane][3]),
        .y0 (lane_out[lane][0]),
        .y1 (lane_out[lane][1]),
        .y2 (lane_out[lane][2]),
        .y3 (lane_out[lane][3])
      );
    end

    always_ff @(posedge operand_clk) begin
      operand <= operand_next;
    end

    // Column results over the columns already in the bypass register
    always_comb begin
      if (!serve_chroma) begin
        current_bypass = luma_bypass;
      end else if (cr_phase) begin
        current_bypass = chroma_bypass[255:128];
      end else begin
        current_bypass = chroma_bypass[127:0];
      end
    end

    always_comb begin
      block_word = current_bypass;
      for (int column = 0; column < 4; column++) begin
        if (column / LANES == int'(group)) begin
          for (int k = 0; k < 4; k++) begin
            block_word[8 * (4 * k + column) +: 8] = clamp_sample(lane_out[column % LANES][k][19:6]);
          end
        end
      end
    end
  end else begin : g_chained
    logic signed [15:0] operand [16];
    logic signed [17:0] row_result [16];

    assign column_pass = 1'b1;

    always_ff @(posedge operand_clk) begin
      operand <= coefficient;
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      txs_bank_lane #(
        .WIDTH (16)
      ) u_lane (
        .a  (operand[4 * row]),
        .b  (operand[4 * row + 1]),
        .c  (operand[4 * row + 2]),
        .d  (operand[4 * row + 3]),
        .y0 (row_result[4 * row]),
        .y1 (row_result[4 * row + 1]),
        .y2 (row_result[4 * row + 2]),
        .y3 (row_result[4 * row + 3])
      );
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
      logic signed [19:0] column_out [4];

      txs_bank_lane #(
        .WIDTH (18)
      ) u_lane (
        .a  (row_result[column]),
        .b  (row_result[4 + column]),
        .c  (row_result[8 + column]),
        .d  (row_result[12 + column]),
        .y0 (column_out[0]),
        .y1 (column_out[1]),
        .y2 (column_out[2]),
        .y3 (column_out[3])
      );

      for (genvar k = 0; k < 4; k++) begin : g_sample
        assign block_word[8 * (4 * k + column) +: 8] = clamp_sample(column_out[k][19:6]);
      end
    end
  end

  // Decoded words and bypass registers
  assign luma_word = luma_flat ? {16{luma_terms[VALUE_LOW +: 8]}} : block_word;

  always_comb begin
    if (pair_flat) begin
      chroma_word = {{16{cr_terms[VALUE_LOW +: 8]}}, {16{cb_terms[VALUE_LOW +: 8]}}};
    end else if (cr_phase) begin
      chroma_word = {block_word, chroma_bypass[127:0]};
    end else begin
      chroma_word = {chroma_bypass[255:128], block_word};
    end
  end

  txs_clock_gate u_luma_bypass_gate (
    .clk         (clk),
    .enable      (serve_luma & (column_pass | luma_flat)),
    .test_enable (scan_en),
    .gated_clk   (luma_bypass_clk)
  );

  txs_clock_gate u_chroma_bypass_gate (
    .clk         (clk),
    .enable      (serve_chroma & (column_pass | pair_flat)),
    .test_enable (scan_en),
    .gated_clk   (chroma_bypass_clk)
  );

  always_ff @(posedge luma_bypass_clk) begin
    luma_bypass <= luma_word;
  end

  always_ff @(posedge chroma_bypass_clk) begin
    chroma_bypass <= chroma_word;
  end

endmodule
