--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -32,6 +32,7 @@
   // Run selection
 
   string  test_name = "workload";
+  string  vector_file = "tests/cases/ref_vectors.hex";
   longint seed = 1;
   real    period_ns = 1.0;
   longint max_cycles = 400000;
@@ -262,8 +263,8 @@
         v1 = !sweep && luma_valid[b][lset][1];
         nru = !sweep && luma_nru[b][lset];
         way = -1;
-        if (v0 && luma_tag[b][lset][0] == ltag) way = 0;
-        else if (v1 && luma_tag[b][lset][1] == ltag) way = 1;
+        if (v0 && luma_tag[b][lset][0] == ltag && luma_qsel[b][lset][0] == d.qsel) way = 0;
+        else if (v1 && luma_tag[b][lset][1] == ltag && luma_qsel[b][lset][1] == d.qsel) way = 1;
         if (way >= 0) begin
           data = decode_block(mem_block(addr, luma_mem[b][lset][way]), luma_qsel[b][lset][way]);
           if (update) luma_nru[b][lset] = (way == 0);
@@ -271,7 +272,10 @@
           miss = 1'b1;
           fills[nfills] = {1'b0, addr};
           nfills++;
-          victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
+          // a way holding the block under the other select is replaced
+          if (v0 && luma_tag[b][lset][0] == ltag) victim = 0;
+          else if (v1 && luma_tag[b][lset][1] == ltag) victim = 1;
+          else victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
           data = decode_block(mem_block(addr, mem), d.qsel);
           if (update) begin
             luma_valid[b][lset][victim] = 1'b1;
@@ -293,8 +297,8 @@
         v1 = !sweep && chroma_valid[b][cset][1];
         nru = !sweep && chroma_nru[b][cset];
         way = -1;
-        if (v0 && chroma_tag[b][cset][0] == ctag) way = 0;
-        else if (v1 && chroma_tag[b][cset][1] == ctag) way = 1;
+        if (v0 && chroma_tag[b][cset][0] == ctag && chroma_qsel[b][cset][0] == d.qsel) way = 0;
+        else if (v1 && chroma_tag[b][cset][1] == ctag && chroma_qsel[b][cset][1] == d.qsel) way = 1;
         if (way >= 0) begin
           src_addr = chroma_address(chroma_window[b][cset][way], lk[b].chroma_tile, 2'(b));
           data = decode_block(mem_block(src_addr, chroma_mem[b][cset][way]), chroma_qsel[b][cset][way]);
@@ -305,7 +309,9 @@
           miss = 1'b1;
           fills[nfills] = {1'b1, addr};
           nfills++;
-          victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
+          if (v0 && chroma_tag[b][cset][0] == ctag) victim = 0;
+          else if (v1 && chroma_tag[b][cset][1] == ctag) victim = 1;
+          else victim = !v0 ? 0 : !v1 ? 1 : int'(nru);
           data = decode_block(mem_block(addr, mem), d.qsel);
           cr_data = decode_block(mem_block(addr | 39'd1, mem), d.qsel);
           if (update) begin
@@ -373,6 +379,7 @@
   seg_t      seg[$];
   longint    head_first_edge = 0;
   longint    results = 0;
+  logic [31:0] last_result = '0;
   longint    accepted = 0;
   longint    last_progress = 0;
 
@@ -396,6 +403,7 @@
   longint beats = 0;
   longint spurious_beats = 0;
   longint fill_requests = 0;
+  longint plane_fills [2] = '{0, 0};
   mem_t   mem_now = '{salt: 32'h5eed_0001, full_pct: 8'd50, extreme_pct: 8'd10};
   logic [31:0] eval_texels [3];
 
@@ -644,6 +652,7 @@
     sr.sustained = rec.sustained;
     seg.push_back(sr);
     results++;
+    last_result = seen;
     last_progress = cycle;
   endfunction
 
@@ -666,6 +675,7 @@
       return;
     end
     fill_requests++;
+    plane_fills[r[39]]++;
     bank = r[39] ? r[2:1] : r[1:0];
     if (r[39]) begin
       if (r[0] !== 1'b0) fail($sformatf("chroma fill address %010h is not the first block of a pair", r[38:0]));
@@ -1551,9 +1561,9 @@
     logic [7:0] mask;
 
     for (int k = 0; k < 4096; k++) vectors[k] = '0;
-    $readmemh("tests/cases/ref_vectors.hex", vectors);
+    $readmemh(vector_file, vectors);
     if (vectors[0][255:252] != 4'hf) begin
-      fail("tests/cases/ref_vectors.hex missing or malformed");
+      fail($sformatf("%s missing or malformed", vector_file));
       return;
     end
     n = int'(vectors[0][31:0]);
@@ -3129,6 +3139,341 @@
     ring_noise_pct = 0;
   endtask
 
+  // Quantizer table select in the tags
+
+  // Every surface here is 16 x 16 texels: its 16 luma blocks lie in tiles
+  // base to base + 3, four to a bank, and its four chroma blocks in one
+  // chroma tile, one to a bank. The members of a group share their luma and
+  // chroma sets, each member one tag further on.
+  localparam int QS_S = 0;
+  localparam int QS_T = 1;
+  localparam int QS_P = 2;
+  localparam int QS_Q = 3;
+  localparam int QS_Z = 4;
+  localparam int QS_U0 = 5;
+  localparam int QS_U1 = 6;
+  localparam int QS_V = 7;
+
+  logic [36:0] qsel_luma_origin;
+  logic [25:0] qsel_chroma_origin;
+
+  function automatic desc_t qsel_surface(int group, int member, bit qsel);
+    return make_desc(qsel_luma_origin + 37'(16 * group + 128 * member), 2, 16, 16,
+                     qsel_chroma_origin + 26'(4 * group + 32 * member), 1, 1'b0, 1'b0, qsel);
+  endfunction
+
+  function automatic void set_qsel(int d, bit qsel);
+    desc_t s;
+    s = desc_of(scene, d);
+    s.qsel = qsel;
+    scene = with_desc(scene, d, s);
+  endfunction
+
+  // One sample inside luma block (bx, by), so also inside chroma block
+  // (bx / 2, by / 2), with weights fixed by the block
+  function automatic void send_block(int d, int bx, int by);
+    send(d, coord(4 * bx + 1, (61 * bx + 17 * by + 40) % 256),
+         coord(4 * by + 1, (53 * by + 29 * bx + 90) % 256));
+  endfunction
+
+  // Each case is a plan of actions that one task carries out. Verilator
+  // copies a task that waits into every place that calls it, and the whole
+  // bench is one coroutine, so the cases call no such task themselves.
+  localparam int QA_SAMPLE = 0;
+  localparam int QA_BURST = 1;
+  localparam int QA_BURST_END = 2;
+  localparam int QA_SELECT = 3;
+  localparam int QA_COMMIT = 4;
+  localparam int QA_INVALIDATE = 5;
+  localparam int QA_MARK = 6;
+  localparam int QA_COMPARE = 7;
+  localparam int QA_NOTE = 8;
+
+  typedef struct {
+    int    action;
+    string what;
+    int    d;
+    int    bx;
+    int    by;
+    int    luma;
+    int    chroma;
+  } qsel_action_t;
+
+  qsel_action_t qsel_plan[$];
+
+  function automatic void plan(int action, string what, int d = 0, int bx = 0, int by = 0,
+                               int luma = 0, int chroma = 0);
+    qsel_action_t a;
+    a.action = action;
+    a.what = what;
+    a.d = d;
+    a.bx = bx;
+    a.by = by;
+    a.luma = luma;
+    a.chroma = chroma;
+    qsel_plan.push_back(a);
+  endfunction
+
+  // A sample alone, which must make exactly these fill requests
+  function automatic void plan_sample(string what, int d, int bx, int by, int luma, int chroma);
+    plan(QA_SAMPLE, what, d, bx, by, luma, chroma);
+  endfunction
+
+  // Every block of a surface in row order; each luma block misses when
+  // fresh is set, and each chroma block at its first sample
+  function automatic void plan_walk(string what, int d, bit fresh);
+    for (int by = 0; by < 4; by++)
+      for (int bx = 0; bx < 4; bx++)
+        plan_sample(what, d, bx, by, fresh, fresh && bx % 2 == 0 && by % 2 == 0);
+  endfunction
+
+  function automatic void plan_select(int d, bit qsel);
+    plan(QA_SELECT, "", d, qsel);
+  endfunction
+
+  // A commit with new memory content: a reallocation of the surfaces whose
+  // select changed, and of all the others with their old one
+  function automatic void plan_commit(bit invalidate);
+    plan(QA_COMMIT, "", 0, invalidate);
+  endfunction
+
+  // A surface reallocated with the other table misses and refills. In the
+  // second pass it sits in way 1 with the bit naming way 0, where T is.
+  function automatic void plan_other();
+    for (int q = 0; q < 2; q++) begin
+      plan(QA_NOTE, $sformatf("surface reallocated from table %0d to table %0d", q, 1 - q));
+      plan_select(QS_S, q);
+      plan_select(QS_T, q);
+      plan_commit(1'b1);
+      if (q == 0) begin
+        plan_walk("first fill of S", QS_S, 1'b1);
+        plan_walk("first fill of T", QS_T, 1'b1);
+      end else begin
+        plan_walk("first fill of T", QS_T, 1'b1);
+        plan_walk("first fill of S", QS_S, 1'b1);
+      end
+      plan_walk("S resident", QS_S, 1'b0);
+      plan_select(QS_S, 1 - q);
+      plan_commit(1'b0);
+      plan_walk("S under the other table", QS_S, 1'b1);
+      plan_walk("S refilled", QS_S, 1'b0);
+      plan_walk("T left in place", QS_T, 1'b0);
+    end
+  endfunction
+
+  // R2-5: block (0, 0) of S in way 0 under table 0 and T's in way 1, the
+  // bit naming way 1. S reallocated with table 1 must refill it in way 0,
+  // and back with table 0 must miss again. Block (3, 3) has the ways the
+  // other way round.
+  function automatic void plan_r25();
+    for (int q = 0; q < 2; q++) begin
+      plan(QA_NOTE, $sformatf("R2-5 with T under table %0d", q));
+      plan_select(QS_S, 1'b0);
+      plan_select(QS_T, q);
+      plan_commit(1'b1);
+      plan_sample("X into way 0", QS_S, 0, 0, 1, 1);
+      plan_sample("T into way 1", QS_T, 0, 0, 1, 1);
+      plan_sample("X hit, the bit names way 1", QS_S, 0, 0, 0, 0);
+      plan_sample("T into way 0", QS_T, 3, 3, 1, 1);
+      plan_sample("X into way 1, the bit names way 0", QS_S, 3, 3, 1, 1);
+
+      plan_select(QS_S, 1'b1);
+      plan_commit(1'b0);
+      plan_sample("X under table 1", QS_S, 0, 0, 1, 1);
+      plan_sample("X under table 1", QS_S, 3, 3, 1, 1);
+
+      plan_select(QS_S, 1'b0);
+      plan_commit(1'b0);
+      plan_sample("X back under table 0", QS_S, 0, 0, 1, 1);
+      plan_sample("X back under table 0", QS_S, 3, 3, 1, 1);
+      plan_sample("T still resident", QS_T, 0, 0, 0, 0);
+      plan_sample("T still resident", QS_T, 3, 3, 0, 0);
+      plan_sample("X resident", QS_S, 0, 0, 0, 0);
+      plan_sample("X resident", QS_S, 3, 3, 0, 0);
+    end
+  endfunction
+
+  // A reallocation with the same table hits on the old blocks until a
+  // commit-invalidate sweeps them; then the new memory content shows
+  function automatic void plan_same();
+    for (int q = 0; q < 2; q++) begin
+      plan(QA_NOTE, $sformatf("surface reallocated with the same table %0d", q));
+      plan_select(QS_S, q);
+      plan_commit(1'b1);
+      plan_walk("first fill", QS_S, 1'b1);
+      plan_commit(1'b0);
+      plan(QA_MARK, "");
+      plan_walk("same table, old blocks", QS_S, 1'b0);
+      plan(QA_INVALIDATE, "");
+      plan_walk("after the invalidate", QS_S, 1'b1);
+      plan(QA_COMPARE, "results after the invalidate");
+    end
+  endfunction
+
+  // P and Q share a set and hit in both ways under both selects; then a
+  // third block Z takes the way that the bit names, and Q under its first
+  // table again replaces its own way rather than the one the bit names
+  function automatic void plan_ways();
+    int bx [4] = '{0, 3, 0, 3};
+    int by [4] = '{0, 0, 3, 3};
+    plan(QA_NOTE, "hits on both ways under both selects");
+    plan_select(QS_P, 1'b0);
+    plan_select(QS_Q, 1'b1);
+    plan_select(QS_Z, 1'b0);
+    plan_commit(1'b1);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int k = 0; k < 4; k++) begin
+        plan_sample(pass == 0 ? "P into way 0" : "P under the other table, way 0", QS_P, bx[k], by[k], 1, 1);
+        plan_sample(pass == 0 ? "Q into way 1" : "Q under the other table, way 1", QS_Q, bx[k], by[k], 1, 1);
+      end
+      for (int rep = 0; rep < 2; rep++)
+        for (int k = 0; k < 4; k++) begin
+          plan_sample("hit on Q in way 1", QS_Q, bx[k], by[k], 0, 0);
+          plan_sample("hit on P in way 0", QS_P, bx[k], by[k], 0, 0);
+        end
+      for (int k = 0; k < 4; k++) begin
+        for (int i = 0; i < 9; i++) plan(QA_BURST, "", i % 3 == 0 && i < 8 ? QS_Q : QS_P, bx[k], by[k]);
+        plan(QA_BURST_END, "back-to-back hits on both ways", 0, bx[k], by[k], 0, 0);
+      end
+      // the bit names way 1, and the rule way 0
+      if (pass == 0) begin
+        plan_select(QS_P, 1'b1);
+        plan_select(QS_Q, 1'b0);
+        plan_commit(1'b0);
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      plan_sample("Z takes way 1", QS_Z, bx[k], by[k], 1, 1);
+      plan_sample("P kept in way 0", QS_P, bx[k], by[k], 0, 0);
+      plan_sample("Q evicted", QS_Q, bx[k], by[k], 1, 1);
+    end
+    // Q's last allocation left the bit naming P's way, and its old way now
+    // matches with the other select. Without the victim rule Q takes P's way
+    // and keeps its stale copy, so P misses.
+    plan_select(QS_Q, 1'b1);
+    plan_commit(1'b0);
+    for (int k = 0; k < 4; k++) begin
+      plan_sample("Q back under table 1, into its own way", QS_Q, bx[k], by[k], 1, 1);
+      plan_sample("P kept", QS_P, bx[k], by[k], 0, 0);
+    end
+  endfunction
+
+  // Lookups of one block under both selects back to back: each waits in the
+  // tag stage and compares against the allocation of the one before, so
+  // each misses and replaces that one's way, never V's
+  function automatic void plan_alternate();
+    int bx [4] = '{0, 3, 0, 3};
+    int by [4] = '{0, 0, 3, 3};
+    plan(QA_NOTE, "one block under both selects back to back");
+    plan_commit(1'b1);
+    for (int k = 0; k < 4; k++) begin
+      plan_sample("V into way 0", QS_V, bx[k], by[k], 1, 1);
+      plan_sample("U into way 1", QS_U0, bx[k], by[k], 1, 1);
+      for (int i = 0; i < 4; i++) plan(QA_BURST, "", i % 2 == 0 ? QS_U1 : QS_U0, bx[k], by[k]);
+      plan(QA_BURST_END, "selects alternating", 0, bx[k], by[k], 4, 4);
+      plan_sample("V kept in way 0", QS_V, bx[k], by[k], 0, 0);
+      plan_sample("U under table 0 resident", QS_U0, bx[k], by[k], 0, 0);
+      for (int i = 0; i < 4; i++) plan(QA_BURST, "", i < 2 ? QS_U1 : QS_U0, bx[k], by[k]);
+      plan(QA_BURST_END, "selects in pairs", 0, bx[k], by[k], 2, 2);
+      plan_sample("V kept in way 0", QS_V, bx[k], by[k], 0, 0);
+    end
+  endfunction
+
+  // A sample alone must also take the hit latency on a hit and follow the
+  // decode schedule of its beats on a miss
+  task automatic run_plan();
+    qsel_action_t a;
+    longint luma_before;
+    longint chroma_before;
+    longint b0;
+    logic [31:0] kept [$];
+    logic [31:0] seen [$];
+    int differ;
+    bit bursting;
+    bursting = 1'b0;
+    while (qsel_plan.size() > 0) begin
+      a = qsel_plan.pop_front();
+      case (a.action)
+        QA_NOTE: note(a.what);
+        QA_SELECT: set_qsel(a.d, a.bx[0]);
+        QA_COMMIT: apply_scene(scene, new_mem(100, 30), a.bx[0]);
+        QA_MARK: seen.delete();
+        QA_INVALIDATE: begin
+          kept = seen;
+          seen.delete();
+          apply_scene(scene, mem_now, 1'b1);
+        end
+        QA_COMPARE: begin
+          differ = 0;
+          foreach (seen[i]) if (i < kept.size() && seen[i] != kept[i]) differ++;
+          note($sformatf("%s: %0d of %0d changed", a.what, differ, seen.size()));
+          if (seen.size() != kept.size() || 2 * differ < seen.size())
+            fail($sformatf("%s: only %0d of %0d changed with the memory content", a.what, differ, seen.size()));
+        end
+        QA_BURST: begin
+          if (!bursting) begin
+            luma_before = plane_fills[0];
+            chroma_before = plane_fills[1];
+            bursting = 1'b1;
+          end
+          send_block(a.d, a.bx, a.by);
+        end
+        default: begin
+          if (a.action == QA_SAMPLE) begin
+            luma_before = plane_fills[0];
+            chroma_before = plane_fills[1];
+            b0 = beats;
+            send_block(a.d, a.bx, a.by);
+          end
+          wait_requests_done();
+          bursting = 1'b0;
+          if (plane_fills[0] - luma_before != a.luma || plane_fills[1] - chroma_before != a.chroma)
+            fail($sformatf("%s: block (%0d, %0d) of descriptor %0d made %0d luma and %0d chroma fill requests, expected %0d and %0d",
+                           a.what, a.bx, a.by, a.d, plane_fills[0] - luma_before, plane_fills[1] - chroma_before,
+                           a.luma, a.chroma));
+          else if (a.action == QA_SAMPLE && a.luma + a.chroma == 0) begin
+            if (last_latency() != HIT_LATENCY)
+              fail($sformatf("%s: hit on block (%0d, %0d) of descriptor %0d took %0d cycles, expected %0d",
+                             a.what, a.bx, a.by, a.d, last_latency(), HIT_LATENCY));
+          end else if (a.action == QA_SAMPLE) begin
+            check_fill_timing($sformatf("%s, block (%0d, %0d) of descriptor %0d", a.what, a.bx, a.by, a.d), b0);
+          end
+          if (a.action == QA_SAMPLE) seen.push_back(last_result);
+        end
+      endcase
+    end
+  endtask
+
+  // Every case, or the one that the run names
+  task automatic test_qsel();
+    logic [2047:0] img;
+    logic [63:0] r;
+    r = rand64();
+    qsel_luma_origin = {r[36:9], 9'd0};
+    qsel_chroma_origin = {r[63:45], 7'd0};
+    img = junk_image();
+    img = with_desc(img, QS_S, qsel_surface(0, 0, 1'b0));
+    img = with_desc(img, QS_T, qsel_surface(0, 1, 1'b0));
+    img = with_desc(img, QS_P, qsel_surface(1, 0, 1'b0));
+    img = with_desc(img, QS_Q, qsel_surface(1, 1, 1'b1));
+    img = with_desc(img, QS_Z, qsel_surface(1, 2, 1'b0));
+    img = with_desc(img, QS_U0, qsel_surface(2, 0, 1'b0));
+    img = with_desc(img, QS_U1, qsel_surface(2, 0, 1'b1));
+    img = with_desc(img, QS_V, qsel_surface(2, 1, 1'b1));
+    img = with_matrix(img, bt601(), {8'd128, 8'd128, 8'd16});
+    img = with_window(img, 10'(rand64()));
+    start_config(img, new_mem(100, 30));
+    fill_lat_min = 1;
+    fill_lat_max = 6;
+
+    if (test_name == "qsel" || test_name == "qsel_other") plan_other();
+    if (test_name == "qsel" || test_name == "qsel_r25") plan_r25();
+    if (test_name == "qsel" || test_name == "qsel_same") plan_same();
+    if (test_name == "qsel" || test_name == "qsel_ways") plan_ways();
+    if (test_name == "qsel" || test_name == "qsel_alternate") plan_alternate();
+    run_plan();
+  endtask
+
   // Run control
 
   task automatic finish_run();
@@ -3167,6 +3512,7 @@
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/ref_vectors.hex";
     trace = $test$plusargs("trace");
     rng_state = mix64(64'(seed) ^ 64'h7478_735f_7462_0000);
     for (int a = 0; a < 256; a++) begin
@@ -3201,6 +3547,7 @@
       "handshake": test_handshake();
       "commits": test_commits();
       "window": test_window();
+      "qsel", "qsel_other", "qsel_r25", "qsel_same", "qsel_ways", "qsel_alternate": test_qsel();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
