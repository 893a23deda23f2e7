--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -185,11 +185,12 @@
 
   // STATUS SNAPSHOT
   // The snapshot is loaded as status_ack rises and held while it is high.
-  // It has no reset. While a compute reset clears status_ack, the snapshot
-  // takes the cleared counts at every edge that sees the request high.
+  // It has no reset. A compute reset clears status_ack at once, while the
+  // register block may still copy with the old acknowledge in its
+  // synchronizer, so the snapshot is never loaded during the reset.
   logic load_snapshot;
 
-  assign load_snapshot = status_request_seen && !status_ack;
+  assign load_snapshot = status_request_seen && !status_ack && rst_n;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
