// One bank at eight lanes under the interface's rules: a lookup that hits
// reads a word stored since the last reset or sweep. The tag SRAMs are
// real, and the data SRAM read ports and the decoder's outputs are free.
module hit_stored (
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

  // No lookup while the bank sweeps its tags
  // The unswept run drops it, to show that the proof needs it.
`ifdef LOOKUP_IN_SWEEP
  assign lkp_luma_valid = lkp_luma_request;
  assign lkp_chroma_valid = lkp_chroma_request;
`else
  assign lkp_luma_valid = lkp_luma_request && !miss_sweep;
  assign lkp_chroma_valid = lkp_chroma_request && !miss_sweep;
`endif

  txs_bank #(
    .DECODER_LANES (8)
  ) u_bank (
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
  // lkp_sweep finds no lookup in the bank or on its lkp_ ports
  // (specification, section Configuration commit).
  always_comb begin
    if (lkp_sweep) begin
      assume (!lkp_luma_request && !lkp_chroma_request);
      assume (!u_bank.u_luma.tag_valid && !u_bank.u_luma.data_valid);
      assume (!u_bank.u_chroma.tag_valid && !u_bank.u_chroma.data_valid);
    end
  end

  // Stores only for outstanding fills, after the allocation
  // The memory side answers each request with one beat, which reaches the
  // bank four edges after its flag rose at the earliest, and a beat is
  // decoded in one edge or more.
  always_comb begin
    assume (!u_bank.luma_store || (miss_luma && u_bank.alloc_count == 2'd0));
    assume (!u_bank.chroma_store || (miss_chroma && u_bank.alloc_count == 2'd0));
  end

  // Data words stored since the last reset or sweep
  logic [255:0] stored_luma;
  logic [63:0]  stored_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n || lkp_sweep) begin
      stored_luma <= '0;
      stored_chroma <= '0;
    end else begin
      if (u_bank.luma_store) stored_luma[u_bank.luma_data_addr] <= 1'b1;
      if (u_bank.chroma_store) stored_chroma[u_bank.chroma_data_addr] <= 1'b1;
    end
  end

  // A hit in the data stage reads a stored word
  always_comb begin
    if (reset_seen) begin
      if (u_bank.luma_data_valid && u_bank.luma_data_hit) begin
        assert (stored_luma[{u_bank.u_luma.data_set, u_bank.u_luma.data_way}]);
      end
      if (u_bank.chroma_data_valid && u_bank.chroma_data_hit) begin
        assert (stored_chroma[{u_bank.u_chroma.data_set, u_bank.u_chroma.data_way}]);
      end
    end
  end

  // Invariants for the induction
  // The unswept run leaves them out, so that only the hit can fail.
`ifndef LOOKUP_IN_SWEEP
  always_comb begin
    if (reset_seen) begin
      assert (miss_hold == (miss_luma || miss_chroma || u_bank.alloc_count != 2'd0));
      assert (u_bank.alloc_count == 2'd0 || miss_luma || miss_chroma);
      if (miss_luma) begin
        assert (u_bank.luma_data_valid && !u_bank.luma_data_hit);
      end
      if (miss_chroma) begin
        assert (u_bank.chroma_data_valid && !u_bank.chroma_data_hit);
      end
      if (u_bank.alloc_count != 2'd0) begin
        assert (!u_bank.luma_data_valid || u_bank.luma_data_hit || miss_luma);
        assert (!u_bank.chroma_data_valid || u_bank.chroma_data_hit || miss_chroma);
      end
      if (miss_sweep) begin
        assert (!u_bank.u_luma.tag_valid && !u_bank.u_luma.data_valid);
        assert (!u_bank.u_chroma.tag_valid && !u_bank.u_chroma.data_valid);
      end
    end
  end

  // Tag words
  // With the stage's lookup and no allocation under way, the tag read port
  // holds the word of the lookup's set. At the allocation's write it holds
  // the word of the missing set. A valid way was stored since the last reset
  // or sweep, is being allocated, or waits for the sweep.
  logic [63:0] luma_tag_word [128];
  logic [45:0] chroma_tag_word [32];

  for (genvar set = 0; set < 128; set++) begin : g_luma_set
    localparam logic [6:0] SET = set;

    assign luma_tag_word[set] = u_bank.u_luma_tag.u_macro.mem[SET];

    always_comb begin
      if (reset_seen) begin
        if (u_bank.u_luma.tag_valid && u_bank.alloc_count == 2'd0 && u_bank.u_luma.tag_set == SET) begin
          assert (u_bank.luma_tag_rdata == luma_tag_word[set]);
        end
        if (u_bank.u_luma.allocating && u_bank.alloc_count == 2'd2 && u_bank.u_luma.data_set == SET) begin
          assert (u_bank.luma_tag_rdata == luma_tag_word[set]);
        end
        for (int way = 0; way < 2; way++) begin
          if (luma_tag_word[set][32 * way + 31]) begin
            assert (stored_luma[2 * set + way]
                    || (miss_sweep && u_bank.sweep_count <= SET)
                    || (miss_luma && u_bank.alloc_count < 2'd2 && u_bank.u_luma.data_set == SET
                        && u_bank.u_luma.victim == 1'(way)));
          end
        end
      end
    end
  end

  for (genvar set = 0; set < 32; set++) begin : g_chroma_set
    localparam logic [4:0] SET = set;

    assign chroma_tag_word[set] = u_bank.u_chroma_tag.u_macro.mem[SET];

    always_comb begin
      if (reset_seen) begin
        if (u_bank.u_chroma.tag_valid && u_bank.alloc_count == 2'd0 && u_bank.u_chroma.tag_set == SET) begin
          assert (u_bank.chroma_tag_rdata == chroma_tag_word[set]);
        end
        if (u_bank.u_chroma.allocating && u_bank.alloc_count == 2'd2 && u_bank.u_chroma.data_set == SET) begin
          assert (u_bank.chroma_tag_rdata == chroma_tag_word[set]);
        end
        for (int way = 0; way < 2; way++) begin
          if (chroma_tag_word[set][23 * way + 22]) begin
            assert (stored_chroma[2 * set + way]
                    || (miss_sweep && u_bank.sweep_count <= 7'(SET))
                    || (miss_chroma && u_bank.alloc_count < 2'd2 && u_bank.u_chroma.data_set == SET
                        && u_bank.u_chroma.victim == 1'(way)));
          end
        end
      end
    end
  end
`endif

endmodule
