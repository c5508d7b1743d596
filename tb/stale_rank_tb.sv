// Stale way against an invalid way, on one bank with the late change
`timescale 1ns/1ps

module stale_rank_tb;

  localparam logic [6:0]  LUMA_SET = 7'h2a;
  localparam logic [29:0] LUMA_TAG = 30'h0123_4567;
  localparam logic [4:0]  CHROMA_SET = 5'h11;
  localparam logic [20:0] CHROMA_TAG = 21'h0a_5551;
  localparam int          TIMEOUT = 400;

  // Flat fill values: first fill under select 0, second under select 1
  localparam logic [7:0] LUMA_OLD = 8'h3c;
  localparam logic [7:0] LUMA_NEW = 8'hc5;
  localparam logic [7:0] CB_OLD = 8'h51;
  localparam logic [7:0] CB_NEW = 8'hae;
  localparam logic [7:0] CR_OLD = 8'h62;
  localparam logic [7:0] CR_NEW = 8'h9d;

  logic   clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle++;

  // Bank

  logic         rst_n = 1'b0;
  logic         lkp_luma_valid = 1'b0;
  logic         lkp_chroma_valid = 1'b0;
  logic         lkp_qsel = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_plane = 1'b0;
  logic [127:0] fill_data = '0;
  logic [3:0]   scan_out;
  logic         miss_hold;
  logic         miss_luma;
  logic         miss_chroma;
  logic         miss_sweep;
  logic [36:0]  fill_luma_addr;
  logic [25:0]  fill_chroma_addr;
  logic [31:0]  tex_luma;
  logic [63:0]  tex_chroma;

  txs_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .hold_miss          ({3'b000, miss_hold}),
    .hold_stall         (1'b0),
    .lkp_luma_valid     (lkp_luma_valid),
    .lkp_luma_addr      ({LUMA_TAG, LUMA_SET}),
    .lkp_luma_pos_en    (4'hf),
    .lkp_luma_pos_idx   (16'h9630),
    .lkp_chroma_valid   (lkp_chroma_valid),
    .lkp_chroma_addr    ({CHROMA_TAG, CHROMA_SET}),
    .lkp_chroma_pos_en  (4'hf),
    .lkp_chroma_pos_idx (16'hfa50),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (1'b0),
    .fill_valid         (fill_valid),
    .fill_plane         (fill_plane),
    .fill_data          (fill_data),
    .miss_hold          (miss_hold),
    .miss_luma          (miss_luma),
    .miss_chroma        (miss_chroma),
    .miss_sweep         (miss_sweep),
    .fill_luma_addr     (fill_luma_addr),
    .fill_chroma_addr   (fill_chroma_addr),
    .tex_luma           (tex_luma),
    .tex_chroma         (tex_chroma)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // Tag and data SRAM pins of both planes
  // Plane 0 is luma and plane 1 chroma. A way is {valid, select, tag}.

  logic        tag_we [2];
  logic [6:0]  tag_addr [2];
  logic [31:0] tag_way [2][2];
  logic [31:0] read_way [2][2];
  logic [31:0] wanted_way [2];
  logic        data_ce [2];
  logic        data_we [2];
  logic [7:0]  data_addr [2];
  logic [6:0]  set [2];

  assign set[0] = LUMA_SET;
  assign set[1] = 7'(CHROMA_SET);

  assign tag_we[0] = u_bank.u_luma_tag.we && !miss_sweep;
  assign tag_we[1] = u_bank.u_chroma_tag.we && !miss_sweep;
  assign tag_addr[0] = u_bank.u_luma_tag.addr;
  assign tag_addr[1] = 7'(u_bank.u_chroma_tag.addr);
  assign tag_way[0][0] = u_bank.u_luma_tag.wdata[31:0];
  assign tag_way[0][1] = u_bank.u_luma_tag.wdata[63:32];
  assign tag_way[1][0] = 32'({u_bank.u_chroma_tag.wdata[22:21], 9'd0, u_bank.u_chroma_tag.wdata[20:0]});
  assign tag_way[1][1] = 32'({u_bank.u_chroma_tag.wdata[45:44], 9'd0, u_bank.u_chroma_tag.wdata[43:23]});
  assign read_way[0][0] = u_bank.luma_tag_rdata[31:0];
  assign read_way[0][1] = u_bank.luma_tag_rdata[63:32];
  assign read_way[1][0] = 32'({u_bank.chroma_tag_rdata[22:21], 9'd0, u_bank.chroma_tag_rdata[20:0]});
  assign read_way[1][1] = 32'({u_bank.chroma_tag_rdata[45:44], 9'd0, u_bank.chroma_tag_rdata[43:23]});
  assign wanted_way[0] = {2'b11, LUMA_TAG};
  assign wanted_way[1] = {2'b11, 9'd0, CHROMA_TAG};

  assign data_ce[0] = u_bank.u_luma_data.ce;
  assign data_ce[1] = u_bank.u_chroma_data.ce;
  assign data_we[0] = u_bank.u_luma_data.we;
  assign data_we[1] = u_bank.u_chroma_data.we;
  assign data_addr[0] = u_bank.u_luma_data.addr;
  assign data_addr[1] = 8'(u_bank.u_chroma_data.addr);

  // Watch of the allocation under the stale match
  // Armed before the stale lookup. The plane's next tag write is its
  // allocation, and its first data SRAM write after the store is the new
  // block, whenever the registered write makes it.
  bit watching = 1'b0;
  bit stale_seen [2] = '{1'b0, 1'b0};
  bit tag_written [2] = '{1'b0, 1'b0};
  bit stored [2] = '{1'b0, 1'b0};
  bit data_written [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    if (watching) begin
      for (int plane = 0; plane < 2; plane++) begin
        string name;
        name = plane == 0 ? "luma" : "chroma";

        // The compare sees way 0 stale and way 1 invalid
        if (!stale_seen[plane] && (plane == 0 ? u_bank.u_luma.tag_valid : u_bank.u_chroma.tag_valid)
            && !miss_hold && !(plane == 0 ? u_bank.u_luma.hit : u_bank.u_chroma.hit)) begin
          stale_seen[plane] = 1'b1;
          if (read_way[plane][0] !== {2'b10, wanted_way[plane][29:0]} || read_way[plane][1][31] !== 1'b0) begin
            fail($sformatf("%s compare: ways %h and %h, not way 0 stale and way 1 invalid", name,
                           read_way[plane][0], read_way[plane][1]));
          end
          $display("%s compare: way 0 %h stale, way 1 %h invalid", name, read_way[plane][0], read_way[plane][1]);
        end

        if (stale_seen[plane] && !tag_written[plane] && tag_we[plane]) begin
          tag_written[plane] = 1'b1;
          $display("%s allocation: set %h, way 0 %h, way 1 %h", name, tag_addr[plane],
                   tag_way[plane][0], tag_way[plane][1]);
          if (tag_addr[plane] !== set[plane]) begin
            fail($sformatf("%s allocation wrote set %h", name, tag_addr[plane]));
          end
          if (tag_way[plane][0] !== wanted_way[plane] || tag_way[plane][1][31] !== 1'b0) begin
            fail($sformatf("%s allocation did not replace the stale way 0 and keep way 1 invalid", name));
          end
        end

        if (plane == 0 ? u_bank.luma_store : u_bank.chroma_store) begin
          stored[plane] = tag_written[plane];
        end
        if (stored[plane] && !data_written[plane] && data_ce[plane] && data_we[plane]) begin
          data_written[plane] = 1'b1;
          $display("%s data SRAM written at %h", name, data_addr[plane]);
          if (data_addr[plane] !== {set[plane], 1'b0}) begin
            fail($sformatf("%s block written at %h, not at the stale way %h", name, data_addr[plane], {set[plane], 1'b0}));
          end
        end
      end
    end
  end

  // Stimulus
  // Inputs change after the falling edge, and nothing else holds the bank.

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lookup(logic select);
    lkp_qsel = select;
    lkp_luma_valid = 1'b1;
    lkp_chroma_valid = 1'b1;
    @(negedge clk);
    lkp_luma_valid = 1'b0;
    lkp_chroma_valid = 1'b0;
    lkp_qsel = 1'b0;
  endtask

  function automatic logic [63:0] flat_block(logic [7:0] value);
    return {1'b0, 55'd0, value};
  endfunction

  // One flat beat for each plane that missed, luma first, then the wait
  // for the hold to fall
  task automatic fill(logic [7:0] luma, logic [7:0] cb, logic [7:0] cr);
    int left;
    wait_edges(4);
    if (miss_luma) begin
      fill_valid = 1'b1;
      fill_plane = 1'b0;
      fill_data = {64'd0, flat_block(luma)};
      @(negedge clk);
    end
    if (miss_chroma) begin
      fill_valid = 1'b1;
      fill_plane = 1'b1;
      fill_data = {flat_block(cr), flat_block(cb)};
      @(negedge clk);
    end
    fill_valid = 1'b0;
    fill_data = '0;
    left = TIMEOUT;
    while (miss_hold && left > 0) begin
      @(negedge clk);
      left--;
    end
    if (miss_hold) fail("miss_hold stays high after the fill");
  endtask

  // Misses expected or not at the compare, texels two edges later
  task automatic expect_lookup(string step, logic select, bit misses, logic [7:0] luma, logic [7:0] cb, logic [7:0] cr);
    lookup(select);
    @(negedge clk);
    if (miss_luma !== misses || miss_chroma !== misses) begin
      fail($sformatf("%s: miss_luma %b, miss_chroma %b, expected %b", step, miss_luma, miss_chroma, misses));
    end
    if (!misses) begin
      @(negedge clk);
      if (tex_luma !== {4{luma}}) fail($sformatf("%s: tex_luma %h, expected %h", step, tex_luma, {4{luma}}));
      if (tex_chroma !== {4{cr, cb}}) fail($sformatf("%s: tex_chroma %h, expected %h", step, tex_chroma, {4{cr, cb}}));
    end
    $display("%s: luma %s, chroma %s", step, miss_luma === 1'b1 ? "miss" : "hit", miss_chroma === 1'b1 ? "miss" : "hit");
  endtask

  initial begin
    int left;

    $display("stale rank: %0d decoder lanes, registered write %0d", u_bank.DECODER_LANES, u_bank.REGISTERED_WRITE);

    wait_edges(8);
    rst_n = 1'b1;
    left = TIMEOUT;
    while (miss_sweep && left > 0) begin
      @(negedge clk);
      left--;
    end
    if (miss_sweep) fail("sweep does not end");

    // Fill of both planes into way 0 under select 0
    expect_lookup("select 0, first lookup", 1'b0, 1'b1, 8'h00, 8'h00, 8'h00);
    fill(LUMA_OLD, CB_OLD, CR_OLD);
    expect_lookup("select 0, hit", 1'b0, 1'b0, LUMA_OLD, CB_OLD, CR_OLD);

    // The same blocks under select 1, way 0 stale and way 1 invalid
    watching = 1'b1;
    expect_lookup("select 1, stale miss", 1'b1, 1'b1, 8'h00, 8'h00, 8'h00);
    fill(LUMA_NEW, CB_NEW, CR_NEW);
    expect_lookup("select 1, hit", 1'b1, 1'b0, LUMA_NEW, CB_NEW, CR_NEW);

    // Select 0 misses again, since way 0 now holds select 1. With eight
    // lanes its first held edge writes the word still pending.
    expect_lookup("select 0, miss again", 1'b0, 1'b1, 8'h00, 8'h00, 8'h00);
    fill(LUMA_OLD, CB_OLD, CR_OLD);
    wait_edges(4);

    for (int plane = 0; plane < 2; plane++) begin
      if (!stale_seen[plane]) fail($sformatf("plane %0d: no compare under the stale match", plane));
      if (!tag_written[plane]) fail($sformatf("plane %0d: no allocation after the stale match", plane));
      if (!data_written[plane]) fail($sformatf("plane %0d: the block stored after the stale match was never written", plane));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
