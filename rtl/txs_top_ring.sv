// Ring node in the ring clock domain.
// Every byte is forwarded one edge after it is sampled, with the hop count of a
// header decremented. A packet whose header arrives with hop 0 is executed. Writes
// go to the staging registers, and a commit copies staging into the snapshot buffer
// that the select bit does not name, then hands it to the core by a four-phase
// request and acknowledge. A commit that arrives during a transfer waits in the
// other buffer (pending) and is raised once the handshake is idle again.
module txs_top_ring (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,
  input  logic          commit_ack,
  output logic          commit_request,
  output logic          commit_select,
  output logic [1:0]    commit_invalidate,
  output logic [1077:0] snapshot0,
  output logic [1077:0] snapshot1
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_ADDRESS,
    WRITING,
    SKIPPING
  } parse_state_t;

  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_COMMIT = 4'h2;
  localparam logic [3:0] COMMAND_COMMIT_INVALIDATE = 4'h3;

  logic         in_frame_q;
  logic [7:0]   in_data_q;
  logic         line_idle_q;
  logic         out_frame_q;
  logic [7:0]   out_data_q;

  parse_state_t state;
  logic [7:0]   write_address;
  logic         header;
  logic         for_node;
  logic         commit;
  logic         byte_write;

  logic [7:0][116:0] staging_descriptor;
  logic [8:0][11:0]  staging_coefficient;
  logic [2:0][7:0]   staging_offset;
  logic [9:0]        staging_window;
  logic [1077:0]     staging;

  logic         invalidate0;
  logic         invalidate1;
  logic         pending;
  logic         busy;
  logic         raise;
  logic [1:0]   load_snapshot;
  logic         snapshot0_clk;
  logic         snapshot1_clk;

  // Byte registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame_q <= 1'b0;
      in_data_q <= 8'd0;
      out_frame_q <= 1'b0;
      out_data_q <= 8'd0;
    end else begin
      in_frame_q <= ring_in_frame;
      in_data_q <= ring_in_data;
      out_frame_q <= in_frame_q;
      out_data_q <= header ? {in_data_q[7:4] - 4'd1, in_data_q[3:0]} : in_data_q;
    end
  end

  assign ring_out_frame = out_frame_q && ring_rst_n;
  assign ring_out_data = out_data_q & {8{ring_rst_n}};

  // The line is sampled in reset too, so that a packet that began during the
  // reset is skipped to its end instead of being taken for a new one.
  always_ff @(posedge ring_clk) begin
    line_idle_q <= !ring_in_frame;
  end

  // Packet parser
  assign header = in_frame_q && state == EXPECT_HEADER;
  assign for_node = ring_rst_n && header && in_data_q[7:4] == 4'd0;
  assign commit = for_node && (in_data_q[3:0] == COMMAND_COMMIT || in_data_q[3:0] == COMMAND_COMMIT_INVALIDATE);
  assign byte_write = ring_rst_n && in_frame_q && state == WRITING;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= SKIPPING;
      write_address <= 8'd0;
    end else if (!in_frame_q) begin
      state <= line_idle_q ? EXPECT_HEADER : SKIPPING;
    end else if (header) begin
      state <= (for_node && in_data_q[3:0] == COMMAND_WRITE) ? EXPECT_ADDRESS : SKIPPING;
    end else if (state == EXPECT_ADDRESS) begin
      state <= WRITING;
      write_address <= in_data_q;
    end else if (byte_write) begin
      write_address <= write_address + 8'd1;
    end
  end

  // Staging registers, little-endian by byte address
  always_ff @(posedge ring_clk) begin
    if (byte_write) begin
      for (int d = 0; d < 8; d++) begin
        for (int b = 0; b < 117; b++) begin
          if (write_address == 8'(16 * d + b / 8)) begin
            staging_descriptor[d][b] <= in_data_q[b % 8];
          end
        end
      end

      for (int i = 0; i < 9; i++) begin
        for (int b = 0; b < 12; b++) begin
          if (write_address == 8'('h80 + 2 * i + b / 8)) begin
            staging_coefficient[i][b] <= in_data_q[b % 8];
          end
        end
      end

      for (int i = 0; i < 3; i++) begin
        if (write_address == 8'('h92 + i)) begin
          staging_offset[i] <= in_data_q;
        end
      end

      for (int b = 0; b < 10; b++) begin
        if (write_address == 8'('h98 + b / 8)) begin
          staging_window[b] <= in_data_q[b % 8];
        end
      end
    end
  end

  assign staging = {staging_window, staging_offset, staging_coefficient, staging_descriptor};

  // A commit always fills the snapshot buffer that the select bit does not name
  assign load_snapshot[0] = commit && commit_select;
  assign load_snapshot[1] = commit && !commit_select;

  txs_clock_gate u_snapshot0_gate (
    .clk         (ring_clk),
    .enable      (load_snapshot[0]),
    .test_enable (scan_en),
    .gated_clk   (snapshot0_clk)
  );

  txs_clock_gate u_snapshot1_gate (
    .clk         (ring_clk),
    .enable      (load_snapshot[1]),
    .test_enable (scan_en),
    .gated_clk   (snapshot1_clk)
  );

  // A commit that replaces a pending one keeps its invalidate flag
  always_ff @(posedge snapshot0_clk) begin
    snapshot0 <= staging;
    invalidate0 <= in_data_q[0] || (pending && invalidate0);
  end

  always_ff @(posedge snapshot1_clk) begin
    snapshot1 <= staging;
    invalidate1 <= in_data_q[0] || (pending && invalidate1);
  end

  assign commit_invalidate = {invalidate1, invalidate0};

  // Ring side of the handshake
  assign busy = commit_request || commit_ack;
  assign raise = !busy && (commit ? !pending : pending);

  // The select bit is cleared only once the request is already low, so that it
  // never moves while the core may still be copying the buffer it names.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
      pending <= 1'b0;
      if (!commit_request) begin
        commit_select <= 1'b0;
      end
    end else begin
      if (raise) begin
        commit_request <= 1'b1;
        commit_select <= !commit_select;
      end else if (commit_ack) begin
        commit_request <= 1'b0;
      end

      if (commit) begin
        pending <= !raise;
      end else if (raise) begin
        pending <= 1'b0;
      end
    end
  end

endmodule
