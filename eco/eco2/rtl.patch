--- a/rtl/mte_apb_regs.sv
+++ b/rtl/mte_apb_regs.sv
@@ -122,6 +122,8 @@
   logic [31:0] beta;
   logic [31:0] eta;
   logic        flush_raised;
+  logic        flush_done;
+  logic        flush_ack_seen;
   logic        settling;
   logic        busy;
   logic        start_request;
@@ -130,7 +132,12 @@
   logic        start_accept;
   logic        error;
 
-  assign settling = ~flush_raised | cfg_flush | flush_ack_sync;
+  // Ignore the flush acknowledge once the flush has ended. After a second APB
+  // reset the acknowledge of the flush that it cut short can end the new one
+  // early, and the new flush's own acknowledge then comes late. It must not
+  // raise BUSY again.
+  assign flush_ack_seen = flush_ack_sync & ~flush_done;
+  assign settling = ~flush_raised | cfg_flush | flush_ack_seen;
   assign busy = (cfg_req | settling | ack_sync | busy_sync) & ~core_reset_sync;
   assign start_request = apb_pwrite & select_ctrl & apb_pwdata[0];
   assign start_refused = busy | core_reset_sync | ksteps == 16'd0 | blocks == 16'd0;
@@ -201,20 +208,29 @@
   // a full flush handshake has crossed: the acknowledge seen low, the flush
   // raised, the acknowledge seen high, the flush dropped and the acknowledge
   // seen low again. By then such a job shows through the busy synchronizer.
-  // The first wait keeps a late acknowledge of an earlier flush from ending
-  // this one.
+  // The first wait keeps an acknowledge that is still high when the reset
+  // ends from ending this flush.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_flush <= 1'b0;
       flush_raised <= 1'b0;
-    end else if (!flush_raised && !flush_ack_sync) begin
+    end else if (!flush_raised && !flush_ack_seen) begin
       cfg_flush <= 1'b1;
       flush_raised <= 1'b1;
-    end else if (flush_ack_sync) begin
+    end else if (flush_ack_seen) begin
       cfg_flush <= 1'b0;
     end
   end
 
+  // Hold the end of the flush until the next APB reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_done <= 1'b0;
+    end else if (!settling) begin
+      flush_done <= 1'b1;
+    end
+  end
+
   // Show the block count once a job has been seen
   // Before that the synchronized count is unknown, because the core count
   // has no reset.
