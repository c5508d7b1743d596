// Bilinear filter and colour conversion of the sampler. A sample meets its
// texels from the four banks in the gather stage, is blended across and then
// down in each of the Y, Cb and Cr planes, and is converted to RGB by the
// programmable matrix. The five stages move together on every edge with no
// hold bit set, and the result buffer behind them raises stall_full when full.
module txs_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [3:0]   hold_miss,
  input  logic         hold_stall,
  input  logic [31:0]  tex_luma0,
  input  logic [31:0]  tex_luma1,
  input  logic [31:0]  tex_luma2,
  input  logic [31:0]  tex_luma3,
  input  logic [63:0]  tex_chroma0,
  input  logic [63:0]  tex_chroma1,
  input  logic [63:0]  tex_chroma2,
  input  logic [63:0]  tex_chroma3,
  input  logic         smp_valid,
  input  logic [7:0]   smp_tag,
  input  logic [7:0]   smp_luma_wx,
  input  logic [7:0]   smp_luma_wy,
  input  logic [7:0]   smp_chroma_wx,
  input  logic [7:0]   smp_chroma_wy,
  input  logic [107:0] mat_coef,
  input  logic [23:0]  mat_offset,
  input  logic         res_ready,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         stall_full
);

  // Row blend. t0*(256-w) + t1*w is computed as t0*256 + (t1-t0)*w, so one
  // multiplier does. The sum wraps at 16 bits, which is exact because it
  // never exceeds 65280.
  function automatic logic [15:0] blend_row(
    input logic [7:0] left,
    input logic [7:0] right,
    input logic [7:0] weight
  );
    logic signed [8:0]  step;
    logic signed [15:0] scaled;
    step = signed'({1'b0, right}) - signed'({1'b0, left});
    scaled = signed'({left, 8'h00}) + step * signed'({1'b0, weight});
    return scaled;
  endfunction

  // Column blend and rounding, rewritten the same way. The sum wraps at 24
  // bits, which still holds its largest value.
  function automatic logic [7:0] blend_column(
    input logic [15:0] upper,
    input logic [15:0] lower,
    input logic [7:0]  weight
  );
    logic signed [16:0] step;
    logic signed [23:0] scaled;
    step = signed'({1'b0, lower}) - signed'({1'b0, upper});
    scaled = signed'({upper, 8'h00}) + step * signed'({1'b0, weight}) + 24'sd32768;
    return 8'(scaled >> 16);
  endfunction

  assign scan_out = 4'h0;

  // Global hold
  logic hold;
  logic stage_enable;

  assign hold = |{hold_miss, hold_stall};

  assign stage_enable = !hold || !rst_n;

  // Gather
  logic        gather_clk;
  logic        gather_valid;
  logic [7:0]  gather_tag;
  logic [7:0]  gather_luma_wx;
  logic [7:0]  gather_luma_wy;
  logic [7:0]  gather_chroma_wx;
  logic [7:0]  gather_chroma_wy;
  logic [31:0] gather_luma;
  logic [63:0] gather_chroma;

  txs_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= smp_valid;
    end
  end

  always_ff @(posedge gather_clk) begin
    gather_tag <= smp_tag;
    gather_luma_wx <= smp_luma_wx;
    gather_luma_wy <= smp_luma_wy;
    gather_chroma_wx <= smp_chroma_wx;
    gather_chroma_wy <= smp_chroma_wy;
    gather_luma <= tex_luma0 | tex_luma1 | tex_luma2 | tex_luma3;
    gather_chroma <= tex_chroma0 | tex_chroma1 | tex_chroma2 | tex_chroma3;
  end

  // Texels and weights by plane (Y, Cb, Cr)
  logic [2:0][3:0][7:0] texel;
  logic [2:0][7:0]      weight_x;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      texel[0][p] = gather_luma[8*p +: 8];
      texel[1][p] = gather_chroma[16*p +: 8];
      texel[2][p] = gather_chroma[16*p+8 +: 8];
    end
  end

  assign weight_x[0] = gather_luma_wx;
  assign weight_x[1] = gather_chroma_wx;
  assign weight_x[2] = gather_chroma_wx;

  // Horizontal sums
  logic             horizontal_clk;
  logic             horizontal_valid;
  logic [7:0]       horizontal_tag;
  logic [7:0]       horizontal_luma_wy;
  logic [7:0]       horizontal_chroma_wy;
  logic [2:0][15:0] horizontal_row0;
  logic [2:0][15:0] horizontal_row1;

  txs_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= gather_valid;
    end
  end

  always_ff @(posedge horizontal_clk) begin
    horizontal_tag <= gather_tag;
    horizontal_luma_wy <= gather_luma_wy;
    horizontal_chroma_wy <= gather_chroma_wy;
    for (int k = 0; k < 3; k++) begin
      horizontal_row0[k] <= blend_row(texel[k][0], texel[k][1], weight_x[k]);
      horizontal_row1[k] <= blend_row(texel[k][2], texel[k][3], weight_x[k]);
    end
  end

  // Vertical sums
  logic            vertical_clk;
  logic            vertical_valid;
  logic [7:0]      vertical_tag;
  logic [2:0][7:0] vertical_value;
  logic [2:0][7:0] weight_y;

  assign weight_y[0] = horizontal_luma_wy;
  assign weight_y[1] = horizontal_chroma_wy;
  assign weight_y[2] = horizontal_chroma_wy;

  txs_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= horizontal_valid;
    end
  end

  always_ff @(posedge vertical_clk) begin
    vertical_tag <= horizontal_tag;
    for (int k = 0; k < 3; k++) begin
      vertical_value[k] <= blend_column(horizontal_row0[k], horizontal_row1[k], weight_y[k]);
    end
  end

  // Matrix registers
  // The configuration ports are registered here so that the top's wires
  // never join the multiplier in one cycle. They change only while the
  // pipeline is empty.
  logic [107:0] coef;
  logic [23:0]  offset;

  always_ff @(posedge clk) begin
    coef <= mat_coef;
    offset <= mat_offset;
  end

  // Matrix products
  logic signed [8:0]  difference [3];
  logic               product_clk;
  logic               product_valid;
  logic [7:0]         product_tag;
  logic signed [19:0] product [9];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      difference[c] = signed'({1'b0, vertical_value[c]}) - signed'({1'b0, offset[8*c +: 8]});
    end
  end

  txs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= vertical_valid;
    end
  end

  // 20 bits hold the largest product, -2048 * -255
  always_ff @(posedge product_clk) begin
    product_tag <= vertical_tag;
    for (int i = 0; i < 9; i++) begin
      product[i] <= signed'(coef[12*i +: 12]) * difference[i % 3];
    end
  end

  // Sums, rounding and clamp
  logic signed [21:0] total [3];
  logic [2:0][7:0]    clamped;
  logic               sums_clk;
  logic               sums_valid;
  logic [7:0]         sums_tag;
  logic [2:0][7:0]    sums_rgb;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      total[r] = 22'(product[3*r]) + 22'(product[3*r+1]) + 22'(product[3*r+2]) + 22'sd128;
      if (total[r][21]) begin
        clamped[r] = 8'h00;
      end else if (|total[r][20:16]) begin
        clamped[r] = 8'hff;
      end else begin
        clamped[r] = total[r][15:8];
      end
    end
  end

  txs_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid;
    end
  end

  // Red in the high byte, as in res_data
  always_ff @(posedge sums_clk) begin
    sums_tag <= product_tag;
    sums_rgb[2] <= clamped[0];
    sums_rgb[1] <= clamped[1];
    sums_rgb[0] <= clamped[2];
  end

  // Result buffer
  logic result_write;

  assign result_write = sums_valid && !hold;

  txs_filter_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (result_write),
    .write_data ({sums_tag, sums_rgb}),
    .res_ready  (res_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .full       (stall_full)
  );

endmodule
