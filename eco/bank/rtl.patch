--- a/rtl/asr_bank.sv
+++ b/rtl/asr_bank.sv
@@ -4,6 +4,9 @@
 
 module asr_bank
   import asr_pkg::*;
+#(
+  parameter bit DOUBLE_MATCH_CHECK = 1'b0
+)
 (
   input  logic              clk,
   input  logic              rst_n,
@@ -361,6 +364,19 @@
     end
   end
 
+  // A tag bit flipped into another way's tag gives two matches, and the first
+  // way's word can then pass its check while it holds another key. The
+  // double match is registered here and counted as a word error in EC.
+  logic tc_double_q;
+
+  if (DOUBLE_MATCH_CHECK) begin : g_double_match
+    always_ff @(posedge clk) begin
+      tc_double_q <= hit_way != hit_pick;
+    end
+  end else begin : g_single_match
+    assign tc_double_q = 1'b0;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       victim_q <= 2'd0;
@@ -375,11 +391,13 @@
 
   rsp_word_t resolved;
   logic      word_error;
+  logic      word_bad;
   logic      hit_clean;
 
   assign resolved = resolve(way_word_t'(tc_word_q), tc_rec_q.offset, tc_rec_q.rtag, tc_rec_q.attr);
   assign word_error = ecc_error(tc_word_q);
-  assign hit_clean = tc_hit_q && !word_error;
+  assign word_bad = word_error || tc_double_q;
+  assign hit_clean = tc_hit_q && !word_bad;
 
   res_rec_t   result_next;
   done_rec_t  done_next;
@@ -476,7 +494,7 @@
   // The row is built in EC and written at the end of XR from a register, so
   // the decode into the valid bits has a whole cycle. ALL and wrap clears win
   // over the write and drop the one in the register.
-  assign row_write = tc_install_q || tc_clear_q || (tc_hit_q && word_error);
+  assign row_write = tc_install_q || tc_clear_q || (tc_hit_q && word_bad);
 
   always_comb begin
     if (tc_install_q) begin
--- a/rtl/seim_asr.sv
+++ b/rtl/seim_asr.sv
@@ -550,7 +550,9 @@
     .mq_pop           (mq_pop[1])
   );
 
-  asr_bank u_bank2 (
+  asr_bank #(
+    .DOUBLE_MATCH_CHECK (1'b1)
+  ) u_bank2 (
     .clk              (core_clk),
     .rst_n            (core_reset_n),
     .test_enable      (test_enable),
