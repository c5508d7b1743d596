// Fill requests and fill data for the four banks.
// Each rising outstanding flag of a bank gets one request on fill_req, in the order
// bank 0 to 3 with luma before chroma. A requested bit per flag, set on the transfer
// and cleared once the flag is seen low, keeps a flag from being requested twice.
// The (bank, plane) of every request goes into a FIFO, and each fill beat is
// registered for the bank and plane at its head. A beat with nothing outstanding
// is dropped.
module txs_top_fill (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      miss_luma,
  input  logic [3:0]      miss_chroma,
  input  logic [3:0][36:0] fill_luma_addr,
  input  logic [3:0][25:0] fill_chroma_addr,
  input  logic [9:0]      chroma_window,
  output logic            fill_req_valid,
  input  logic            fill_req_ready,
  output logic [39:0]     fill_req_data,
  input  logic            fill_rsp_valid,
  output logic            fill_rsp_ready,
  input  logic [127:0]    fill_rsp_data,
  output logic [3:0]      fill_valid,
  output logic            fill_plane,
  output logic [127:0]    fill_data
);

  // Flag i is bank i / 2 and plane i % 2 (luma 0, chroma 1), and a lower index goes first
  logic [7:0]          outstanding;
  logic [7:0]          requested;
  logic [7:0]          offered;
  logic [7:0]          candidates;
  logic [2:0]          choice;
  logic [7:0][39:0]    request_words;
  logic                offer_q;
  logic [2:0]          offer_index;
  logic                load;
  logic                sent;

  logic [7:0][2:0]     fifo;
  logic [3:0]          write_pointer;
  logic [3:0]          read_pointer;
  logic [2:0]          head;
  logic                rsp_ready_q;
  logic                accept;
  logic                deliver;
  logic                data_clk;

  // Request arbiter
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      outstanding[2*bank] = miss_luma[bank];
      outstanding[2*bank+1] = miss_chroma[bank];
      request_words[2*bank] = {1'b0, fill_luma_addr[bank], 2'(bank)};
      request_words[2*bank+1] = {1'b1, chroma_window, fill_chroma_addr[bank], 2'(bank), 1'b0};
    end
  end

  assign fill_req_valid = offer_q && rst_n;

  assign sent = fill_req_valid && fill_req_ready;
  assign load = !offer_q || fill_req_ready;

  assign offered = offer_q ? 8'(1) << offer_index : 8'd0;
  assign candidates = outstanding & ~requested & ~offered;

  always_comb begin
    choice = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (candidates[i]) begin
        choice = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      offer_index <= 3'd0;
      requested <= '0;
    end else begin
      requested <= (requested | (sent ? offered : 8'd0)) & outstanding;

      if (load) begin
        offer_q <= candidates != 8'd0;
        offer_index <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && candidates != 8'd0) begin
      fill_req_data <= request_words[choice];
    end
  end

  // Requests in flight, in order
  always_ff @(posedge clk) begin
    if (sent) begin
      fifo[write_pointer[2:0]] <= offer_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'(sent);
      read_pointer <= read_pointer + 4'(deliver);
    end
  end

  assign head = fifo[read_pointer[2:0]];

  // Fill beats
  assign fill_rsp_ready = rsp_ready_q && rst_n;

  assign accept = fill_rsp_valid && fill_rsp_ready;
  assign deliver = accept && (write_pointer != read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b0;
      fill_valid <= '0;
      fill_plane <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;

      for (int bank = 0; bank < 4; bank++) begin
        fill_valid[bank] <= deliver && (head[2:1] == 2'(bank));
      end

      if (deliver) begin
        fill_plane <= head[0];
      end
    end
  end

  txs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= fill_rsp_data;
  end

endmodule
