// Tag compare of one plane: both ways of the tag word against the lookup
module txs_bank_tag_compare #(
  parameter int TAG_WIDTH = 30
) (
  // The spare bit of each way is not read yet, the later qsel change adds it here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*TAG_WIDTH+3:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0]   tag,
  output logic                   hit,
  output logic                   way
);

  localparam int WAY_WIDTH = TAG_WIDTH + 2;

  logic way0_match;
  logic way1_match;

  assign way0_match = word[WAY_WIDTH-1] & (word[TAG_WIDTH-1:0] == tag);
  assign way1_match = word[2*WAY_WIDTH-1] & (word[WAY_WIDTH+TAG_WIDTH-1:WAY_WIDTH] == tag);

  assign hit = way0_match | way1_match;
  assign way = way1_match;

endmodule
