// One plane of a bank (luma or chroma). It keeps the plane's part of the tag
// and data stages, compares the tag word, allocates a way on a miss by
// reading, merging and writing the tag word, and drives the address and
// enables of the plane's tag and data SRAMs. The SRAMs stay in the bank.
module txs_bank_plane #(
  parameter int SET_WIDTH = 7,
  parameter int TAG_WIDTH = 30
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           tag_clk,
  input  logic                           data_clk,
  input  logic                           advance,
  input  logic                           lookup_valid,
  input  logic [TAG_WIDTH+SET_WIDTH-1:0] lookup_addr,
  input  logic                           sweep_write,
  input  logic [SET_WIDTH-1:0]           sweep_set,
  input  logic                           sweep_start,
  input  logic                           alloc_read,
  input  logic                           alloc_write,
  input  logic                           store,
  input  logic [2*TAG_WIDTH+3:0]         tag_rdata,
  output logic                           tag_ce,
  output logic                           tag_we,
  output logic [SET_WIDTH-1:0]           tag_addr,
  output logic [2*TAG_WIDTH+3:0]         tag_wdata,
  output logic                           data_ce,
  output logic                           data_we,
  output logic [SET_WIDTH:0]             data_addr,
  output logic                           miss_now,
  output logic                           data_valid,
  output logic                           data_hit,
  output logic [TAG_WIDTH+SET_WIDTH-1:0] data_lookup_addr
);

  localparam int ADDR_WIDTH = TAG_WIDTH + SET_WIDTH;
  localparam int WAY_WIDTH = TAG_WIDTH + 2;
  localparam int SETS = 1 << SET_WIDTH;

  logic                   tag_valid;
  logic [ADDR_WIDTH-1:0]  tag_lookup_addr;
  logic [SET_WIDTH-1:0]   tag_set;
  logic                   hit;
  logic                   way;
  logic                   data_address_clk;
  logic                   data_way;
  logic [SET_WIDTH-1:0]   data_set;
  logic                   allocating;
  logic                   victim_next;
  logic                   victim;
  logic                   held_way;
  logic [WAY_WIDTH-1:0]   new_way;
  logic [2*WAY_WIDTH-1:0] merged_word;
  logic                   touch;
  logic                   nru_write;
  logic                   nru_clk;
  logic [SETS-1:0]        nru;

  // Tag stage
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= lookup_valid;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_lookup_addr <= lookup_addr;
  end

  assign tag_set = tag_lookup_addr[SET_WIDTH-1:0];

  // Compare
  txs_bank_tag_compare #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_compare (
    .word (tag_rdata),
    .tag  (tag_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]),
    .hit  (hit),
    .way  (way)
  );

  assign miss_now = tag_valid & !hit;

  // Data stage
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_hit <= 1'b0;
    end else begin
      data_valid <= tag_valid;
      data_hit <= tag_valid & hit;
    end
  end

  // The address and way only load with a valid lookup, so the fill address
  // port never shows an unknown value from an empty lookup slot.
  txs_clock_gate u_data_address_gate (
    .clk         (clk),
    .enable      ((advance & tag_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_address_clk)
  );

  always_ff @(posedge data_address_clk) begin
    if (!rst_n) begin
      data_lookup_addr <= '0;
      data_way <= 1'b0;
    end else begin
      data_lookup_addr <= tag_lookup_addr;
      data_way <= way;
    end
  end

  assign data_set = data_lookup_addr[SET_WIDTH-1:0];
  assign allocating = data_valid & !data_hit;

  // Victim and merged tag word
  assign victim_next = tag_rdata[WAY_WIDTH-1] & (!tag_rdata[2*WAY_WIDTH-1] | nru[data_set]);
  assign new_way = {1'b1, 1'b0, data_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]};

  always_comb begin
    if (victim_next) begin
      merged_word = {new_way, tag_rdata[WAY_WIDTH-1:0]};
    end else begin
      merged_word = {tag_rdata[2*WAY_WIDTH-1:WAY_WIDTH], new_way};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= 1'b0;
    end else if (allocating & alloc_write) begin
      victim <= victim_next;
    end
  end

  // Tag SRAM
  always_comb begin
    if (sweep_write) begin
      tag_addr = sweep_set;
    end else if (advance) begin
      tag_addr = lookup_addr[SET_WIDTH-1:0];
    end else if (allocating & (alloc_read | alloc_write)) begin
      tag_addr = data_set;
    end else begin
      tag_addr = tag_set;
    end
  end

  assign tag_we = sweep_write | (allocating & alloc_write);
  assign tag_ce = tag_we | !advance | lookup_valid;
  assign tag_wdata = sweep_write ? '0 : merged_word;

  // Data SRAM, with the way bit muxed last to keep the compare path short
  assign held_way = store ? victim : data_way;
  assign data_addr[SET_WIDTH:1] = advance ? tag_set : data_set;
  assign data_addr[0] = advance ? way : held_way;
  assign data_we = store;
  assign data_ce = store | !advance | tag_valid;

  // Not-recently-used bits
  // A hit is recorded from the data stage one edge after its compare, which
  // keeps the compare result off this fan-out. Every victim choice comes at
  // least two edges after that compare, and rewriting the same value while
  // the stage is held changes nothing.
  assign touch = data_valid & data_hit;
  assign nru_write = touch | (allocating & alloc_write);

  txs_clock_gate u_nru_gate (
    .clk         (clk),
    .enable      (nru_write | sweep_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nru_clk)
  );

  always_ff @(posedge nru_clk) begin
    if (!rst_n || sweep_start) begin
      nru <= '0;
    end else if (touch) begin
      nru[data_set] <= !data_way;
    end else begin
      nru[data_set] <= !victim_next;
    end
  end

endmodule
