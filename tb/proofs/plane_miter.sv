// One bank with a mutated copy of each plane beside the original, fed from the
// original's own port signals. While the copies' outputs agree (tag write data
// wherever the tag SRAM writes), a bank built from the mutated plane runs the
// same trace as this one.
module plane_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [3:1]   hold_other,
  input logic         hold_stall,
  input logic         lkp_luma_request,
  input logic [36:0]  lkp_luma_addr,
  input logic [3:0]   lkp_luma_pos_en,
  input logic [15:0]  lkp_luma_pos_idx,
  input logic         lkp_chroma_request,
  input logic [25:0]  lkp_chroma_addr,
  input logic [3:0]   lkp_chroma_pos_en,
  input logic [15:0]  lkp_chroma_pos_idx,
  input logic         lkp_qsel,
  input logic         lkp_sweep,
  input logic         fill_valid,
  input logic         fill_plane,
  input logic [127:0] fill_data
);

  logic [3:0]   hold_miss;
  logic         lkp_luma_valid;
  logic         lkp_chroma_valid;
  logic [3:0]   scan_out;
  logic         miss_hold;
  logic         miss_luma;
  logic         miss_chroma;
  logic         miss_sweep;
  logic [36:0]  fill_luma_addr;
  logic [25:0]  fill_chroma_addr;
  logic [31:0]  tex_luma;
  logic [63:0]  tex_chroma;

  // The bank's own hold comes back on its hold_miss input, as on the top
  assign hold_miss = {hold_other, miss_hold};

  // Sweep, as shown on the top: no lookup while the bank sweeps its tags
  // The unswept run drops it, to show that the mutant then differs.
`ifdef LOOKUP_IN_SWEEP
  assign lkp_luma_valid = lkp_luma_request;
  assign lkp_chroma_valid = lkp_chroma_request;
`else
  assign lkp_luma_valid = lkp_luma_request && !miss_sweep;
  assign lkp_chroma_valid = lkp_chroma_request && !miss_sweep;
`endif

  txs_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .hold_miss          (hold_miss),
    .hold_stall         (hold_stall),
    .lkp_luma_valid     (lkp_luma_valid),
    .lkp_luma_addr      (lkp_luma_addr),
    .lkp_luma_pos_en    (lkp_luma_pos_en),
    .lkp_luma_pos_idx   (lkp_luma_pos_idx),
    .lkp_chroma_valid   (lkp_chroma_valid),
    .lkp_chroma_addr    (lkp_chroma_addr),
    .lkp_chroma_pos_en  (lkp_chroma_pos_en),
    .lkp_chroma_pos_idx (lkp_chroma_pos_idx),
    .lkp_qsel           (lkp_qsel),
    .lkp_sweep          (lkp_sweep),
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

  // Mutated planes
  logic         luma_tag_ce;
  logic         luma_tag_we;
  logic [6:0]   luma_tag_addr;
  logic [63:0]  luma_tag_wdata;
  logic         luma_data_ce;
  logic         luma_data_we;
  logic [7:0]   luma_data_addr;
  logic         luma_miss_now;
  logic         luma_data_valid;
  logic         luma_data_hit;
  logic [36:0]  luma_data_lookup_addr;

  txs_bank_plane_mutant #(
    .SET_WIDTH (7),
    .TAG_WIDTH (30)
  ) u_luma_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tag_clk          (u_bank.u_luma.tag_clk),
    .data_clk         (u_bank.u_luma.data_clk),
    .advance          (u_bank.u_luma.advance),
    .lookup_valid     (u_bank.u_luma.lookup_valid),
    .lookup_addr      (u_bank.u_luma.lookup_addr),
    .sweep_write      (u_bank.u_luma.sweep_write),
    .sweep_set        (u_bank.u_luma.sweep_set),
    .sweep_start      (u_bank.u_luma.sweep_start),
    .alloc_read       (u_bank.u_luma.alloc_read),
    .alloc_write      (u_bank.u_luma.alloc_write),
    .store            (u_bank.u_luma.store),
    .tag_rdata        (u_bank.u_luma.tag_rdata),
    .tag_ce           (luma_tag_ce),
    .tag_we           (luma_tag_we),
    .tag_addr         (luma_tag_addr),
    .tag_wdata        (luma_tag_wdata),
    .data_ce          (luma_data_ce),
    .data_we          (luma_data_we),
    .data_addr        (luma_data_addr),
    .miss_now         (luma_miss_now),
    .data_valid       (luma_data_valid),
    .data_hit         (luma_data_hit),
    .data_lookup_addr (luma_data_lookup_addr)
  );

  logic         chroma_tag_ce;
  logic         chroma_tag_we;
  logic [4:0]   chroma_tag_addr;
  logic [45:0]  chroma_tag_wdata;
  logic         chroma_data_ce;
  logic         chroma_data_we;
  logic [5:0]   chroma_data_addr;
  logic         chroma_miss_now;
  logic         chroma_data_valid;
  logic         chroma_data_hit;
  logic [25:0]  chroma_data_lookup_addr;

  txs_bank_plane_mutant #(
    .SET_WIDTH (5),
    .TAG_WIDTH (21)
  ) u_chroma_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tag_clk          (u_bank.u_chroma.tag_clk),
    .data_clk         (u_bank.u_chroma.data_clk),
    .advance          (u_bank.u_chroma.advance),
    .lookup_valid     (u_bank.u_chroma.lookup_valid),
    .lookup_addr      (u_bank.u_chroma.lookup_addr),
    .sweep_write      (u_bank.u_chroma.sweep_write),
    .sweep_set        (u_bank.u_chroma.sweep_set),
    .sweep_start      (u_bank.u_chroma.sweep_start),
    .alloc_read       (u_bank.u_chroma.alloc_read),
    .alloc_write      (u_bank.u_chroma.alloc_write),
    .store            (u_bank.u_chroma.store),
    .tag_rdata        (u_bank.u_chroma.tag_rdata),
    .tag_ce           (chroma_tag_ce),
    .tag_we           (chroma_tag_we),
    .tag_addr         (chroma_tag_addr),
    .tag_wdata        (chroma_tag_wdata),
    .data_ce          (chroma_data_ce),
    .data_we          (chroma_data_we),
    .data_addr        (chroma_data_addr),
    .miss_now         (chroma_miss_now),
    .data_valid       (chroma_data_valid),
    .data_hit         (chroma_data_hit),
    .data_lookup_addr (chroma_data_lookup_addr)
  );

  // Plane outputs agree in every cycle
  always_comb begin
    assert (luma_tag_ce == u_bank.luma_tag_ce);
    assert (luma_tag_we == u_bank.luma_tag_we);
    assert (luma_tag_addr == u_bank.luma_tag_addr);
    assert (!luma_tag_we || luma_tag_wdata == u_bank.luma_tag_wdata);
    assert (luma_data_ce == u_bank.luma_data_ce);
    assert (luma_data_we == u_bank.luma_data_we);
    assert (luma_data_addr == u_bank.luma_data_addr);
    assert (luma_miss_now == u_bank.luma_miss_now);
    assert (luma_data_valid == u_bank.luma_data_valid);
    assert (luma_data_hit == u_bank.luma_data_hit);
    assert (luma_data_lookup_addr == fill_luma_addr);

    assert (chroma_tag_ce == u_bank.chroma_tag_ce);
    assert (chroma_tag_we == u_bank.chroma_tag_we);
    assert (chroma_tag_addr == u_bank.chroma_tag_addr);
    assert (!chroma_tag_we || chroma_tag_wdata == u_bank.chroma_tag_wdata);
    assert (chroma_data_ce == u_bank.chroma_data_ce);
    assert (chroma_data_we == u_bank.chroma_data_we);
    assert (chroma_data_addr == u_bank.chroma_data_addr);
    assert (chroma_miss_now == u_bank.chroma_miss_now);
    assert (chroma_data_valid == u_bank.chroma_data_valid);
    assert (chroma_data_hit == u_bank.chroma_data_hit);
    assert (chroma_data_lookup_addr == fill_chroma_addr);
  end

  // Invariants for the induction
  // The runs on bad inputs leave them out, so that only an output can fail.
`ifndef OUTPUTS_ONLY
  // The copies differ only in the not-recently-used bits. A set whose bits
  // differ has a way still invalid, or waits for the sweep that follows the
  // reset which made them differ, and no lookup is in the stages meanwhile.
  logic luma_differ;
  logic chroma_differ;

  assign luma_differ = u_bank.u_luma.nru != u_luma_mutant.nru;
  assign chroma_differ = u_bank.u_chroma.nru != u_chroma_mutant.nru;

  always_comb begin
    assert (u_luma_mutant.tag_valid == u_bank.u_luma.tag_valid);
    assert (u_luma_mutant.tag_lookup_addr == u_bank.u_luma.tag_lookup_addr);
    assert (u_luma_mutant.data_way == u_bank.u_luma.data_way);
    assert (u_luma_mutant.victim == u_bank.u_luma.victim);
    assert (u_chroma_mutant.tag_valid == u_bank.u_chroma.tag_valid);
    assert (u_chroma_mutant.tag_lookup_addr == u_bank.u_chroma.tag_lookup_addr);
    assert (u_chroma_mutant.data_way == u_bank.u_chroma.data_way);
    assert (u_chroma_mutant.victim == u_bank.u_chroma.victim);

    if ((luma_differ || chroma_differ) && miss_sweep) begin
      assert (!u_bank.u_luma.tag_valid && !u_bank.u_luma.data_valid);
      assert (!u_bank.u_chroma.tag_valid && !u_bank.u_chroma.data_valid);
    end
  end

  for (genvar set = 0; set < 128; set++) begin : g_luma_set
    always_comb begin
      assert (u_bank.u_luma.nru[set] == u_luma_mutant.nru[set]
              || !(u_bank.u_luma_tag.u_macro.mem[set][63] && u_bank.u_luma_tag.u_macro.mem[set][31])
              || (miss_sweep && u_bank.sweep_count <= 7'(set)));
    end
  end

  for (genvar set = 0; set < 32; set++) begin : g_chroma_set
    always_comb begin
      assert (u_bank.u_chroma.nru[set] == u_chroma_mutant.nru[set]
              || !(u_bank.u_chroma_tag.u_macro.mem[set][45] && u_bank.u_chroma_tag.u_macro.mem[set][22])
              || (miss_sweep && u_bank.sweep_count <= 7'(set)));
    end
  end
`endif

endmodule
