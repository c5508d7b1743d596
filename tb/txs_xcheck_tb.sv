// Four-state check: from an unknown start, no control output is unknown once reset has acted
`timescale 1ns/1ps

module txs_xcheck_tb;

  localparam int RUN_CYCLES = 1500;
  localparam int REQUESTS = 24;

  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  int     cycle = 0;
  int     ring_cycle = 0;
  int     errors = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #5.007 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data = '0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [39:0]  fill_req_data;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_ready;
  logic [127:0] fill_rsp_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [27:0]  scan_out;

  txs_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_data  (fill_req_data),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL: xcheck: cycle %0d: %s", cycle, msg);
    $error("%s", msg);
    if (errors >= 10) $finish;
  endfunction

  // Power-up: the ring reset at its minimum length, and rst_n released
  // after it, on negative edges
  initial begin
    repeat (42) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Requests on the all-zero configuration, answered with flat blocks
  logic [39:0] fills [$];
  int          sent = 0;
  int          results = 0;
  int          fill_wait = 0;
  logic        prev_req_ready = 1'b0;
  logic        prev_res_valid = 1'b0;
  logic        prev_fill_req_valid = 1'b0;
  logic [39:0] prev_fill_req_data = '0;
  logic        prev_fill_rsp_ready = 1'b0;

  always @(negedge clk) begin
    // the core is certainly in reset from edge 6, the ring from ring edge 4
    if (cycle >= 6) begin
      if ($isunknown({req_ready, fill_req_valid, fill_rsp_ready, res_valid}))
        fail($sformatf("control output unknown: req_ready %b fill_req_valid %b fill_rsp_ready %b res_valid %b",
                       req_ready, fill_req_valid, fill_rsp_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data unknown while valid: %h", res_data));
      if (fill_req_valid === 1'b1 && $isunknown(fill_req_data))
        fail($sformatf("fill_req_data unknown while valid: %h", fill_req_data));
    end
    if (cycle >= 6 && cycle <= 10 && {req_ready, fill_req_valid, fill_rsp_ready, res_valid} !== 4'b0000)
      fail("control outputs not low in reset");

    // transfers at the edge just passed, from the values held before it
    if (req_valid && prev_req_ready === 1'b1) begin
      req_valid = 1'b0;
      sent++;
    end
    if (prev_res_valid === 1'b1 && res_ready) results++;
    if (prev_fill_req_valid === 1'b1 && fill_req_ready) fills.push_back(prev_fill_req_data);
    if (fill_rsp_valid && prev_fill_rsp_ready === 1'b1) begin
      fill_rsp_valid = 1'b0;
      void'(fills.pop_front());
    end
    prev_req_ready = req_ready;
    prev_res_valid = res_valid;
    prev_fill_req_valid = fill_req_valid;
    prev_fill_req_data = fill_req_data;
    prev_fill_rsp_ready = fill_rsp_ready;

    if (!req_valid && sent < REQUESTS && cycle > 20) begin
      req_valid = 1'b1;
      req_data = {8'(sent), 5'd0, 24'(sent * 700), 24'(sent * 1300), 3'(sent)};
    end
    res_ready = (cycle % 5) != 0;
    fill_req_ready = (cycle % 3) != 0;
    if (!fill_rsp_valid && fills.size() > 0) begin
      fill_wait++;
      if (fill_wait > 3) begin
        fill_wait = 0;
        fill_rsp_valid = 1'b1;
        fill_rsp_data = {64'(cycle), 56'd0, 8'(cycle)};
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 4 && $isunknown(ring_out_frame))
      fail($sformatf("ring_out_frame unknown: %b", ring_out_frame));
  end

  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    if (results != REQUESTS) fail($sformatf("%0d results for %0d requests", results, REQUESTS));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
