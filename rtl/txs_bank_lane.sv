// Four-point inverse transform of one row or column
module txs_bank_lane #(
  parameter int WIDTH = 18
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  input  logic signed [WIDTH-1:0] c,
  input  logic signed [WIDTH-1:0] d,
  output logic signed [WIDTH+1:0] y0,
  output logic signed [WIDTH+1:0] y1,
  output logic signed [WIDTH+1:0] y2,
  output logic signed [WIDTH+1:0] y3
);

  logic signed [WIDTH-1:0] b_half;
  logic signed [WIDTH-1:0] d_half;
  logic signed [WIDTH:0] e;
  logic signed [WIDTH:0] f;
  logic signed [WIDTH:0] g;
  logic signed [WIDTH:0] h;

  assign b_half = b >>> 1;
  assign d_half = d >>> 1;

  assign e = a + c;
  assign f = a - c;
  assign g = b_half - d;
  assign h = b + d_half;

  assign y0 = e + h;
  assign y1 = f + g;
  assign y2 = f - g;
  assign y3 = e - h;

endmodule
