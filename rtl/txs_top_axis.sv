// One axis of a footprint, with both texel coordinates after wrap or clamp and the weight
module txs_top_axis #(
  parameter int COORD_BITS = 16
) (
  input  logic [COORD_BITS+7:0] coordinate,
  input  logic [11:0]           size16_m1,
  input  logic                  wrap,
  output logic [COORD_BITS-1:0] texel0,
  output logic [COORD_BITS-1:0] texel1,
  output logic [7:0]            weight
);

  // A size unit is 16 luma or 8 chroma texels
  localparam int UNIT_SHIFT = COORD_BITS - 12;

  // Signed coordinates from -1 to 2^COORD_BITS
  localparam int WIDE = COORD_BITS + 2;

  logic [COORD_BITS-1:0]  whole;
  logic                   upper_half;
  logic signed [WIDE-1:0] raw0;
  logic signed [WIDE-1:0] raw1;

  // The plane size is a whole number of units, so the compares and the wrap work
  // on the unit count and never need size16_m1 + 1.
  function automatic logic [COORD_BITS-1:0] fold(
    input logic signed [WIDE-1:0] raw,
    input logic [11:0]            last_unit,
    input logic                   repeat_mode
  );
    logic signed [WIDE-UNIT_SHIFT-1:0] unit;
    logic signed [WIDE-UNIT_SHIFT-1:0] limit;
    logic [COORD_BITS-1:0]             last;
    logic [COORD_BITS-1:0]             folded;

    unit = raw[WIDE-1:UNIT_SHIFT];
    limit = (WIDE-UNIT_SHIFT)'(last_unit);
    last = {last_unit, {UNIT_SHIFT{1'b1}}};

    if (unit < 0) begin
      folded = repeat_mode ? last : '0;
    end else if (unit <= limit) begin
      folded = COORD_BITS'(raw);
    end else if (repeat_mode && (unit >>> 1) <= limit) begin
      folded = {12'(unit) + ~last_unit, raw[UNIT_SHIFT-1:0]};
    end else begin
      folded = last;
    end

    return folded;
  endfunction

  // Texel centres sit at half a texel, so x0 = floor((c - 128) / 256)
  assign whole = coordinate[COORD_BITS+7:8];
  assign upper_half = coordinate[7];

  assign raw0 = WIDE'(whole) - WIDE'(!upper_half);
  assign raw1 = WIDE'(whole) + WIDE'(upper_half);

  assign weight = {!upper_half, coordinate[6:0]};

  assign texel0 = fold(raw0, size16_m1, wrap);
  assign texel1 = fold(raw1, size16_m1, wrap);

endmodule
