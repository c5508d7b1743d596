// Footprint of one plane and its steering into the four banks' lookup registers.
// Edge 1 registers the wrapped or clamped coordinates, sorted by the parity of
// their block (bit 2), so that bank {by[0], bx[0]} always takes tile row ty[by[0]]
// and tile column tx[bx[0]]. Edge 2 forms the four tile indices base + ty * pitch + tx,
// one for each bank, and the position enables and texel indices of the footprint.
// The product is taken two bits of ty at a time from 0, 1, 2 or 3 times the pitch,
// with 3 * pitch formed at edge 1, so that each index is a single tree of adders.
module txs_top_plane #(
  parameter int COORD_BITS = 16,
  parameter int PITCH_BITS = 14,
  parameter int TILE_BITS  = 37
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic                         stage1_clk,
  input  logic                         stage2_clk,
  input  logic [COORD_BITS+7:0]        u,
  input  logic [COORD_BITS+7:0]        v,
  input  logic [11:0]                  width16_m1,
  input  logic [11:0]                  height16_m1,
  input  logic                         wrap_u,
  input  logic                         wrap_v,
  input  logic [TILE_BITS-1:0]         base,
  input  logic [PITCH_BITS-1:0]        pitch,
  input  logic                         sample_valid,
  output logic [7:0]                   weight_x,
  output logic [7:0]                   weight_y,
  output logic [3:0]                   lkp_valid,
  output logic [3:0][TILE_BITS-1:0]    lkp_addr,
  output logic [3:0][3:0]              lkp_pos_en,
  output logic [15:0]                  lkp_pos_idx
);

  localparam int TILE_COORD_BITS = COORD_BITS - 3;
  localparam int DIGITS = (TILE_COORD_BITS + 1) / 2;
  localparam int MULTIPLE_BITS = PITCH_BITS + 2;

  logic [COORD_BITS-1:0] x0;
  logic [COORD_BITS-1:0] x1;
  logic [COORD_BITS-1:0] y0;
  logic [COORD_BITS-1:0] y1;

  logic [1:0][TILE_COORD_BITS-1:0] tile_x;
  logic [1:0][TILE_COORD_BITS-1:0] tile_y;
  logic [1:0][2:0]                 low_x;
  logic [1:0][2:0]                 low_y;
  logic [TILE_BITS-1:0]            base_q;
  logic [PITCH_BITS-1:0]           pitch_q;
  logic [MULTIPLE_BITS-1:0]        pitch_triple_q;

  logic [3:0][MULTIPLE_BITS-1:0]   multiples;
  logic [1:0][2*DIGITS-1:0]        row_digits;
  logic [3:0][TILE_BITS-1:0]       tile;

  logic [3:0][3:0] pos_en;

  // Wrap and clamp
  txs_top_axis #(
    .COORD_BITS (COORD_BITS)
  ) u_axis_x (
    .coordinate (u),
    .size16_m1  (width16_m1),
    .wrap       (wrap_u),
    .texel0     (x0),
    .texel1     (x1),
    .weight     (weight_x)
  );

  txs_top_axis #(
    .COORD_BITS (COORD_BITS)
  ) u_axis_y (
    .coordinate (v),
    .size16_m1  (height16_m1),
    .wrap       (wrap_v),
    .texel0     (y0),
    .texel1     (y1),
    .weight     (weight_y)
  );

  // Edge 1: tile coordinates by block parity
  always_ff @(posedge stage1_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      tile_x[parity] <= (x0[2] == parity[0]) ? x0[COORD_BITS-1:3] : x1[COORD_BITS-1:3];
      tile_y[parity] <= (y0[2] == parity[0]) ? y0[COORD_BITS-1:3] : y1[COORD_BITS-1:3];
    end

    low_x[0] <= x0[2:0];
    low_x[1] <= x1[2:0];
    low_y[0] <= y0[2:0];
    low_y[1] <= y1[2:0];

    base_q <= base;
    pitch_q <= pitch;
    pitch_triple_q <= MULTIPLE_BITS'(pitch) + MULTIPLE_BITS'({pitch, 1'b0});
  end

  // Tile indices, two bits of ty at a time
  assign multiples = {pitch_triple_q, MULTIPLE_BITS'({pitch_q, 1'b0}), MULTIPLE_BITS'(pitch_q), MULTIPLE_BITS'(0)};

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      row_digits[parity] = (2*DIGITS)'(tile_y[parity]);
    end

    for (int bank = 0; bank < 4; bank++) begin
      tile[bank] = base_q + TILE_BITS'(tile_x[bank % 2]);
      for (int i = 0; i < DIGITS; i++) begin
        tile[bank] = tile[bank] + (TILE_BITS'(multiples[row_digits[bank / 2][2*i +: 2]]) << (2 * i));
      end
    end
  end

  // Positions served by each bank: p = 2 * row + column
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int p = 0; p < 4; p++) begin
        pos_en[bank][p] = (low_y[p / 2][2] == bank[1]) && (low_x[p % 2][2] == bank[0]);
      end
    end
  end

  // Edge 2: lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= '0;
    end else if (advance) begin
      for (int bank = 0; bank < 4; bank++) begin
        lkp_valid[bank] <= sample_valid && (pos_en[bank] != 4'b0000);
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    lkp_addr <= tile;
    lkp_pos_en <= pos_en;

    for (int p = 0; p < 4; p++) begin
      lkp_pos_idx[4*p +: 4] <= {low_y[p / 2][1:0], low_x[p % 2][1:0]};
    end
  end

endmodule
