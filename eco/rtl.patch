diff --git a/rtl/txs_bank.sv b/rtl/txs_bank.sv
index 909355f..79bb8b0 100644
--- a/rtl/txs_bank.sv
+++ b/rtl/txs_bank.sv
@@ -222,6 +222,8 @@ module txs_bank #(
     .advance          (advance),
     .lookup_valid     (lkp_luma_valid),
     .lookup_addr      (lkp_luma_addr),
+    .tag_qsel         (tag_qsel),
+    .data_qsel        (data_qsel),
     .sweep_write      (miss_sweep),
     .sweep_set        (sweep_count),
     .sweep_start      (lkp_sweep),
@@ -273,6 +275,8 @@ module txs_bank #(
     .advance          (advance),
     .lookup_valid     (lkp_chroma_valid),
     .lookup_addr      (lkp_chroma_addr),
+    .tag_qsel         (tag_qsel),
+    .data_qsel        (data_qsel),
     .sweep_write      (chroma_sweep_write),
     .sweep_set        (sweep_count[4:0]),
     .sweep_start      (lkp_sweep),
diff --git a/rtl/txs_bank_plane.sv b/rtl/txs_bank_plane.sv
index 998f30d..736d4bd 100644
--- a/rtl/txs_bank_plane.sv
+++ b/rtl/txs_bank_plane.sv
@@ -2,6 +2,9 @@
 // and data stages, compares the tag word, allocates a way on a miss by
 // reading, merging and writing the tag word, and drives the address and
 // enables of the plane's tag and data SRAMs. The SRAMs stay in the bank.
+// Each way stores the quantizer select of its fill in the spare bit, and a
+// way that matches with the other select is the victim of the next
+// allocation, so one block never sits in both ways.
 module txs_bank_plane #(
   parameter int SET_WIDTH = 7,
   parameter int TAG_WIDTH = 30
@@ -14,6 +17,8 @@ module txs_bank_plane #(
   input  logic                           advance,
   input  logic                           lookup_valid,
   input  logic [TAG_WIDTH+SET_WIDTH-1:0] lookup_addr,
+  input  logic                           tag_qsel,
+  input  logic                           data_qsel,
   input  logic                           sweep_write,
   input  logic [SET_WIDTH-1:0]           sweep_set,
   input  logic                           sweep_start,
@@ -43,6 +48,10 @@ module txs_bank_plane #(
   logic [SET_WIDTH-1:0]   tag_set;
   logic                   hit;
   logic                   way;
+  logic                   stale;
+  logic                   stale_way;
+  logic                   data_way_next;
+  logic                   data_stale;
   logic                   data_address_clk;
   logic                   data_way;
   logic [SET_WIDTH-1:0]   data_set;
@@ -76,10 +85,13 @@ module txs_bank_plane #(
   txs_bank_tag_compare #(
     .TAG_WIDTH (TAG_WIDTH)
   ) u_compare (
-    .word (tag_rdata),
-    .tag  (tag_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]),
-    .hit  (hit),
-    .way  (way)
+    .word      (tag_rdata),
+    .tag       (tag_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]),
+    .qsel      (tag_qsel),
+    .hit       (hit),
+    .way       (way),
+    .stale     (stale),
+    .stale_way (stale_way)
   );
 
   assign miss_now = tag_valid & !hit;
@@ -104,13 +116,19 @@ module txs_bank_plane #(
     .gated_clk   (data_address_clk)
   );
 
+  // On a miss the way register keeps the stale way, if there is one. The
+  // data SRAM address still takes the way straight from the compare.
+  assign data_way_next = hit ? way : stale_way;
+
   always_ff @(posedge data_address_clk) begin
     if (!rst_n) begin
       data_lookup_addr <= '0;
       data_way <= 1'b0;
+      data_stale <= 1'b0;
     end else begin
       data_lookup_addr <= tag_lookup_addr;
-      data_way <= way;
+      data_way <= data_way_next;
+      data_stale <= !hit & stale;
     end
   end
 
@@ -118,8 +136,15 @@ module txs_bank_plane #(
   assign allocating = data_valid & !data_hit;
 
   // Victim and merged tag word
-  assign victim_next = tag_rdata[WAY_WIDTH-1] & (!tag_rdata[2*WAY_WIDTH-1] | nru[data_set]);
-  assign new_way = {1'b1, 1'b0, data_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]};
+  always_comb begin
+    if (data_stale) begin
+      victim_next = data_way;
+    end else begin
+      victim_next = tag_rdata[WAY_WIDTH-1] & (!tag_rdata[2*WAY_WIDTH-1] | nru[data_set]);
+    end
+  end
+
+  assign new_way = {1'b1, data_qsel, data_lookup_addr[ADDR_WIDTH-1:SET_WIDTH]};
 
   always_comb begin
     if (victim_next) begin
diff --git a/rtl/txs_bank_tag_compare.sv b/rtl/txs_bank_tag_compare.sv
index 791768f..a6b8e88 100644
--- a/rtl/txs_bank_tag_compare.sv
+++ b/rtl/txs_bank_tag_compare.sv
@@ -1,25 +1,39 @@
-// Tag compare of one plane: both ways of the tag word against the lookup
+// Tag compare of one plane: both ways of the tag word against the lookup.
+// A way hits only if its spare bit holds the lookup's quantizer select. A
+// way whose tag matches with the other select is stale and is reported, so
+// that the allocation replaces it.
 module txs_bank_tag_compare #(
   parameter int TAG_WIDTH = 30
 ) (
-  // The spare bit of each way is not read yet, the later qsel change adds it here
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2*TAG_WIDTH+3:0] word,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [TAG_WIDTH-1:0]   tag,
+  input  logic                   qsel,
   output logic                   hit,
-  output logic                   way
+  output logic                   way,
+  output logic                   stale,
+  output logic                   stale_way
 );
 
   localparam int WAY_WIDTH = TAG_WIDTH + 2;
 
+  logic way0_tag;
+  logic way1_tag;
   logic way0_match;
   logic way1_match;
+  logic way0_stale;
+  logic way1_stale;
 
-  assign way0_match = word[WAY_WIDTH-1] & (word[TAG_WIDTH-1:0] == tag);
-  assign way1_match = word[2*WAY_WIDTH-1] & (word[WAY_WIDTH+TAG_WIDTH-1:WAY_WIDTH] == tag);
+  assign way0_tag = word[WAY_WIDTH-1] & (word[TAG_WIDTH-1:0] == tag);
+  assign way1_tag = word[2*WAY_WIDTH-1] & (word[WAY_WIDTH+TAG_WIDTH-1:WAY_WIDTH] == tag);
+
+  assign way0_match = way0_tag & (word[TAG_WIDTH] == qsel);
+  assign way1_match = way1_tag & (word[WAY_WIDTH+TAG_WIDTH] == qsel);
+  assign way0_stale = way0_tag & (word[TAG_WIDTH] != qsel);
+  assign way1_stale = way1_tag & (word[WAY_WIDTH+TAG_WIDTH] != qsel);
 
   assign hit = way0_match | way1_match;
   assign way = way1_match;
+  assign stale = way0_stale | way1_stale;
+  assign stale_way = way1_stale;
 
 endmodule
