--- a/tb/proofs/plane_miter.sv
+++ b/tb/proofs/plane_miter.sv
@@ -104,6 +104,8 @@
     .advance          (u_bank.u_luma.advance),
     .lookup_valid     (u_bank.u_luma.lookup_valid),
     .lookup_addr      (u_bank.u_luma.lookup_addr),
+    .tag_qsel         (u_bank.u_luma.tag_qsel),
+    .data_qsel        (u_bank.u_luma.data_qsel),
     .sweep_write      (u_bank.u_luma.sweep_write),
     .sweep_set        (u_bank.u_luma.sweep_set),
     .sweep_start      (u_bank.u_luma.sweep_start),
@@ -148,6 +150,8 @@
     .advance          (u_bank.u_chroma.advance),
     .lookup_valid     (u_bank.u_chroma.lookup_valid),
     .lookup_addr      (u_bank.u_chroma.lookup_addr),
+    .tag_qsel         (u_bank.u_chroma.tag_qsel),
+    .data_qsel        (u_bank.u_chroma.data_qsel),
     .sweep_write      (u_bank.u_chroma.sweep_write),
     .sweep_set        (u_bank.u_chroma.sweep_set),
     .sweep_start      (u_bank.u_chroma.sweep_start),
