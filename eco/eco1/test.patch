--- a/tb/mte_top_tb.sv
+++ b/tb/mte_top_tb.sv
@@ -110,6 +110,11 @@
   int     job_idle_cycles = JOB_IDLE_CYCLES;
 
   // Clocks
+  // A test can change the core_clk period while the run goes on, or ask for
+  // a rising edge at core_edge_at. Either takes effect at a falling edge, and
+  // the edge request only lengthens one low phase, so every cycle is whole.
+  realtime core_edge_at = -1.0;
+
   initial begin : core_clock
     int total_ps;
     real high_ns;
@@ -119,11 +124,18 @@
     // A run of its own sets a slower core_clk, because sign-off appends
     // +period_ns to every run
     void'($value$plusargs("core_period_ns=%f", core_period_ns));
-    total_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
-    high_ns = real'(total_ps / 2) / 1000.0;
-    low_ns = real'(total_ps - total_ps / 2) / 1000.0;
-    drive_delay_ns = real'(total_ps / 5) / 1000.0;
     forever begin
+      total_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
+      high_ns = real'(total_ps / 2) / 1000.0;
+      low_ns = real'(total_ps - total_ps / 2) / 1000.0;
+      drive_delay_ns = real'(total_ps / 5) / 1000.0;
+      if (core_edge_at >= 0.0 && core_edge_at - $realtime < low_ns + core_period_ns) begin
+        if (core_edge_at - $realtime < low_ns)
+          fail($sformatf("core_clk edge asked for at %0.3f ns comes too soon", core_edge_at));
+        else
+          low_ns = core_edge_at - $realtime;
+        core_edge_at = -1.0;
+      end
       #(low_ns) core_clk = 1'b1;
       #(high_ns) core_clk = 1'b0;
     end
@@ -1279,6 +1291,7 @@
     logic [31:0] value;
     int blocks_before;
     longint release_edge;
+    real run_period;
     clear_traffic();
 
     // Core reset in mid-traffic
@@ -1423,6 +1436,20 @@
     release_edge = core_cycle;
     stall_release_job("fwd_k8 after a release with stall high", release_edge);
     run_case("wg_k32");
+    start_into_core_reset();
+
+    // APB reset right after a START, with core_clk slower than apb_clk
+    $display("tb: APB reset right after a START at a slow core_clk");
+    run_period = core_period_ns;
+    set_core_period(14.5);
+    reset_trials(16);
+    set_core_period(40.0);
+    reset_trials(8);
+    $display("tb: second APB reset during the flush at a slow core_clk");
+    double_reset_trials(100, 4, 40, 10, 12, 2);
+    double_reset_trials(200, 4, 3200, 2, 6, 2);
+    set_core_period(run_period);
+    run_case("fwd_k8");
   endtask
 
   // Start the loaded job behind a held stall, drop the stall, check the port cycles
@@ -1801,6 +1828,510 @@
     // ETA, then BETA, first in the access after START
     rewrite_after_start("@hold_eta", ADDR_ETA, 32'h3F80_0000, ADDR_BETA, 32'h3F80_0000);
     rewrite_after_start("@hold_beta", ADDR_BETA, 32'h3F80_0000, ADDR_ETA, 32'h3F80_0000);
+
+    // APB reset right after a START
+    $display("tb: APB reset right after a START");
+    clear_traffic();
+    reset_trials(16);
+
+    // Second APB reset during the flush, while the job runs and after it ended
+    $display("tb: second APB reset during the flush");
+    double_reset_trials(100, 4, 40, 2, 6, 2);
+    double_reset_trials(200, 4, 1600, 1, 3, 1);
+  endtask
+
+  // Test: APB reset right after a START, at a slow core_clk
+  // The reset clears the request while the core may still take it. Each
+  // trial starts an exact job, asserts apb_rst_n after the START's access and
+  // then reads STATUS and writes START in the first accesses after the reset,
+  // in either order. The job must run with every result right, or from a
+  // 15 ns core_clk on it may be lost with no result at all. BUSY must read 1
+  // and START be refused while the job runs and while the flush after the
+  // reset crosses to the core and back. The flush ends no earlier than two
+  // core_clk periods and one apb_clk cycle after the first access completes.
+  // A trial can add a second reset during that flush, and the accesses then
+  // count from the second. A flush cut short by it can end early, so BUSY can
+  // read 0 and then 1 again, and a START can be refused, until 12 core_clk
+  // periods and 12 apb_clk cycles after the second reset ends. After that
+  // bound BUSY reads 1 only while the job runs, and the next START must be
+  // accepted and run its job.
+  localparam real    APB_PERIOD_NS      = 10.0;
+  localparam int     TRIAL_ACCESSES     = 1024;
+  localparam int     TRIAL_BEATS        = 64;
+  localparam longint TRIAL_SETTLE_EDGES = 80;
+  localparam longint TRIAL_LIMIT_EDGES  = 400;
+  localparam int     TRIAL_FLUSH_CORE   = 12;
+  localparam int     TRIAL_FLUSH_APB    = 12;
+  localparam int     TRIAL_IDLE_READS   = 4;
+  localparam int     TRIAL_END_CORE     = 2;
+  localparam int     TRIAL_END_APB      = 3;
+
+  bit           trial_recording = 1'b0;
+  int           trial_beats = 0;
+  logic [255:0] trial_data [TRIAL_BEATS];
+  realtime      trial_last_beat_at = 0.0;
+  int           trial_accesses = 0;
+  bit           trial_is_start [TRIAL_ACCESSES];
+  realtime      trial_taken_at [TRIAL_ACCESSES];
+  logic [31:0]  trial_value [TRIAL_ACCESSES];
+  bit           trial_error [TRIAL_ACCESSES];
+
+  // Record the result beats of a trial
+  always @(posedge core_clk) begin : trial_monitor
+    if (trial_recording && res_valid === 1'b1 && res_ready === 1'b1) begin
+      if (trial_beats < TRIAL_BEATS)
+        trial_data[trial_beats] = res_data;
+      trial_beats++;
+      trial_last_beat_at = $realtime;
+    end
+  end
+
+  task automatic set_core_period(input real period_ns);
+    core_period_ns = period_ns;
+    repeat (2) @(posedge core_clk);
+    $display("tb: core_clk period %0.3f ns from %0.3f ns", period_ns, $realtime);
+  endtask
+
+  // Make one access of a trial, noting the apb_clk edge that took its response
+  task automatic trial_access(input bit start);
+    if (start)
+      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 2);
+    else
+      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+    if (!start && apb_last_data[31:1] !== 31'd0)
+      fail($sformatf("STATUS reads %h in an APB reset trial", apb_last_data));
+    if (trial_accesses < TRIAL_ACCESSES) begin
+      trial_is_start[trial_accesses] = start;
+      trial_taken_at[trial_accesses] = apb_access_end - APB_PERIOD_NS;
+      trial_value[trial_accesses] = apb_last_data;
+      trial_error[trial_accesses] = apb_last_error;
+      trial_accesses++;
+    end
+  endtask
+
+  function automatic string trial_access_text(input int index);
+    if (index >= trial_accesses)
+      return "no access";
+    if (trial_is_start[index])
+      return trial_error[index] ? "START refused" : "START accepted";
+    return $sformatf("STATUS %h", trial_value[index]);
+  endfunction
+
+  // Reset the core to clear the engine after a failed trial
+  task automatic clear_failed_trial(input string what);
+    logic [31:0] value;
+    int polls;
+    $display("tb: %s failed, the core is reset before the next job", what);
+    abandon_job();
+    assert_core_reset();
+    while (core_low_edges < CORE_RESET_MIN_EDGES)
+      @(posedge core_clk);
+    #40;
+    release_core_reset();
+    polls = 0;
+    value = 32'h1;
+    while (value !== 32'd0 && polls < 40) begin
+      apb_read(ADDR_STATUS, value);
+      polls++;
+    end
+    if (value !== 32'd0)
+      fail($sformatf("%s: STATUS reads %h after the core reset", what, value));
+  endtask
+
+  task automatic reset_trial(input int trial, input real phase_ns, input int reset_ns, input int reset_delay,
+                             input bit start_first, input int gap, input int second_gap = 0,
+                             input int second_ns = 40);
+    string what;
+    string outcome;
+    int lead;
+    int right;
+    int first_wrong;
+    int errors_before;
+    realtime planned;
+    realtime flush_end;
+    realtime bound_end;
+    longint start_cycle;
+    bit ran;
+    bit lost;
+    bit accepted;
+    bit busy_low;
+    bit start_reported;
+    bit busy_reported;
+    bit again_reported;
+    bit idle_reported;
+    bit low_in_bound;
+    realtime job_end_ns;
+    bit dip;
+    string reset_text;
+    string gap_text;
+    if (second_gap > 0)
+      what = $sformatf("double reset trial %0d (core_clk %0.1f ns)", trial, core_period_ns);
+    else
+      what = $sformatf("reset trial %0d (core_clk %0.1f ns)", trial, core_period_ns);
+    errors_before = errors;
+
+    // Load the job, its first operands waiting in the input buffers
+    exact_mode = 32'h0;
+    exact_ksteps = 2;
+    exact_blocks = 4;
+    load_case("@reset_after_start");
+    program_case();
+    arm_case();
+    ignore_results = 1'b1;
+    expect_results = 1'b0;
+    trial_beats = 0;
+    trial_accesses = 0;
+    trial_recording = 1'b1;
+    streams_on = 1'b1;
+    sinks_on = 1'b1;
+
+    // Put the first core_clk edge after the START's access phase_ns after it
+    // The lead gives the clock two periods in which to stretch a low phase.
+    lead = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS) + 2;
+    @(posedge apb_clk);
+    planned = $realtime + APB_PERIOD_NS * real'(lead + 2);
+    core_edge_at = planned + phase_ns;
+    #1;
+    repeat (lead) @(posedge apb_clk);
+    #1;
+    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
+    start_cycle = core_cycle;
+    if (apb_access_end - planned > 0.01 || planned - apb_access_end > 0.01)
+      fail($sformatf("%s: the START ended at %0.3f ns, planned at %0.3f ns", what, apb_access_end, planned));
+
+    // Assert the APB reset right after the access, or some cycles later
+    repeat (reset_delay) @(posedge apb_clk);
+    if (reset_delay > 0)
+      #1;
+    apb_rst_n = 1'b0;
+    #(reset_ns);
+    apb_rst_n = 1'b1;
+
+    // Assert a second APB reset while the flush after the first one crosses
+    if (second_gap > 0) begin
+      repeat (second_gap) @(posedge apb_clk);
+      #1;
+      apb_rst_n = 1'b0;
+      #(second_ns);
+      apb_rst_n = 1'b1;
+    end
+    bound_end = $realtime + real'(TRIAL_FLUSH_CORE) * core_period_ns + real'(TRIAL_FLUSH_APB) * APB_PERIOD_NS;
+
+    // Read STATUS and write START in the first accesses after the reset
+    trial_access(start_first);
+    flush_end = apb_access_end + 2.0 * core_period_ns + APB_PERIOD_NS;
+    if (gap > 0) begin
+      repeat (gap) @(posedge apb_clk);
+      #1;
+    end
+    trial_access(!start_first);
+
+    // Read STATUS until the engine is idle and any job would have ended
+    // After a second reset the idle reading must also come after the bound,
+    // and BUSY must then stay at 0 for some more reads.
+    while (!bench_done) begin
+      trial_access(1'b0);
+      if (apb_last_data[0] === 1'b0 && core_cycle - start_cycle >= TRIAL_SETTLE_EDGES
+          && (second_gap == 0 || apb_access_end - APB_PERIOD_NS > bound_end))
+        break;
+      if (core_cycle - start_cycle > TRIAL_LIMIT_EDGES) begin
+        fail($sformatf("%s: STATUS still reads %h %0d core_clk cycles after the START, after %0d result beats",
+                       what, apb_last_data, core_cycle - start_cycle, trial_beats));
+        break;
+      end
+    end
+    if (second_gap > 0)
+      repeat (TRIAL_IDLE_READS)
+        trial_access(1'b0);
+
+    // Compare the result beats with the job's
+    right = 0;
+    first_wrong = -1;
+    for (int i = 0; i < trial_beats && i < TRIAL_BEATS; i++) begin
+      if (i < res_count && trial_data[i] === res_expect[i])
+        right++;
+      else if (first_wrong < 0)
+        first_wrong = i;
+    end
+    ran = trial_beats == res_count && right == res_count;
+    lost = trial_beats == 0;
+    if (!ran && !lost && first_wrong >= 0 && first_wrong < res_count)
+      fail($sformatf("%s: %0d result beats, %0d right, beat %0d wrong: word 0 expected %h, seen %h",
+                     what, trial_beats, right, first_wrong, res_expect[first_wrong][31:0],
+                     trial_data[first_wrong][31:0]));
+    else if (!ran && !lost)
+      fail($sformatf("%s: %0d result beats, %0d right, the job has %0d", what, trial_beats, right, res_count));
+    if (lost && core_period_ns < 15.0)
+      fail($sformatf("%s: the job was lost, with core_clk at %0.1f ns", what, core_period_ns));
+
+    // Check every access after the reset
+    accepted = 1'b0;
+    busy_low = 1'b0;
+    start_reported = 1'b0;
+    busy_reported = 1'b0;
+    again_reported = 1'b0;
+    idle_reported = 1'b0;
+    job_end_ns = real'(TRIAL_END_CORE) * core_period_ns + real'(TRIAL_END_APB) * APB_PERIOD_NS;
+    low_in_bound = 1'b0;
+    dip = 1'b0;
+    for (int i = 0; i < trial_accesses; i++) begin
+      bit in_flush;
+      bit in_bound;
+      bit in_job;
+      string when;
+      in_flush = second_gap == 0 && trial_taken_at[i] < flush_end;
+      in_bound = second_gap > 0 && trial_taken_at[i] <= bound_end;
+      in_job = ran && trial_taken_at[i] < trial_last_beat_at;
+      when = $sformatf("access %0d after the reset, taken %0.1f ns after the START, ", i + 1,
+                       trial_taken_at[i] - planned);
+      if (in_job)
+        when = {when, "while the job ran"};
+      else if (second_gap > 0 && !in_bound)
+        when = {when, $sformatf("%0.1f ns after the bound", trial_taken_at[i] - bound_end)};
+      else
+        when = {when, "during the flush"};
+      if (trial_is_start[i] && !trial_error[i]) begin
+        if ((in_flush || in_job) && !start_reported) begin
+          fail($sformatf("%s: START accepted in %s", what, when));
+          start_reported = 1'b1;
+        end
+        accepted = 1'b1;
+      end
+      if (!trial_is_start[i] && trial_value[i][0] !== 1'b1) begin
+        if ((in_flush || in_job) && !busy_reported) begin
+          fail($sformatf("%s: STATUS reads %h in %s", what, trial_value[i], when));
+          busy_reported = 1'b1;
+        end
+        if (!in_flush && !in_bound && !in_job)
+          busy_low = 1'b1;
+      end
+
+      // Note BUSY reading 0 and then 1 again before the bound
+      if (in_bound && !trial_is_start[i]) begin
+        if (trial_value[i][0] === 1'b0)
+          low_in_bound = 1'b1;
+        else if (low_in_bound)
+          dip = 1'b1;
+      end
+
+      // Check that BUSY reads 0 after the bound once no job runs
+      // The end of the job reaches BUSY through the core's busy register and
+      // the synchronizer, so BUSY may still read 1 for TRIAL_END_CORE core_clk
+      // periods and TRIAL_END_APB apb_clk cycles after the last result.
+      if (second_gap > 0 && !in_bound && !accepted && !trial_is_start[i] && trial_value[i][0] !== 1'b0
+          && !(ran && trial_taken_at[i] < trial_last_beat_at + job_end_ns) && !idle_reported) begin
+        fail($sformatf("%s: STATUS reads %h in %s, with no job running", what, trial_value[i], when));
+        idle_reported = 1'b1;
+      end
+      if (!trial_is_start[i] && trial_value[i][0] === 1'b1 && busy_low && !accepted && !again_reported) begin
+        fail($sformatf("%s: STATUS reads %h in access %0d after the reset, after BUSY read 0 and with no START accepted",
+                       what, trial_value[i], i + 1));
+        again_reported = 1'b1;
+      end
+    end
+    if (lost && accepted)
+      fail($sformatf("%s: a START was accepted after the reset, but no job ran", what));
+    else if (second_gap > 0 && ran && accepted)
+      fail($sformatf("%s: a START was accepted after the reset, but only the first job ran", what));
+
+    if (ran)
+      outcome = $sformatf("the job ran, %0d of %0d results right", right, res_count);
+    else if (lost)
+      outcome = "the job was lost, no results";
+    else
+      outcome = $sformatf("%0d result beats, %0d right", trial_beats, right);
+    if (dip)
+      outcome = {outcome, "; BUSY read 0 and then 1 again before the bound"};
+    if (reset_delay == 0)
+      reset_text = "right after it";
+    else if (reset_delay == 1)
+      reset_text = "1 apb_clk cycle after it";
+    else
+      reset_text = $sformatf("%0d apb_clk cycles after it", reset_delay);
+    if (second_gap == 1)
+      reset_text = $sformatf("%s, another %0d ns reset 1 apb_clk cycle after it ends", reset_text, second_ns);
+    else if (second_gap > 1)
+      reset_text = $sformatf("%s, another %0d ns reset %0d apb_clk cycles after it ends", reset_text, second_ns,
+                             second_gap);
+    if (gap == 0)
+      gap_text = "back to back";
+    else if (gap == 1)
+      gap_text = "1 idle cycle apart";
+    else
+      gap_text = $sformatf("%0d idle cycles apart", gap);
+    $display("tb: %s: core_clk edge %0.2f ns after the START, %0d ns APB reset %s, accesses %s: %s, %s; %s",
+             what, phase_ns, reset_ns, reset_text, gap_text, trial_access_text(0), trial_access_text(1), outcome);
+    trial_recording = 1'b0;
+
+    // Start the next job once BUSY reads 0
+    if (errors != errors_before) begin
+      clear_failed_trial(what);
+      exact_ksteps = 1;
+      exact_blocks = 1;
+      run_case("@after_reset_trial");
+    end else if (lost) begin
+      // Start the lost job again, its first operands still in the input buffers
+      apb_write(ADDR_KSTEPS, 32'(case_ksteps));
+      apb_write(ADDR_BLOCKS, 32'(case_blocks));
+      res_seen = 0;
+      blocks_seen = 0;
+      job_done = 1'b0;
+      expect_results = 1'b1;
+      ignore_results = 1'b0;
+      start_job();
+      finish_job({what, ", the lost job started again"});
+    end else begin
+      // Start at once with the registers at their reset values
+      exact_ksteps = 1;
+      exact_blocks = 1;
+      load_case("@after_reset_trial");
+      arm_case();
+      start_job();
+      finish_job({what, ", the next job"});
+    end
+    streams_on = 1'b0;
+  endtask
+
+  // Run the trials at the present core_clk period
+  // The shortest reset comes right after the START at each phase of the
+  // first core_clk edge, in both orders. Longer resets, and one a cycle
+  // later, follow. The second access stays within the flush.
+  task automatic reset_trials(input int phases);
+    int lengths [3] = '{50, 60, 80};
+    int gap_limit;
+    real phase_ns;
+    gap_limit = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS - 0.001);
+    for (int trial = 0; trial < 2 * phases; trial++) begin
+      phase_ns = core_period_ns * real'(2 * (trial / 2) + 1) / real'(2 * phases);
+      reset_trial(trial, phase_ns, 40, 0, trial % 2 == 1, trial % 3 < gap_limit ? trial % 3 : gap_limit);
+    end
+    for (int trial = 0; trial < 6; trial++) begin
+      phase_ns = core_period_ns * real'(2 * trial + 1) / 12.0;
+      reset_trial(2 * phases + trial, phase_ns, lengths[trial % 3], trial % 2, trial % 2 == 0, 0);
+    end
+  endtask
+
+  // Run trials with a second APB reset during the flush after the first
+  // The second reset comes gap apb_clk cycles after the first ends, for
+  // every gap from the first to the last in steps. A first reset longer than
+  // the job lets the job end before the second, so that only the flush then
+  // holds BUSY at 1.
+  task automatic double_reset_trials(input int number, input int phases, input int first_ns, input int gap_first,
+                                     input int gap_last, input int gap_step);
+    int trial;
+    real phase_ns;
+    trial = number;
+    for (int second_gap = gap_first; second_gap <= gap_last; second_gap += gap_step)
+      for (int phase = 0; phase < phases; phase++)
+        for (int order = 0; order < 2; order++) begin
+          phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
+          reset_trial(trial, phase_ns, first_ns, 0, order == 1, order, second_gap);
+          trial++;
+        end
+  endtask
+
+  // Test: START accepted as the core reset begins, request high at the release
+  // The core reset falls 1 ns after an apb_clk edge and a START begins in the
+  // same cycle, so it is accepted just before CORE_RESET shows. Its request
+  // rises 19 ns into the reset and reaches the core some 20 ns before the
+  // internal reset ends. The release after the minimum 40 ns ends the
+  // internal reset while the request is still high, some 6 ns before it can
+  // fall at the core, because the acknowledge needs three apb_clk edges to
+  // cross back. The core must lose the job and take no k-step from the
+  // operands that then fill the input buffers. A second START runs the job.
+  // BUSY can still read 1 after CORE_RESET clears, because the acknowledge
+  // falls only once the request's fall has crossed to the core. The bound
+  // allows three edges for each synchronizer of the handshake and one for
+  // each register on the way.
+  localparam int CORE_RESET_START_NS  = 40;
+  localparam int START_IN_RESET_READS = 24;
+  localparam int HANDSHAKE_CORE_EDGES = 8;
+  localparam int HANDSHAKE_APB_EDGES  = 7;
+  localparam int A_BUFFER_ENTRIES     = 3;
+  localparam int B_BUFFER_ENTRIES     = 2;
+
+  task automatic start_into_core_reset();
+    string what;
+    realtime reset_at;
+    realtime release_at;
+    realtime handshake_end;
+    int reads;
+    int handshake_reads;
+    int errors_before;
+    bit cleared;
+    what = "START into a core reset";
+    errors_before = errors;
+    $display("tb: %s", what);
+
+    // Load a job whose operands come only after the reset
+    exact_mode = 32'h0;
+    exact_ksteps = 2;
+    exact_blocks = 1;
+    load_case("@start_into_core_reset");
+    program_case();
+    arm_case();
+    expect_results = 1'b0;
+    sinks_on = 1'b1;
+
+    // Assert the core reset and write START in the same apb_clk cycle
+    @(posedge apb_clk);
+    #1;
+    core_rst_n = 1'b0;
+    reset_at = $realtime;
+    $display("tb: core reset asserted at %0.3f ns", $realtime);
+    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
+    if (apb_access_end - reset_at > 2.0 * APB_PERIOD_NS)
+      fail($sformatf("%s: the START ended %0.3f ns after the core reset fell", what, apb_access_end - reset_at));
+    $display("tb: %s: START accepted, its access ended %0.3f ns after the core reset fell",
+             what, apb_access_end - reset_at);
+    handshake_end = apb_access_end + real'(HANDSHAKE_CORE_EDGES) * core_period_ns
+                  + real'(HANDSHAKE_APB_EDGES) * APB_PERIOD_NS;
+    apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, 1'b1, 32'h2, {what, ": STATUS in the access after the START"});
+
+    // Release the reset after its minimum low time and offer the operands
+    if ($realtime < reset_at + real'(CORE_RESET_START_NS))
+      #(reset_at + real'(CORE_RESET_START_NS) - $realtime);
+    release_core_reset();
+    release_at = $realtime;
+    streams_on = 1'b1;
+
+    // Read STATUS back to back until well after any job would have ended
+    cleared = 1'b0;
+    handshake_reads = 0;
+    for (reads = 0; reads < START_IN_RESET_READS && !bench_done; reads++) begin
+      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+      if (apb_last_data[1] === 1'b0 && !cleared) begin
+        cleared = 1'b1;
+        $display("tb: %s: CORE_RESET read 0 in the access ended %0.3f ns after the release",
+                 what, apb_access_end - release_at);
+      end
+      if (cleared && apb_last_data === 32'h1 && apb_setup_end <= handshake_end)
+        handshake_reads++;
+      else if (apb_last_data !== (cleared ? 32'h0 : 32'h2))
+        fail($sformatf("%s: STATUS reads %h in the access ended %0.3f ns after the release",
+                       what, apb_last_data, apb_access_end - release_at));
+    end
+    if (!cleared)
+      fail($sformatf("%s: CORE_RESET still reads 1 %0d accesses after the release", what, reads));
+    $display("tb: %s: BUSY read 1 in %0d accesses after CORE_RESET cleared, before the handshake bound, and 0 after",
+             what, handshake_reads);
+
+    // Check that only the input buffers took operands
+    if (a_taken != A_BUFFER_ENTRIES || b_taken != B_BUFFER_ENTRIES)
+      fail($sformatf("%s: %0d A and %0d B beats taken with no job running, expected %0d and %0d",
+                     what, a_taken, b_taken, A_BUFFER_ENTRIES, B_BUFFER_ENTRIES));
+
+    // Start the job again, its first operands in the input buffers
+    if (errors != errors_before) begin
+      clear_failed_trial(what);
+      exact_ksteps = 1;
+      run_case("@after_start_into_core_reset");
+    end else begin
+      expect_results = 1'b1;
+      start_job();
+      finish_job({what, ", the job started again"});
+    end
+    streams_on = 1'b0;
   endtask
 
   // Main sequence
