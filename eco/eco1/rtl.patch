--- a/rtl/mte_apb_regs.sv
+++ b/rtl/mte_apb_regs.sv
@@ -12,12 +12,14 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        cfg_req,
+  output logic        cfg_flush,
   output logic [3:0]  cfg_mode,
   output logic [15:0] cfg_ksteps,
   output logic [15:0] cfg_blocks,
   output logic [31:0] cfg_beta,
   output logic [31:0] cfg_eta,
   input  logic        core_ack,
+  input  logic        core_flush_ack,
   input  logic        core_busy,
   input  logic        core_in_reset,
   input  logic [15:0] core_blocks_done_gray
@@ -36,6 +38,7 @@
 
   // Synchronize the core status
   logic        ack_sync;
+  logic        flush_ack_sync;
   logic        busy_sync;
   logic        core_reset_sync;
   logic [15:0] blocks_done_gray_sync;
@@ -46,6 +49,12 @@
     .q(ack_sync)
   );
 
+  mte_sync u_flush_ack_sync (
+    .clk(clk),
+    .d(core_flush_ack),
+    .q(flush_ack_sync)
+  );
+
   mte_sync u_busy_sync (
     .clk(clk),
     .d(core_busy),
@@ -112,6 +121,8 @@
   logic [15:0] blocks;
   logic [31:0] beta;
   logic [31:0] eta;
+  logic        flush_raised;
+  logic        settling;
   logic        busy;
   logic        start_request;
   logic        start_refused;
@@ -119,7 +130,8 @@
   logic        start_accept;
   logic        error;
 
-  assign busy = (cfg_req | ack_sync | busy_sync) & ~core_reset_sync;
+  assign settling = ~flush_raised | cfg_flush | flush_ack_sync;
+  assign busy = (cfg_req | settling | ack_sync | busy_sync) & ~core_reset_sync;
   assign start_request = apb_pwrite & select_ctrl & apb_pwdata[0];
   assign start_refused = busy | core_reset_sync | ksteps == 16'd0 | blocks == 16'd0;
   assign error = ~mapped
@@ -172,16 +184,37 @@
   end
 
   // Run the request
+  // A core reset does not drop the request. The core acknowledges it in
+  // reset as well, without starting the job.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_req <= 1'b0;
     end else if (start_accept) begin
       cfg_req <= 1'b1;
-    end else if (ack_sync || core_reset_sync) begin
+    end else if (ack_sync) begin
       cfg_req <= 1'b0;
     end
   end
 
+  // Flush the crossing after an APB reset
+  // The reset can drop a request that the core still takes. BUSY holds until
+  // a full flush handshake has crossed: the acknowledge seen low, the flush
+  // raised, the acknowledge seen high, the flush dropped and the acknowledge
+  // seen low again. By then such a job shows through the busy synchronizer.
+  // The first wait keeps a late acknowledge of an earlier flush from ending
+  // this one.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_flush <= 1'b0;
+      flush_raised <= 1'b0;
+    end else if (!flush_raised && !flush_ack_sync) begin
+      cfg_flush <= 1'b1;
+      flush_raised <= 1'b1;
+    end else if (flush_ack_sync) begin
+      cfg_flush <= 1'b0;
+    end
+  end
+
   // Show the block count once a job has been seen
   // Before that the synchronized count is unknown, because the core count
   // has no reset.
--- a/rtl/mte_job_sync.sv
+++ b/rtl/mte_job_sync.sv
@@ -4,12 +4,14 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        cfg_req,
+  input  logic        cfg_flush,
   input  logic [3:0]  cfg_mode,
   input  logic [15:0] cfg_ksteps,
   input  logic [15:0] cfg_blocks,
   input  logic [31:0] cfg_beta,
   input  logic [31:0] cfg_eta,
   output logic        core_ack,
+  output logic        core_flush_ack,
   output logic        job_start,
   output logic [3:0]  job_mode,
   output logic [15:0] job_ksteps,
@@ -36,21 +38,42 @@
 
   // Detect the rising edge of the request
   // The previous level resets to 1, so that a request still high when the
-  // reset ends is not taken as a new job. The APB side drops such a request.
-  assign capture = rst_n & req_sync & ~req_previous;
+  // reset ends is not taken as a new job. A request that rises while a job
+  // runs is not taken either.
+  assign capture = rst_n & req_sync & ~req_previous & ~core_busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_previous <= 1'b1;
-      core_ack <= 1'b0;
       job_start <= 1'b0;
     end else begin
       req_previous <= req_sync;
-      core_ack <= req_sync;
       job_start <= capture;
     end
   end
 
+  // Acknowledge the request
+  // The acknowledge has no reset, so that it falls only once the core has
+  // seen the request low, and a core reset cannot end a handshake early.
+  always_ff @(posedge clk) begin
+    core_ack <= req_sync;
+  end
+
+  // Return the flush that follows an APB reset
+  // The flush acknowledge is registered once more, so that it falls at least
+  // two edges after the capture of a request that the APB reset dropped.
+  logic flush_sync;
+
+  mte_sync u_flush_sync (
+    .clk(clk),
+    .d(cfg_flush),
+    .q(flush_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    core_flush_ack <= flush_sync;
+  end
+
   // Capture the configuration
   // The APB side holds these stable from req to ack, so the enable from
   // the request synchronizer qualifies every bit.
--- a/rtl/mte_top.sv
+++ b/rtl/mte_top.sv
@@ -99,12 +99,14 @@
 
   // Job configuration
   logic        cfg_req;
+  logic        cfg_flush;
   logic [3:0]  cfg_mode;
   logic [15:0] cfg_ksteps;
   logic [15:0] cfg_blocks;
   logic [31:0] cfg_beta;
   logic [31:0] cfg_eta;
   logic        core_ack;
+  logic        core_flush_ack;
   logic        core_busy;
   logic        core_in_reset;
   logic [15:0] blocks_done_gray;
@@ -129,12 +131,14 @@
     .apb_pready            (apb_pready),
     .apb_pslverr           (apb_pslverr),
     .cfg_req               (cfg_req),
+    .cfg_flush             (cfg_flush),
     .cfg_mode              (cfg_mode),
     .cfg_ksteps            (cfg_ksteps),
     .cfg_blocks            (cfg_blocks),
     .cfg_beta              (cfg_beta),
     .cfg_eta               (cfg_eta),
     .core_ack              (core_ack),
+    .core_flush_ack        (core_flush_ack),
     .core_busy             (core_busy),
     .core_in_reset         (core_in_reset),
     .core_blocks_done_gray (blocks_done_gray)
@@ -144,12 +148,14 @@
     .clk              (core_clk),
     .rst_n            (core_reset_n),
     .cfg_req          (cfg_req),
+    .cfg_flush        (cfg_flush),
     .cfg_mode         (cfg_mode),
     .cfg_ksteps       (cfg_ksteps),
     .cfg_blocks       (cfg_blocks),
     .cfg_beta         (cfg_beta),
     .cfg_eta          (cfg_eta),
     .core_ack         (core_ack),
+    .core_flush_ack   (core_flush_ack),
     .job_start        (job_start),
     .job_mode         (job_mode),
     .job_ksteps       (job_ksteps),
