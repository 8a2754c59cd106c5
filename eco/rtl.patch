diff --git a/rtl/pbr_core_regs.v b/rtl/pbr_core_regs.v
index af5ada4..1c9832e 100644
--- a/rtl/pbr_core_regs.v
+++ b/rtl/pbr_core_regs.v
@@ -413,11 +413,10 @@ module pbr_core_regs #(
   end
 
   // Result, held while done is high
+  // No reset, so that a done raised just before a core reset is still
+  // answered with its own result.
   always @(posedge clk_vc) begin
-    if (reset) begin
-      result_rdata_q <= 32'd0;
-      result_err_q   <= 1'b0;
-    end else if (capture_step && (!sel_drt_q || error_q || drt_done)) begin
+    if (capture_step && (!sel_drt_q || error_q || drt_done)) begin
       result_err_q <= error_q;
       if (write_q || error_q)
         result_rdata_q <= 32'd0;
diff --git a/rtl/pbr_mgmt_port.v b/rtl/pbr_mgmt_port.v
index 3e3cec1..8bd82ca 100644
--- a/rtl/pbr_mgmt_port.v
+++ b/rtl/pbr_mgmt_port.v
@@ -24,13 +24,16 @@ module pbr_mgmt_port (
   reg  request_q;
   reg  done_armed_q;
   wire done_sync;
+  wire echo_sync;
 
   // Request pin register
+  // A request is taken only while the echo and the done are both low, so that
+  // the core has seen the last request fall, however slow its clock.
   always @(posedge clk_mgmt) begin
     if (mgmt_reset)
       request_q <= 1'b0;
     else
-      request_q <= mgmt_req;
+      request_q <= mgmt_req && (request_q || (!echo_sync && !done_sync));
   end
 
   // Address, direction and data load only while the request is low, so they
@@ -57,12 +60,22 @@ module pbr_mgmt_port (
     .data_out (done_sync)
   );
 
+  // Request echoed back from the core
+  pbr_sync u_echo_sync (
+    .clk      (clk_mgmt),
+    .data_in  (request_sync),
+    .data_out (echo_sync)
+  );
+
   // Acknowledge and result
   // The acknowledge rises on a done that arrives while the request is registered
-  // high and falls with the request. Each done answers one request: once taken,
-  // the next acknowledge waits until done has been seen low, which also keeps a
-  // done still high from before a reset from answering the next access.
-  wire ack_next = mgmt_ack ? request_q : (done_sync && done_armed_q && request_q);
+  // high. It falls once the request, the done and the echo are all low, so the
+  // host's next request finds the core ready for it. Each done answers one
+  // request: once taken, the next acknowledge waits until done has been seen
+  // low, which also keeps a done still high from before a reset from answering
+  // the next access.
+  wire ack_next = mgmt_ack ? (request_q || done_sync || echo_sync)
+                           : (done_sync && done_armed_q && request_q);
 
   always @(posedge clk_mgmt) begin
     if (mgmt_reset)
