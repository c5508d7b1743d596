// Bank at eight lanes beside a copy whose registered write carries one fault.
// Each copy keeps its own data SRAMs. The tag read ports and the decoder
// outputs are cut in the proof script, free, and given to the faulty copy as
// the original sees them, which holds while both drive the same tag SRAM
// commands.
module write_equivalent (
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
  input logic [127:0] fill_data,
  input logic [7:0]   watch_luma,
  input logic [5:0]   watch_chroma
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

  // No lookup while the bank sweeps its tags
  assign lkp_luma_valid = lkp_luma_request && !miss_sweep[0];
  assign lkp_chroma_valid = lkp_chroma_request && !miss_sweep[0];

  txs_bank #(
    .DECODER_LANES (8)
  ) u_original (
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

  txs_bank_fault #(
    .DECODER_LANES (8)
  ) u_fault (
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
  // The runs on bad inputs and the cover runs start instead where a reset
  // and its sweep have ended without a lookup, with every register at zero,
  // so that their traces need not run through the 128 edges of the sweep.
`ifdef AFTER_SWEEP
  logic reset_seen = 1'b1;
`else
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
`endif

  // Commit with the pipeline empty
  // lkp_sweep finds no lookup in the bank or on its lkp_ ports
  // (specification, section Configuration commit).
  always_comb begin
    if (lkp_sweep) begin
      assume (!lkp_luma_request && !lkp_chroma_request);
      assume (!u_original.u_luma.tag_valid && !u_original.u_luma.data_valid);
      assume (!u_original.u_chroma.tag_valid && !u_original.u_chroma.data_valid);
    end
  end

  // Stores only for outstanding fills, after the allocation
  // The memory side answers each request with one beat, which reaches the
  // bank four edges after its flag rose at the earliest, and a beat is
  // decoded in one edge or more.
  always_comb begin
    assume (!u_original.luma_store || (miss_luma[0] && u_original.alloc_count == 2'd0));
    assume (!u_original.chroma_store || (miss_chroma[0] && u_original.alloc_count == 2'd0));
  end

  // Luma pending bit kept after its write (survivor26)
  // The faulty luma write block then writes the bypass register again at
  // later held edges, which repeats the word only while the register holds
  // it. At eight lanes a luma block takes one decoder step, which is its
  // store, so the register is loaded only by a store (bypass_store task).
`ifdef LUMA_PENDING_KEPT
  localparam bit LUMA_PENDING_KEPT = 1'b1;

  logic         was_known = 1'b0;
  logic         was_store;
  logic [127:0] was_bypass;

  always_ff @(posedge clk) begin
    was_known <= 1'b1;
    was_store <= u_original.luma_store;
    was_bypass <= u_original.luma_bypass;
  end

  always_comb begin
    if (was_known && !was_store) begin
      assume (u_original.luma_bypass == was_bypass);
    end
  end
`else
  localparam bit LUMA_PENDING_KEPT = 1'b0;
`endif

  // Shared tag read ports and decoder outputs
  always_comb begin
    assume (u_fault.luma_tag_rdata == u_original.luma_tag_rdata);
    assume (u_fault.chroma_tag_rdata == u_original.chroma_tag_rdata);
    assume (u_fault.luma_store == u_original.luma_store);
    assume (u_fault.chroma_store == u_original.chroma_store);
    assume (u_fault.luma_word == u_original.luma_word);
    assume (u_fault.chroma_word == u_original.chroma_word);
    assume (u_fault.luma_bypass == u_original.luma_bypass);
    assume (u_fault.chroma_bypass == u_original.chroma_bypass);
  end

  // Write path of both planes
  // Plane 0 is luma and plane 1 chroma, with chroma addresses zero-extended.
  // The second index is the copy: 0 the original, 1 the faulty one.
  logic       store [2];
  logic       miss [2];
  logic       data_valid [2];
  logic       data_hit [2];
  logic [7:0] plane_addr [2];
  logic [7:0] stage_addr [2];
  logic       pending [2][2];
  logic [7:0] pending_addr [2][2];
  logic [7:0] read_addr [2][2];

  assign store[0] = u_original.luma_store;
  assign store[1] = u_original.chroma_store;
  assign miss[0] = miss_luma[0];
  assign miss[1] = miss_chroma[0];
  assign data_valid[0] = u_original.luma_data_valid;
  assign data_valid[1] = u_original.chroma_data_valid;
  assign data_hit[0] = u_original.luma_data_hit;
  assign data_hit[1] = u_original.chroma_data_hit;
  assign plane_addr[0] = u_original.luma_data_addr;
  assign plane_addr[1] = 8'(u_original.chroma_data_addr);
  assign stage_addr[0] = {u_original.u_luma.data_set, u_original.u_luma.data_way};
  assign stage_addr[1] = 8'({u_original.u_chroma.data_set, u_original.u_chroma.data_way});

  assign pending[0][0] = u_original.g_registered_write.u_luma_write.pending;
  assign pending[0][1] = u_fault.g_registered_write.u_luma_write.pending;
  assign pending[1][0] = u_original.g_registered_write.u_chroma_write.pending;
  assign pending[1][1] = u_fault.g_registered_write.u_chroma_write.pending;
  assign pending_addr[0][0] = u_original.g_registered_write.u_luma_write.pending_addr;
  assign pending_addr[0][1] = u_fault.g_registered_write.u_luma_write.pending_addr;
  assign pending_addr[1][0] = 8'(u_original.g_registered_write.u_chroma_write.pending_addr);
  assign pending_addr[1][1] = 8'(u_fault.g_registered_write.u_chroma_write.pending_addr);
  assign read_addr[0][0] = u_original.g_registered_write.u_luma_write.read_addr;
  assign read_addr[0][1] = u_fault.g_registered_write.u_luma_write.read_addr;
  assign read_addr[1][0] = 8'(u_original.g_registered_write.u_chroma_write.read_addr);
  assign read_addr[1][1] = 8'(u_fault.g_registered_write.u_chroma_write.read_addr);

  // Data words stored since the last reset or sweep
  logic [255:0] stored_luma;
  logic [63:0]  stored_chroma;
  logic         stored [2];
  logic         stored_pending [2];

  always_ff @(posedge clk) begin
    if (!rst_n || lkp_sweep) begin
      stored_luma <= '0;
      stored_chroma <= '0;
    end else begin
      if (store[0]) stored_luma[plane_addr[0]] <= 1'b1;
      if (store[1]) stored_chroma[plane_addr[1][5:0]] <= 1'b1;
    end
  end

  assign stored[0] = stored_luma[stage_addr[0]];
  assign stored[1] = stored_chroma[stage_addr[1][5:0]];
  assign stored_pending[0] = stored_luma[pending_addr[0][0]];
  assign stored_pending[1] = stored_chroma[pending_addr[1][0][5:0]];

`ifdef WORDS
  // Data words at one address
  // The watched addresses are free but never change, so the proof covers
  // every address. A word stored since the last reset or sweep is the same
  // in both copies unless the original still waits to write it. With
  // survivor26, a luma word that only the faulty copy still has pending
  // already holds the bypass register.
  logic       watch_known = 1'b0;
  logic [7:0] watched_luma;
  logic [5:0] watched_chroma;

  always_ff @(posedge clk) begin
    watch_known <= 1'b1;
    watched_luma <= watch_luma;
    watched_chroma <= watch_chroma;
  end

  always_comb begin
    if (watch_known) begin
      assume (watch_luma == watched_luma && watch_chroma == watched_chroma);
    end
  end

  always_comb begin
    if (reset_seen) begin
      if (stored_luma[watch_luma] && !(pending[0][0] && pending_addr[0][0] == watch_luma)) begin
        assert (u_fault.u_luma_data.u_macro.mem[watch_luma] == u_original.u_luma_data.u_macro.mem[watch_luma]);
      end
      if (LUMA_PENDING_KEPT && stored_luma[watch_luma] && pending[0][1] && !pending[0][0]
          && pending_addr[0][0] == watch_luma) begin
        assert (u_original.u_luma_data.u_macro.mem[watch_luma] == u_original.luma_bypass);
      end
      if (stored_chroma[watch_chroma] && !(pending[1][0] && pending_addr[1][0] == 8'(watch_chroma))) begin
        assert (u_fault.u_chroma_data.u_macro.mem[watch_chroma] == u_original.u_chroma_data.u_macro.mem[watch_chroma]);
      end
    end
  end
`else
  // A hit reads a stored word (stored task)
  always_comb begin
    if (reset_seen) begin
      for (int plane = 0; plane < 2; plane++) begin
        if (data_valid[plane] && data_hit[plane]) begin
          assume (stored[plane]);
        end
      end
    end
  end

  // Data words as the words tasks prove them for every address, taken at
  // the data stage's address and at the pending one
  always_comb begin
    if (reset_seen) begin
      if (stored[0] && !(pending[0][0] && pending_addr[0][0] == stage_addr[0])) begin
        assume (u_fault.u_luma_data.u_macro.mem[stage_addr[0]] == u_original.u_luma_data.u_macro.mem[stage_addr[0]]);
      end
      if (LUMA_PENDING_KEPT && stored_pending[0] && pending[0][1] && !pending[0][0]) begin
        assume (u_original.u_luma_data.u_macro.mem[pending_addr[0][0]] == u_original.luma_bypass);
      end
      if (stored[1] && !(pending[1][0] && pending_addr[1][0] == stage_addr[1])) begin
        assume (u_fault.u_chroma_data.u_macro.mem[stage_addr[1][5:0]]
                == u_original.u_chroma_data.u_macro.mem[stage_addr[1][5:0]]);
      end
    end
  end

  // Bank ports agree in every cycle
`ifndef REACH
  always_comb begin
    assert (scan_out[1] == scan_out[0]);
    assert (miss_hold[1] == miss_hold[0]);
    assert (miss_luma[1] == miss_luma[0]);
    assert (miss_chroma[1] == miss_chroma[0]);
    assert (miss_sweep[1] == miss_sweep[0]);
    assert (fill_luma_addr[1] == fill_luma_addr[0]);
    assert (fill_chroma_addr[1] == fill_chroma_addr[0]);
    assert (tex_luma[1] == tex_luma[0]);
    assert (tex_chroma[1] == tex_chroma[0]);

    // Commands of the tag SRAMs, whose read ports are shared
    assert (u_fault.luma_tag_ce == u_original.luma_tag_ce);
    assert (u_fault.luma_tag_we == u_original.luma_tag_we);
    assert (u_fault.luma_tag_addr == u_original.luma_tag_addr);
    assert (!u_original.luma_tag_we || u_fault.luma_tag_wdata == u_original.luma_tag_wdata);
    assert (u_fault.chroma_tag_ce == u_original.chroma_tag_ce);
    assert (u_fault.chroma_tag_we == u_original.chroma_tag_we);
    assert (u_fault.chroma_tag_addr == u_original.chroma_tag_addr);
    assert (!u_original.chroma_tag_we || u_fault.chroma_tag_wdata == u_original.chroma_tag_wdata);
    assert (u_fault.data_qsel == u_original.data_qsel);
  end
`endif
`endif

  // Invariants for the induction
  // The runs on bad inputs leave them out, so that only a port or a word can
  // fail, and so do the cover runs.
`ifndef CHECKS_ONLY
  // State outside the write blocks is the same in both copies
  always_comb begin
    assert (u_fault.sweep_count == u_original.sweep_count);
    assert (u_fault.alloc_count == u_original.alloc_count);
    assert (u_fault.miss_hold == u_original.miss_hold);
    assert (u_fault.miss_luma == u_original.miss_luma);
    assert (u_fault.miss_chroma == u_original.miss_chroma);
    assert (u_fault.miss_sweep == u_original.miss_sweep);
    assert (u_fault.tag_luma_pos_en == u_original.tag_luma_pos_en);
    assert (u_fault.tag_luma_pos_idx == u_original.tag_luma_pos_idx);
    assert (u_fault.tag_chroma_pos_en == u_original.tag_chroma_pos_en);
    assert (u_fault.tag_chroma_pos_idx == u_original.tag_chroma_pos_idx);
    assert (u_fault.tag_qsel == u_original.tag_qsel);
    assert (u_fault.data_luma_pos_en == u_original.data_luma_pos_en);
    assert (u_fault.data_luma_pos_idx == u_original.data_luma_pos_idx);
    assert (u_fault.data_chroma_pos_en == u_original.data_chroma_pos_en);
    assert (u_fault.data_chroma_pos_idx == u_original.data_chroma_pos_idx);
    assert (u_fault.data_qsel == u_original.data_qsel);

    assert (u_fault.u_luma.tag_valid == u_original.u_luma.tag_valid);
    assert (u_fault.u_luma.tag_lookup_addr == u_original.u_luma.tag_lookup_addr);
    assert (u_fault.u_luma.data_valid == u_original.u_luma.data_valid);
    assert (u_fault.u_luma.data_hit == u_original.u_luma.data_hit);
    assert (u_fault.u_luma.data_lookup_addr == u_original.u_luma.data_lookup_addr);
    assert (u_fault.u_luma.data_way == u_original.u_luma.data_way);
    assert (u_fault.u_luma.victim == u_original.u_luma.victim);
    assert (u_fault.u_luma.nru == u_original.u_luma.nru);

    assert (u_fault.u_chroma.tag_valid == u_original.u_chroma.tag_valid);
    assert (u_fault.u_chroma.tag_lookup_addr == u_original.u_chroma.tag_lookup_addr);
    assert (u_fault.u_chroma.data_valid == u_original.u_chroma.data_valid);
    assert (u_fault.u_chroma.data_hit == u_original.u_chroma.data_hit);
    assert (u_fault.u_chroma.data_lookup_addr == u_original.u_chroma.data_lookup_addr);
    assert (u_fault.u_chroma.data_way == u_original.u_chroma.data_way);
    assert (u_fault.u_chroma.victim == u_original.u_chroma.victim);
    assert (u_fault.u_chroma.nru == u_original.u_chroma.nru);
`ifdef LATE_CHANGE
    assert (u_fault.u_luma.data_stale == u_original.u_luma.data_stale);
    assert (u_fault.u_chroma.data_stale == u_original.u_chroma.data_stale);
`endif
  end

  // Allocation and sweep
  always_comb begin
    if (reset_seen) begin
      assert (miss_hold[0] == (miss_luma[0] || miss_chroma[0] || u_original.alloc_count != 2'd0));
      assert (u_original.alloc_count == 2'd0 || miss_luma[0] || miss_chroma[0]);
      for (int plane = 0; plane < 2; plane++) begin
        if (miss[plane]) begin
          assert (data_valid[plane] && !data_hit[plane]);
        end
      end
      if (miss_sweep[0]) begin
        assert (!u_original.u_luma.tag_valid && !u_original.u_luma.data_valid);
        assert (!u_original.u_chroma.tag_valid && !u_original.u_chroma.data_valid);
      end
    end
  end

  // Registered writes
  // Both copies take the same pending address. The faulty copy may keep a
  // pending bit that the original has cleared, only on a word not stored
  // since the last reset or sweep. survivor26's luma pending bit is clear
  // only at the edge after a reset or sweep, when nothing is stored. A hit
  // in the data stage was read at the last edge in both copies.
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      assert (pending_addr[plane][1] == pending_addr[plane][0]);
    end
    if (reset_seen) begin
      for (int plane = 0; plane < 2; plane++) begin
        assert (!pending[plane][0] || pending[plane][1]);
        if (miss[plane] && u_original.alloc_count != 2'd3) begin
          assert (!pending[plane][0]);
        end
        if (pending[plane][1] && !pending[plane][0] && !(plane == 0 && LUMA_PENDING_KEPT)) begin
          assert (!stored_pending[plane]);
        end
        if (!pending[plane][1] && plane == 0 && LUMA_PENDING_KEPT) begin
          assert (!stored_pending[plane]);
        end
        if (data_valid[plane] && data_hit[plane]) begin
          assert (read_addr[plane][0] == stage_addr[plane]);
          assert (read_addr[plane][1] == stage_addr[plane]);
        end
      end
    end
  end

`ifndef WORDS
  // A hit's word: the SRAM's output is the word at the hit's address in both
  // copies, and the texel select takes the same word in both
  always_comb begin
    if (reset_seen) begin
      if (data_valid[0] && data_hit[0]) begin
        assert (u_original.luma_data_rdata == u_original.u_luma_data.u_macro.mem[stage_addr[0]]);
        assert (u_fault.luma_data_rdata == u_fault.u_luma_data.u_macro.mem[stage_addr[0]]);
      end
      if (data_valid[1] && data_hit[1]) begin
        assert (u_original.chroma_data_rdata == u_original.u_chroma_data.u_macro.mem[stage_addr[1][5:0]]);
        assert (u_fault.chroma_data_rdata == u_fault.u_chroma_data.u_macro.mem[stage_addr[1][5:0]]);
      end
      if (data_valid[0]) begin
        assert (u_fault.luma_block == u_original.luma_block);
      end
      if (data_valid[1]) begin
        assert (u_fault.chroma_pair == u_original.chroma_pair);
      end
    end
  end
`endif
`endif

  // The fault's own effect is reached under these rules: the faulty copy
  // writes at an edge where the original does not, keeps another last read
  // address, or forwards a hit that the original reads from its SRAM. Every
  // run also reaches hits read from the SRAM and forwarded hits.
`ifdef REACH
  logic write [2][2];
  logic forward [2][2];

  assign write[0][0] = u_original.g_registered_write.u_luma_write.write;
  assign write[0][1] = u_fault.g_registered_write.u_luma_write.write;
  assign write[1][0] = u_original.g_registered_write.u_chroma_write.write;
  assign write[1][1] = u_fault.g_registered_write.u_chroma_write.write;
  assign forward[0][0] = u_original.luma_forward;
  assign forward[0][1] = u_fault.luma_forward;
  assign forward[1][0] = u_original.chroma_forward;
  assign forward[1][1] = u_fault.chroma_forward;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      cover (data_valid[plane] && data_hit[plane] && !forward[plane][0]);
      cover (data_valid[plane] && data_hit[plane] && forward[plane][0]);
    end
`ifdef REACH_WRITE
    cover (write[0][1] && !write[0][0]);
`endif
`ifdef REACH_READ
    cover (read_addr[0][1] != read_addr[0][0]);
`endif
`ifdef REACH_FORWARD
    cover (data_valid[0] && data_hit[0] && forward[0][1] && !forward[0][0]);
`endif
  end
`endif

endmodule
