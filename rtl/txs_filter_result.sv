// Four-entry result queue that shifts towards entry 0, which drives res_data
module txs_filter_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        full
);

  logic [3:0]       entry_valid;
  logic [3:0]       entry_valid_next;
  logic [3:0]       entry_load;
  logic [3:0]       entry_enable;
  logic [3:0][31:0] entry_data;
  logic [3:0][31:0] entry_next;
  logic [3:0]       above_valid;
  logic [3:0][31:0] above_data;
  logic [3:0]       below_valid;
  logic             read;

  // Port handshake
  assign res_valid = entry_valid[0];

  assign read = res_valid && res_ready;

  assign res_data = entry_data[0];

  assign full = entry_valid[3];

  // Neighbours of each entry
  assign above_valid = {1'b0, entry_valid[3:1]};

  assign above_data = {32'h0, entry_data[3:1]};

  assign below_valid = {entry_valid[2:0], 1'b1};

  // Shift on a read, write into the first free entry after it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic shift;
      logic take;
      shift = read && above_valid[i];
      if (read) begin
        take = write && entry_valid[i] && !above_valid[i];
      end else begin
        take = write && !entry_valid[i] && below_valid[i];
      end

      entry_load[i] = shift || take;
      if (shift) begin
        entry_next[i] = above_data[i];
      end else begin
        entry_next[i] = write_data;
      end

      if (read) begin
        entry_valid_next[i] = above_valid[i] || take;
      end else begin
        entry_valid_next[i] = entry_valid[i] || take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'h0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // Entry storage
  assign entry_enable = {entry_load[3:1], entry_load[0] || !rst_n};

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Only the head resets, so that res_data is known from reset on
    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          stored <= 32'h0;
        end else begin
          stored <= entry_next[i];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        stored <= entry_next[i];
      end
    end

    assign entry_data[i] = stored;
  end

endmodule
