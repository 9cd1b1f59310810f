--- a/rtl/asr_tracker.sv
+++ b/rtl/asr_tracker.sv
@@ -65,6 +65,7 @@
   input  logic                    inv_armed,
   input  logic                    inv_valid,
   input  inv_kind_t               inv_kind,
+  input  logic                    wrap_clear,
   input  logic [19:0]             inv_pasid,
   input  logic [35:0]             inv_granule,
   input  logic                    replay_hold,
@@ -969,7 +970,8 @@
   vector_t replay_taken;
   vector_t retry_done;
 
-  assign inv_hit = !inv_valid ? '0 : inv_kind == INV_ALL ? '1 : cam_vector;
+  // An epoch wrap clears every way in the banks, so it takes every entry as ALL does
+  assign inv_hit = !inv_valid ? '0 : inv_kind == INV_ALL || wrap_clear ? '1 : cam_vector;
   assign discard_owner = fill_discard_valid ? onehot(fill_discard_id) : '0;
   assign fetch_owner = fetch_req_valid && fetch_req_taken ? onehot(fetch_req_id) : '0;
 
--- a/rtl/seim_asr.sv
+++ b/rtl/seim_asr.sv
@@ -666,6 +666,7 @@
     .inv_armed             (inv_armed),
     .inv_valid             (inv_valid),
     .inv_kind              (inv_kind),
+    .wrap_clear            (wrap_clear),
     .inv_pasid             (inv_pasid),
     .inv_granule           (inv_granule),
     .replay_hold           (replay_hold),
