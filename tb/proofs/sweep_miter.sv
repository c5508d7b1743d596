// Original and mutated bank side by side on the same ports. The copies differ
// only in when the chroma plane sweeps its tags, so each keeps its own chroma
// tag SRAM. The other SRAM read ports and the decoder outputs are cut in the
// proof script and given to the mutant as the original sees them, which holds
// while both copies drive the same SRAM commands, as asserted below.
module sweep_miter (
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
  logic [3:0]   scan_out [2];
  logic         miss_hold [2];
  logic         miss_luma [2];
  logic         miss_chroma [2];
  logic         miss_sweep [2];
  logic [36:0]  fill_luma_addr [2];
  logic [25:0]  fill_chroma_addr [2];
  logic [31:0]  tex_luma [2];
  logic [63:0]  tex_chroma [2];

  // The bank's own hold comes back on its hold_miss input, as on the top
  assign hold_miss = {hold_other, miss_hold[0]};

  // Sweep, as shown on the top: no lookup while the bank sweeps its tags
  assign lkp_luma_valid = lkp_luma_request && !miss_sweep[0];
  assign lkp_chroma_valid = lkp_chroma_request && !miss_sweep[0];

  txs_bank u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out[0]),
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
    .miss_hold          (miss_hold[0]),
    .miss_luma          (miss_luma[0]),
    .miss_chroma        (miss_chroma[0]),
    .miss_sweep         (miss_sweep[0]),
    .fill_luma_addr     (fill_luma_addr[0]),
    .fill_chroma_addr   (fill_chroma_addr[0]),
    .tex_luma           (tex_luma[0]),
    .tex_chroma         (tex_chroma[0])
  );

  txs_bank_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out[1]),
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
    .miss_hold          (miss_hold[1]),
    .miss_luma          (miss_luma[1]),
    .miss_chroma        (miss_chroma[1]),
    .miss_sweep         (miss_sweep[1]),
    .fill_luma_addr     (fill_luma_addr[1]),
    .fill_chroma_addr   (fill_chroma_addr[1]),
    .tex_luma           (tex_luma[1]),
    .tex_chroma         (tex_chroma[1])
  );

  // Core reset at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Commit with the pipeline empty
  // A commit is applied only once every stage up to the sums stage is empty
  // and requests are held off (specification, section Configuration commit),
  // so lkp_sweep never finds a lookup in the bank or on its lkp_ ports.
  always_comb begin
    if (lkp_sweep) begin
      assume (!lkp_luma_request && !lkp_chroma_request);
      assume (!u_original.u_luma.tag_valid && !u_original.u_luma.data_valid);
      assume (!u_original.u_chroma.tag_valid && !u_original.u_chroma.data_valid);
    end
  end

  // Stores only for outstanding fills
  // The memory side answers each fill request with one beat (interface,
  // section Fill request and fill data), and the top order proof shows a
  // beat register loaded only for a raised flag, so the free decoder outputs
  // store a plane's block only while its flag is set.
  always_comb begin
    assume (!u_original.luma_store || miss_luma[0]);
    assume (!u_original.chroma_store || miss_chroma[0]);
  end

  // Shared SRAM ports and decoder outputs
  always_comb begin
    assume (u_mutant.luma_tag_rdata == u_original.luma_tag_rdata);
    assume (u_mutant.luma_data_rdata == u_original.luma_data_rdata);
    assume (u_mutant.chroma_data_rdata == u_original.chroma_data_rdata);
    assume (u_mutant.luma_store == u_original.luma_store);
    assume (u_mutant.chroma_store == u_original.chroma_store);
    assume (u_mutant.luma_word == u_original.luma_word);
    assume (u_mutant.chroma_word == u_original.chroma_word);
    assume (u_mutant.luma_bypass == u_original.luma_bypass);
    assume (u_mutant.chroma_bypass == u_original.chroma_bypass);
  end

  // Bank ports agree in every cycle
  always_comb begin
    if (reset_seen) begin
      assert (miss_hold[1] == miss_hold[0]);
      assert (miss_luma[1] == miss_luma[0]);
      assert (miss_chroma[1] == miss_chroma[0]);
      assert (miss_sweep[1] == miss_sweep[0]);
      assert (fill_luma_addr[1] == fill_luma_addr[0]);
      assert (fill_chroma_addr[1] == fill_chroma_addr[0]);
      assert (tex_luma[1] == tex_luma[0]);
      assert (tex_chroma[1] == tex_chroma[0]);

      // Commands of the shared SRAMs and decoder inputs
      assert (u_mutant.luma_tag_ce == u_original.luma_tag_ce);
      assert (u_mutant.luma_tag_we == u_original.luma_tag_we);
      assert (!u_original.luma_tag_ce || u_mutant.luma_tag_addr == u_original.luma_tag_addr);
      assert (!u_original.luma_tag_we || u_mutant.luma_tag_wdata == u_original.luma_tag_wdata);
      assert (u_mutant.luma_data_ce == u_original.luma_data_ce);
      assert (u_mutant.luma_data_we == u_original.luma_data_we);
      assert (!u_original.luma_data_ce || u_mutant.luma_data_addr == u_original.luma_data_addr);
      assert (u_mutant.chroma_data_ce == u_original.chroma_data_ce);
      assert (u_mutant.chroma_data_we == u_original.chroma_data_we);
      assert (!u_original.chroma_data_ce || u_mutant.chroma_data_addr == u_original.chroma_data_addr);
      assert (u_mutant.data_qsel == u_original.data_qsel);
    end
  end

  // Invariants for the induction
  // The runs on bad inputs leave them out, so that only a port can fail.
`ifndef OUTPUTS_ONLY
  // Chroma tag read ports agree after an edge at which both copies read the
  // same set outside a sweep
  logic chroma_port_same;

  always_ff @(posedge clk) begin
    chroma_port_same <= reset_seen && !miss_sweep[0]
                        && u_original.chroma_tag_ce && !u_original.chroma_tag_we
                        && u_mutant.chroma_tag_ce && !u_mutant.chroma_tag_we
                        && u_mutant.chroma_tag_addr == u_original.chroma_tag_addr;
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_mutant.sweep_count == u_original.sweep_count);
      assert (u_mutant.alloc_count == u_original.alloc_count);
      assert (miss_hold[0] == (miss_luma[0] || miss_chroma[0] || u_original.alloc_count != 2'd0));
      assert (!miss_luma[0] || u_original.u_luma.data_valid);
      assert (!miss_chroma[0] || u_original.u_chroma.data_valid);
      assert (u_original.alloc_count == 2'd0 || u_original.u_luma.data_valid || u_original.u_chroma.data_valid);

      assert (u_mutant.tag_luma_pos_en == u_original.tag_luma_pos_en);
      assert (u_mutant.tag_luma_pos_idx == u_original.tag_luma_pos_idx);
      assert (u_mutant.tag_chroma_pos_en == u_original.tag_chroma_pos_en);
      assert (u_mutant.tag_chroma_pos_idx == u_original.tag_chroma_pos_idx);
      assert (u_mutant.tag_qsel == u_original.tag_qsel);
      assert (u_mutant.data_luma_pos_en == u_original.data_luma_pos_en);
      assert (u_mutant.data_luma_pos_idx == u_original.data_luma_pos_idx);
      assert (u_mutant.data_chroma_pos_en == u_original.data_chroma_pos_en);
      assert (u_mutant.data_chroma_pos_idx == u_original.data_chroma_pos_idx);

      assert (u_mutant.u_luma.tag_valid == u_original.u_luma.tag_valid);
      assert (u_mutant.u_luma.tag_lookup_addr == u_original.u_luma.tag_lookup_addr);
      assert (u_mutant.u_luma.data_valid == u_original.u_luma.data_valid);
      assert (u_mutant.u_luma.data_hit == u_original.u_luma.data_hit);
      assert (u_mutant.u_luma.data_way == u_original.u_luma.data_way);
      assert (u_mutant.u_luma.victim == u_original.u_luma.victim);
      assert (u_mutant.u_luma.nru == u_original.u_luma.nru);

      assert (u_mutant.u_chroma.tag_valid == u_original.u_chroma.tag_valid);
      assert (u_mutant.u_chroma.tag_lookup_addr == u_original.u_chroma.tag_lookup_addr);
      assert (u_mutant.u_chroma.data_valid == u_original.u_chroma.data_valid);
      assert (u_mutant.u_chroma.data_hit == u_original.u_chroma.data_hit);
      assert (u_mutant.u_chroma.data_way == u_original.u_chroma.data_way);
      assert (u_mutant.u_chroma.victim == u_original.u_chroma.victim);
      assert (u_mutant.u_chroma.nru == u_original.u_chroma.nru);

      // Nothing is in the stages while the bank sweeps
      if (miss_sweep[0]) begin
        assert (!u_original.u_luma.tag_valid && !u_original.u_luma.data_valid);
        assert (!u_original.u_chroma.tag_valid && !u_original.u_chroma.data_valid);
      end

      // The chroma tag word is read only from a port that both copies agree on
      if (chroma_port_same) begin
        assert (u_mutant.chroma_tag_rdata == u_original.chroma_tag_rdata);
      end
      if (u_original.u_chroma.tag_valid && !u_original.hold) begin
        assert (chroma_port_same);
      end
      if (u_original.u_chroma.allocating && u_original.alloc_write) begin
        assert (chroma_port_same);
      end
    end
  end

  // Chroma tag words: equal outside a sweep. During one, the original has
  // cleared the sets below the count, and the mutant the sets below the count
  // less 32, or all of them from count 64 on.
  for (genvar set = 0; set < 32; set++) begin : g_chroma_set
    always_comb begin
      if (reset_seen) begin
        if (!miss_sweep[0]) begin
          assert (u_mutant.u_chroma_tag.u_macro.mem[set] == u_original.u_chroma_tag.u_macro.mem[set]);
        end else begin
          assert (u_original.sweep_count <= 7'(set) || u_original.u_chroma_tag.u_macro.mem[set] == '0);
          assert (u_original.sweep_count < 7'(set + 33) && u_original.sweep_count < 7'd64
                  || u_mutant.u_chroma_tag.u_macro.mem[set] == '0);
        end
      end
    end
  end
`endif

endmodule
