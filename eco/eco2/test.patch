--- a/tb/mte_top_tb.sv
+++ b/tb/mte_top_tb.sv
@@ -1448,7 +1448,14 @@
     $display("tb: second APB reset during the flush at a slow core_clk");
     double_reset_trials(100, 4, 40, 10, 12, 2);
     double_reset_trials(200, 4, 3200, 2, 6, 2);
+    $display("tb: START at the first BUSY of 0 after a second APB reset, at a slow core_clk");
+    set_core_period(14.5);
+    flush_cut_trials();
+    set_core_period(40.0);
+    flush_cut_trials();
     set_core_period(run_period);
+    $display("tb: START at the first BUSY of 0 after a second APB reset");
+    flush_cut_trials();
     run_case("fwd_k8");
   endtask
 
@@ -1838,6 +1845,10 @@
     $display("tb: second APB reset during the flush");
     double_reset_trials(100, 4, 40, 2, 6, 2);
     double_reset_trials(200, 4, 1600, 1, 3, 1);
+
+    // START at the first BUSY of 0 after a second APB reset
+    $display("tb: START at the first BUSY of 0 after a second APB reset");
+    flush_cut_trials();
   endtask
 
   // Test: APB reset right after a START, at a slow core_clk
@@ -1850,11 +1861,11 @@
   // reset crosses to the core and back. The flush ends no earlier than two
   // core_clk periods and one apb_clk cycle after the first access completes.
   // A trial can add a second reset during that flush, and the accesses then
-  // count from the second. A flush cut short by it can end early, so BUSY can
-  // read 0 and then 1 again, and a START can be refused, until 12 core_clk
-  // periods and 12 apb_clk cycles after the second reset ends. After that
-  // bound BUSY reads 1 only while the job runs, and the next START must be
-  // accepted and run its job.
+  // count from the second. The flush ends within 12 core_clk periods and 12
+  // apb_clk cycles after the second reset ends. A flush cut short by the
+  // second reset can still reach a slow core after that, but once BUSY has
+  // read 0 it must not read 1 again while no job runs, and a START must then
+  // be accepted and run its job.
   localparam real    APB_PERIOD_NS      = 10.0;
   localparam int     TRIAL_ACCESSES     = 1024;
   localparam int     TRIAL_BEATS        = 64;
@@ -1959,9 +1970,8 @@
     bit busy_reported;
     bit again_reported;
     bit idle_reported;
-    bit low_in_bound;
+    bit refused_reported;
     realtime job_end_ns;
-    bit dip;
     string reset_text;
     string gap_text;
     if (second_gap > 0)
@@ -2071,9 +2081,8 @@
     busy_reported = 1'b0;
     again_reported = 1'b0;
     idle_reported = 1'b0;
+    refused_reported = 1'b0;
     job_end_ns = real'(TRIAL_END_CORE) * core_period_ns + real'(TRIAL_END_APB) * APB_PERIOD_NS;
-    low_in_bound = 1'b0;
-    dip = 1'b0;
     for (int i = 0; i < trial_accesses; i++) begin
       bit in_flush;
       bit in_bound;
@@ -2088,6 +2097,8 @@
         when = {when, "while the job ran"};
       else if (second_gap > 0 && !in_bound)
         when = {when, $sformatf("%0.1f ns after the bound", trial_taken_at[i] - bound_end)};
+      else if (in_bound)
+        when = {when, $sformatf("%0.1f ns before the bound", bound_end - trial_taken_at[i])};
       else
         when = {when, "during the flush"};
       if (trial_is_start[i] && !trial_error[i]) begin
@@ -2102,16 +2113,14 @@
           fail($sformatf("%s: STATUS reads %h in %s", what, trial_value[i], when));
           busy_reported = 1'b1;
         end
-        if (!in_flush && !in_bound && !in_job)
+        if (!in_flush && !in_job)
           busy_low = 1'b1;
       end
 
-      // Note BUSY reading 0 and then 1 again before the bound
-      if (in_bound && !trial_is_start[i]) begin
-        if (trial_value[i][0] === 1'b0)
-          low_in_bound = 1'b1;
-        else if (low_in_bound)
-          dip = 1'b1;
+      // Check that a START after BUSY read 0 is accepted
+      if (trial_is_start[i] && trial_error[i] && busy_low && !accepted && !refused_reported) begin
+        fail($sformatf("%s: START refused in %s, after BUSY read 0", what, when));
+        refused_reported = 1'b1;
       end
 
       // Check that BUSY reads 0 after the bound once no job runs
@@ -2124,8 +2133,8 @@
         idle_reported = 1'b1;
       end
       if (!trial_is_start[i] && trial_value[i][0] === 1'b1 && busy_low && !accepted && !again_reported) begin
-        fail($sformatf("%s: STATUS reads %h in access %0d after the reset, after BUSY read 0 and with no START accepted",
-                       what, trial_value[i], i + 1));
+        fail($sformatf("%s: STATUS reads %h in %s, after BUSY read 0 and with no START accepted",
+                       what, trial_value[i], when));
         again_reported = 1'b1;
       end
     end
@@ -2140,8 +2149,6 @@
       outcome = "the job was lost, no results";
     else
       outcome = $sformatf("%0d result beats, %0d right", trial_beats, right);
-    if (dip)
-      outcome = {outcome, "; BUSY read 0 and then 1 again before the bound"};
     if (reset_delay == 0)
       reset_text = "right after it";
     else if (reset_delay == 1)
@@ -2230,6 +2237,218 @@
         end
   endtask
 
+  // Test: second APB reset at every point of the flush after the first
+  // With the engine idle, a first APB reset starts a flush and a second one
+  // cuts it, delay apb_clk cycles after the first ends (at delay 0 there is
+  // no second reset). STATUS is then read back to back, and START is written
+  // gap idle cycles after the first read of 0. The flush has ended by then,
+  // so BUSY must read 1 only for the request, and the START must be accepted
+  // and run its job. The job keeps the registers' reset values, because the
+  // reset clears them and any access before the first read would hide the
+  // end of the flush. A third reset one cycle after the second cuts the
+  // second reset's flush while it still waits for the acknowledge of the
+  // first to fall.
+  localparam int  FLUSH_CUT_PHASES   = 4;
+  localparam int  FLUSH_CUT_GAPS     = 4;
+  localparam int  FLUSH_CUT_RESET_NS = 40;
+  localparam int  FLUSH_CUT_READS    = 200;
+  localparam int  FLUSH_CUT_PAST     = 2;
+  localparam real FLUSH_CUT_TRIAL_NS = 4000.0;
+
+  int      flush_cut_count = 0;
+  int      flush_cut_refused = 0;
+  realtime flush_cut_first = 0.0;
+  realtime flush_cut_last = 0.0;
+
+  function automatic string cycles_text(input int count, input string kind);
+    if (count == 1)
+      return $sformatf("1 %s cycle", kind);
+    return $sformatf("%0d %s cycles", count, kind);
+  endfunction
+
+  task automatic flush_cut_trial(input int trial, input real phase_ns, input int delay, input int gap,
+                                 input int third_delay = 0);
+    string what;
+    string outcome;
+    string reset_text;
+    int lead;
+    int reads;
+    int polls;
+    logic [31:0] value;
+    realtime planned;
+    realtime reset_end;
+    realtime bound_end;
+    realtime zero_at;
+    bit zero_seen;
+    bit accepted;
+    what = $sformatf("flush cut trial %0d (core_clk %0.1f ns)", trial, core_period_ns);
+
+    // Give the watchdog the trial's time
+    watchdog_cycles += longint'(FLUSH_CUT_TRIAL_NS / core_period_ns);
+
+    // Load a job at the registers' reset values
+    exact_mode = 32'h0;
+    exact_ksteps = 1;
+    exact_blocks = 1;
+    load_case("@flush_cut");
+    arm_case();
+    streams_on = 1'b1;
+    sinks_on = 1'b1;
+
+    // Put a core_clk edge phase_ns after the apb_clk edge that the first reset follows
+    lead = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS) + 2;
+    @(posedge apb_clk);
+    planned = $realtime + APB_PERIOD_NS * real'(lead);
+    core_edge_at = planned + phase_ns;
+    #1;
+    repeat (lead) @(posedge apb_clk);
+    #1;
+
+    // Cut the flush of the first reset with a second one, and that with a third
+    apb_rst_n = 1'b0;
+    #(FLUSH_CUT_RESET_NS);
+    apb_rst_n = 1'b1;
+    if (delay > 0) begin
+      repeat (delay) @(posedge apb_clk);
+      #1;
+      apb_rst_n = 1'b0;
+      #(FLUSH_CUT_RESET_NS);
+      apb_rst_n = 1'b1;
+    end
+    if (third_delay > 0) begin
+      repeat (third_delay) @(posedge apb_clk);
+      #1;
+      apb_rst_n = 1'b0;
+      #(FLUSH_CUT_RESET_NS);
+      apb_rst_n = 1'b1;
+    end
+    reset_end = $realtime;
+    bound_end = reset_end + real'(TRIAL_FLUSH_CORE) * core_period_ns + real'(TRIAL_FLUSH_APB) * APB_PERIOD_NS;
+
+    // Read STATUS back to back until BUSY reads 0
+    zero_seen = 1'b0;
+    zero_at = 0.0;
+    for (reads = 1; reads <= FLUSH_CUT_READS && !zero_seen && !bench_done; reads++) begin
+      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+      if (apb_last_data === 32'd0) begin
+        zero_seen = 1'b1;
+        zero_at = apb_setup_end - reset_end;
+      end else if (apb_last_data !== 32'd1) begin
+        fail($sformatf("%s: STATUS reads %h in access %0d after the last reset", what, apb_last_data, reads));
+        break;
+      end else if (apb_setup_end > bound_end) begin
+        fail($sformatf("%s: STATUS reads %h in access %0d after the last reset, %0.1f ns after the flush bound",
+                       what, apb_last_data, reads, apb_setup_end - bound_end));
+        break;
+      end
+    end
+
+    // Write START gap idle cycles after the read of 0
+    accepted = 1'b0;
+    if (zero_seen) begin
+      if (gap > 0) begin
+        repeat (gap) @(posedge apb_clk);
+        #1;
+      end
+      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 2);
+      accepted = !apb_last_error;
+      if (!accepted)
+        fail($sformatf("%s: START refused %s after STATUS read 0 in the access taken %0.1f ns after the last reset ended",
+                       what, cycles_text(gap, "idle"), zero_at));
+    end
+    if (accepted)
+      outcome = "START accepted";
+    else if (zero_seen)
+      outcome = "START refused";
+    else
+      outcome = "no START";
+    if (delay == 0)
+      reset_text = "one reset";
+    else
+      reset_text = $sformatf("second reset %s after the first", cycles_text(delay, "apb_clk"));
+    if (third_delay > 0)
+      reset_text = $sformatf("%s, third %s after the second", reset_text, cycles_text(third_delay, "apb_clk"));
+    $display("tb: %s: core_clk edge %0.2f ns after the apb_clk edge, %s: BUSY read 0 %0.1f ns after the last reset, %s %s later",
+             what, phase_ns, reset_text, zero_at, outcome, cycles_text(gap, "idle"));
+
+    // Run the job, or start it again once BUSY reads 0
+    flush_cut_count++;
+    if (zero_seen && (flush_cut_first == 0.0 || zero_at < flush_cut_first))
+      flush_cut_first = zero_at;
+    if (zero_at > flush_cut_last)
+      flush_cut_last = zero_at;
+    if (accepted) begin
+      $display("tb: job %s started at %0.3f ns", case_name, $realtime);
+      finish_job(what);
+    end else if (zero_seen) begin
+      flush_cut_refused++;
+      polls = 0;
+      value = 32'd1;
+      while (value !== 32'd0 && polls < FLUSH_CUT_READS) begin
+        apb_read(ADDR_STATUS, value);
+        polls++;
+      end
+      start_job();
+      finish_job({what, ", the refused job started again"});
+    end else begin
+      flush_cut_refused++;
+      clear_failed_trial(what);
+      run_case("@after_flush_cut");
+    end
+    streams_on = 1'b0;
+  endtask
+
+  // Run flush cut trials at the present core_clk period
+  // Trials with one reset first measure its flush at each phase of core_clk.
+  // The second reset then comes from one apb_clk cycle after the first to
+  // FLUSH_CUT_PAST cycles after the longest of those flushes has ended. At
+  // each delay the core_clk edge takes FLUSH_CUT_PHASES phases against the
+  // first reset when core_clk is the slower clock, so that the second reset
+  // meets every step of the handshake on both sides, and the START follows
+  // the read of 0 after each of FLUSH_CUT_GAPS idle gaps. The trials with a
+  // third reset take one gap each, in turn.
+  task automatic flush_cut_trials();
+    int phases;
+    int delays;
+    int trial;
+    real phase_ns;
+    phases = core_period_ns > APB_PERIOD_NS ? FLUSH_CUT_PHASES : 1;
+    flush_cut_count = 0;
+    flush_cut_refused = 0;
+    flush_cut_first = 0.0;
+    flush_cut_last = 0.0;
+    trial = 0;
+
+    // Measure the flush of one reset
+    for (int phase = 0; phase < phases; phase++) begin
+      phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
+      flush_cut_trial(trial, phase_ns, 0, 0);
+      trial++;
+    end
+    delays = $rtoi(flush_cut_last / APB_PERIOD_NS + 0.999) + FLUSH_CUT_PAST;
+    $display("tb: one APB reset: BUSY read 0 at most %0.1f ns after it; second reset 1 to %0d apb_clk cycles after the first, %0d core_clk phases, START 0 to %0d idle cycles after the read of 0",
+             flush_cut_last, delays, phases, FLUSH_CUT_GAPS - 1);
+
+    // Cut the first reset's flush at every step
+    for (int delay = 1; delay <= delays; delay++)
+      for (int phase = 0; phase < phases; phase++)
+        for (int gap = 0; gap < FLUSH_CUT_GAPS; gap++) begin
+          phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
+          flush_cut_trial(trial, phase_ns, delay, gap);
+          trial++;
+        end
+
+    // Cut the second reset's flush before it raises the flush line
+    for (int delay = 1; delay <= delays; delay++)
+      for (int phase = 0; phase < phases; phase++) begin
+        phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
+        flush_cut_trial(trial, phase_ns, delay, trial % FLUSH_CUT_GAPS, 1);
+        trial++;
+      end
+    $display("tb: %0d flush cut trials at core_clk %0.3f ns, BUSY read 0 first %0.1f to %0.1f ns after the last reset, %0d STARTs refused or not written",
+             flush_cut_count, core_period_ns, flush_cut_first, flush_cut_last, flush_cut_refused);
+  endtask
+
   // Test: START accepted as the core reset begins, request high at the release
   // The core reset falls 1 ns after an apb_clk edge and a START begins in the
   // same cycle, so it is accepted just before CORE_RESET shows. Its request
