// Simulation model of the kit's stronger clock gate, which the clock tree step
// puts in place of ICGx1, for the project's own netlist runs:
// the enable latch is open while CLK is low.
module ICGx5_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
