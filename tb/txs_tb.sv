// Self-checking testbench of txs_top; the run is chosen by +test=NAME
`timescale 1ns/1ps
`include "txs_lanes.svh"

module txs_tb;
  import txs_ref_pkg::*;

  localparam int HIT_LATENCY = 11;
  localparam int DECODER_LANES = `TXS_DECODER_LANES;
  localparam int SWEEP_CYCLES = 128;
  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  // At power-up rst_n stays low until ring_rst_n is released
  localparam int POWERUP_CORE_RESET = 10 * RING_RESET_MIN + 2;
  localparam int READY_AFTER_RESET_MAX = 150;
  localparam int SETTLE_CYCLES = 300;
  localparam int COMMIT_STOP_CYCLES = 100;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int GEN_MANDATORY = 0;
  localparam int GEN_OPTIONAL = 1;
  localparam int GEN_FORBIDDEN = 2;

  localparam int PHASE_UNJUDGED = 0;
  localparam int PHASE_RUN = 1;
  localparam int PHASE_EDGE = 2;
  localparam int PHASE_RESET = 3;

  typedef logic [8:0][11:0] coefs_t;
  typedef logic [2:0][7:0] offsets_t;

  // Run selection

  string  test_name = "workload";
  longint seed = 1;
  real    period_ns = 1.0;
  longint max_cycles = 400000;
  bit     trace = 1'b0;

  // Clocks

  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk at 10.014 ns, so that its phase against clk drifts through a run
  initial begin
    #0.37;
    forever #5.007 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Device under test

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
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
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
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // Own random numbers

  logic [63:0] rng_state = 64'h0123_4567_89ab_cdef;

  function automatic logic [63:0] rand64();
    rng_state = rng_state + 64'h9e37_79b9_7f4a_7c15;
    return mix64(rng_state);
  endfunction

  function automatic int urange(int lo, int hi);
    logic [63:0] r;
    r = rand64();
    return lo + int'(r % 64'(hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    logic [63:0] r;
    r = rand64();
    return int'(r % 64'd100) < pct;
  endfunction

  // Errors

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL: %s: cycle %0d (ring cycle %0d): %s", test_name, cycle, ring_cycle, msg);
    $error("%s", msg);
    if (errors >= 8) $finish;
  endfunction

  function automatic void trace_line(string msg);
    if (trace) $display("  %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cycle, msg);
  endfunction

  // Configuration generations

  // Every commit the ring executes, and the zero configuration after each
  // core reset, becomes a generation. A result must match a generation that
  // the request could have seen, and generations only move forward.
  typedef struct {
    cfg_t    cfg;
    bit      invalidate;
    int      status;
    realtime created;
    bit      prompt;
  } gen_t;

  gen_t gens[$];
  int   gen_floor = 0;
  int   sb_cur = 0;
  bit   reset_keeps_commit = 0;

  function automatic void add_gen(cfg_t cfg, bit invalidate, int status);
    gen_t g;
    g.cfg = cfg;
    g.invalidate = invalidate;
    g.status = status;
    g.created = $realtime;
    g.prompt = 1'b0;
    gens.push_back(g);
  endfunction

  function automatic bit sweep_between(int from, int to);
    int prev;
    prev = from;
    for (int k = from + 1; k <= to; k++) begin
      if (gens[k].status == GEN_FORBIDDEN) continue;
      if (gens[k].invalidate || gens[k].cfg.window != gens[prev].cfg.window) return 1'b1;
      prev = k;
    end
    return 1'b0;
  endfunction

  // Cache model

  logic        luma_valid [4][128][2];
  logic [29:0] luma_tag   [4][128][2];
  logic        luma_qsel  [4][128][2];
  mem_t        luma_mem   [4][128][2];
  logic        luma_nru   [4][128];
  logic        chroma_valid  [4][32][2];
  logic [20:0] chroma_tag    [4][32][2];
  logic        chroma_qsel   [4][32][2];
  mem_t        chroma_mem    [4][32][2];
  logic [9:0]  chroma_window [4][32][2];
  logic        chroma_nru    [4][32];

  function automatic void sweep_cache();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) begin
        luma_nru[b][s] = 1'b0;
        luma_valid[b][s][0] = 1'b0;
        luma_valid[b][s][1] = 1'b0;
      end
      for (int s = 0; s < 32; s++) begin
        chroma_nru[b][s] = 1'b0;
        chroma_valid[b][s][0] = 1'b0;
        chroma_valid[b][s][1] = 1'b0;
      end
    end
  endfunction

  // Reference result of one request; the cache model changes only with update set
  function automatic void eval_sample(input cfg_t cfg, input logic [63:0] req, input mem_t mem,
                                      input bit sweep, input bit update,
                                      output logic [31:0] result, output logic [7:0][39:0] fills,
                                      output int nfills, output bit miss);
    desc_t       d;
    foot_t       f;
    lookups_t    lk;
    logic [31:0] luma_tex;
    logic [31:0] cb_tex;
    logic [31:0] cr_tex;
    logic [127:0] data;
    logic [127:0] cr_data;
    logic [6:0]  lset;
    logic [29:0] ltag;
    logic [4:0]  cset;
    logic [20:0] ctag;
    logic [38:0] addr;
    logic [38:0] src_addr;
    int          way;
    int          victim;
    logic        v0;
    logic        v1;
    logic        nru;

    d = cfg.desc[req[2:0]];
    f = footprint(d, req[26:3], req[50:27]);
    lk = bank_steering(d, f);
    luma_tex = '0;
    cb_tex = '0;
    cr_tex = '0;
    fills = '0;
    nfills = 0;
    miss = 1'b0;
    if (update && sweep) sweep_cache();

    for (int b = 0; b < 4; b++) begin
      if (lk[b].conflict) fail($sformatf("reference: two blocks of one footprint in bank %0d", b));

      if (lk[b].luma_valid) begin
        lset = lk[b].luma_tile[6:0];
        ltag = lk[b].luma_tile[36:7];
        addr = luma_address(lk[b].luma_tile, 2'(b));
        v0 = !sweep && luma_valid[b][lset][0];
        v1 = !sweep && luma_valid[b][lset][1];
        nru = !sweep && luma_nru[b][lset];
        way = -1;
        if (v0 && luma_tag[b][lset][0] == ltag) way = 0;
        else if (v1 && luma_tag[b][lset][1] == ltag) way = 1;
        if (way >= 0) begin
          data = decode_block(mem_block(addr, luma_mem[b][lset][way]), luma_qsel[b][lset][way]);
          if (update) luma_nru[b][lset] = (way == 0);
        end else begin
          miss = 1'b1;
          fills[nfills] = {1'b0, addr};
          nfills++;
          victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
          data = decode_block(mem_block(addr, mem), d.qsel);
          if (update) begin
            luma_valid[b][lset][victim] = 1'b1;
            luma_tag[b][lset][victim] = ltag;
            luma_qsel[b][lset][victim] = d.qsel;
            luma_mem[b][lset][victim] = mem;
            luma_nru[b][lset] = (victim == 0);
          end
        end
        for (int p = 0; p < 4; p++)
          if (lk[b].luma_pos_en[p]) luma_tex[8*p +: 8] = data[8*lk[b].luma_pos_idx[p] +: 8];
      end

      if (lk[b].chroma_valid) begin
        cset = lk[b].chroma_tile[4:0];
        ctag = lk[b].chroma_tile[25:5];
        addr = chroma_address(cfg.window, lk[b].chroma_tile, 2'(b));
        v0 = !sweep && chroma_valid[b][cset][0];
        v1 = !sweep && chroma_valid[b][cset][1];
        nru = !sweep && chroma_nru[b][cset];
        way = -1;
        if (v0 && chroma_tag[b][cset][0] == ctag) way = 0;
        else if (v1 && chroma_tag[b][cset][1] == ctag) way = 1;
        if (way >= 0) begin
          src_addr = chroma_address(chroma_window[b][cset][way], lk[b].chroma_tile, 2'(b));
          data = decode_block(mem_block(src_addr, chroma_mem[b][cset][way]), chroma_qsel[b][cset][way]);
          cr_data = decode_block(mem_block(src_addr | 39'd1, chroma_mem[b][cset][way]),
                                 chroma_qsel[b][cset][way]);
          if (update) chroma_nru[b][cset] = (way == 0);
        end else begin
          miss = 1'b1;
          fills[nfills] = {1'b1, addr};
          nfills++;
          victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
          data = decode_block(mem_block(addr, mem), d.qsel);
          cr_data = decode_block(mem_block(addr | 39'd1, mem), d.qsel);
          if (update) begin
            chroma_valid[b][cset][victim] = 1'b1;
            chroma_tag[b][cset][victim] = ctag;
            chroma_qsel[b][cset][victim] = d.qsel;
            chroma_mem[b][cset][victim] = mem;
            chroma_window[b][cset][victim] = cfg.window;
            chroma_nru[b][cset] = (victim == 0);
          end
        end
        for (int p = 0; p < 4; p++)
          if (lk[b].chroma_pos_en[p]) begin
            cb_tex[8*p +: 8] = data[8*lk[b].chroma_pos_idx[p] +: 8];
            cr_tex[8*p +: 8] = cr_data[8*lk[b].chroma_pos_idx[p] +: 8];
          end
      end
    end

    eval_texels[0] = luma_tex;
    eval_texels[1] = cb_tex;
    eval_texels[2] = cr_tex;
    result = {req[63:56], filter_convert(cfg, f, luma_tex, cb_tex, cr_tex)};
  endfunction

  // Core side

  typedef struct {
    logic [63:0] req;
    int          gap;
    bit          sustained;
  } req_item_t;

  typedef struct {
    logic [63:0] req;
    longint      acc_edge;
    realtime     acc_time;
    int          lo;
    mem_t        mem;
    bit          sustained;
  } pend_t;

  typedef struct {
    longint acc_edge;
    longint first_edge;
    longint xfer_edge;
    bit     miss;
    bit     done;
    bit     sustained;
  } seg_t;

  typedef struct {
    logic [39:0]  req;
    logic [127:0] data;
    longint       due;
  } fill_job_t;

  req_item_t req_todo[$];
  bit        req_sustained = 1'b0;
  bit        req_gap_started = 1'b0;
  int        req_wait = 0;
  logic [7:0] next_tag = 8'd0;

  pend_t     sb_q[$];
  seg_t      seg[$];
  longint    head_first_edge = 0;
  longint    results = 0;
  longint    accepted = 0;
  longint    last_progress = 0;

  fill_job_t   fill_jobs[$];
  logic [39:0] fill_log[$];
  int     fill_lat_min = 1;
  int     fill_lat_max = 4;
  int     fill_lat_plan[$];
  int     fill_ready_pct = 100;
  int     res_ready_pct = 100;
  bit     res_force_low = 1'b0;
  int     rsp_kind = 0;
  bit     spurious_request = 1'b0;
  bit     garbage_beat_in_reset = 1'b0;
  longint rst_plan_edge = 0;
  bit     late_beat = 1'b0;
  bit     late_due;
  longint res_release_edge = NEVER;
  bit     partner_on = 1'b0;
  longint last_beat_edge = 0;
  longint beats = 0;
  longint spurious_beats = 0;
  longint fill_requests = 0;
  mem_t   mem_now = '{salt: 32'h5eed_0001, full_pct: 8'd50, extreme_pct: 8'd10};
  logic [31:0] eval_texels [3];

  bit     rr_hist[$];
  bit     rv_hist[$];

  // Recent fill beats, for the decode schedule
  typedef struct {
    longint accepted;
    int     bank;
    bit     chroma;
    int     cycles;
  } beat_t;

  beat_t  beat_log[$];

  // Core reset, in clk edges: rst_fall is the first edge that samples rst_n
  // low and rst_rise the first that samples it high again.
  longint rst_fall = 1;
  longint rst_rise = NEVER;
  int     rst_hold = POWERUP_CORE_RESET;
  int     rst_request = 0;
  bit     core_judged = 1'b0;
  bit     ready_seen = 1'b0;
  bit     ready_bound = 1'b0;
  int     zero_gen = 0;
  longint ready_run_start = NEVER;
  longint low_run = 0;
  longint low_run_max = 0;
  longint resets = 0;

  logic        prev_req_ready = 1'b0;
  logic        prev_fill_req_valid = 1'b0;
  logic [39:0] prev_fill_req_data = '0;
  logic        prev_fill_rsp_ready = 1'b0;
  logic        prev_res_valid = 1'b0;
  logic [31:0] prev_res_data = '0;
  bit          req_taken = 1'b0;

  // Workload figures
  longint sus_results = 0;
  longint sus_first = NEVER;
  longint sus_last = 0;
  int     sus_worst = -1;
  longint sus_nohold = 0;
  longint nohold_checked = 0;

  function automatic int core_phase(longint e);
    if (!core_judged) return PHASE_UNJUDGED;
    if (e >= rst_fall + 5 && e <= rst_rise + 3) return PHASE_RESET;
    if (e >= rst_fall + 3 && e <= rst_rise + 4) return PHASE_EDGE;
    return PHASE_RUN;
  endfunction

  function automatic int res_ready_at(longint e);
    if (e < 1 || e > rr_hist.size()) return 0;
    return rr_hist[e - 1];
  endfunction

  function automatic bit res_valid_at(longint e);
    if (e < 1 || e > rv_hist.size()) return 1'b1;
    return rv_hist[e - 1];
  endfunction

  // Latency checks. A sample is clean, and must take exactly 11 cycles, when
  // no sample in flight with it missed, res_ready stayed high, and either the
  // sample before it was clean or the result buffer was seen empty just
  // before it with no request in the two cycles ahead (so neither buffer held
  // anything in front of it).
  function automatic void analyze_segment();
    int lat;
    bit quiet;
    bit base;
    bit prev_clean;
    int j;
    prev_clean = 1'b0;
    for (int i = 0; i < seg.size(); i++) begin
      if (!seg[i].done) begin
        prev_clean = 1'b0;
        continue;
      end
      lat = int'(seg[i].first_edge - seg[i].acc_edge);
      if (lat < HIT_LATENCY)
        fail($sformatf("result after %0d cycles, below the pipeline depth of %0d (accepted at edge %0d)",
                       lat, HIT_LATENCY, seg[i].acc_edge));

      quiet = 1'b1;
      j = i;
      while (j >= 0 && seg[j].acc_edge >= seg[i].acc_edge - HIT_LATENCY) begin
        if (seg[j].miss || !seg[j].done) quiet = 1'b0;
        j--;
      end
      // holds of older samples ended before the two cycles ahead
      if (j >= 0 && (!seg[j].done || seg[j].first_edge > seg[i].acc_edge + 4)) quiet = 1'b0;
      j = i + 1;
      while (j < seg.size() && seg[j].acc_edge <= seg[i].acc_edge + 6) begin
        if (seg[j].miss || !seg[j].done) quiet = 1'b0;
        j++;
      end
      for (longint ed = seg[i].acc_edge - 8; ed <= seg[i].acc_edge + HIT_LATENCY + 1; ed++)
        if (res_ready_at(ed) != 1) quiet = 1'b0;

      base = (i == 0 || seg[i - 1].acc_edge <= seg[i].acc_edge - 3);
      if (base) begin
        base = 1'b0;
        for (longint ed = seg[i].acc_edge - 6; ed <= seg[i].acc_edge; ed++)
          if (!res_valid_at(ed)) base = 1'b1;
      end
      if (!(base || (prev_clean && seg[i].acc_edge - seg[i - 1].acc_edge <= HIT_LATENCY))) quiet = 1'b0;

      if (quiet) begin
        nohold_checked++;
        if (lat != HIT_LATENCY)
          fail($sformatf("hit with no hold took %0d cycles, expected %0d (accepted at edge %0d, first shown after edge %0d)",
                         lat, HIT_LATENCY, seg[i].acc_edge, seg[i].first_edge));
      end
      prev_clean = quiet && lat == HIT_LATENCY;

      if (seg[i].sustained) begin
        if (seg[i].miss) fail("workload: a sample of the sustained part missed in the reference");
        sus_results++;
        if (seg[i].xfer_edge < sus_first) sus_first = seg[i].xfer_edge;
        if (seg[i].xfer_edge > sus_last) sus_last = seg[i].xfer_edge;
        if (quiet) begin
          sus_nohold++;
          if (lat > sus_worst) sus_worst = lat;
        end
      end
    end
    seg.delete();
  endfunction

  function automatic bit fills_match(logic [7:0][39:0] fills, int n);
    if (fill_log.size() < n) return 1'b0;
    for (int i = 0; i < n; i++)
      if (fill_log[i] !== fills[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string fill_text(logic [7:0][39:0] fills, int n);
    string s;
    s = "";
    for (int i = 0; i < n; i++) s = {s, $sformatf(" %s:%010h", fills[i][39] ? "C" : "L", fills[i][38:0])};
    if (n == 0) s = " none";
    return s;
  endfunction

  function automatic string log_text(int n);
    string s;
    s = "";
    for (int i = 0; i < n && i < fill_log.size(); i++)
      s = {s, $sformatf(" %s:%010h", fill_log[i][39] ? "C" : "L", fill_log[i][38:0])};
    if (fill_log.size() == 0) s = " none";
    return s;
  endfunction

  // Mismatch details
  function automatic void explain_mismatch(pend_t rec, logic [31:0] seen, int lo, int hi);
    logic [31:0]      expect_value;
    logic [7:0][39:0] fills;
    int               nfills;
    bit               miss;
    desc_t            d;
    foot_t            f;
    for (int g = 0; g < gens.size(); g++) begin
      eval_sample(gens[g].cfg, rec.req, rec.mem, 1'b1, 1'b0, expect_value, fills, nfills, miss);
      if (expect_value === seen)
        $display("  result matches generation %0d (allowed %0d to %0d) read from memory", g, lo, hi);
    end
    for (int g = lo; g <= hi && g < gens.size(); g++) begin
      d = gens[g].cfg.desc[rec.req[2:0]];
      f = footprint(d, rec.req[26:3], rec.req[50:27]);
      $display("  gen %0d: status %0d invalidate %0d window %03h offsets %06h coef %027h",
               g, gens[g].status, gens[g].invalidate, gens[g].cfg.window, gens[g].cfg.offset, gens[g].cfg.coef);
      $display("  gen %0d: desc %0d = %030h, footprint x %0d %0d y %0d %0d cx %0d %0d cy %0d %0d w %02h %02h %02h %02h",
               g, rec.req[2:0], d, f.x0, f.x1, f.y0, f.y1, f.cx0, f.cx1, f.cy0, f.cy1, f.wx, f.wy, f.cwx, f.cwy);
    end
  endfunction

  function automatic void process_result(logic [31:0] seen, longint e);
    pend_t            rec;
    seg_t             sr;
    int               hi;
    int               lo;
    int               chosen;
    int               colour_match;
    logic [31:0]      expect_value;
    logic [7:0][39:0] fills;
    int               nfills;
    bit               miss;
    bit               sweep;
    string            alts;

    rec = sb_q.pop_front();
    hi = gens.size() - 1;
    while (hi > 0 && gens[hi].created > rec.acc_time) hi--;
    lo = (rec.lo > sb_cur) ? rec.lo : sb_cur;
    for (int g = hi; g > lo; g--)
      if (gens[g].prompt && gens[g].status == GEN_MANDATORY &&
          gens[g].created + COMMIT_STOP_CYCLES * period_ns < rec.acc_time) begin
        lo = g;
        break;
      end
    chosen = -1;
    colour_match = -1;
    alts = "";

    for (int g = lo; g <= hi; g++) begin
      if (gens[g].status == GEN_FORBIDDEN) continue;
      sweep = (g != sb_cur) && sweep_between(sb_cur, g);
      eval_sample(gens[g].cfg, rec.req, rec.mem, sweep, 1'b0, expect_value, fills, nfills, miss);
      alts = {alts, $sformatf(" gen%0d=%08h", g, expect_value)};
      if (expect_value === seen) begin
        if (colour_match < 0) colour_match = g;
        if (fills_match(fills, nfills)) begin
          chosen = g;
          break;
        end
      end
    end

    if (chosen < 0) begin
      if (colour_match >= 0) begin
        sweep = (colour_match != sb_cur) && sweep_between(sb_cur, colour_match);
        eval_sample(gens[colour_match].cfg, rec.req, rec.mem, sweep, 1'b0, expect_value, fills, nfills, miss);
        fail($sformatf("fill requests for request %016h (tag %02h, accepted at edge %0d): expected%s, seen%s",
                       rec.req, rec.req[63:56], rec.acc_edge, fill_text(fills, nfills), log_text(nfills > 0 ? nfills : 1)));
      end else begin
        explain_mismatch(rec, seen, lo, hi);
        fail($sformatf("result %08h for request %016h (accepted at edge %0d), expected one of%s",
                       seen, rec.req, rec.acc_edge, alts));
      end
      chosen = (colour_match >= 0) ? colour_match : lo;
    end

    sweep = (chosen != sb_cur) && sweep_between(sb_cur, chosen);
    eval_sample(gens[chosen].cfg, rec.req, rec.mem, sweep, 1'b1, expect_value, fills, nfills, miss);
    for (int i = 0; i < nfills && fill_log.size() > 0; i++) void'(fill_log.pop_front());
    sb_cur = chosen;

    sr.acc_edge = rec.acc_edge;
    sr.first_edge = head_first_edge;
    sr.xfer_edge = e;
    sr.miss = miss;
    sr.done = 1'b1;
    sr.sustained = rec.sustained;
    seg.push_back(sr);
    results++;
    last_progress = cycle;
  endfunction

  function automatic bit window_possible(logic [9:0] window);
    int from;
    from = (sb_cur < gen_floor) ? sb_cur : gen_floor;
    for (int g = from; g < gens.size(); g++)
      if (gens[g].status != GEN_FORBIDDEN && gens[g].cfg.window == window) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_fill_request(longint e);
    logic [39:0] r;
    logic [1:0]  bank;
    fill_job_t   job;
    r = prev_fill_req_data;
    if (!partner_on) return;
    if ($isunknown(r)) begin
      fail($sformatf("fill_req_data unknown at a transfer: %h", r));
      return;
    end
    fill_requests++;
    bank = r[39] ? r[2:1] : r[1:0];
    if (r[39]) begin
      if (r[0] !== 1'b0) fail($sformatf("chroma fill address %010h is not the first block of a pair", r[38:0]));
      if (!window_possible(r[38:29]))
        fail($sformatf("chroma fill address %010h names window %03h, which no configuration in force holds",
                       r[38:0], r[38:29]));
    end
    foreach (fill_jobs[i]) begin
      logic [1:0] other;
      other = fill_jobs[i].req[39] ? fill_jobs[i].req[2:1] : fill_jobs[i].req[1:0];
      if (fill_jobs[i].req[39] == r[39] && other == bank)
        fail($sformatf("second %s fill request for bank %0d while %010h is outstanding",
                       r[39] ? "chroma" : "luma", bank, fill_jobs[i].req[38:0]));
    end
    if (fill_jobs.size() >= 8) fail("more than eight fill requests outstanding");

    job.req = r;
    job.data = fill_beat(r, mem_now, rand64());
    job.due = e + ((fill_lat_plan.size() > 0) ? fill_lat_plan.pop_front() : urange(fill_lat_min, fill_lat_max));
    fill_jobs.push_back(job);
    fill_log.push_back(r);
    trace_line($sformatf("fill request %s %010h", r[39] ? "chroma" : "luma", r[38:0]));
  endfunction

  // Decode time of a luma block (kind 1 full) or a chroma pair (kind {Cr
  // full, Cb full}), from the beat register's load to the store
  function automatic int decode_time(bit chroma, int kind);
    if (!chroma) return kind != 0 ? 8 / DECODER_LANES : 1;
    return kind != 0 ? 16 / DECODER_LANES : 1;
  endfunction

  function automatic int decode_cycles(logic [39:0] request, logic [127:0] data);
    if (!request[39]) return decode_time(1'b0, int'(data[63]));
    return decode_time(1'b1, int'({data[127], data[63]}));
  endfunction

  function automatic void log_beat(fill_job_t job, longint e);
    beat_t b;
    b.accepted = e;
    b.chroma = job.req[39];
    b.bank = job.req[39] ? int'(job.req[2:1]) : int'(job.req[1:0]);
    b.cycles = decode_cycles(job.req, job.data);
    beat_log.push_back(b);
    if (beat_log.size() > 16) void'(beat_log.pop_front());
  endfunction

  function automatic void accept_request(longint e);
    pend_t p;
    p.req = req_data;
    p.acc_edge = e;
    p.acc_time = $realtime - period_ns / 2.0;
    p.lo = gen_floor;
    p.mem = mem_now;
    p.sustained = req_sustained;
    sb_q.push_back(p);
    accepted++;
    trace_line($sformatf("request %016h", req_data));
  endfunction

  // Core reset has acted
  function automatic void flush_core();
    seg_t sr;
    int   last;
    int   floor_before;
    gen_t g;

    foreach (sb_q[i]) begin
      sr.acc_edge = sb_q[i].acc_edge;
      sr.first_edge = 0;
      sr.xfer_edge = 0;
      sr.miss = 1'b1;
      sr.done = 1'b0;
      sr.sustained = 1'b0;
      seg.push_back(sr);
    end
    sb_q.delete();
    fill_log.delete();
    analyze_segment();
    sweep_cache();

    // zero configuration, then commits the ring may still deliver
    last = gens.size() - 1;
    floor_before = gen_floor;
    add_gen('0, 1'b0, GEN_MANDATORY);
    zero_gen = gens.size() - 1;
    for (int k = floor_before + 1; k <= last; k++) begin
      if (gens[k].status == GEN_FORBIDDEN) continue;
      g = gens[k];
      g.created = $realtime;
      g.prompt = 1'b0;
      g.status = (reset_keeps_commit && k == last) ? GEN_MANDATORY : GEN_OPTIONAL;
      gens.push_back(g);
    end
    ready_bound = (gens.size() - 1 == zero_gen);
    reset_keeps_commit = 1'b0;
    gen_floor = zero_gen;
    sb_cur = zero_gen;
    resets++;
  endfunction

  function automatic void check_core_outputs(longint e, int phase, bit res_x, bit freq_x);
    if (phase == PHASE_RESET) begin
      if (req_ready !== 1'b0 || fill_rsp_ready !== 1'b0 || fill_req_valid !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core in reset (edge %0d, rst_n sampled low from edge %0d): req_ready %b fill_rsp_ready %b fill_req_valid %b res_valid %b",
                       e, rst_fall, req_ready, fill_rsp_ready, fill_req_valid, res_valid));
    end

    if (phase == PHASE_RUN) begin
      if ($isunknown({req_ready, fill_req_valid, fill_rsp_ready, res_valid}))
        fail($sformatf("control output unknown: req_ready %b fill_req_valid %b fill_rsp_ready %b res_valid %b",
                       req_ready, fill_req_valid, fill_rsp_ready, res_valid));
      if (fill_rsp_ready !== 1'b1) fail("fill_rsp_ready low while the core is out of reset");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data unknown while valid: %h", res_data));
      if (fill_req_valid === 1'b1 && $isunknown(fill_req_data))
        fail($sformatf("fill_req_data unknown while valid: %h", fill_req_data));

      // valid held with its data until the transfer
      if (core_phase(e - 1) == PHASE_RUN) begin
        if (prev_res_valid === 1'b1 && !res_x && (res_valid !== 1'b1 || res_data !== prev_res_data))
          fail($sformatf("res_valid/res_data changed before the transfer: %b %08h -> %b %08h",
                         prev_res_valid, prev_res_data, res_valid, res_data));
        if (prev_fill_req_valid === 1'b1 && !freq_x &&
            (fill_req_valid !== 1'b1 || fill_req_data !== prev_fill_req_data))
          fail($sformatf("fill_req_valid/fill_req_data changed before the transfer: %b %010h -> %b %010h",
                         prev_fill_req_valid, prev_fill_req_data, fill_req_valid, fill_req_data));
      end
    end

    // tag sweep after the reset
    if (core_judged && rst_rise != NEVER) begin
      if (e >= rst_rise + 3 && e <= rst_rise + 3 + SWEEP_CYCLES && req_ready !== 1'b0)
        fail($sformatf("req_ready high %0d cycles after the core reset ended, during the tag sweep",
                       e - rst_rise - 4));
      if (e > rst_rise && req_ready === 1'b1) ready_seen = 1'b1;
      if (e == rst_rise + READY_AFTER_RESET_MAX && ready_bound && gens.size() - 1 == zero_gen && !ready_seen)
        fail($sformatf("req_ready still low %0d cycles after the core reset ended", READY_AFTER_RESET_MAX));
    end
  endfunction

  function automatic void core_monitor();
    longint e;
    int     phase;
    bit     req_x;
    bit     res_x;
    bit     freq_x;
    bit     frsp_x;

    e = cycle;
    phase = core_phase(e);

    req_x = req_valid && prev_req_ready === 1'b1;
    res_x = prev_res_valid === 1'b1 && res_ready;
    freq_x = prev_fill_req_valid === 1'b1 && fill_req_ready;
    frsp_x = fill_rsp_valid && prev_fill_rsp_ready === 1'b1;
    req_taken = req_x;

    if (phase == PHASE_RESET && (req_x || res_x || freq_x || frsp_x))
      fail($sformatf("transfer while the core is in reset: req %b res %b fill_req %b fill_rsp %b",
                     req_x, res_x, freq_x, frsp_x));

    if (phase != PHASE_UNJUDGED) begin
      if (req_x) accept_request(e);
      if (res_x) begin
        if (sb_q.size() == 0) fail($sformatf("result %08h with no request outstanding", prev_res_data));
        else begin
          trace_line($sformatf("result %08h", prev_res_data));
          process_result(prev_res_data, e);
        end
      end
      if (freq_x) take_fill_request(e);
    end

    if (frsp_x) begin
      trace_line($sformatf("fill beat %s %032h", rsp_kind == 1 ? "" : "spurious", fill_rsp_data));
      if (rsp_kind == 1) begin
        if (fill_jobs.size() > 0) log_beat(fill_jobs[0], e);
        void'(fill_jobs.pop_front());
        last_beat_edge = e;
        beats++;
      end else begin
        spurious_beats++;
      end
      rsp_kind = 0;
      fill_rsp_valid = 1'b0;
    end

    if (e == rst_fall + 5) begin
      core_judged = 1'b1;
      flush_core();
      phase = core_phase(e);
    end

    check_core_outputs(e, phase, res_x, freq_x);

    if (res_valid === 1'b1 && (prev_res_valid !== 1'b1 || res_x)) head_first_edge = e;
    if (req_ready === 1'b1) begin
      if (ready_run_start == NEVER) ready_run_start = e;
      low_run = 0;
    end else begin
      ready_run_start = NEVER;
      low_run++;
      if (low_run > low_run_max) low_run_max = low_run;
    end
    if (sb_q.size() == 0) last_progress = cycle;
    rv_hist.push_back(res_valid === 1'b1);

    prev_req_ready = req_ready;
    prev_fill_req_valid = fill_req_valid;
    prev_fill_req_data = fill_req_data;
    prev_fill_rsp_ready = fill_rsp_ready;
    prev_res_valid = res_valid;
    prev_res_data = res_data;
  endfunction

  function automatic void core_drive();
    req_item_t   it;
    logic [63:0] junk;

    // reset
    if (rst_hold > 0) begin
      rst_hold--;
      if (rst_hold == 0) begin
        rst_n = 1'b1;
        rst_rise = cycle + 1;
      end
    end else if (rst_request > 0 && cycle + 1 >= rst_plan_edge) begin
      rst_n = 1'b0;
      rst_fall = cycle + 1;
      rst_rise = NEVER;
      rst_hold = rst_request;
      rst_request = 0;
      ready_seen = 1'b0;
      trace_line("core reset");
    end
    partner_on = core_judged && rst_n;

    // The memory side is reset with the core. A beat planned with late_beat
    // still arrives in the cycles before the core's own reset, as the
    // interface allows; the core then loses it.
    if (!rst_n) begin
      late_due = late_beat && fill_jobs.size() > 0 && fill_jobs[0].due <= rst_fall + 3;
      if (late_due && rsp_kind == 0 && fill_jobs[0].due == cycle + 1) begin
        rsp_kind = 1;
        fill_rsp_valid = 1'b1;
        fill_rsp_data = fill_jobs[0].data;
        late_beat = 1'b0;
      end else if (!late_due || fill_jobs[0].due <= cycle + 1) begin
        late_beat = 1'b0;
        fill_jobs.delete();
        if (rsp_kind == 1) begin
          rsp_kind = 0;
          fill_rsp_valid = 1'b0;
        end
        if (garbage_beat_in_reset && core_judged && rsp_kind == 0) begin
          rsp_kind = 2;
          fill_rsp_valid = 1'b1;
          fill_rsp_data = {rand64(), rand64()};
          garbage_beat_in_reset = 1'b0;
        end
      end
    end

    // requests
    if (req_valid && req_taken) req_valid = 1'b0;
    if (!req_valid && core_judged && req_todo.size() > 0) begin
      if (!req_gap_started) begin
        req_wait = req_todo[0].gap;
        req_gap_started = 1'b1;
      end
      if (req_wait > 0) begin
        req_wait--;
      end else begin
        it = req_todo.pop_front();
        req_valid = 1'b1;
        req_data = it.req;
        req_sustained = it.sustained;
        req_gap_started = 1'b0;
      end
    end
    if (!req_valid) req_data = rand64();

    // results and fill requests
    if (cycle + 1 >= res_release_edge) begin
      res_force_low = 1'b0;
      res_release_edge = NEVER;
    end
    res_ready = !core_judged || (!res_force_low && (res_ready_pct >= 100 || chance(res_ready_pct)));
    rr_hist.push_back(res_ready);
    fill_req_ready = core_judged && (fill_ready_pct >= 100 || chance(fill_ready_pct));

    // fill responses in request order
    if (partner_on && rsp_kind == 0) begin
      if (spurious_request && fill_jobs.size() == 0 && prev_fill_req_valid !== 1'b1 && fill_rsp_ready === 1'b1) begin
        rsp_kind = 2;
        fill_rsp_valid = 1'b1;
        fill_rsp_data = {rand64(), rand64()};
        spurious_request = 1'b0;
        fill_req_ready = 1'b0;
      end else if (fill_jobs.size() > 0 && fill_jobs[0].due <= cycle + 1) begin
        rsp_kind = 1;
        fill_rsp_valid = 1'b1;
        fill_rsp_data = fill_jobs[0].data;
      end
    end
    if (!fill_rsp_valid) begin
      junk = rand64();
      fill_rsp_data = {junk, rand64()};
    end
  endfunction

  always @(negedge clk) begin
    core_monitor();
    core_drive();
  end

  // Ring side

  typedef struct {
    logic [7:0] data;
    bit         last;
    bit         node;
  } ring_byte_t;

  ring_byte_t ring_todo[$];
  int     node_pending = 0;
  bit     ring_in_packet = 1'b0;
  bit     ring_packet_node = 1'b0;
  bit     ring_gap = 1'b0;
  int     ring_noise_pct = 0;
  logic [7:0] ring_hist_data [8];
  bit         ring_hist_frame [8];

  longint ring_rst_fall = 1;
  longint ring_rst_rise = NEVER;
  int     ring_rst_hold = RING_RESET_MIN;
  int     ring_rst_request = 0;
  bit     ring_judged = 1'b0;
  longint ring_resets = 0;
  longint forwarded = 0;

  logic [7:0] staging [256];
  bit         staging_known [256];
  logic [7:0] staging_plan [256];
  bit         plan_known [256];
  int         parse_state = 0;
  logic [7:0] parse_addr = 8'd0;
  bit         last_frame_driven = 1'b0;
  longint     commits_driven = 0;
  longint     commit_core_cycle = 0;

  function automatic int ring_class(longint k);
    if (k >= ring_rst_fall + 3 && k <= ring_rst_rise + 1) return PHASE_RESET;
    if (k >= ring_rst_fall + 1 && k <= ring_rst_rise + 2) return PHASE_EDGE;
    return PHASE_RUN;
  endfunction

  function automatic bit staging_committable();
    for (int a = 0; a < 256; a++)
      if ((a <= 'h94 || a == 'h98 || a == 'h99) && !staging_known[a]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void make_commit(bit invalidate);
    logic [2047:0] img;
    if (!staging_committable()) fail("testbench: commit of staging registers never written");
    for (int a = 0; a < 256; a++) img[8*a +: 8] = staging[a];
    add_gen(cfg_from_image(img), invalidate, GEN_MANDATORY);
    // with the handshake idle the core must stop taking requests within
    // the ring and synchroniser delay, so later requests see this commit
    gens[gens.size() - 1].prompt = (gen_floor == gens.size() - 2) && core_judged && rst_n && ring_rst_n;
    trace_line($sformatf("commit%s on ring_in, generation %0d, window %03h offsets %06h",
                         invalidate ? "-invalidate" : "", gens.size() - 1, gens[gens.size() - 1].cfg.window,
                         gens[gens.size() - 1].cfg.offset));
    commits_driven++;
    commit_core_cycle = cycle;
  endfunction

  // Parser model of the node
  function automatic void parse_byte(bit frame, logic [7:0] data);
    if (!frame) begin
      parse_state = 0;
    end else if (!last_frame_driven) begin
      if (data[7:4] != 4'd0) parse_state = 3;
      else begin
        case (data[3:0])
          4'h1: parse_state = 1;
          4'h2, 4'h3: begin
            make_commit(data[3:0] == 4'h3);
            parse_state = 3;
          end
          default: parse_state = 3;
        endcase
      end
    end else begin
      case (parse_state)
        1: begin
          parse_addr = data;
          parse_state = 2;
        end
        2: begin
          staging[parse_addr] = data;
          trace_line($sformatf("staging %02h = %02h", parse_addr, data));
          staging_known[parse_addr] = 1'b1;
          parse_addr = parse_addr + 8'd1;
        end
        default: ;
      endcase
    end
    last_frame_driven = frame;
  endfunction

  function automatic void ring_reset_gens();
    for (int k = gen_floor + 1; k < gens.size(); k++)
      if (gens[k].status == GEN_MANDATORY) gens[k].status = GEN_OPTIONAL;
  endfunction

  function automatic void queue_ring_packet(logic [7:0] bytes[$], bit node);
    ring_byte_t b;
    for (int i = 0; i < bytes.size(); i++) begin
      b.data = bytes[i];
      b.last = (i == bytes.size() - 1);
      b.node = node;
      ring_todo.push_back(b);
    end
    if (node) node_pending++;
  endfunction

  function automatic void queue_noise_packet();
    logic [7:0] bytes[$];
    logic [63:0] r;
    int n;
    r = rand64();
    n = 1 + int'(r[2:0]) % 6;
    bytes.push_back({4'(urange(1, 15)), r[7:4]});
    for (int i = 0; i < n; i++) bytes.push_back(r[8*i + 8 +: 8]);
    queue_ring_packet(bytes, 1'b0);
  endfunction

  function automatic void ring_monitor();
    longint     k;
    int         c_now;
    int         c_prev;
    bit         exp_frame;
    logic [7:0] exp_data;
    bit         zero_ok;
    bit         fwd_ok;

    k = ring_cycle;
    if (!ring_judged && k >= 6) ring_judged = 1'b1;
    if (!ring_judged) return;

    c_now = ring_class(k);
    c_prev = ring_class(k - 1);
    exp_frame = ring_hist_frame[(k - 1) % 8];
    exp_data = ring_hist_data[(k - 1) % 8];
    if (exp_frame && !ring_hist_frame[(k - 2) % 8]) exp_data[7:4] = exp_data[7:4] - 4'd1;
    zero_ok = ring_out_frame === 1'b0 && ring_out_data === 8'd0;
    fwd_ok = ring_out_frame === exp_frame && ring_out_data === exp_data;

    if (c_now == PHASE_RESET || c_prev == PHASE_RESET) begin
      if (!zero_ok)
        fail($sformatf("ring output not 0 in ring reset (ring edge %0d): frame %b data %02h",
                       k, ring_out_frame, ring_out_data));
    end else if (c_now == PHASE_EDGE || c_prev == PHASE_EDGE) begin
      if (!zero_ok && !fwd_ok)
        fail($sformatf("ring output at the ring reset boundary (ring edge %0d): frame %b data %02h, expected 0 or frame %b data %02h",
                       k, ring_out_frame, ring_out_data, exp_frame, exp_data));
    end else if (!fwd_ok) begin
      fail($sformatf("ring forwarding after ring edge %0d: frame %b data %02h, expected frame %b data %02h",
                     k, ring_out_frame, ring_out_data, exp_frame, exp_data));
    end else if (exp_frame) begin
      forwarded++;
    end
  endfunction

  function automatic void ring_drive();
    longint     k;
    bit         quiet;
    bit         frame;
    logic [7:0] data;
    ring_byte_t b;

    k = ring_cycle;
    if (ring_rst_hold > 0) begin
      ring_rst_hold--;
      if (ring_rst_hold == 0) begin
        ring_rst_n = 1'b1;
        ring_rst_rise = k + 1;
      end
    end else if (ring_rst_request > 0 && !(ring_in_packet && ring_packet_node)) begin
      ring_rst_n = 1'b0;
      ring_rst_fall = k + 1;
      ring_rst_rise = NEVER;
      ring_rst_hold = ring_rst_request;
      ring_rst_request = 0;
      ring_resets++;
      trace_line($sformatf("ring reset from ring edge %0d", k + 1));
      ring_reset_gens();
      // the rest of a forwarded packet is lost
      if (ring_in_packet) begin
        while (ring_todo.size() > 0) begin
          b = ring_todo.pop_front();
          if (b.last) break;
        end
        ring_in_packet = 1'b0;
      end
    end

    // bytes sampled from the reset's start to two edges after its end may be lost
    quiet = (k + 1 >= ring_rst_fall) && (k + 1 <= ring_rst_rise + 2);
    frame = 1'b0;
    data = 8'(rand64());
    if (quiet) begin
      // framed garbage while the ring logic is certainly in reset: it must
      // be neither forwarded nor executed
      if (k + 1 >= ring_rst_fall + 3 && k + 1 <= ring_rst_rise) frame = chance(60);
      ring_gap = 1'b0;
    end else if (ring_gap) begin
      ring_gap = 1'b0;
    end else begin
      if (ring_todo.size() == 0 && ring_noise_pct > 0 && chance(ring_noise_pct)) queue_noise_packet();
      if (ring_todo.size() > 0) begin
        b = ring_todo.pop_front();
        frame = 1'b1;
        data = b.data;
        if (!ring_in_packet) begin
          ring_in_packet = 1'b1;
          ring_packet_node = b.node;
        end
        if (b.last) begin
          ring_in_packet = 1'b0;
          ring_gap = 1'b1;
          if (b.node) node_pending--;
        end
      end
    end

    ring_in_frame = frame;
    ring_in_data = data;
    ring_hist_frame[(k + 1) % 8] = frame;
    ring_hist_data[(k + 1) % 8] = data;
    parse_byte(frame && !quiet, data);
  endfunction

  always @(negedge ring_clk) begin
    ring_monitor();
    ring_drive();
  end

  // Watchdog

  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
    if (sb_q.size() > 0 && cycle - last_progress > 30000) begin
      fail($sformatf("watchdog: no result for 30000 cycles with %0d requests outstanding", sb_q.size()));
      $finish;
    end
  end

  // Stimulus helpers

  function automatic logic [23:0] coord(int texel, int weight);
    return 24'(texel * 256 + 128 + weight);
  endfunction

  function automatic void send(int d, logic [23:0] u, logic [23:0] v, int gap = 0, bit sustained = 1'b0);
    req_item_t   it;
    logic [63:0] junk;
    junk = rand64();
    it.req = {next_tag, junk[4:0], v, u, 3'(d)};
    it.gap = gap;
    it.sustained = sustained;
    next_tag = next_tag + 8'd1;
    req_todo.push_back(it);
  endfunction

  // Coordinate near a plane edge
  function automatic logic [23:0] edge_coord(int size);
    int  edge_texel;
    int  c;
    int  pick;
    pick = urange(0, 9);
    if (pick < 2) return 24'(rand64());
    if (pick < 3) begin
      case (urange(0, 3))
        0: return 24'd0;
        1: return 24'hffffff;
        2: return 24'd127;
        default: return 24'd384;
      endcase
    end
    case (urange(0, 3))
      0: edge_texel = 0;
      1: edge_texel = size;
      2: edge_texel = 2 * size;
      default: edge_texel = size - 1;
    endcase
    c = edge_texel * 256 + urange(-512, 512);
    if (c < 0) c = 0;
    if (c > 'hffffff) c = 'hffffff;
    return 24'(c);
  endfunction

  function automatic logic [23:0] inside_coord(int size);
    return 24'(urange(0, size * 256 - 1));
  endfunction

  function automatic desc_t make_desc(logic [36:0] luma_base, int luma_pitch, int width, int height,
                                      logic [25:0] chroma_base, int chroma_pitch,
                                      bit wrap_u, bit wrap_v, bit qsel);
    desc_t d;
    d.luma_base = luma_base;
    d.luma_pitch = 14'(luma_pitch);
    d.width16_m1 = 12'(width / 16 - 1);
    d.height16_m1 = 12'(height / 16 - 1);
    d.chroma_base = chroma_base;
    d.chroma_pitch = 13'(chroma_pitch);
    d.wrap_u = wrap_u;
    d.wrap_v = wrap_v;
    d.qsel = qsel;
    return d;
  endfunction

  // Register image, reserved bits random
  function automatic logic [2047:0] junk_image();
    logic [2047:0] img;
    for (int i = 0; i < 32; i++) img[64*i +: 64] = rand64();
    return img;
  endfunction

  function automatic logic [2047:0] with_desc(logic [2047:0] img, int d, desc_t desc);
    img[128*d +: 117] = desc;
    return img;
  endfunction

  function automatic logic [2047:0] with_matrix(logic [2047:0] img, coefs_t coef, offsets_t offset);
    for (int i = 0; i < 9; i++) img[8*(128 + 2*i) +: 12] = coef[i];
    for (int c = 0; c < 3; c++) img[8*(146 + c) +: 8] = offset[c];
    return img;
  endfunction

  function automatic logic [2047:0] with_window(logic [2047:0] img, logic [9:0] window);
    img[8*152 +: 10] = window;
    return img;
  endfunction

  function automatic desc_t desc_of(logic [2047:0] img, int d);
    return desc_t'(img[128*d +: 117]);
  endfunction

  function automatic coefs_t bt601();
    coefs_t c;
    c[0] = 12'd298; c[1] = 12'd0;            c[2] = 12'd409;
    c[3] = 12'd298; c[4] = 12'(-100);        c[5] = 12'(-208);
    c[6] = 12'd298; c[7] = 12'd516;          c[8] = 12'd0;
    return c;
  endfunction

  function automatic coefs_t random_coefs(bit full_range);
    coefs_t c;
    c = bt601();
    for (int i = 0; i < 9; i++)
      c[i] = full_range ? 12'(rand64()) : 12'(int'($signed(c[i])) + urange(-96, 96));
    return c;
  endfunction

  // R and B follow Y - offset 0 with opposite signs, so configurations that
  // differ in that offset always give different results
  function automatic coefs_t marker_coefs();
    coefs_t c;
    c = '0;
    c[0] = 12'd256;
    c[6] = 12'(-256);
    c[3] = 12'(urange(-300, 300));
    c[4] = 12'(urange(-300, 300));
    c[5] = 12'(urange(-300, 300));
    return c;
  endfunction

  function automatic offsets_t random_offsets();
    offsets_t o;
    logic [63:0] r;
    r = rand64();
    o[0] = r[7:0];
    o[1] = r[15:8];
    o[2] = r[23:16];
    return o;
  endfunction

  function automatic mem_t new_mem(int full_pct, int extreme_pct);
    mem_t m;
    logic [63:0] r;
    r = rand64();
    m.salt = r[31:0];
    m.full_pct = 8'(full_pct);
    m.extreme_pct = 8'(extreme_pct);
    return m;
  endfunction

  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_ring_idle();
    int t;
    t = 0;
    while (node_pending > 0 || ring_rst_request > 0 || ring_rst_hold > 0) begin
      @(posedge ring_clk);
      t++;
      if (t > 20000) begin
        fail("ring packets were not sent");
        break;
      end
    end
    wait_ring_cycles(3);
  endtask

  task automatic wait_core_reset_done();
    while (rst_request > 0 || rst_hold > 0 || cycle < rst_rise + 6) @(posedge clk);
  endtask

  task automatic wait_requests_done();
    longint start;
    start = cycle;
    while (req_todo.size() > 0 || req_valid || sb_q.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("%0d requests still without a result", sb_q.size() + req_todo.size()));
        break;
      end
    end
  endtask

  task automatic wait_until_ready();
    longint start;
    start = cycle;
    while (prev_req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("req_ready never rose");
        break;
      end
    end
  endtask

  // Waits until every commit on its way has been applied: the ring has sent
  // everything, the pipeline is empty and req_ready has stayed high for far
  // longer than a handshake takes
  task automatic settle();
    longint start;
    longint from;
    wait_ring_idle();
    wait_requests_done();
    start = cycle;
    forever begin
      @(posedge clk);
      from = (ready_run_start > start) ? ready_run_start : start;
      if (ready_run_start != NEVER && cycle - from >= SETTLE_CYCLES) break;
      if (cycle - start > 40000) begin
        fail("req_ready did not stay high after a commit");
        break;
      end
    end
    for (int g = gens.size() - 1; g >= 0; g--)
      if (gens[g].status == GEN_MANDATORY) begin
        if (g > gen_floor) gen_floor = g;
        break;
      end
  endtask

  // Ring packets

  function automatic void ring_write(int addr, logic [7:0] bytes[$], int hop = 0);
    logic [7:0] packet[$];
    packet.push_back({4'(hop), 4'h1});
    packet.push_back(8'(addr));
    foreach (bytes[i]) begin
      packet.push_back(bytes[i]);
      if (hop == 0) begin
        staging_plan[8'(addr + i)] = bytes[i];
        plan_known[8'(addr + i)] = 1'b1;
      end
    end
    queue_ring_packet(packet, hop == 0);
  endfunction

  function automatic void ring_commit(bit invalidate, int hop = 0, int trailing = 0);
    logic [7:0] packet[$];
    logic [63:0] r;
    packet.push_back({4'(hop), invalidate ? 4'h3 : 4'h2});
    for (int i = 0; i < trailing; i++) begin
      r = rand64();
      packet.push_back(r[7:0]);
    end
    queue_ring_packet(packet, hop == 0);
  endfunction

  // Changed register bytes only
  function automatic void ring_write_image(logic [2047:0] img);
    logic [7:0] run[$];
    int start;
    start = -1;
    for (int a = 0; a <= 8'h9a; a++) begin
      bit differs;
      differs = (a < 8'h9a) && (!plan_known[a] || staging_plan[a] !== img[8*a +: 8]);
      if (differs) begin
        if (start < 0) start = a;
        run.push_back(img[8*a +: 8]);
      end else if (start >= 0) begin
        ring_write(start, run);
        run.delete();
        start = -1;
      end
    end
  endfunction

  function automatic void ring_write_byte(int addr, logic [7:0] value);
    logic [7:0] one[$];
    one.push_back(value);
    ring_write(addr, one);
  endfunction

  task automatic apply_scene(logic [2047:0] img, mem_t mem, bit invalidate);
    wait_requests_done();
    mem_now = mem;
    ring_write_image(img);
    ring_commit(invalidate);
    settle();
  endtask

  task automatic core_reset(int length);
    rst_request = length;
    wait_core_reset_done();
  endtask

  task automatic ring_reset(int length);
    ring_rst_request = length;
    while (ring_rst_request > 0 || ring_rst_hold > 0) @(posedge ring_clk);
    wait_ring_cycles(3);
  endtask

  // Latency of the latest result
  function automatic longint last_latency();
    if (seg.size() == 0) return -1;
    return seg[seg.size() - 1].first_edge - seg[seg.size() - 1].acc_edge;
  endfunction

  // Vectors of the Python model

  logic [255:0] vectors [0:4095];

  task automatic check_vectors();
    int n;
    int i;
    int decodes;
    int samples;
    logic [255:0] a;
    logic [255:0] fw;
    logic [255:0] tw;
    logic [255:0] ow;
    desc_t  d;
    foot_t  f;
    cfg_t   cfg;
    lookups_t lk;
    logic [127:0] got;
    logic [15:0] x;
    logic [15:0] y;
    logic [23:0] rgb;
    int lookups;
    logic [31:0] value;
    logic [7:0][39:0] fills;
    int nfills;
    bit miss;
    logic [7:0] mask;

    for (int k = 0; k < 4096; k++) vectors[k] = '0;
    $readmemh("tests/cases/ref_vectors.hex", vectors);
    if (vectors[0][255:252] != 4'hf) begin
      fail("tests/cases/ref_vectors.hex missing or malformed");
      return;
    end
    n = int'(vectors[0][31:0]);
    decodes = 0;
    samples = 0;
    lookups = 0;
    i = 1;
    while (i <= n) begin
      a = vectors[i];
      case (a[255:252])
        4'h1: begin
          got = decode_block(a[191:128], a[248]);
          if (got !== a[127:0])
            fail($sformatf("vector %0d: block %016h qsel %0d decodes to %032h, model %032h",
                           i, a[191:128], a[248], got, a[127:0]));
          decodes++;
          i++;
        end
        4'h2: begin
          fw = vectors[i + 1];
          tw = vectors[i + 2];
          ow = vectors[i + 3];
          if (fw[255:252] != 4'h4 || tw[255:252] != 4'h5 || ow[255:252] != 4'h3) begin
            fail($sformatf("vector %0d: sample record incomplete", i));
            return;
          end
          d = desc_t'(a[116 +: 117]);
          f = footprint(d, a[115:92], a[91:68]);
          if ({f.wx, f.wy, f.cwx, f.cwy} !== a[67:36])
            fail($sformatf("vector %0d: weights %08h, model %08h", i, {f.wx, f.wy, f.cwx, f.cwy}, a[67:36]));
          if ({f.x0, f.x1, f.y0, f.y1, f.cx0, f.cx1, f.cy0, f.cy1} !== fw[251:124])
            fail($sformatf("vector %0d: footprint %032h, model %032h (desc %030h u %06h v %06h)", i,
                           {f.x0, f.x1, f.y0, f.y1, f.cx0, f.cx1, f.cy0, f.cy1}, fw[251:124],
                           d, a[115:92], a[91:68]));
          lk = bank_steering(d, f);
          for (int p = 0; p < 4; p++) begin
            x = pos_x(f, p, 1'b0);
            y = pos_y(f, p, 1'b0);
            if (bank_of(x, y) !== fw[116 + 2*p +: 2] || texel_index(x, y) !== fw[100 + 4*p +: 4] ||
                luma_tile(d, x, y) !== tw[104 + 37*p +: 37])
              fail($sformatf("vector %0d: luma position %0d bank %0d index %0d tile %010h, model %0d %0d %010h",
                             i, p, bank_of(x, y), texel_index(x, y), luma_tile(d, x, y),
                             fw[116 + 2*p +: 2], fw[100 + 4*p +: 4], tw[104 + 37*p +: 37]));
            x = pos_x(f, p, 1'b1);
            y = pos_y(f, p, 1'b1);
            if (bank_of(x, y) !== fw[92 + 2*p +: 2] || texel_index(x, y) !== fw[76 + 4*p +: 4] ||
                chroma_tile(d, x, y) !== tw[26*p +: 26])
              fail($sformatf("vector %0d: chroma position %0d bank %0d index %0d tile %07h, model %0d %0d %07h",
                             i, p, bank_of(x, y), texel_index(x, y), chroma_tile(d, x, y),
                             fw[92 + 2*p +: 2], fw[76 + 4*p +: 4], tw[26*p +: 26]));
          end
          for (int b = 0; b < 4; b++) if (lk[b].conflict) fail($sformatf("vector %0d: two blocks in bank %0d", i, b));
          cfg = '0;
          for (int c = 0; c < 9; c++) cfg.coef[c] = ow[144 + 12*c +: 12];
          for (int c = 0; c < 3; c++) cfg.offset[c] = ow[120 + 8*c +: 8];
          rgb = filter_convert(cfg, f, ow[24 +: 32], ow[56 +: 32], ow[88 +: 32]);
          if (rgb !== ow[23:0])
            fail($sformatf("vector %0d: filter and matrix give %06h, model %06h", i, rgb, ow[23:0]));
          samples++;
          i += 4;
        end
        4'h6: begin
          if (a[248]) sweep_cache();
          cfg = '0;
          cfg.desc[0] = desc_t'(a[116 +: 117]);
          eval_sample(cfg, {8'd0, 5'd0, a[91:68], a[115:92], 3'd0}, mem_now, 1'b0, 1'b1,
                      value, fills, nfills, miss);
          mask = '0;
          for (int k = 0; k < nfills; k++) mask[2 * (fills[k][39] ? fills[k][2:1] : fills[k][1:0]) + fills[k][39]] = 1'b1;
          if (mask !== a[7:0])
            fail($sformatf("vector %0d: lookup misses %08b, model %08b (desc %030h u %06h v %06h)",
                           i, mask, a[7:0], a[243:116], a[115:92], a[91:68]));
          lookups++;
          i++;
        end
        default: begin
          fail($sformatf("vector %0d: unknown record type %0h", i, a[255:252]));
          return;
        end
      endcase
    end
    sweep_cache();
    note($sformatf("reference package agrees with the Python model on %0d decode, %0d sample and %0d lookup vectors",
                   decodes, samples, lookups));
    if (decodes < 100 || samples < 100 || lookups < 100) fail("too few reference vectors");
  endtask

  // Scenes

  logic [2047:0] scene;

  // Eight small surfaces whose blocks fill every luma and chroma set of
  // every bank exactly once: each covers 16 luma tiles and 4 chroma tiles.
  function automatic logic [2047:0] resident_scene();
    logic [2047:0] img;
    logic [63:0]   r;
    int w;
    int h;
    img = junk_image();
    for (int d = 0; d < 8; d++) begin
      r = rand64();
      case (d % 3)
        0: begin w = 32; h = 32; end
        1: begin w = 64; h = 16; end
        default: begin w = 16; h = 64; end
      endcase
      img = with_desc(img, d, make_desc({r[36:7], 7'(16 * d)}, w / 8, w, h,
                                        {r[60:40], 5'(4 * d)}, w / 16,
                                        d[0], d[1], d[2] ^ d[0]));
    end
    img = with_matrix(img, bt601(), {8'd128, 8'd128, 8'd16});
    img = with_window(img, 10'(rand64()));
    return img;
  endfunction

  function automatic desc_t random_desc(bit big);
    logic [63:0] r;
    logic [63:0] s;
    int w;
    int h;
    r = rand64();
    s = rand64();
    w = 16 * (big && r[0] ? 4096 : urange(1, 24));
    h = 16 * (big && r[1] ? 4096 : urange(1, 24));
    return make_desc(r[2] ? 37'h1f_ffff_ffff - 37'(urange(0, 40)) : s[36:0],
                     r[3] ? urange(0, 16383) : w / 8, w, h,
                     r[4] ? 26'h3ff_ffff - 26'(urange(0, 20)) : s[62:37],
                     r[5] ? urange(0, 8191) : w / 16,
                     r[6], r[7], r[8]);
  endfunction

  // Runs

  task automatic start_config(logic [2047:0] img, mem_t mem);
    wait_core_reset_done();
    wait_until_ready();
    scene = img;
    apply_scene(img, mem, 1'b1);
  endtask

  // Workload: warm-up, then sustained hits
  // The sustained part's bounds go out as figures, for the power window.
  longint sustained_from_ns = 0;
  longint sustained_to_ns = 0;

  task automatic test_workload();
    desc_t d;
    int w;
    int h;
    start_config(resident_scene(), new_mem(50, 10));
    fill_lat_min = 2;
    fill_lat_max = 8;

    for (int k = 0; k < 8; k++) begin
      d = desc_of(scene, k);
      w = luma_width(d);
      h = luma_height(d);
      for (int by = 0; by < h / 4; by++)
        for (int bx = 0; bx < w / 4; bx++)
          send(k, coord(4 * bx + 1, urange(0, 255)), coord(4 * by + 1, urange(0, 255)));
    end
    wait_requests_done();
    note($sformatf("warm-up done after %0d fills", fill_requests));

    sustained_from_ns = longint'($realtime);
    for (int i = 0; i < 2000; i++) begin
      int k;
      k = urange(0, 7);
      d = desc_of(scene, k);
      w = luma_width(d);
      h = luma_height(d);
      send(k, chance(10) ? 24'(rand64()) : 24'(urange(0, (w + 1) * 256)),
           chance(10) ? 24'(rand64()) : 24'(urange(0, (h + 1) * 256)), 0, 1'b1);
    end
    wait_requests_done();
    sustained_to_ns = longint'($realtime);
  endtask

  int cover_edge [2][2][4];

  function automatic void note_edges(desc_t d, logic [23:0] u, logic [23:0] v);
    int a;
    int n;
    for (int plane = 0; plane < 2; plane++) begin
      n = luma_width(d) >> plane;
      a = (int'(u >> plane) - 128) >>> 8;
      if (a < 0) cover_edge[plane][d.wrap_u][0]++;
      if (a + 1 >= n) cover_edge[plane][d.wrap_u][1]++;
      n = luma_height(d) >> plane;
      a = (int'(v >> plane) - 128) >>> 8;
      if (a < 0) cover_edge[plane][d.wrap_v][2]++;
      if (a + 1 >= n) cover_edge[plane][d.wrap_v][3]++;
    end
  endfunction

  // Model cross-check, then sampling near surface edges
  task automatic test_vectors();
    logic [2047:0] img;
    desc_t d;
    int k;
    logic [23:0] u;
    logic [23:0] v;
    check_vectors();
    start_config(resident_scene(), new_mem(50, 30));

    for (int s = 0; s < 4; s++) begin
      img = junk_image();
      for (int i = 0; i < 8; i++) begin
        d = random_desc(s > 0);
        d.wrap_u = i[0];
        d.wrap_v = i[1];
        img = with_desc(img, i, d);
      end
      img = with_matrix(img, random_coefs(s[0]), random_offsets());
      img = with_window(img, 10'(rand64()));
      apply_scene(img, new_mem(urange(30, 80), 30), 1'b1);
      scene = img;
      res_ready_pct = 85;
      fill_ready_pct = 75;
      fill_lat_min = 1;
      fill_lat_max = 8;
      for (int i = 0; i < 250; i++) begin
        k = urange(0, 7);
        d = desc_of(img, k);
        u = edge_coord(luma_width(d));
        v = edge_coord(luma_height(d));
        note_edges(d, u, v);
        send(k, u, v, urange(0, 1));
      end
      wait_requests_done();
    end
    res_ready_pct = 100;
    fill_ready_pct = 100;
    check_rounding();

    for (int plane = 0; plane < 2; plane++)
      for (int wrap = 0; wrap < 2; wrap++)
        for (int side = 0; side < 4; side++)
          if (cover_edge[plane][wrap][side] == 0)
            fail($sformatf("no %s sample crossed edge %0d in %s mode", plane != 0 ? "chroma" : "luma", side,
                           wrap != 0 ? "wrap" : "clamp"));
  endtask

  // Column rounding at the carry boundary
  // The column blend adds 32768 before the shift, and random texels and
  // weights almost never bring the sum within two of a carry into bit 16.
  // We take each plane's texels from the reference and search the weights
  // for such a sum, then sample there with a unit matrix, so the rounded
  // Y, Cb and Cr reach res_data unchanged.
  task automatic check_rounding();
    logic [2047:0] img;
    cfg_t          cfg;
    coefs_t        unit;
    desc_t         d;
    logic [31:0]   value;
    logic [7:0][39:0] fills;
    int            nfills;
    bit            miss;
    int            found [3];
    int            k;
    int            x;
    int            y;
    int            row0;
    int            row1;
    int            sum;
    logic [23:0]   u;
    logic [23:0]   v;
    logic [31:0]   t;

    img = resident_scene();
    unit = '0;
    unit[0] = 12'd256;
    unit[4] = 12'd256;
    unit[8] = 12'd256;
    img = with_matrix(img, unit, '0);
    apply_scene(img, new_mem(60, 30), 1'b1);
    scene = img;
    cfg = cfg_from_image(img);

    for (int plane = 0; plane < 3; plane++) begin
      found[plane] = 0;
      for (int attempt = 0; attempt < 400 && found[plane] < 3; attempt++) begin
        bit hit;
        k = urange(0, 7);
        d = desc_of(img, k);
        x = urange(0, (luma_width(d) >> (plane != 0)) - 1);
        y = urange(0, (luma_height(d) >> (plane != 0)) - 1);
        u = (plane != 0) ? 24'(2 * (x * 256 + 128)) : coord(x, 0);
        v = (plane != 0) ? 24'(2 * (y * 256 + 128)) : coord(y, 0);
        eval_sample(cfg, {8'd0, 5'd0, v, u, 3'(k)}, mem_now, 1'b1, 1'b0, value, fills, nfills, miss);
        t = eval_texels[plane];
        hit = 1'b0;
        for (int wy = 0; wy < 256 && !hit; wy++) begin
          for (int wx = 0; wx < 256 && !hit; wx++) begin
            row0 = int'(t[7:0]) * (256 - wx) + int'(t[15:8]) * wx;
            row1 = int'(t[23:16]) * (256 - wx) + int'(t[31:24]) * wx;
            sum = row0 * (256 - wy) + row1 * wy;
            if (sum % 65536 >= 32766 && sum % 65536 <= 32767) begin
              hit = 1'b1;
              u = (plane != 0) ? 24'(2 * (x * 256 + 128 + wx)) : coord(x, wx);
              v = (plane != 0) ? 24'(2 * (y * 256 + 128 + wy)) : coord(y, wy);
              send(k, u, v);
              found[plane]++;
            end
          end
        end
      end
      if (found[plane] == 0) fail($sformatf("rounding: no footprint of plane %0d reaches the carry boundary", plane));
    end
    wait_requests_done();
    note($sformatf("rounding: %0d, %0d and %0d samples at the carry boundary", found[0], found[1], found[2]));
  endtask

  // Misses
  task automatic test_misses();
    logic [2047:0] img;
    desc_t d;
    int k;
    int tx;
    int ty;
    int rows [14];
    img = junk_image();
    for (int i = 0; i < 6; i++) begin
      d = random_desc(1'b0);
      d.width16_m1 = 12'(urange(3, 15));
      d.height16_m1 = 12'(urange(3, 15));
      d.luma_pitch = 14'(2 * (int'(d.width16_m1) + 1));
      d.chroma_pitch = 13'(int'(d.width16_m1) + 1);
      img = with_desc(img, i, d);
    end
    // eviction layout: every tile row maps to the same sets
    img = with_desc(img, 6, make_desc(37'h0a_5500_0010, 128, 64, 256, 26'h12_3400, 32, 1'b0, 1'b0, 1'b0));
    img = with_desc(img, 7, make_desc(37'h13_0000_0040, 128, 32, 128, 26'h01_0008, 32, 1'b1, 1'b1, 1'b1));
    img = with_matrix(img, random_coefs(1'b0), random_offsets());
    start_config(img, new_mem(50, 20));

    note("streaming misses with random back-pressure");
    res_ready_pct = 60;
    fill_ready_pct = 70;
    fill_lat_min = 1;
    fill_lat_max = 12;
    for (int i = 0; i < 700; i++) begin
      k = urange(0, 5);
      d = desc_of(scene, k);
      send(k, inside_coord(luma_width(d) + 2), inside_coord(luma_height(d) + 2), urange(0, 2));
    end
    wait_requests_done();

    note("long fill delays, one bank missing while the others wait");
    res_ready_pct = 100;
    fill_ready_pct = 100;
    fill_lat_min = 20;
    fill_lat_max = 60;
    for (int i = 0; i < 30; i++) begin
      k = urange(0, 5);
      d = desc_of(scene, k);
      tx = urange(0, int'(d.width16_m1) * 2);
      ty = urange(0, int'(d.height16_m1) * 2);
      send(k, coord(8 * tx + 1, urange(0, 255)), coord(8 * ty + 1, urange(0, 255)));
      send(k, coord(8 * tx + 5, urange(0, 255)), coord(8 * ty + 1, urange(0, 255)));
      send(k, coord(8 * tx + 5, urange(0, 255)), coord(8 * ty + 5, urange(0, 255)));
    end
    wait_requests_done();

    note("ordering: one block in consecutive samples, two blocks of one set, misses in several banks");
    for (int i = 0; i < 20; i++) begin
      int row;
      fill_lat_min = urange(1, 30);
      fill_lat_max = fill_lat_min + urange(0, 10);
      // the second lookup waits in the tag stage and hits on the new block
      k = urange(0, 5);
      d = desc_of(scene, k);
      tx = urange(0, int'(d.width16_m1) * 2);
      ty = urange(0, int'(d.height16_m1) * 2);
      send(k, coord(8 * tx + 1, urange(0, 255)), coord(8 * ty + 1, urange(0, 255)));
      send(k, coord(8 * tx + 1, urange(0, 255)), coord(8 * ty + 1, urange(0, 255)));
      // different tags of one set, back to back
      row = urange(0, 30);
      send(6, coord(1, 9), coord(8 * row + 1, 9));
      send(6, coord(1, 9), coord(8 * (row + 1) + 1, 9));
      // a footprint across all four banks
      send(k, coord(8 * tx + 3, 200), coord(8 * ty + 3, 200));
      wait_requests_done();
    end

    note("evictions on one set");
    fill_lat_min = 1;
    fill_lat_max = 6;
    rows = '{0, 1, 2, 1, 0, 2, 3, 3, 1, 0, 1, 2, 2, 0};
    for (int i = 0; i < 14; i++) begin
      send(6, coord(1, 64), coord(8 * rows[i] + 1, 64));
      wait_requests_done();
    end
    res_ready_pct = 80;
    fill_ready_pct = 80;
    for (int i = 0; i < 300; i++) begin
      k = 6 + urange(0, 1);
      send(k, coord(4 * urange(0, 1) + 1, urange(0, 255)), coord(8 * urange(0, 3) + 4 * urange(0, 1) + 1, urange(0, 255)),
           urange(0, 3));
    end
    wait_requests_done();
    res_ready_pct = 100;
    fill_ready_pct = 100;
  endtask

  // Decode time per fill kind
  task automatic check_decode_time(string kind, int t, longint beats_before);
    longint lat;
    if (beats != beats_before + 1) begin
      fail($sformatf("%s: %0d fill beats for a sample that misses once", kind, beats - beats_before));
      return;
    end
    lat = seg[seg.size() - 1].first_edge - last_beat_edge;
    if (lat != 8 + t)
      fail($sformatf("%s: result %0d cycles after its fill beat (beat accepted at edge %0d), expected 8 + %0d",
                     kind, lat, last_beat_edge, t));
  endtask

  // Result times of samples that missed, accepted on consecutive edges into
  // an empty pipeline, with res_ready high. Each bank's decoder takes its
  // beats in arrival order, a beat starting at the edge after it is
  // accepted or at the edge that stores the block before it, whichever is
  // later. The first sample compares at edge 4 and each later one at the
  // restart after the one ahead of it. A sample holds the pipeline until its
  // last store, and for at least the three edges of its allocation. The
  // last sample shows 7 edges after its hold ends, each one ahead of it an
  // edge earlier. Every sample here makes the same number of fill requests.
  task automatic check_burst_timing(string kind, longint beats_before, int samples);
    longint free_edge [4];
    longint start;
    longint compare;
    longint last_store;
    longint expected;
    int     n;
    int     per;
    int     first;
    beat_t  b;
    string  schedule;
    n = int'(beats - beats_before);
    if (samples < 1 || samples > seg.size() || n < samples || n > beat_log.size() || n % samples != 0) begin
      fail($sformatf("%s: %0d fill beats for %0d samples that missed", kind, n, samples));
      return;
    end
    per = n / samples;
    first = seg.size() - samples;
    for (int i = 1; i < samples; i++)
      if (seg[first + i].acc_edge != seg[first].acc_edge + i)
        fail($sformatf("testbench: %s: sample %0d accepted at edge %0d, not right behind edge %0d",
                       kind, i, seg[first + i].acc_edge, seg[first + i - 1].acc_edge));

    free_edge = '{0, 0, 0, 0};
    compare = seg[first].acc_edge + 4;
    schedule = "";
    for (int i = 0; i < samples; i++) begin
      last_store = compare + 3;
      for (int j = 0; j < per; j++) begin
        b = beat_log[beat_log.size() - n + i * per + j];
        if (b.accepted <= compare)
          fail($sformatf("%s: fill beat at edge %0d, before its sample compared at edge %0d", kind, b.accepted, compare));
        start = b.accepted + 1;
        if (free_edge[b.bank] > start) start = free_edge[b.bank];
        free_edge[b.bank] = start + b.cycles;
        if (free_edge[b.bank] > last_store) last_store = free_edge[b.bank];
        schedule = {schedule, $sformatf(" %s%0d beat %0d store %0d", b.chroma ? "C" : "L", b.bank, b.accepted,
                                        free_edge[b.bank])};
      end
      compare = last_store + 1;
    end

    for (int i = 0; i < samples; i++) begin
      expected = last_store + 7 - (samples - 1 - i);
      if (seg[first + i].first_edge != expected)
        fail($sformatf("%s: result %0d of %0d shown after edge %0d, expected %0d (accepted at edge %0d;%s)", kind,
                       i + 1, samples, seg[first + i].first_edge, expected, seg[first + i].acc_edge, schedule));
    end
  endtask

  // Result time of a sample that missed alone
  task automatic check_fill_timing(string kind, longint beats_before);
    check_burst_timing(kind, beats_before, 1);
  endtask

  // Requests before any commit; the configuration must read 0
  task automatic zero_config_traffic(int n);
    wait_core_reset_done();
    wait_until_ready();
    for (int i = 0; i < n; i++) send(urange(0, 7), 24'(rand64()), 24'(rand64()), urange(0, 2));
    wait_requests_done();
  endtask

  // Power-up from a random state
  task automatic test_powerup();
    logic [2047:0] img;
    note("requests before any commit, after both resets together");
    zero_config_traffic(24);

    note("ring reset alone, then core reset alone, then requests before any commit");
    ring_reset(RING_RESET_MIN);
    core_reset(CORE_RESET_MIN);
    zero_config_traffic(24);

    img = resident_scene();
    start_config(img, new_mem(50, 20));
    for (int i = 0; i < 200; i++) send(urange(0, 7), coord(urange(0, 15), urange(0, 255)), coord(urange(0, 15), urange(0, 255)), urange(0, 1));
    wait_requests_done();
  endtask

  task automatic test_timing();
    logic [2047:0] img;
    logic [63:0] r;
    longint b0;
    logic [23:0] u;
    logic [23:0] v;
    bit full;
    int k;
    int hit_rows [6];

    for (int pass = 0; pass < 2; pass++) begin
      full = pass[0];
      r = rand64();
      img = junk_image();
      // 0 and 1 share chroma, 0 and 2 share luma
      img = with_desc(img, 0, make_desc({r[36:16], 16'h0000}, 64, 256, 64, {r[61:46], 10'h000}, 32, 1'b0, 1'b1, r[0]));
      img = with_desc(img, 1, make_desc({r[36:16], 16'h8000}, 64, 256, 64, {r[61:46], 10'h000}, 32, 1'b1, 1'b0, r[0]));
      img = with_desc(img, 2, make_desc({r[36:16], 16'h0000}, 64, 256, 64, {r[61:46], 10'h200}, 32, 1'b0, 1'b0, r[0]));
      img = with_matrix(img, random_coefs(1'b0), random_offsets());
      if (pass == 0) start_config(img, new_mem(full ? 100 : 0, 30));
      else apply_scene(img, new_mem(full ? 100 : 0, 30), 1'b1);
      res_ready_pct = 100;
      fill_ready_pct = 100;

      for (int i = 0; i < 6; i++) begin
        fill_lat_min = urange(1, 12);
        fill_lat_max = fill_lat_min;
        hit_rows[i] = 8 * urange(0, 3) + 1;
        u = coord(16 * i + 1, urange(0, 255));
        v = coord(hit_rows[i], urange(0, 255));
        b0 = beats;
        send(0, u, v);
        wait_requests_done();
        check_fill_timing("luma and chroma of a new footprint", b0);

        b0 = beats;
        send(1, u, v);
        wait_requests_done();
        check_decode_time(full ? "full luma block" : "flat luma block", full ? 8 / DECODER_LANES : 1, b0);

        b0 = beats;
        send(2, u, v);
        wait_requests_done();
        check_decode_time(full ? "chroma pair with full blocks" : "flat chroma pair",
                          full ? 16 / DECODER_LANES : 1, b0);

        b0 = beats;
        send(0, u, v);
        wait_requests_done();
        if (beats != b0) fail("a resident footprint missed");
        if (last_latency() != HIT_LATENCY)
          fail($sformatf("isolated hit took %0d cycles, expected %0d", last_latency(), HIT_LATENCY));
      end

      // back-to-back hits on the footprints loaded above
      b0 = beats;
      for (int i = 0; i < 100; i++) begin
        k = urange(0, 5);
        send(urange(0, 2), coord(16 * k + 1, urange(0, 255)), coord(hit_rows[k], urange(0, 255)), i < 50 ? 0 : urange(0, 2));
      end
      wait_requests_done();
      if (beats != b0) fail("back-to-back hits on resident footprints missed");
    end

    // Footprints of one luma block and one chroma pair, each new. Layout 0
    // misses both in bank 0, layout 1 luma in bank 0 and chroma in bank 2,
    // and layout 2 chroma in bank 0 ahead of luma in bank 1.
    note("luma and chroma misses of one sample, beats one to four cycles apart");
    for (int pass = 0; pass < 2; pass++) begin
      full = pass[0];
      apply_scene(img, new_mem(full ? 100 : 0, 30), 1'b1);
      for (int s = 0; s < 12; s++) begin
        int layout;
        int gap;
        int lat;
        layout = s % 3;
        gap = 1 + s / 3;
        lat = urange(1, 8);
        u = coord(16 * (8 + s % 8) + (layout == 2 ? 5 : 1), urange(0, 255));
        v = coord(8 * (2 * (s / 4) + (layout == 1 ? 1 : 0)) + 1, urange(0, 255));
        fill_lat_plan = '{lat, lat + gap - 1};
        b0 = beats;
        send(0, u, v);
        wait_requests_done();
        if (beats == b0 + 2 && beat_log[beat_log.size() - 1].accepted - beat_log[beat_log.size() - 2].accepted != gap)
          fail($sformatf("testbench: fill beats %0d cycles apart, planned %0d",
                         beat_log[beat_log.size() - 1].accepted - beat_log[beat_log.size() - 2].accepted, gap));
        check_fill_timing($sformatf("%s layout %0d, beats %0d apart", full ? "full blocks," : "flat blocks,",
                                    layout, gap), b0);
        if (beats != b0 + 2) fail($sformatf("layout %0d: %0d fill beats, expected 2", layout, beats - b0));
      end
    end
    fill_lat_plan.delete();
  endtask

  // Decoder runs

  // Kinds of the blocks that a footprint of descriptor k looks up in memory
  // mem: per bank, whether its luma block is full, and {Cr full, Cb full}
  // for its chroma pair. Verilator keeps this function apart, since its
  // calls inlined made the bench's C++ a third larger.
  typedef struct {
    bit       luma_full [4];
    bit [1:0] pair_full [4];
  } kinds_t;

  function automatic kinds_t footprint_kinds(logic [2047:0] img, mem_t mem, int k, logic [23:0] u, logic [23:0] v); /*verilator no_inline_task*/
    cfg_t        cfg;
    desc_t       d;
    lookups_t    lk;
    logic [38:0] addr;
    logic [63:0] luma;
    logic [63:0] cb;
    logic [63:0] cr;
    kinds_t      found;
    cfg = cfg_from_image(img);
    d = cfg.desc[k];
    lk = bank_steering(d, footprint(d, u, v));
    for (int b = 0; b < 4; b++) begin
      luma = mem_block(luma_address(lk[b].luma_tile, 2'(b)), mem);
      addr = chroma_address(cfg.window, lk[b].chroma_tile, 2'(b));
      cb = mem_block(addr, mem);
      cr = mem_block(addr | 39'd1, mem);
      found.luma_full[b] = luma[63];
      found.pair_full[b] = {cr[63], cb[63]};
    end
    return found;
  endfunction

  function automatic string kind_name(bit chroma, int kind);
    if (!chroma) return kind != 0 ? "full luma block" : "flat luma block";
    case (kind)
      0: return "flat chroma pair";
      1: return "chroma pair of a full Cb and a flat Cr block";
      2: return "chroma pair of a flat Cb and a full Cr block";
      default: return "chroma pair of two full blocks";
    endcase
  endfunction

  // The layout of the timing run on a 256 x 64 surface. Descriptor 1 has
  // its own luma blocks and the chroma of descriptor 0, descriptor 2 the
  // luma of descriptor 0 and its own chroma. A site (i, r) is one luma
  // block in bank 0 at texel (16i + 1, 8r + 1), or in banks 0 and 1 at
  // (16i + 3, 8r + 1), and one chroma pair in bank 0 for even r, else 2.
  logic [2047:0] decode_img;

  function automatic logic [2047:0] decode_scene();
    logic [2047:0] img;
    logic [63:0] r;
    r = rand64();
    img = junk_image();
    img = with_desc(img, 0, make_desc({r[36:16], 16'h0000}, 64, 256, 64, {r[61:46], 10'h000}, 32, 1'b0, 1'b1, r[0]));
    img = with_desc(img, 1, make_desc({r[36:16], 16'h8000}, 64, 256, 64, {r[61:46], 10'h000}, 32, 1'b1, 1'b0, r[0]));
    img = with_desc(img, 2, make_desc({r[36:16], 16'h0000}, 64, 256, 64, {r[61:46], 10'h200}, 32, 1'b0, 1'b0, r[0]));
    img = with_matrix(img, random_coefs(1'b0), random_offsets());
    img = with_window(img, 10'(rand64()));
    return img;
  endfunction

  function automatic logic [23:0] site_u(int i, bit two_banks);
    return coord(16 * i + (two_banks ? 3 : 1), urange(0, 255));
  endfunction

  function automatic logic [23:0] site_v(int r);
    return coord(8 * r + 1, urange(0, 255));
  endfunction

  // Each case is planned as a list of actions that one task carries out.
  // In Verilator a task that waits is copied into every place that calls
  // it, so the code that waits is written once.
  localparam int DA_NOTE = 0;
  localparam int DA_SCENE = 1;
  localparam int DA_SAMPLE = 2;
  localparam int DA_BURST = 3;
  localparam int DA_BURST_END = 4;
  localparam int DA_RESET = 5;
  localparam int DA_STALL = 6;

  typedef struct {
    int          action;
    string       what;
    int          k;
    logic [23:0] u;
    logic [23:0] v;
    int          lat;
    int          gap;
    int          t;
    int          offset;
    int          kind;
    mem_t        mem;
  } decode_action_t;

  decode_action_t decode_plan[$];
  int reset_inside [2][4];
  int release_inside [2][4];

  function automatic void decode_step(int action, string what, int k = 0, logic [23:0] u = '0, logic [23:0] v = '0,
                                      int lat = 1, int gap = 1, int t = 0, int offset = 0, int kind = 0,
                                      mem_t mem = '0);
    decode_action_t a;
    a.action = action;
    a.what = what;
    a.k = k;
    a.u = u;
    a.v = v;
    a.lat = lat;
    a.gap = gap;
    a.t = t;
    a.offset = offset;
    a.kind = kind;
    a.mem = mem;
    decode_plan.push_back(a);
  endfunction

  // Every kind of fill from a beat alone, each at least twice: the result
  // leaves exactly 8 + t cycles after the beat
  function automatic void plan_kinds();
    mem_t        mem;
    kinds_t      luma_site;
    kinds_t      chroma_site;
    int          needed [2][4];
    int          luma_kind;
    int          pair_kind;
    logic [23:0] u;
    logic [23:0] v;
    mem = new_mem(50, 30);
    needed = '{'{2, 2, 0, 0}, '{2, 2, 2, 2}};
    decode_step(DA_NOTE, "decode time of every kind of fill, from a beat alone");
    decode_step(DA_SCENE, "", .mem(mem));
    for (int i = 0; i < 16; i++)
      for (int r = 0; r < 8; r++) begin
        u = site_u(i, 1'b0);
        v = site_v(r);
        luma_site = footprint_kinds(decode_img, mem, 1, u, v);
        chroma_site = footprint_kinds(decode_img, mem, 2, u, v);
        luma_kind = int'(luma_site.luma_full[0]);
        pair_kind = int'(chroma_site.pair_full[2 * (r % 2)]);
        if (needed[0][luma_kind] == 0 && needed[1][pair_kind] == 0) continue;
        decode_step(DA_SAMPLE, "both planes of a new footprint", 0, u, v, urange(1, 12));
        if (needed[0][luma_kind] > 0) begin
          decode_step(DA_SAMPLE, kind_name(1'b0, luma_kind), 1, u, v, urange(1, 12), 1, decode_time(1'b0, luma_kind));
          needed[0][luma_kind]--;
        end
        if (needed[1][pair_kind] > 0) begin
          decode_step(DA_SAMPLE, kind_name(1'b1, pair_kind), 2, u, v, urange(1, 12), 1, decode_time(1'b1, pair_kind));
          needed[1][pair_kind]--;
        end
      end
    for (int chroma = 0; chroma < 2; chroma++)
      for (int kind = 0; kind < 4; kind++)
        if (needed[chroma][kind] > 0) fail($sformatf("testbench: the memory holds too few of %s", kind_name(chroma, kind)));
  endfunction

  // Luma and chroma beats into bank 0 one to three cycles apart, for every
  // pair of kinds; then bursts of three samples in a row, each missing both
  // planes of bank 0, with every beat one cycle after its request
  function automatic void plan_back_to_back();
    mem_t        mem;
    kinds_t      site;
    int          needed [2][4];
    int          luma_kind;
    int          pair_kind;
    int          left;
    int          bursts;
    logic [23:0] u;
    logic [23:0] v;
    needed = '{'{3, 3, 3, 3}, '{3, 3, 3, 3}};
    decode_step(DA_NOTE, "luma and chroma beats into one bank, no idle cycle or one or two between");
    for (int pass = 0; pass < 6; pass++) begin
      left = 0;
      foreach (needed[a, b]) left += needed[a][b];
      if (left == 0) break;
      mem = new_mem(50, 30);
      decode_step(DA_SCENE, "", .mem(mem));
      for (int i = 0; i < 16; i++)
        for (int r = 0; r < 8; r += 2) begin
          u = site_u(i, 1'b0);
          v = site_v(r);
          site = footprint_kinds(decode_img, mem, 0, u, v);
          luma_kind = int'(site.luma_full[0]);
          pair_kind = int'(site.pair_full[0]);
          if (needed[luma_kind][pair_kind] == 0) continue;
          decode_step(DA_SAMPLE, $sformatf("%s, then %s, %0d cycles apart", kind_name(1'b0, luma_kind),
                                           kind_name(1'b1, pair_kind), 4 - needed[luma_kind][pair_kind]),
                      0, u, v, urange(1, 8), 4 - needed[luma_kind][pair_kind]);
          needed[luma_kind][pair_kind]--;
        end
    end
    foreach (needed[a, b])
      if (needed[a][b] > 0)
        fail($sformatf("testbench: no site with a %s and a %s", kind_name(1'b0, a), kind_name(1'b1, b)));

    decode_step(DA_NOTE, "three samples in a row, each missing both planes of bank 0");
    mem = new_mem(50, 30);
    decode_step(DA_SCENE, "", .mem(mem));
    bursts = 0;
    for (int i = 0; i < 16 && bursts < 5; i += 3) begin
      for (int j = 0; j < 3; j++)
        decode_step(j < 2 ? DA_BURST : DA_BURST_END, "three samples in a row into bank 0", 0, site_u(i + j, 1'b0),
                    site_v(2 * (bursts % 4)), 1, 1, 0, 0, 3);
      bursts++;
    end
  endfunction

  // One sample missing luma in banks 0 and 1, the second beat one to four
  // cycles after the first, so that the other bank's hold ends before, at
  // or after bank 0's store
  function automatic void plan_two_banks();
    mem_t        mem;
    kinds_t      site;
    int          needed [2][2];
    int          first_kind;
    int          second_kind;
    logic [23:0] u;
    logic [23:0] v;
    needed = '{'{4, 4}, '{4, 4}};
    decode_step(DA_NOTE, "luma misses of one sample in banks 0 and 1, the hold of one ending around the other's store");
    mem = new_mem(50, 30);
    decode_step(DA_SCENE, "", .mem(mem));
    for (int i = 0; i < 16; i++)
      for (int r = 0; r < 8; r++) begin
        u = site_u(i, 1'b1);
        v = site_v(r);
        site = footprint_kinds(decode_img, mem, 1, u, v);
        first_kind = int'(site.luma_full[0]);
        second_kind = int'(site.luma_full[1]);
        if (needed[first_kind][second_kind] == 0) continue;
        decode_step(DA_SAMPLE, "luma of banks 0 and 1 and a chroma pair, new", 0, u, v, urange(1, 8));
        decode_step(DA_SAMPLE, $sformatf("%s in bank 0, %s in bank 1, %0d cycles apart", kind_name(1'b0, first_kind),
                                         kind_name(1'b0, second_kind), 5 - needed[first_kind][second_kind]),
                    1, u, v, urange(1, 8), 5 - needed[first_kind][second_kind]);
        needed[first_kind][second_kind]--;
      end
    foreach (needed[a, b])
      if (needed[a][b] > 0)
        fail($sformatf("testbench: no site with a %s in bank 0 and a %s in bank 1", kind_name(1'b0, a), kind_name(1'b0, b)));
  endfunction

  // A core reset that reaches the bank from the edge where the beat register
  // loads to two edges after the store, for flat and full blocks and pairs.
  // Each reset sweeps the tags, and each case takes a site of its own.
  function automatic void plan_resets();
    logic [23:0] u;
    logic [23:0] v;
    int          t;
    int          site;
    decode_step(DA_NOTE, "core reset around a decode");
    for (int full = 0; full < 2; full++) begin
      decode_step(DA_SCENE, "", .mem(new_mem(full != 0 ? 100 : 0, 30)));
      site = 0;
      for (int chroma = 0; chroma < 2; chroma++) begin
        t = decode_time(chroma != 0, full != 0 ? 3 : 0);
        for (int offset = 0; offset <= t + 2; offset++) begin
          u = site_u(site % 16, 1'b0);
          v = site_v(2 * (site / 16));
          site++;
          decode_step(DA_SAMPLE, "both planes of a new footprint", 0, u, v, urange(1, 4));
          decode_step(DA_RESET, kind_name(chroma != 0, full != 0 ? 3 : 0), chroma != 0 ? 2 : 1, u, v, 8, 1, t, offset,
                      full != 0 ? 3 : 0, new_mem(full != 0 ? 100 : 0, 30));
        end
      end
    end
  endfunction

  // The result buffer fills at the very edge where a sample misses, so the
  // stall and the miss hold rise together, and res_ready returns from two
  // edges before the beat register loads to three after the store
  function automatic void plan_stalls();
    logic [23:0] u;
    logic [23:0] v;
    int          t;
    int          site;
    decode_step(DA_NOTE, "result buffer full at the miss, drained around the decode");
    site = 0;
    for (int full = 0; full < 2; full++) begin
      decode_step(DA_SCENE, "", .mem(new_mem(full != 0 ? 100 : 0, 30)));
      for (int chroma = 0; chroma < 2; chroma++) begin
        t = decode_time(chroma != 0, full != 0 ? 3 : 0);
        for (int offset = -2; offset <= t + 3; offset++) begin
          u = site_u(site / 4, 1'b0);
          v = site_v(2 * (site % 4));
          site++;
          decode_step(DA_SAMPLE, "both planes of a new footprint", 0, u, v, urange(1, 4));
          decode_step(DA_STALL, kind_name(chroma != 0, full != 0 ? 3 : 0), chroma != 0 ? 2 : 1, u, v, 6, 1, t, offset,
                      full != 0 ? 3 : 0);
        end
      end
    end
  endfunction

  // Carries the plan out
  task automatic run_decode_plan();
    decode_action_t a;
    longint         b0;
    longint         f0;
    longint         due;
    longint         compare;
    longint         store;
    longint         release_edge;
    longint         expected;
    longint         waited;
    int             samples;
    int             last;
    bit             chroma;
    decode_action_t follow;
    samples = 0;
    while (decode_plan.size() > 0) begin
      a = decode_plan.pop_front();
      chroma = (a.k == 2);
      case (a.action)
        DA_NOTE: note(a.what);
        DA_SCENE: apply_scene(decode_img, a.mem, 1'b1);

        DA_SAMPLE, DA_BURST, DA_BURST_END: begin
          if (samples == 0) begin
            b0 = beats;
            fill_lat_plan.delete();
          end
          samples++;
          fill_lat_plan.push_back(a.lat);
          fill_lat_plan.push_back(a.lat + a.gap - 1);
          send(a.k, a.u, a.v);
          if (a.action != DA_BURST) begin
            wait_requests_done();
            fill_lat_plan.delete();
            last = beat_log.size() - 1;
            if (samples == 1 && beats == b0 + 2 && beat_log[last].accepted - beat_log[last - 1].accepted != a.gap)
              fail($sformatf("testbench: %s: fill beats %0d cycles apart, planned %0d", a.what,
                             beat_log[last].accepted - beat_log[last - 1].accepted, a.gap));
            if (a.t > 0 && beats == b0 + 1 && beat_log[last].cycles != a.t)
              fail($sformatf("testbench: %s: the beat decodes in %0d cycles, planned %0d", a.what, beat_log[last].cycles, a.t));
            if (a.t > 0) check_decode_time(a.what, a.t, b0);
            else check_burst_timing(a.what, b0, samples);
            samples = 0;
          end
        end

        // The site is resident but for the plane of a.k, whose beat comes
        // a.lat cycles after its request. For a reset, rst_n falls so that
        // the core's reset (from the fourth edge on) comes a.offset edges
        // after the beat register loads; the beat then comes 3 - a.offset
        // edges after the fall, while rst_n is low for offsets up to 3. The
        // memory is rewritten during the reset. For a stall, ten hits go
        // ahead, so the fourth result enters the full buffer at the edge
        // where the sample misses, and res_ready returns a.offset edges
        // after the load.
        DA_RESET, DA_STALL: begin
          f0 = fill_requests;
          b0 = beats;
          fill_lat_plan = '{a.lat};
          if (a.action == DA_STALL) begin
            res_force_low = 1'b1;
            for (int i = 0; i < 10; i++) send(0, {a.u[23:8], 8'(rand64())}, {a.v[23:8], 8'(rand64())});
          end
          send(a.k, a.u, a.v);
          waited = 0;
          while (fill_requests == f0 && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          fill_lat_plan.delete();
          if (fill_requests != f0 + 1 || fill_jobs.size() != 1) begin
            fail($sformatf("%s: %0d fill requests within %0d cycles of the sample, where it misses once", a.what,
                           fill_requests - f0, waited));
            res_force_low = 1'b0;
            wait_requests_done();
            continue;
          end
          due = fill_jobs[0].due;

          if (a.action == DA_RESET) begin
            rst_plan_edge = due - 3 + a.offset;
            late_beat = (a.offset <= 3);
            rst_request = CORE_RESET_MIN;
            while (rst_n) @(posedge clk);
            mem_now = a.mem;
            wait_core_reset_done();
            rst_plan_edge = 0;
            if (rst_fall != due - 3 + a.offset)
              fail($sformatf("testbench: %s: rst_n fell for edge %0d, planned %0d", a.what, rst_fall, due - 3 + a.offset));
            if (beats != b0 + 1 || last_beat_edge != due)
              fail($sformatf("%s: fill beat offered for edge %0d, %0d edges after rst_n was first sampled low, was not taken",
                             a.what, due, due - rst_fall));
            else if (beat_log[beat_log.size() - 1].cycles != a.t)
              fail($sformatf("testbench: %s: the beat decodes in %0d cycles, planned %0d", a.what,
                             beat_log[beat_log.size() - 1].cycles, a.t));
            if (rst_fall + 4 > due + 1 && rst_fall + 4 <= due + 1 + a.t) reset_inside[chroma][a.kind]++;

            // configuration again, then the same site from the new memory
            wait_until_ready();
            ring_commit(1'b0);
            settle();
            follow = a;
            follow.action = DA_SAMPLE;
            follow.what = $sformatf("%s after a core reset %0d edges from its load", a.what, a.offset);
            follow.lat = urange(1, 8);
            decode_plan.push_front(follow);
            follow.k = 0;
            follow.t = 0;
            follow.what = $sformatf("both planes of the site after a core reset %0d edges from a load", a.offset);
            decode_plan.push_front(follow);
          end else begin
            // res_ready high from edge load + a.offset
            release_edge = due + 1 + a.offset;
            res_release_edge = release_edge;
            wait_requests_done();
            res_release_edge = NEVER;
            res_force_low = 1'b0;
            last = seg.size() - 1;
            if (beats != b0 + 1 || last_beat_edge != due) begin
              fail($sformatf("%s: %0d fill beats, the last at edge %0d, for one planned at edge %0d", a.what, beats - b0,
                             last_beat_edge, due));
              continue;
            end
            if (beat_log[beat_log.size() - 1].cycles != a.t)
              fail($sformatf("testbench: %s: the beat decodes in %0d cycles, planned %0d", a.what,
                             beat_log[beat_log.size() - 1].cycles, a.t));
            for (int i = 1; i <= 10; i++)
              if (seg[last - i].acc_edge != seg[last].acc_edge - i)
                fail($sformatf("testbench: %s: samples not accepted on consecutive edges", a.what));
            compare = seg[last].acc_edge + 4;
            store = due + 1 + a.t;
            if (store < compare + 3) store = compare + 3;
            expected = ((store > release_edge) ? store : release_edge) + 7;
            if (release_edge + 9 > expected) expected = release_edge + 9;
            if (seg[last].first_edge != expected)
              fail($sformatf("%s: with the result buffer full from edge %0d and res_ready high from edge %0d, result shown after edge %0d, expected %0d (beat at edge %0d, store at %0d)",
                             a.what, compare, release_edge, seg[last].first_edge, expected, due, due + 1 + a.t));
            if (release_edge > due + 1 && release_edge <= due + 1 + a.t) release_inside[chroma][a.kind]++;
          end
        end
        default: fail("testbench: unknown decoder action");
      endcase
    end
  endtask

  task automatic test_decode();
    decode_img = decode_scene();
    start_config(decode_img, new_mem(50, 30));
    res_ready_pct = 100;
    fill_ready_pct = 100;
    foreach (reset_inside[c, k]) begin
      reset_inside[c][k] = 0;
      release_inside[c][k] = 0;
    end
    plan_kinds();
    plan_back_to_back();
    plan_two_banks();
    plan_resets();
    plan_stalls();
    run_decode_plan();

    for (int chroma = 0; chroma < 2; chroma++)
      for (int kind = 0; kind < 4; kind += 3) begin
        note($sformatf("%s: %0d core resets inside its decode, res_ready back inside it %0d times",
                       kind_name(chroma != 0, kind), reset_inside[chroma][kind], release_inside[chroma][kind]));
        if (reset_inside[chroma][kind] == 0)
          fail($sformatf("testbench: no core reset fell inside the decode of a %s", kind_name(chroma != 0, kind)));
        if (release_inside[chroma][kind] == 0)
          fail($sformatf("testbench: res_ready never returned inside the decode of a %s", kind_name(chroma != 0, kind)));
      end
  endtask

  // Resets alone and together under traffic
  task automatic test_reset();
    logic [2047:0] img;
    desc_t d;
    int k;
    logic [23:0] u;
    logic [23:0] v;
    longint f0;

    // ring alone from a random state, then the core alone
    while (ring_rst_hold > 0) @(posedge ring_clk);
    wait_ring_cycles(4);
    core_reset(CORE_RESET_MIN);
    wait_until_ready();

    note("requests on the all-zero configuration right after the reset's tag sweep");
    for (int i = 0; i < 24; i++) send(urange(0, 7), 24'(rand64()), 24'(rand64()), urange(0, 2));
    wait_requests_done();

    img = junk_image();
    for (int i = 0; i < 8; i++) img = with_desc(img, i, random_desc(1'b0));
    img = with_matrix(img, random_coefs(1'b0), random_offsets());
    scene = img;
    apply_scene(img, new_mem(40, 20), 1'b0);
    ring_noise_pct = 30;

    note("core reset in the middle of a miss, then the same block from rewritten memory");
    for (int rep = 0; rep < 3; rep++) begin
      fill_lat_min = 40;
      fill_lat_max = 60;
      k = urange(0, 7);
      d = desc_of(scene, k);
      u = inside_coord(luma_width(d));
      v = inside_coord(luma_height(d));
      f0 = fill_requests;
      send(k, u, v);
      for (int t = 0; t < 400 && fill_requests == f0; t++) @(posedge clk);
      if (fill_requests == f0) fail("testbench: the sample chosen to miss did not");
      wait_cycles(urange(1, 20));
      rst_request = CORE_RESET_MIN + rep;
      while (rst_n) @(posedge clk);
      // memory is rewritten while the core is in reset, and a request and
      // a stray beat wait for the first cycle after it
      mem_now = new_mem(40, 20);
      garbage_beat_in_reset = rep[0];
      send(k, u, v);
      wait_core_reset_done();
      fill_lat_min = 1;
      fill_lat_max = 5;
      wait_requests_done();
      ring_commit(1'b0);
      settle();
      send(k, u, v);
      wait_requests_done();
    end

    note("core reset alone under traffic");
    for (int rep = 0; rep < 4; rep++) begin
      res_ready_pct = 70;
      fill_ready_pct = 70;
      for (int i = 0; i < 60; i++) begin
        k = urange(0, 7);
        d = desc_of(scene, k);
        send(k, inside_coord(luma_width(d)), inside_coord(luma_height(d)), urange(0, 1));
      end
      wait_cycles(urange(20, 120));
      rst_request = CORE_RESET_MIN + urange(0, 3);
      while (rst_n) @(posedge clk);
      spurious_request = 1'b1;
      wait_core_reset_done();
      wait_requests_done();
      res_ready_pct = 100;
      fill_ready_pct = 100;
      ring_commit(1'b0);
      settle();
    end

    note("ring reset alone under traffic, a node packet right after it");
    for (int rep = 0; rep < 4; rep++) begin
      for (int i = 0; i < 80; i++) begin
        k = urange(0, 7);
        d = desc_of(scene, k);
        send(k, inside_coord(luma_width(d)), inside_coord(luma_height(d)), urange(0, 2));
      end
      wait_cycles(urange(10, 60));
      ring_rst_request = RING_RESET_MIN;
      while (ring_rst_hold == 0) @(posedge ring_clk);
      scene[8*146 +: 8] = 8'(rand64());
      ring_write_byte(146, scene[8*146 +: 8]);
      ring_commit(1'b0);
      while (ring_rst_hold > 0) @(posedge ring_clk);
      settle();
      send(0, coord(1, 0), coord(1, 0));
      wait_requests_done();
    end

    note("both resets together under traffic");
    for (int rep = 0; rep < 3; rep++) begin
      for (int i = 0; i < 60; i++) begin
        k = urange(0, 7);
        d = desc_of(scene, k);
        send(k, inside_coord(luma_width(d)), inside_coord(luma_height(d)), urange(0, 2));
      end
      wait_cycles(urange(10, 80));
      ring_rst_request = RING_RESET_MIN;
      rst_request = CORE_RESET_MIN;
      wait_core_reset_done();
      while (ring_rst_request > 0 || ring_rst_hold > 0) @(posedge ring_clk);
      wait_requests_done();
      ring_commit(1'b0);
      settle();
      send(1, coord(2, 10), coord(2, 10));
      wait_requests_done();
    end
    ring_noise_pct = 0;
  endtask

  // Resets across the commit handshake
  task automatic test_handshake();
    logic [2047:0] img;
    longint count_before;
    logic [7:0] off0;
    longint c0;

    img = resident_scene();
    img = with_matrix(img, marker_coefs(), random_offsets());
    start_config(img, new_mem(50, 10));
    fill_lat_min = 1;
    fill_lat_max = 4;

    note("core reset at each cycle offset of a commit");
    for (int off = 0; off < 112; off += (off < 96 ? 1 : 4)) begin
      off0 = 8'(rand64());
      ring_write_byte(146, off0);
      count_before = commits_driven;
      ring_commit(off[0]);
      while (commits_driven == count_before) @(posedge clk);
      c0 = commit_core_cycle;
      while (cycle < c0 + off) @(posedge clk);
      // too early for the core to have copied it, so the ring still asks
      reset_keeps_commit = (off <= 1);
      core_reset(CORE_RESET_MIN);
      wait_until_ready();
      settle();
      for (int i = 0; i < 3; i++) send(urange(0, 7), coord(urange(0, 15), urange(0, 255)), coord(urange(0, 15), urange(0, 255)));
      wait_requests_done();
      ring_commit(1'b0);
      settle();
      send(urange(0, 7), coord(urange(0, 15), 0), coord(urange(0, 15), 0));
      wait_requests_done();
    end

    note("commit long after it completed, then a core reset");
    for (int rep = 0; rep < 3; rep++) begin
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      settle();
      // the handshake had finished, so the core must read 0 until the next commit
      core_reset(CORE_RESET_MIN);
      wait_until_ready();
      settle();
      for (int i = 0; i < 3; i++) send(urange(0, 7), coord(urange(0, 15), 9), coord(urange(0, 15), 9));
      wait_requests_done();
      ring_commit(1'b0);
      settle();
    end

    note("ring reset at each cycle offset of a commit");
    for (int off = 0; off < 16; off++) begin
      ring_write_byte(146, 8'(rand64()));
      count_before = commits_driven;
      ring_commit(1'b0);
      while (commits_driven == count_before) @(posedge ring_clk);
      wait_ring_cycles(off);
      ring_reset(RING_RESET_MIN);
      settle();
      for (int i = 0; i < 3; i++) send(urange(0, 7), coord(urange(0, 15), 5), coord(urange(0, 15), 5));
      wait_requests_done();
      // a new commit after the reset carries its own values
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      settle();
      for (int i = 0; i < 3; i++) send(urange(0, 7), coord(urange(0, 15), 7), coord(urange(0, 15), 7));
      wait_requests_done();
    end

    note("a write that follows a commit while a miss holds the drain");
    for (int rep = 0; rep < 4; rep++) begin
      fill_lat_min = 60;
      fill_lat_max = 80;
      mem_now = new_mem(50, 10);
      ring_commit(1'b1);
      settle();
      for (int i = 0; i < 6; i++) send(urange(0, 7), coord(urange(0, 15), 3), coord(urange(0, 15), 3));
      while (fill_requests == 0 || fill_jobs.size() == 0) @(posedge clk);
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      ring_write_byte(146, 8'(rand64()));
      ring_write_byte(128, 8'(rand64()));
      settle();
      fill_lat_min = 1;
      fill_lat_max = 4;
      for (int i = 0; i < 8; i++) send(urange(0, 7), coord(urange(0, 15), 3), coord(urange(0, 15), 3));
      wait_requests_done();
      ring_commit(1'b0);
      settle();
      for (int i = 0; i < 4; i++) send(urange(0, 7), coord(urange(0, 15), 3), coord(urange(0, 15), 3));
      wait_requests_done();
    end
  endtask

  // Fills the pipeline and holds it with res_ready low, so that a commit
  // cannot drain until res_force_low is cleared
  task automatic block_drain();
    res_force_low = 1'b1;
    for (int i = 0; i < 12; i++) send(urange(0, 7), coord(urange(0, 15), 40), coord(urange(0, 15), 40));
    while (req_todo.size() > 0) @(posedge clk);
    wait_cycles(60);
  endtask

  task automatic test_commits();
    logic [2047:0] img;
    logic [2047:0] upper;
    desc_t d;
    int k;
    int c1;
    int c2;
    longint count_before;
    logic [7:0] bytes[$];
    logic [63:0] r;

    img = resident_scene();
    img = with_matrix(img, marker_coefs(), random_offsets());
    start_config(img, new_mem(50, 10));
    ring_noise_pct = 25;

    note("commits during traffic");
    res_ready_pct = 70;
    fill_ready_pct = 80;
    fill_lat_min = 1;
    fill_lat_max = 10;
    for (int rep = 0; rep < 8; rep++) begin
      for (int i = 0; i < 150; i++) send(urange(0, 7), coord(urange(0, 15), urange(0, 255)), coord(urange(0, 15), urange(0, 255)), urange(0, 1));
      wait_cycles(urange(20, 200));
      ring_write_byte(146, 8'(rand64()));
      r = rand64();
      ring_write_byte(134, r[7:0]);
      ring_commit(1'b0);
      wait_requests_done();
    end
    settle();
    res_ready_pct = 100;
    fill_ready_pct = 100;

    note("second commit during a held drain, later writes, then a third");
    for (int variant = 0; variant < 2; variant++) begin
      block_drain();
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      wait_ring_idle();
      wait_cycles(40);
      ring_write_byte(146, 8'(rand64()));
      ring_write_byte(136, 8'(rand64()));
      ring_commit(1'b0);
      wait_ring_idle();
      c2 = gens.size() - 1;
      ring_write_byte(146, 8'(rand64()));
      ring_write_byte(138, 8'(rand64()));
      wait_ring_idle();
      if (variant == 1) begin
        // the first is still held, so the third replaces the second
        ring_commit(1'b0);
        wait_ring_idle();
        gens[c2].status = GEN_FORBIDDEN;
      end
      wait_cycles(100);
      for (int i = 0; i < 20; i++) send(urange(0, 7), coord(urange(0, 15), 20), coord(urange(0, 15), 20));
      res_force_low = 1'b0;
      settle();
      for (int i = 0; i < 10; i++) send(urange(0, 7), coord(urange(0, 15), 21), coord(urange(0, 15), 21));
      wait_requests_done();
      ring_commit(1'b0);
      settle();
      for (int i = 0; i < 5; i++) send(urange(0, 7), coord(urange(0, 15), 22), coord(urange(0, 15), 22));
      wait_requests_done();
    end

    note("core reset while the ring holds its request");
    for (int rep = 0; rep < 3; rep++) begin
      int length;
      length = (rep == 0) ? CORE_RESET_MIN : 16 * rep - 2;
      block_drain();
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      wait_ring_idle();
      wait_cycles(40);
      reset_keeps_commit = 1'b1;
      core_reset(length);
      res_force_low = 1'b0;
      settle();
      for (int i = 0; i < 6; i++) send(urange(0, 7), coord(urange(0, 15), 30), coord(urange(0, 15), 30));
      wait_requests_done();
    end

    note("ring reset while the core drains a commit");
    for (int rep = 0; rep < 3; rep++) begin
      block_drain();
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      wait_ring_idle();
      c1 = gens.size() - 1;
      wait_cycles(40);
      ring_reset(RING_RESET_MIN);
      // the core had not copied it, and sees the request fall
      gens[c1].status = GEN_FORBIDDEN;
      wait_cycles(60);
      res_force_low = 1'b0;
      for (int i = 0; i < 6; i++) send(urange(0, 7), coord(urange(0, 15), 31), coord(urange(0, 15), 31));
      wait_requests_done();
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b0);
      settle();
      for (int i = 0; i < 6; i++) send(urange(0, 7), coord(urange(0, 15), 32), coord(urange(0, 15), 32));
      wait_requests_done();
    end

    note("packets for other nodes, ignored commands and address wrap");
    for (int rep = 0; rep < 3; rep++) begin
      // a write and a commit with a hop count are forwarded, not executed
      bytes.delete();
      bytes.push_back(8'(rand64()));
      ring_write(146, bytes, urange(1, 15));
      count_before = commits_driven;
      ring_commit(1'b0, urange(1, 15));
      ring_write_byte(146, 8'(rand64()));
      ring_commit(1'b1, urange(1, 15), 2);
      settle();
      if (commits_driven != count_before) fail("testbench: forwarded commit taken as one for this node");
      for (int i = 0; i < 5; i++) send(urange(0, 7), coord(urange(0, 15), 50), coord(urange(0, 15), 50));
      wait_requests_done();

      // other commands of this node do nothing
      for (int cmd = 0; cmd < 16; cmd++) begin
        if (cmd >= 1 && cmd <= 3) continue;
        bytes.delete();
        bytes.push_back({4'h0, 4'(cmd)});
        bytes.push_back(8'd146);
        bytes.push_back(8'(rand64()));
        bytes.push_back(8'(rand64()));
        queue_ring_packet(bytes, 1'b1);
      end
      // a commit ignores the bytes after its header
      ring_commit(1'b0, 0, 3);
      settle();
      for (int i = 0; i < 5; i++) send(urange(0, 7), coord(urange(0, 15), 51), coord(urange(0, 15), 51));
      wait_requests_done();

      // addresses wrap round from 0xff to descriptor 0
      bytes.delete();
      for (int i = 0; i < 8; i++) bytes.push_back(8'(rand64()));
      for (int i = 0; i < 4; i++) bytes.push_back(8'(rand64()));
      ring_write(248, bytes);
      ring_commit(1'b1);
      settle();
      for (int i = 0; i < 5; i++) send(0, coord(urange(0, 15), 52), coord(urange(0, 15), 52));
      wait_requests_done();
    end

    note("staging survives both resets");
    rst_request = CORE_RESET_MIN;
    ring_rst_request = RING_RESET_MIN;
    wait_core_reset_done();
    while (ring_rst_request > 0 || ring_rst_hold > 0) @(posedge ring_clk);
    wait_until_ready();
    ring_commit(1'b0);
    settle();
    for (int i = 0; i < 8; i++) send(urange(0, 7), coord(urange(0, 15), 60), coord(urange(0, 15), 60));
    wait_requests_done();

    // Bytes 0x80 to 0xff are a new matrix, offsets and window and, at every
    // other address, the complement of the descriptor byte 128 below. A write
    // there that also reached a descriptor would flip every bit it landed on.
    note("a write from 0x80 up, after the descriptors, leaves them alone");
    upper = junk_image();
    upper = with_matrix(upper, marker_coefs(), random_offsets());
    upper = with_window(upper, 10'(rand64()));
    // Descriptors 0 and 1 get height16_m1[0] set, so that their chroma pitch shows
    upper[8 * 'h87 + 7] = 1'b0;
    upper[8 * 'h97 + 7] = 1'b0;
    img = upper;
    img[0 +: 256] = ~upper[8 * 'h80 +: 256];
    for (int i = 2; i < 8; i++) begin
      d = random_desc(1'b0);
      if (d.height16_m1 == 12'd0) d.height16_m1 = 12'd1;
      img = with_desc(img, i, d);
    end
    img[8 * 'ha0 +: 768] = ~img[8 * 'h20 +: 768];

    scene = with_window(with_matrix(img, random_coefs(1'b0), random_offsets()), 10'(rand64()));
    apply_scene(scene, new_mem(90, 10), 1'b1);
    probe_descriptors();

    bytes.delete();
    for (int a = 'h80; a < 256; a++) bytes.push_back(img[8 * a +: 8]);
    ring_write('h80, bytes);
    ring_commit(1'b1);
    settle();
    scene = img;
    probe_descriptors();
    ring_noise_pct = 0;
  endtask

  // Corners for the sizes and edge modes, then points near the edges
  task automatic probe_descriptors();
    desc_t d;
    for (int k = 0; k < 8; k++) begin
      d = desc_of(scene, k);
      send(k, 24'd0, 24'd0);
      send(k, 24'hffffff, 24'hffffff);
      send(k, 24'd0, 24'hffffff);
      send(k, 24'hffffff, 24'd0);
      for (int i = 0; i < 4; i++) send(k, edge_coord(luma_width(d)), edge_coord(luma_height(d)), urange(0, 1));
    end
    wait_requests_done();
  endtask

  // Chroma window
  task automatic test_window();
    logic [2047:0] img;
    logic [63:0] r;
    int k;
    logic [23:0] u;
    logic [23:0] v;
    logic [9:0] window;

    r = rand64();
    img = junk_image();
    // 0 and 1 differ only in the chroma base, which maps to the same sets
    img = with_desc(img, 0, make_desc({r[36:8], 8'h10}, 8, 64, 64, {r[59:40], 6'h04}, 4, 1'b0, 1'b0, 1'b0));
    img = with_desc(img, 1, make_desc({r[36:8], 8'h10}, 8, 64, 64, {r[59:40] + 20'd3, 6'h04}, 4, 1'b0, 1'b0, 1'b0));
    img = with_desc(img, 2, make_desc({r[36:8], 8'h50}, 8, 64, 64, {r[59:40], 6'h24}, 4, 1'b1, 1'b1, 1'b1));
    img = with_desc(img, 3, make_desc({r[36:8], 8'h50}, 8, 64, 64, {r[59:40] + 20'd9, 6'h24}, 4, 1'b1, 1'b1, 1'b1));
    for (int i = 4; i < 8; i++) img = with_desc(img, i, random_desc(1'b0));
    img = with_matrix(img, marker_coefs(), random_offsets());
    window = 10'(rand64());
    img = with_window(img, window);
    start_config(img, new_mem(50, 10));
    ring_noise_pct = 20;

    note("two descriptors with equal chroma offsets");
    for (int i = 0; i < 120; i++) begin
      u = inside_coord(64);
      v = inside_coord(64);
      k = 2 * urange(0, 1);
      send(k, u, v, urange(0, 1));
      send(k + 1, u, v, urange(0, 1));
    end
    wait_requests_done();

    for (int rep = 0; rep < 6; rep++) begin
      note($sformatf("chroma window change %0d", rep));
      window = window + 10'(urange(1, 1000));
      scene = with_window(scene, window);
      ring_write_image(scene);
      low_run_max = 0;
      if (rep < 3) begin
        ring_commit(1'b0);
        settle();
        if (low_run_max < SWEEP_CYCLES)
          fail($sformatf("req_ready low for only %0d cycles at a window change, the tag sweep takes %0d",
                         low_run_max, SWEEP_CYCLES));
      end else begin
        // during traffic: the sweep falls between two samples
        for (int i = 0; i < 200; i++) send(urange(0, 3), inside_coord(64), inside_coord(64), urange(0, 2));
        wait_cycles(urange(30, 150));
        ring_commit(1'b0);
        wait_requests_done();
        settle();
      end
      for (int i = 0; i < 60; i++) begin
        u = inside_coord(64);
        v = inside_coord(64);
        k = 2 * urange(0, 1);
        send(k, u, v);
        send(k + 1, u, v);
      end
      wait_requests_done();
    end

    note("commit-invalidate and a plain commit in the same window");
    low_run_max = 0;
    ring_commit(1'b1);
    settle();
    if (low_run_max < SWEEP_CYCLES)
      fail($sformatf("req_ready low for only %0d cycles at a commit-invalidate", low_run_max));
    for (int i = 0; i < 100; i++) send(urange(0, 7), inside_coord(64), inside_coord(64), urange(0, 1));
    wait_requests_done();
    ring_write_byte(146, 8'(rand64()));
    ring_commit(1'b0);
    settle();
    for (int i = 0; i < 100; i++) send(urange(0, 3), inside_coord(64), inside_coord(64), urange(0, 1));
    wait_requests_done();
    ring_noise_pct = 0;
  endtask

  // Run control

  task automatic finish_run();
    longint start;
    wait_requests_done();
    wait_ring_idle();
    res_force_low = 1'b0;
    res_ready_pct = 100;
    start = cycle;
    while (cycle < start + 64) @(posedge clk);
    if (fill_log.size() != 0)
      fail($sformatf("%0d fill requests that no result needed:%s", fill_log.size(), log_text(8)));
    if (fill_jobs.size() != 0) fail($sformatf("%0d fill requests never answered", fill_jobs.size()));
    analyze_segment();

    $display("[%s] %0d requests, %0d results, %0d fills, %0d spurious beats, %0d core and %0d ring resets, %0d generations, %0d ring bytes forwarded, %0d hits checked at %0d cycles",
             test_name, accepted, results, fill_requests, spurious_beats, resets, ring_resets,
             gens.size(), forwarded, nohold_checked, HIT_LATENCY);
    if (test_name == "workload") begin
      if (sus_results < 100 || sus_nohold == 0) fail("workload: sustained part too short");
      else begin
        $display("FIGURE hit_throughput_pct %0d", 100 * sus_results / (sus_last - sus_first + 1));
        $display("FIGURE hit_latency_cycles %0d", sus_worst);
        $display("FIGURE sustained_from_ns %0d", sustained_from_ns);
        $display("FIGURE sustained_to_ns %0d", sustained_to_ns);
      end
    end
    $display("[%s] %0d decoder lanes", test_name, DECODER_LANES);
    $display("FIGURE cycles %0d", cycle);
    if (results == 0) fail("no results");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    rng_state = mix64(64'(seed) ^ 64'h7478_735f_7462_0000);
    for (int a = 0; a < 256; a++) begin
      staging_known[a] = 1'b0;
      plan_known[a] = 1'b0;
      staging[a] = 8'd0;
      staging_plan[a] = 8'd0;
    end
    for (int i = 0; i < 8; i++) begin
      ring_hist_frame[i] = 1'b0;
      ring_hist_data[i] = 8'd0;
    end
    foreach (cover_edge[p, w, s]) cover_edge[p][w][s] = 0;
    sweep_cache();
    rr_hist.push_back(1'b0);

    // the reset run resets the ring alone first
    if (test_name == "reset") begin
      rst_n = 1'b1;
      rst_fall = NEVER;
      rst_hold = 0;
    end

    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "misses": test_misses();
      "timing": test_timing();
      "decode": test_decode();
      "powerup": test_powerup();
      "reset": test_reset();
      "handshake": test_handshake();
      "commits": test_commits();
      "window": test_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
