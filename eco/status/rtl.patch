diff --git a/rtl/smg_stream_out.sv b/rtl/smg_stream_out.sv
index 0b17126..a7e6caa 100644
--- a/rtl/smg_stream_out.sv
+++ b/rtl/smg_stream_out.sv
@@ -1,8 +1,9 @@
 // Output streams. Lane updates are paired into beats (odd x first) and go
 // through an 8-entry FIFO to the m_upd output register, or straight into it
-// when the FIFO is empty. From the edge that takes a status request, no
-// update beat enters the output register until the status beat has, which
-// follows a cycle later. Coarse beats take the same path to m_res.
+// when the FIFO is empty. The status beat is ready a cycle after the request
+// is taken, and from then on it enters the output register ahead of any
+// update beat, so it takes one slot of m_upd and no more. Coarse beats take
+// the same path to m_res.
 module smg_stream_out #(
   parameter int BRICK_WIDTH = 8
 ) (
@@ -102,8 +103,8 @@ module smg_stream_out #(
 
   assign update_free = !m_upd_tvalid || m_upd_tready;
   assign load_status = update_free && status_valid;
-  assign load_update = update_free && !status_wait && update_count != 4'd0;
-  assign bypass_update = update_free && !status_wait && update_count == 4'd0 && pair_valid;
+  assign load_update = update_free && !status_valid && update_count != 4'd0;
+  assign bypass_update = update_free && !status_valid && update_count == 4'd0 && pair_valid;
   assign update_push = pair_valid && !bypass_update;
   assign update_head = update_entry[update_read];
 
