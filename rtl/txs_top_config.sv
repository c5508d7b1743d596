// Core side of the configuration commit and the configuration registers.
// On the synchronised request we stop taking requests, wait until the request
// buffer and every stage up to the sums stage are empty, copy the snapshot that
// the ring's select bit names, and acknowledge until the request falls. A request
// that falls while we drain drops the commit. The ring holds the snapshots, the
// select bit and the invalidate flags stable while its request is high, and they
// are read only at the copy edge.
module txs_top_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              commit_request,
  input  logic              pipeline_empty,
  input  logic              commit_select,
  input  logic [1:0]        commit_invalidate,
  input  logic [1077:0]     snapshot0,
  input  logic [1077:0]     snapshot1,
  output logic              commit_ack,
  output logic              requests_blocked,
  output logic              lkp_sweep,
  output logic [7:0][116:0] descriptors,
  output logic [107:0]      mat_coef,
  output logic [23:0]       mat_offset,
  output logic [9:0]        chroma_window
);

  logic            idle;
  logic            drain_q;
  logic            copy_q;
  logic            drain_next;
  logic            copy_next;
  logic            sweep_next;
  logic [1077:0]   snapshot;
  logic [9:0]      new_window;
  logic [1077:0]   config_q;
  logic            config_clk;

  // Handshake states, all low when idle
  assign idle = !drain_q && !copy_q && !commit_ack;

  assign drain_next = commit_request && (idle || (drain_q && !pipeline_empty));
  assign copy_next = commit_request && drain_q && pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      copy_q <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      drain_q <= drain_next;
      copy_q <= copy_next;
      commit_ack <= copy_q || (commit_ack && commit_request);
    end
  end

  // Copy
  assign snapshot = commit_select ? snapshot1 : snapshot0;

  txs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (copy_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_q <= '0;
    end else begin
      config_q <= snapshot;
    end
  end

  assign {chroma_window, mat_offset, mat_coef, descriptors} = config_q;

  // Tag sweep on commit-invalidate or a new chroma window
  assign new_window = snapshot[1077:1068];
  assign sweep_next = copy_q && (commit_invalidate[commit_select] || new_window != chroma_window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_sweep <= 1'b0;
    end else begin
      lkp_sweep <= sweep_next;
    end
  end

  // The banks raise miss_sweep one edge after the pulse, so the pulse itself holds off requests
  assign requests_blocked = drain_next || copy_next || sweep_next || lkp_sweep;

endmodule
