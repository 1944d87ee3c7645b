// Kayes-MTE top-level testbench

`timescale 1ns/1ps

module mte_top_tb;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_MODE        = 12'h008;
  localparam logic [11:0] ADDR_KSTEPS      = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS      = 12'h010;
  localparam logic [11:0] ADDR_BETA        = 12'h014;
  localparam logic [11:0] ADDR_ETA         = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS_DONE = 12'h01C;
  localparam logic [11:0] ADDR_ID          = 12'h020;

  localparam logic [31:0] ID_BASE = 32'h4D54_0000;

  // Bench storage
  localparam int MAX_A_BEATS   = 4096;
  localparam int MAX_B_BEATS   = 2048;
  localparam int MAX_WM_BEATS  = 4096;
  localparam int MAX_RES_BEATS = 4096;
  localparam int JOB_WORDS     = 16;

  // Reset and watchdog limits in cycles
  localparam int CORE_RESET_QUIET_EDGES = 10;
  localparam int WATCHDOG_IDLE_CYCLES   = 20000;
  localparam longint WATCHDOG_CYCLES    = 100000;
  localparam int JOB_IDLE_CYCLES        = 3000;
  localparam int CORE_RESET_MIN_EDGES   = 16;

  // Top ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         opb_valid = 1'b0;
  logic         opb_ready;
  logic [511:0] opb_data = '0;
  logic         opa_valid = 1'b0;
  logic         opa_ready;
  logic [255:0] opa_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         wmr_valid = 1'b0;
  logic         wmr_ready;
  logic [63:0]  wmr_data = '0;
  logic         wmw_valid;
  logic         wmw_ready = 1'b0;
  logic [63:0]  wmw_data;
  logic         stall = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mte_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .opb_valid   (opb_valid),
    .opb_ready   (opb_ready),
    .opb_data    (opb_data),
    .opa_valid   (opa_valid),
    .opa_ready   (opa_ready),
    .opa_data    (opa_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .wmr_valid   (wmr_valid),
    .wmr_ready   (wmr_ready),
    .wmr_data    (wmr_data),
    .wmw_valid   (wmw_valid),
    .wmw_ready   (wmw_ready),
    .wmw_data    (wmw_data),
    .stall       (stall),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period_ns = 0.833;
  real    drive_delay_ns = 0.166;
  int     lanes = 8;
  int     errors = 0;
  bit     bench_done = 1'b0;
  longint watchdog_cycles = WATCHDOG_CYCLES;
  int     job_idle_cycles = JOB_IDLE_CYCLES;

  // Clocks
  // A test can change the core_clk period while the run goes on, or ask for
  // a rising edge at core_edge_at. Either takes effect at a falling edge, and
  // the edge request only lengthens one low phase, so every cycle is whole.
  realtime core_edge_at = -1.0;

  initial begin : core_clock
    int total_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));

    // A run of its own sets a slower core_clk, because sign-off appends
    // +period_ns to every run
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever begin
      total_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
      high_ns = real'(total_ps / 2) / 1000.0;
      low_ns = real'(total_ps - total_ps / 2) / 1000.0;
      drive_delay_ns = real'(total_ps / 5) / 1000.0;
      if (core_edge_at >= 0.0 && core_edge_at - $realtime < low_ns + core_period_ns) begin
        if (core_edge_at - $realtime < low_ns)
          fail($sformatf("core_clk edge asked for at %0.3f ns comes too soon", core_edge_at));
        else
          low_ns = core_edge_at - $realtime;
        core_edge_at = -1.0;
      end
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #3.1;
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  // Random numbers
  // The bench keeps its own generators, one per process, so that a seed gives
  // the same traffic in every simulator.
  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    logic [31:0] value;
    value = draw(state);
    return (value % 100) < percent;
  endfunction

  function automatic logic [63:0] seed_state(input int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'(stream) * 64'h1_0001);
    state = state ^ 64'hD1B5_4A32_D192_ED03;
    if (state == 64'd0)
      state = 64'd1;
    return state;
  endfunction

  logic [63:0] rng_a = 64'd1;
  logic [63:0] rng_b = 64'd2;
  logic [63:0] rng_w = 64'd3;
  logic [63:0] rng_r = 64'd4;
  logic [63:0] rng_m = 64'd5;
  logic [63:0] rng_s = 64'd6;
  logic [63:0] rng_e = 64'd7;
  logic [63:0] rng_main = 64'd8;

  // Failure reporting
  task automatic finish_bench();
    bench_done = 1'b1;
    if (errors == 0) begin
      $display("tb: %s finished at %0.3f ns, every check passed", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("tb: %s finished at %0.3f ns with %0d errors", test_name, $realtime, errors);
      $display("BENCH FAIL");
      $error("mte_top_tb: %0d checks failed", errors);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  int error_limit = 25;

  initial void'($value$plusargs("error_limit=%d", error_limit));

  always @(errors) begin : error_limit_check
    if (errors >= error_limit && !bench_done) begin
      $display("tb: too many errors, stopping");
      finish_bench();
    end
  end

  // Case data
  logic [255:0] a_beats   [MAX_A_BEATS];
  logic [511:0] b_beats   [MAX_B_BEATS];
  logic [63:0]  wmr_beats [MAX_WM_BEATS];
  logic [255:0] res_expect[MAX_RES_BEATS];
  logic [63:0]  wmw_expect[MAX_WM_BEATS];
  logic [31:0]  job_words [JOB_WORDS];

  string        case_name = "";
  logic [31:0]  case_mode = '0;
  int           case_ksteps = 0;
  int           case_blocks = 0;
  logic [31:0]  case_beta = '0;
  logic [31:0]  case_eta = '0;
  bit           case_update = 1'b0;
  int           a_count = 0;
  int           b_count = 0;
  int           wmr_count = 0;
  int           res_count = 0;
  int           wmw_count = 0;

  // Stream and sink state
  bit           streams_on = 1'b0;
  bit           sinks_on = 1'b0;
  bit           flush_streams = 1'b0;
  int           a_gap_pct = 0;
  int           b_gap_pct = 0;
  int           wmr_gap_pct = 0;
  int           res_hold_pct = 0;
  int           wmw_hold_pct = 0;
  int           stall_pct = 0;
  int           stall_max = 1;
  bit           block_end_windows = 1'b0;
  longint       window_start = 0;
  longint       window_end = 0;
  int           stall_left = 0;
  bit           stall_hold = 1'b0;
  longint       stall_last_high = -1;

  int           a_next = 0;
  int           b_next = 0;
  int           wmr_next = 0;
  int           a_taken = 0;
  int           b_taken = 0;
  int           wmr_taken = 0;

  // Scoreboard state
  bit           expect_results = 1'b0;
  bit           ignore_results = 1'b0;
  int           res_seen = 0;
  int           wmw_seen = 0;
  int           blocks_seen = 0;
  bit           job_done = 1'b0;
  longint       job_done_cycle = 0;
  bit           res_was_waiting = 1'b0;
  logic [255:0] res_waiting_data = '0;
  bit           wmw_was_waiting = 1'b0;
  logic [63:0]  wmw_waiting_data = '0;
  int           drain_order [8] = '{4, 0, 5, 1, 6, 2, 7, 3};
  realtime      block_left_at [MAX_RES_BEATS / 8];

  // Edges of the first transfers of a job, for the port timing checks
  bit           timing_watch = 1'b0;
  longint       a_taken_at [4];
  longint       b_taken_at [3];
  longint       res_left_at [8];

  // Cycle counts and throughput window
  longint       core_cycle = 0;
  longint       last_progress_cycle = 0;
  bit           measure_on = 1'b0;
  longint       first_operand_cycle = -1;
  longint       last_operand_cycle = -1;

  // Reset tracking
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           core_reset_acted = 1'b0;
  int           apb_low_edges = 0;
  int           apb_high_edges = 0;
  bit           apb_reset_acted = 1'b0;

  // Exact cases made by the bench
  // Operands of 0.5, 1 and 2 and zeros keep every sum exact in FP32, so the
  // bench computes the results itself. These jobs reach counter bits and
  // block counts that the generated cases leave alone. In update mode BETA and
  // ETA are 0, so each write-back beat is the weight read and the gradient.
  logic [31:0] exact_mode = '0;
  int          exact_ksteps = 1;
  int          exact_blocks = 1;
  bit          exact_streamed = 1'b0;

  function automatic logic [7:0] fp8_code(input int halves, input bit format, input logic [31:0] noise);
    logic [7:0] code;
    case (halves < 0 ? -halves : halves)
      1:       code = format ? 8'h38 : 8'h30;
      2:       code = format ? 8'h3C : 8'h38;
      4:       code = 8'h40;
      default: code = format ? {1'b0, 5'd0, noise[1:0]} : {1'b0, 4'd0, noise[2:0]};
    endcase
    code[7] = (halves < 0) | (halves == 0 && noise[3]);
    return code;
  endfunction

  function automatic logic [31:0] fp32_of_quarters(input int quarters);
    int magnitude;
    int top;
    logic [31:0] bits;
    if (quarters == 0)
      return 32'd0;
    magnitude = quarters < 0 ? -quarters : quarters;
    top = 0;
    for (int i = 0; i < 31; i++)
      if (magnitude >> i != 0)
        top = i;
    bits[31] = quarters < 0;
    bits[30:23] = 8'(127 + top - 2);
    bits[22:0] = 23'((longint'(magnitude) << (23 - top)) & 64'h7F_FFFF);
    return bits;
  endfunction

  task automatic make_exact_case();
    int values [7] = '{-4, -2, -1, 0, 1, 2, 4};
    int a1 [4][8];
    int a2 [4][8];
    int b [8][8];
    int sums [8][8];
    int row_value;
    int column_value;
    bit pass;
    bit format_a;
    bit format_b;
    logic [63:0] weight_momentum;
    logic [31:0] gradient;

    case_mode = exact_mode;
    case_ksteps = exact_ksteps;
    case_blocks = exact_blocks;
    case_beta = 32'd0;
    case_eta = 32'd0;
    case_update = case_mode[0] && case_mode[3];
    pass = case_mode[0];
    format_a = case_mode[1];
    format_b = case_mode[2];
    a_count = case_blocks * case_ksteps * 2;
    b_count = case_blocks * case_ksteps;
    wmr_count = case_update ? case_blocks * 64 : 0;
    res_count = case_update ? 0 : case_blocks * 8;
    wmw_count = case_update ? case_blocks * 64 : 0;
    if (a_count > MAX_A_BEATS || b_count > MAX_B_BEATS || wmr_count > MAX_WM_BEATS || res_count > MAX_RES_BEATS)
      fail($sformatf("exact case %s is larger than the bench storage", case_name));

    for (int block = 0; block < case_blocks; block++) begin
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          sums[i][j] = 0;

      // Draw one k-step and add its products
      for (int step = 0; step < case_ksteps; step++) begin
        int index;
        index = block * case_ksteps + step;
        for (int l = 0; l < 8; l++) begin
          for (int r = 0; r < 4; r++) begin
            a1[r][l] = values[draw(rng_main) % 7];
            a2[r][l] = values[draw(rng_main) % 7];
            a_beats[2 * index][64 * r + 8 * l +: 8] = fp8_code(a1[r][l], format_a, draw(rng_main));
            a_beats[2 * index + 1][64 * r + 8 * l +: 8] = fp8_code(a2[r][l], format_a, draw(rng_main));
          end
          for (int j = 0; j < 8; j++) begin
            b[j][l] = values[draw(rng_main) % 7];
            b_beats[index][64 * j + 8 * l +: 8] = fp8_code(b[j][l], format_b, draw(rng_main));
          end
        end
        for (int i = 0; i < 8; i++)
          for (int j = 0; j < 8; j++)
            for (int l = 0; l < 8; l++) begin
              if (!pass) begin
                row_value = (i < 4) ? a1[i][l] : a2[i - 4][l];
                column_value = b[j][l];
              end else begin
                row_value = b[i][l];
                column_value = (j < 4) ? a1[j][l] : a2[j - 4][l];
              end
              sums[i][j] += row_value * column_value;
            end
      end

      // Lay out the block's results in drain order
      for (int n = 0; n < 8; n++)
        for (int j = 0; j < 8; j++) begin
          gradient = fp32_of_quarters(sums[drain_order[n]][j]);
          if (!case_update) begin
            res_expect[8 * block + n][32 * j +: 32] = gradient;
          end else begin
            weight_momentum[31:0] = {draw(rng_main)[31], 8'(1 + draw(rng_main) % 254), draw(rng_main)[22:0]};
            weight_momentum[63:32] = {draw(rng_main)[31], 8'(1 + draw(rng_main) % 200), draw(rng_main)[22:0]};
            wmr_beats[64 * block + 8 * n + j] = weight_momentum;
            wmw_expect[64 * block + 8 * n + j] = {gradient, weight_momentum[31:0]};
          end
        end
    end
    $display("tb: exact case %s made: MODE %h KSTEPS %0d BLOCKS %0d, %0d A, %0d B, %0d wmr beats, %0d results expected",
             case_name, case_mode, case_ksteps, case_blocks, a_count, b_count, wmr_count,
             case_update ? wmw_count : res_count);
  endtask

  // Operands made while streaming, for jobs deeper than the bench storage
  // Every lane of row operand i and column operand j holds the same power of
  // two in every k-step, so out[i][j] is 8 x KSTEPS x row_i x col_j, exact in
  // FP32 below 2^24. The A stream alternates between the A1 and A2 beats.
  bit           stream_generated = 1'b0;
  logic [255:0] stream_a_beat [2];
  logic [511:0] stream_b_beat;
  int           stream_row_halves [8] = '{2, -4, 1, 2, -2, 4, -1, 2};
  int           stream_col_halves [8] = '{2, 1, -2, 4, -1, 2, 4, -4};

  task automatic make_streamed_case();
    int quarters;
    case_mode = 32'h0;
    case_ksteps = exact_ksteps;
    case_blocks = 1;
    case_beta = 32'd0;
    case_eta = 32'd0;
    case_update = 1'b0;
    a_count = 2 * case_ksteps;
    b_count = case_ksteps;
    wmr_count = 0;
    res_count = 8;
    wmw_count = 0;

    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 4; r++) begin
        stream_a_beat[0][64 * r + 8 * l +: 8] = fp8_code(stream_row_halves[r], 1'b0, 32'd0);
        stream_a_beat[1][64 * r + 8 * l +: 8] = fp8_code(stream_row_halves[r + 4], 1'b0, 32'd0);
      end
      for (int j = 0; j < 8; j++)
        stream_b_beat[64 * j + 8 * l +: 8] = fp8_code(stream_col_halves[j], 1'b0, 32'd0);
    end

    for (int n = 0; n < 8; n++)
      for (int j = 0; j < 8; j++) begin
        quarters = 8 * case_ksteps * stream_row_halves[drain_order[n]] * stream_col_halves[j];
        res_expect[n][32 * j +: 32] = fp32_of_quarters(quarters);
      end
    stream_generated = 1'b1;
    $display("tb: streamed case %s made: KSTEPS %0d, %0d A and %0d B beats made while streaming, results %h to %h",
             case_name, case_ksteps, a_count, b_count, res_expect[0][31:0], res_expect[7][255:224]);
  endtask

  // Load one case folder
  string load_request = "";

  always begin : case_loader
    string name;
    string folder;
    wait (load_request != "");
    name = load_request;
    folder = {"tests/cases/", name};
    case_name = name;
    stream_generated = 1'b0;
    if (name[0] == "@" && exact_streamed)
      make_streamed_case();
    else if (name[0] == "@")
      make_exact_case();
    else
      read_case_files(name, folder);
    load_request = "";
  end

  task automatic read_case_files(input string name, input string folder);
    for (int i = 0; i < JOB_WORDS; i++)
      job_words[i] = '1;
    $readmemh({folder, "/job.hex"}, job_words);
    case_mode = job_words[0];
    case_ksteps = int'(job_words[1]);
    case_blocks = int'(job_words[2]);
    case_beta = job_words[3];
    case_eta = job_words[4];
    case_update = case_mode[0] && case_mode[3];
    a_count = case_blocks * case_ksteps * 2;
    b_count = case_blocks * case_ksteps;
    wmr_count = case_update ? case_blocks * 64 : 0;
    res_count = case_update ? 0 : case_blocks * 8;
    wmw_count = case_update ? case_blocks * 64 : 0;

    if (case_ksteps < 1 || case_ksteps > 65535 || case_blocks < 1 || case_blocks > 65535)
      fail($sformatf("case %s: job.hex gives KSTEPS %0d and BLOCKS %0d", name, case_ksteps, case_blocks));
    if (a_count > MAX_A_BEATS || b_count > MAX_B_BEATS || wmr_count > MAX_WM_BEATS || res_count > MAX_RES_BEATS)
      fail($sformatf("case %s is larger than the bench storage", name));
    if (int'(job_words[5]) != a_count || int'(job_words[6]) != b_count || int'(job_words[7]) != res_count
        || int'(job_words[8]) != wmr_count || int'(job_words[9]) != wmw_count)
      fail($sformatf("case %s: beat counts in job.hex (A %0d, B %0d, res %0d, wmr %0d, wmw %0d) differ from the job (%0d %0d %0d %0d %0d)",
                     name, job_words[5], job_words[6], job_words[7], job_words[8], job_words[9],
                     a_count, b_count, res_count, wmr_count, wmw_count));

    for (int i = 0; i < MAX_A_BEATS; i++)
      a_beats[i] = '1;
    for (int i = 0; i < MAX_B_BEATS; i++)
      b_beats[i] = '1;
    $readmemh({folder, "/opa.hex"}, a_beats);
    $readmemh({folder, "/opb.hex"}, b_beats);
    check_loaded(name, "opa.hex", a_beats[a_count - 1] !== '1, a_count < MAX_A_BEATS && a_beats[a_count] !== '1);
    check_loaded(name, "opb.hex", b_beats[b_count - 1] !== '1, b_count < MAX_B_BEATS && b_beats[b_count] !== '1);

    if (case_update) begin
      for (int i = 0; i < MAX_WM_BEATS; i++) begin
        wmr_beats[i] = '1;
        wmw_expect[i] = '1;
      end
      $readmemh({folder, "/wmr.hex"}, wmr_beats);
      $readmemh({folder, (lanes == 4) ? "/wmw_l4.hex" : "/wmw_l8.hex"}, wmw_expect);
      check_loaded(name, "wmr.hex", wmr_beats[wmr_count - 1] !== '1, wmr_count < MAX_WM_BEATS && wmr_beats[wmr_count] !== '1);
      check_loaded(name, "wmw file", wmw_expect[wmw_count - 1] !== '1, wmw_count < MAX_WM_BEATS && wmw_expect[wmw_count] !== '1);
    end else begin
      for (int i = 0; i < MAX_RES_BEATS; i++)
        res_expect[i] = '1;
      $readmemh({folder, (lanes == 4) ? "/res_l4.hex" : "/res_l8.hex"}, res_expect);
      check_loaded(name, "res file", res_expect[res_count - 1] !== '1, res_count < MAX_RES_BEATS && res_expect[res_count] !== '1);
    end

    $display("tb: case %s loaded: MODE %h KSTEPS %0d BLOCKS %0d, %0d A, %0d B, %0d wmr beats, %0d results expected",
             name, case_mode, case_ksteps, case_blocks, a_count, b_count, wmr_count,
             case_update ? wmw_count : res_count);
  endtask

  task automatic load_case(input string name);
    load_request = name;
    wait (load_request == "");
  endtask

  // Read a case's configuration alone, leaving the loaded beats in place
  task automatic read_job_config(input string name, output logic [31:0] mode, output int ksteps,
                                 output int blocks, output logic [31:0] beta, output logic [31:0] eta);
    logic [31:0] words [JOB_WORDS];
    $readmemh({"tests/cases/", name, "/job.hex"}, words);
    mode = words[0];
    ksteps = int'(words[1]);
    blocks = int'(words[2]);
    beta = words[3];
    eta = words[4];
  endtask

  function automatic void check_loaded(input string name, input string file, input bit last_present, input bit extra_present);
    if (!last_present)
      fail($sformatf("case %s: %s holds fewer beats than the job needs", name, file));
    if (extra_present)
      fail($sformatf("case %s: %s holds more beats than the job needs", name, file));
  endfunction

  // Stream drivers, sinks and monitors
  // Inputs change a fixed delay after the rising edge, so that no clock gate
  // or clock buffer in the design can race the bench.
  always @(posedge core_clk) begin : core_side
    bit a_fire;
    bit b_fire;
    bit wmr_fire;
    bit res_fire;
    bit wmw_fire;
    bit in_window;
    bit stall_was_high;
    int block_beat;

    core_cycle++;
    a_fire = opa_valid && opa_ready;
    b_fire = opb_valid && opb_ready;
    wmr_fire = wmr_valid && wmr_ready;
    res_fire = res_valid && res_ready;
    wmw_fire = wmw_valid && wmw_ready;

    // Track the core reset pin
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Check outputs once the reset has acted
    if (core_low_edges >= 4)
      core_reset_acted = 1'b1;
    if (core_reset_acted && $isunknown({opa_ready, opb_ready, wmr_ready, res_valid, wmw_valid}))
      fail("stream ready or valid output is unknown");
    if (!core_rst_n && core_low_edges >= 4 && (opa_ready || opb_ready || wmr_ready || res_valid || wmw_valid))
      fail($sformatf("core reset edge %0d: opa_ready %b opb_ready %b wmr_ready %b res_valid %b wmw_valid %b",
                     core_low_edges, opa_ready, opb_ready, wmr_ready, res_valid, wmw_valid));
    if (core_rst_n && core_reset_acted && core_high_edges <= CORE_RESET_QUIET_EDGES
        && (opa_ready || opb_ready || wmr_ready || res_valid || wmw_valid))
      fail($sformatf("edge %0d after core reset release: opa_ready %b opb_ready %b wmr_ready %b res_valid %b wmw_valid %b",
                     core_high_edges, opa_ready, opb_ready, wmr_ready, res_valid, wmw_valid));

    // Check that waiting results hold
    if (core_rst_n && core_low_edges == 0) begin
      if (res_was_waiting && (res_valid !== 1'b1 || res_data !== res_waiting_data))
        fail("res_valid or res_data changed before the transfer");
      if (wmw_was_waiting && (wmw_valid !== 1'b1 || wmw_data !== wmw_waiting_data))
        fail("wmw_valid or wmw_data changed before the transfer");
    end
    res_was_waiting = res_valid && !res_ready && core_rst_n;
    res_waiting_data = res_data;
    wmw_was_waiting = wmw_valid && !wmw_ready && core_rst_n;
    wmw_waiting_data = wmw_data;

    // Count operand transfers
    if (a_fire) begin
      a_taken++;
      last_progress_cycle = core_cycle;
      if (block_end_windows && case_ksteps > 0 && (a_taken % (2 * case_ksteps)) == 0) begin
        window_start = core_cycle + longint'(draw(rng_e) % 24);
        if (chance(rng_e, 20))
          window_end = window_start + 30 + longint'(draw(rng_e) % 40);
        else
          window_end = window_start + 2 + longint'(draw(rng_e) % 10);
      end
    end
    if (b_fire) begin
      b_taken++;
      last_progress_cycle = core_cycle;
    end
    if (wmr_fire) begin
      wmr_taken++;
      last_progress_cycle = core_cycle;
    end
    if (timing_watch && a_fire && a_taken <= 4)
      a_taken_at[a_taken - 1] = core_cycle;
    if (timing_watch && b_fire && b_taken <= 3)
      b_taken_at[b_taken - 1] = core_cycle;
    if (measure_on && (a_fire || b_fire)) begin
      if (first_operand_cycle < 0)
        first_operand_cycle = core_cycle;
      last_operand_cycle = core_cycle;
    end

    // Compare results
    if (res_fire && !ignore_results) begin
      last_progress_cycle = core_cycle;
      if (!expect_results || case_update || res_seen >= res_count) begin
        fail($sformatf("unexpected res beat %h", res_data));
      end else begin
        if (res_data !== res_expect[res_seen])
          report_res_mismatch(res_seen, res_data);
        if (timing_watch && res_seen < 8)
          res_left_at[res_seen] = core_cycle;
        res_seen++;
        if (res_seen % 8 == 0) begin
          block_left_at[blocks_seen] = $realtime;
          blocks_seen++;
        end
        if (res_seen == res_count) begin
          job_done = 1'b1;
          job_done_cycle = core_cycle;
        end
      end
    end
    if (wmw_fire && !ignore_results) begin
      last_progress_cycle = core_cycle;
      if (!expect_results || !case_update || wmw_seen >= wmw_count) begin
        fail($sformatf("unexpected wmw beat %h", wmw_data));
      end else begin
        if (wmw_data !== wmw_expect[wmw_seen])
          fail($sformatf("case %s wmw beat %0d (block %0d, gradient %0d): expected %h, seen %h",
                         case_name, wmw_seen, wmw_seen / 64, wmw_seen % 64, wmw_expect[wmw_seen], wmw_data));
        wmw_seen++;
        if (wmw_seen % 64 == 0) begin
          block_left_at[blocks_seen] = $realtime;
          blocks_seen++;
        end
        if (wmw_seen == wmw_count) begin
          job_done = 1'b1;
          job_done_cycle = core_cycle;
        end
      end
    end

    #(drive_delay_ns);

    // Drive the operand and weight streams
    if (flush_streams) begin
      opa_valid = 1'b0;
      opb_valid = 1'b0;
      wmr_valid = 1'b0;
    end else begin
      if (!opa_valid || a_fire) begin
        if (streams_on && a_next < a_count && !chance(rng_a, a_gap_pct)) begin
          opa_data = stream_generated ? stream_a_beat[a_next % 2] : a_beats[a_next];
          opa_valid = 1'b1;
          a_next++;
        end else begin
          opa_valid = 1'b0;
        end
      end
      if (!opb_valid || b_fire) begin
        if (streams_on && b_next < b_count && !chance(rng_b, b_gap_pct)) begin
          opb_data = stream_generated ? stream_b_beat : b_beats[b_next];
          opb_valid = 1'b1;
          b_next++;
        end else begin
          opb_valid = 1'b0;
        end
      end
      in_window = core_cycle >= window_start && core_cycle < window_end;
      if (!wmr_valid || wmr_fire) begin
        if (streams_on && wmr_next < wmr_count && !in_window && !chance(rng_w, wmr_gap_pct)) begin
          wmr_data = wmr_beats[wmr_next];
          wmr_valid = 1'b1;
          wmr_next++;
        end else begin
          wmr_valid = 1'b0;
        end
      end
    end

    // Drive the sinks
    in_window = core_cycle >= window_start && core_cycle < window_end;
    res_ready = sinks_on && !in_window && !chance(rng_r, res_hold_pct);
    wmw_ready = sinks_on && !in_window && !chance(rng_m, wmw_hold_pct);

    // Drive the stall pin, noting the last edge that samples it high
    stall_was_high = stall;
    if (stall_hold) begin
      stall = 1'b1;
    end else if (stall_left > 0) begin
      stall = 1'b1;
      stall_left--;
    end else if (stall_pct > 0 && chance(rng_s, stall_pct)) begin
      stall = 1'b1;
      stall_left = int'(draw(rng_s) % stall_max);
    end else begin
      stall = 1'b0;
    end
    if (stall_was_high && !stall)
      stall_last_high = core_cycle;
  end

  function automatic void report_res_mismatch(input int beat, input logic [255:0] seen);
    string words;
    words = "";
    for (int j = 0; j < 8; j++)
      if (seen[32 * j +: 32] !== res_expect[beat][32 * j +: 32])
        words = {words, $sformatf(" word %0d expected %h seen %h;", j,
                                  res_expect[beat][32 * j +: 32], seen[32 * j +: 32])};
    fail($sformatf("case %s res beat %0d (block %0d, row %0d):%s",
                   case_name, beat, beat / 8, drain_order[beat % 8], words));
  endfunction

  // APB monitor
  always @(posedge apb_clk) begin : apb_side
    if (apb_rst_n) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end else begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    if (apb_low_edges >= 3)
      apb_reset_acted = 1'b1;
    if (apb_reset_acted) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr is unknown");
      if (!apb_rst_n && apb_low_edges >= 3 && apb_pready !== 1'b0)
        fail("apb_pready is 1 while the APB domain is in reset");
      if (apb_rst_n && apb_high_edges >= 4 && apb_pready !== 1'b1)
        fail("apb_pready is 0 out of reset");
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata reads %h outside a read", apb_prdata));
    end
  end

  // Watchdog
  always @(posedge core_clk) begin : watchdog
    if (!bench_done && (core_cycle - last_progress_cycle > WATCHDOG_IDLE_CYCLES || core_cycle > watchdog_cycles)) begin
      $display("tb: watchdog expired at cycle %0d (last progress at cycle %0d), case %s: A %0d/%0d, B %0d/%0d, wmr %0d/%0d, res %0d/%0d, wmw %0d/%0d",
               core_cycle, last_progress_cycle, case_name, a_taken, a_count, b_taken, b_count,
               wmr_taken, wmr_count, res_seen, res_count, wmw_seen, wmw_count);
      errors++;
      finish_bench();
    end
  end

  // APB transfers
  // Sampling at the falling edge gives the values that the completing rising
  // edge takes, whatever the design's output timing in the same time step.
  logic [31:0] apb_last_data = '0;
  bit          apb_last_error = 1'b0;
  bit          sample_job_done = 1'b0;
  int          sample_blocks_seen = 0;
  realtime     apb_setup_end = 0.0;
  realtime     apb_access_end = 0.0;

  bit          apb_request = 1'b0;
  bit          apb_request_now = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  int          apb_request_error = 0;
  bit          apb_request_compare = 1'b0;
  logic [31:0] apb_request_expected = '0;
  string       apb_request_what = "";

  always begin : apb_engine
    int waits;
    bit ready_seen;
    wait (apb_request);
    if (!apb_request_now) begin
      @(posedge apb_clk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_wdata;
    @(posedge apb_clk);
    apb_setup_end = $realtime;
    #1;
    apb_penable = 1'b1;
    waits = 0;
    ready_seen = 1'b0;
    while (!ready_seen) begin
      @(negedge apb_clk);
      ready_seen = apb_pready === 1'b1;
      apb_last_data = apb_prdata;
      apb_last_error = apb_pslverr === 1'b1;
      sample_job_done = job_done;
      sample_blocks_seen = blocks_seen;
      @(posedge apb_clk);
      apb_access_end = $realtime;
      waits++;
      if (!ready_seen && waits > 200) begin
        fail($sformatf("APB access to %h got no pready", apb_request_address));
        break;
      end
    end
    last_progress_cycle = core_cycle;
    if (!apb_request_write && $isunknown(apb_last_data))
      fail($sformatf("APB read of %h returns unknown bits %h", apb_request_address, apb_last_data));
    if (apb_request_error < 2 && apb_last_error != apb_request_error[0])
      fail($sformatf("APB %s %h: pslverr %b, expected %b", apb_request_write ? "write to" : "read of",
                     apb_request_address, apb_last_error, apb_request_error[0]));
    if (apb_request_compare && apb_last_data !== apb_request_expected)
      fail($sformatf("%s: register %h reads %h, expected %h", apb_request_what, apb_request_address,
                     apb_last_data, apb_request_expected));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_request = 1'b0;
  end

  // Start a transfer at once (the caller is just past a rising edge) or at the next edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit now = 1'b0, input int error_expected = 0,
                              input bit compare = 1'b0, input logic [31:0] expected = '0, input string what = "");
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_now = now;
    apb_request_error = error_expected;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_what = what;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit error_expected = 1'b0);
    apb_transfer(1'b1, address, wdata, 1'b0, int'(error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit error_expected = 1'b0);
    apb_transfer(1'b0, address, 32'd0, 1'b0, int'(error_expected));
    rdata = apb_last_data;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_transfer(1'b0, address, 32'd0, 1'b0, 0, 1'b1, expected, what);
  endtask

  // Job control
  task automatic program_job(input logic [31:0] mode, input int ksteps, input int blocks,
                             input logic [31:0] beta, input logic [31:0] eta);
    apb_write(ADDR_MODE, mode);
    apb_write(ADDR_KSTEPS, 32'(ksteps));
    apb_write(ADDR_BLOCKS, 32'(blocks));
    apb_write(ADDR_BETA, beta);
    apb_write(ADDR_ETA, eta);
    apb_expect(ADDR_MODE, mode & 32'hF, "MODE read back");
    apb_expect(ADDR_KSTEPS, 32'(ksteps) & 32'hFFFF, "KSTEPS read back");
    apb_expect(ADDR_BLOCKS, 32'(blocks) & 32'hFFFF, "BLOCKS read back");
    apb_expect(ADDR_BETA, beta, "BETA read back");
    apb_expect(ADDR_ETA, eta, "ETA read back");
  endtask

  task automatic program_case();
    program_job(case_mode, case_ksteps, case_blocks, case_beta, case_eta);
  endtask

  // Point the drivers and the scoreboard at the loaded case
  task automatic arm_case();
    a_next = 0;
    b_next = 0;
    wmr_next = 0;
    a_taken = 0;
    b_taken = 0;
    wmr_taken = 0;
    res_seen = 0;
    wmw_seen = 0;
    blocks_seen = 0;
    job_done = 1'b0;
    expect_results = 1'b1;
    ignore_results = 1'b0;
    window_start = 0;
    window_end = 0;
  endtask

  task automatic start_job(input bit error_expected = 1'b0);
    apb_write(ADDR_CTRL, 32'd1, error_expected);
    if (!error_expected)
      $display("tb: job %s started at %0.3f ns", case_name, $realtime);
  endtask

  // Wait for the job's last result, polling the status registers meanwhile,
  // then check the end of the job: every beat used, BUSY down, BLOCKS_DONE complete
  string finish_request = "";

  always begin : job_finisher
    string what;
    logic [31:0] value;
    int last_results;
    longint last_result_cycle;
    int last_count;
    int reads;
    int polls;
    wait (finish_request != "");
    what = finish_request;
    last_count = 0;
    reads = 0;
    last_results = -1;
    last_result_cycle = core_cycle;
    while (!job_done && !bench_done) begin
      if (res_seen + wmw_seen != last_results) begin
        last_results = res_seen + wmw_seen;
        last_result_cycle = core_cycle;
      end else if (core_cycle - last_result_cycle > job_idle_cycles) begin
        fail($sformatf("%s: no result for %0d cycles: A %0d/%0d, B %0d/%0d, wmr %0d/%0d, results %0d/%0d",
                       what, job_idle_cycles, a_taken, a_count, b_taken, b_count, wmr_taken, wmr_count,
                       case_update ? wmw_seen : res_seen, case_update ? wmw_count : res_count));
        finish_bench();
      end
      apb_read(ADDR_STATUS, value);
      if (!sample_job_done && value[0] !== 1'b1)
        fail($sformatf("%s: STATUS reads %h before the last result has left", what, value));
      apb_read(ADDR_BLOCKS_DONE, value);
      if (int'(value) > sample_blocks_seen)
        fail($sformatf("%s: BLOCKS_DONE reads %0d, only %0d blocks have left", what, value, sample_blocks_seen));
      if (int'(value) < last_count)
        fail($sformatf("%s: BLOCKS_DONE went back from %0d to %0d", what, last_count, value));
      last_count = int'(value);
      reads++;
      if (reads % 16 == 0)
        $display("tb: %s running: A %0d/%0d, B %0d/%0d, wmr %0d/%0d, results %0d/%0d, BLOCKS_DONE %0d",
                 what, a_taken, a_count, b_taken, b_count, wmr_taken, wmr_count,
                 case_update ? wmw_seen : res_seen, case_update ? wmw_count : res_count, value);
    end

    if (a_taken != a_count || b_taken != b_count || wmr_taken != wmr_count)
      fail($sformatf("%s: operand beats taken A %0d/%0d, B %0d/%0d, wmr %0d/%0d",
                     what, a_taken, a_count, b_taken, b_count, wmr_taken, wmr_count));
    polls = 0;
    value = 32'd1;
    while (value[0] !== 1'b0 && polls < 12) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'd0)
      fail($sformatf("%s: STATUS reads %h after the job", what, value));
    apb_expect(ADDR_BLOCKS_DONE, 32'(case_blocks), {what, ": BLOCKS_DONE after the job"});
    if (opa_ready !== 1'b1 || opb_ready !== 1'b1 || wmr_ready !== 1'b1 || res_valid !== 1'b0 || wmw_valid !== 1'b0)
      fail($sformatf("%s: idle after the job, opa_ready %b opb_ready %b wmr_ready %b res_valid %b wmw_valid %b",
                     what, opa_ready, opb_ready, wmr_ready, res_valid, wmw_valid));
    expect_results = 1'b0;
    $display("tb: job %s passed its checks (%0d results)", what, case_update ? wmw_seen : res_seen);
    finish_request = "";
  end

  task automatic finish_job(input string what);
    finish_request = what;
    wait (finish_request == "");
  endtask

  task automatic clear_traffic();
    a_gap_pct = 0;
    b_gap_pct = 0;
    wmr_gap_pct = 0;
    res_hold_pct = 0;
    wmw_hold_pct = 0;
    stall_pct = 0;
    stall_max = 1;
    block_end_windows = 1'b0;
  endtask

  // Whole job: program, start, stream, check
  task automatic run_case(input string name, input bit streams_after_start = 1'b0);
    load_case(name);
    program_case();
    arm_case();
    sinks_on = 1'b1;
    if (!streams_after_start)
      streams_on = 1'b1;
    start_job();
    if (streams_after_start) begin
      repeat (60) @(posedge core_clk);
      streams_on = 1'b1;
    end
    finish_job(name);
    streams_on = 1'b0;
  endtask

  // Reset pins
  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic assert_core_reset();
    #(draw(rng_main) % 700 * 0.001);
    core_rst_n = 1'b0;
    $display("tb: core reset asserted at %0.3f ns", $realtime);
  endtask

  // Release the core reset a drive delay after an edge
  task automatic release_core_reset();
    @(posedge core_clk);
    #(drive_delay_ns);
    core_rst_n = 1'b1;
    $display("tb: core reset released at %0.3f ns", $realtime);
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #60;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    while (core_low_edges < CORE_RESET_MIN_EDGES)
      @(posedge core_clk);
    release_core_reset();
    wait_core_cycles(20);
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    apb_read(ADDR_ID, value);
    if (value === ID_BASE + 32'd8) begin
      lanes = 8;
    end else if (value === ID_BASE + 32'd4) begin
      lanes = 4;
    end else begin
      fail($sformatf("ID reads %h", value));
      lanes = 8;
    end
    $display("tb: ID %h, %0d lanes", value, lanes);
  endtask

  // Test: sustained forward workload
  task automatic measure_case(input string name, output real percent);
    real macs;
    real cycles;
    measure_on = 1'b1;
    first_operand_cycle = -1;
    run_case(name, 1'b1);
    measure_on = 1'b0;
    macs = real'(case_blocks) * real'(case_ksteps) * 512.0;
    cycles = real'(last_operand_cycle - first_operand_cycle + 1);
    percent = 100.0 * macs / (32.0 * real'(lanes) * cycles);
    $display("tb: %s: %0.0f MACs in %0.0f cycles from the first to the last operand transfer, %0.2f%%",
             name, macs, cycles, percent);
  endtask

  task automatic test_workload();
    real percent;
    clear_traffic();
    measure_case("fwd_k64", percent);
    $display("FIGURE mac_utilization_pct %0.2f", percent);
    if (percent < 95.0)
      fail($sformatf("MAC utilization %0.2f%% is below 95%%", percent));
  endtask

  // Test: random stalls
  task automatic test_stalls();
    clear_traffic();
    stall_pct = 12;
    stall_max = 9;
    run_case("fwd_k64");
    stall_max = 40;
    stall_pct = 3;
    run_case("wg_k32");
    stall_pct = 10;
    stall_max = 6;
    res_hold_pct = 20;
    wmw_hold_pct = 20;
    wmr_gap_pct = 20;
    run_case("wgu_k32");
  endtask

  // Test: gaps in the operand streams, both passes
  task automatic test_gaps();
    clear_traffic();
    a_gap_pct = 30;
    b_gap_pct = 30;
    run_case("fwd_k64");
    run_case("wg_k32");
    a_gap_pct = 60;
    b_gap_pct = 10;
    run_case("fwd_k32");
    a_gap_pct = 10;
    b_gap_pct = 60;
    stall_pct = 5;
    stall_max = 4;
    run_case("wg_k32");
  endtask

  // Test: the four format pairs
  task automatic test_formats();
    clear_traffic();
    run_case("fmt_e4e4");
    run_case("fmt_e4e5");
    a_gap_pct = 10;
    b_gap_pct = 10;
    run_case("fmt_e5e4");
    run_case("fmt_e5e5");
    run_case("cancel");
  endtask

  // Test: weight gradient without and with update
  task automatic test_wg();
    clear_traffic();
    run_case("wg_k32");
    run_case("wgu_k32");
    run_case("wgu_odd");
  endtask

  // Test: back-pressure around block ends
  task automatic test_backpressure();
    clear_traffic();
    block_end_windows = 1'b1;
    run_case("fwd_k32");
    run_case("fwd_k64");
    res_hold_pct = 30;
    run_case("fwd_k32");
    res_hold_pct = 0;
    wmr_gap_pct = 25;
    wmw_hold_pct = 25;
    run_case("wgu_k32");
  endtask

  // Test: deep reductions and long jobs on exact cases
  // The 512 blocks take BLOCKS_DONE to bit 9 of its Gray code.
  task automatic test_long();
    clear_traffic();
    exact_mode = 32'h2;
    exact_ksteps = 260;
    exact_blocks = 2;
    run_case("@deep_forward", 1'b1);
    exact_mode = 32'h5;
    exact_ksteps = 1;
    exact_blocks = 512;
    res_hold_pct = 10;
    stall_pct = 5;
    stall_max = 4;
    run_case("@many_blocks");
    clear_traffic();
    exact_mode = 32'hF;
    exact_ksteps = 3;
    exact_blocks = 20;
    wmr_gap_pct = 20;
    wmw_hold_pct = 20;
    block_end_windows = 1'b1;
    run_case("@update_blocks");

    // Run one block deeper than 2^15 k-steps, the operands made while streaming
    clear_traffic();
    deep_job(32770);
  endtask

  task automatic deep_job(input int ksteps);
    longint job_cycles;
    job_cycles = longint'(ksteps) * 16 / lanes;
    watchdog_cycles += job_cycles;
    job_idle_cycles = JOB_IDLE_CYCLES + int'(job_cycles);
    exact_ksteps = ksteps;
    exact_streamed = 1'b1;
    run_case("@deep_ksteps");
    exact_streamed = 1'b0;
    job_idle_cycles = JOB_IDLE_CYCLES;
  endtask

  // Test: one k-step per block
  task automatic test_short();
    real depth_percent;
    clear_traffic();
    run_case("fwd_k8");
    res_hold_pct = 30;
    stall_pct = 8;
    stall_max = 5;
    a_gap_pct = 15;
    run_case("fwd_k8");

    // Measure utilization against the reduction depth, for the full-rate threshold
    clear_traffic();
    exact_mode = 32'h0;
    exact_blocks = 16;
    for (int ksteps = 2; ksteps <= 8; ksteps++) begin
      exact_ksteps = ksteps;
      measure_case($sformatf("@depth_k%0d", 8 * ksteps), depth_percent);
    end
  endtask

  // Reset helpers for the reset test
  // Drop the streams of a lost job and point the drivers at the next case.
  task automatic abandon_job();
    ignore_results = 1'b1;
    expect_results = 1'b0;
    streams_on = 1'b0;
    flush_streams = 1'b1;
    wait_core_cycles(3);
    flush_streams = 1'b0;
  endtask

  task automatic check_core_reset_status(input string what, input int blocks_before);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd0;
    while (value[1] !== 1'b1 && polls < 8) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'h2)
      fail($sformatf("%s: STATUS reads %h in core reset, expected 2", what, value));
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_expect(ADDR_STATUS, 32'h2, {what, ": STATUS after a refused START"});
    if (blocks_before >= 0)
      apb_expect(ADDR_BLOCKS_DONE, 32'(blocks_before), {what, ": BLOCKS_DONE in core reset"});
  endtask

  // Present the next case's first beats from the first cycle after the reset
  task automatic core_reset_then_clean_job(input string what, input string next_case, input int blocks_before);
    logic [31:0] value;
    int polls;
    check_core_reset_status(what, blocks_before);
    load_case(next_case);
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    #40;
    release_core_reset();

    // START in the first APB cycle after the release, refused while CORE_RESET still shows
    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 1);
    if (blocks_before >= 0)
      apb_expect(ADDR_BLOCKS_DONE, 32'(blocks_before), {what, ": BLOCKS_DONE after the core reset"});
    polls = 0;
    value = 32'h2;
    while (value !== 32'd0 && polls < 12) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'd0)
      fail($sformatf("%s: STATUS reads %h after the core reset", what, value));
    start_job();
    finish_job({what, " clean job"});
    streams_on = 1'b0;
  endtask

  // Test: each reset alone
  task automatic test_resets();
    logic [31:0] value;
    int blocks_before;
    longint release_edge;
    real run_period;
    clear_traffic();

    // Core reset in mid-traffic
    $display("tb: core reset in mid-traffic");
    a_gap_pct = 50;
    b_gap_pct = 50;
    load_case("fwd_k64");
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    while (a_taken < a_count / 2 && !bench_done)
      @(posedge core_clk);
    assert_core_reset();
    blocks_before = blocks_seen;
    abandon_job();
    apb_read(ADDR_BLOCKS_DONE, value);
    blocks_before = int'(value);
    if (blocks_before > blocks_seen)
      fail($sformatf("BLOCKS_DONE reads %0d, only %0d blocks left", blocks_before, blocks_seen));
    apb_expect(ADDR_MODE, case_mode & 32'hF, "MODE kept through the core reset");
    apb_expect(ADDR_KSTEPS, 32'(case_ksteps), "KSTEPS kept through the core reset");
    clear_traffic();
    core_reset_then_clean_job("core reset in mid-traffic", "fwd_k32", blocks_before);

    // Core reset right after a job ends
    $display("tb: core reset right after a job ends");
    load_case("fwd_k8");
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    while (!job_done && !bench_done)
      @(posedge core_clk);
    wait_core_cycles(2);
    assert_core_reset();
    abandon_job();
    if (a_taken != a_count || b_taken != b_count)
      fail("operand beats missing at the end of the job");
    core_reset_then_clean_job("core reset after a job", "fwd_k32", case_blocks);

    // Core reset while a START crosses to the core: no job may survive it
    $display("tb: core reset during the start of a job");
    load_case("fwd_k32");
    program_case();
    arm_case();
    start_job();
    assert_core_reset();
    abandon_job();
    core_reset_then_clean_job("core reset during a start", "fwd_k8", -1);

    // APB reset right after a START: the job runs
    $display("tb: APB reset right after a START");
    a_gap_pct = 60;
    b_gap_pct = 60;
    load_case("fwd_k32");
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    apb_rst_n = 1'b0;
    $display("tb: APB reset asserted at %0.3f ns", $realtime);
    #50;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
    if (!job_done && apb_last_data !== 32'd1)
      fail($sformatf("STATUS reads %h after an APB reset during a job", apb_last_data));
    finish_job("job started before the APB reset");
    streams_on = 1'b0;
    clear_traffic();

    // APB reset in mid-traffic
    $display("tb: APB reset in mid-traffic");
    a_gap_pct = 50;
    b_gap_pct = 50;
    load_case("fwd_k64");
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    while (a_taken < a_count / 4 && !bench_done)
      @(posedge core_clk);
    @(posedge apb_clk);
    #2;
    apb_rst_n = 1'b0;
    $display("tb: APB reset asserted at %0.3f ns", $realtime);
    #50;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    $display("tb: APB reset released at %0.3f ns", $realtime);
    apb_transfer(1'b0, ADDR_MODE, 32'd0, 1'b1);
    if (apb_last_error || apb_last_data !== 32'd0)
      fail($sformatf("first access after the APB reset: MODE reads %h, pslverr %b", apb_last_data, apb_last_error));
    apb_expect(ADDR_KSTEPS, 32'd1, "KSTEPS after the APB reset");
    apb_expect(ADDR_BLOCKS, 32'd1, "BLOCKS after the APB reset");
    apb_expect(ADDR_BETA, 32'd0, "BETA after the APB reset");
    apb_expect(ADDR_ETA, 32'd0, "ETA after the APB reset");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after the APB reset");
    if (a_taken >= a_count)
      fail("the job ran out of operands during the APB reset; the reset was not in mid-traffic");
    finish_job("job through the APB reset");
    streams_on = 1'b0;
    clear_traffic();
    run_case("fwd_k32");

    // Core reset with stall held high from mid-traffic to after the release
    // The freeze holds slots in every tile's input registers when the reset
    // comes. The next job's first beats wait in the input buffers behind the
    // stall, so its first load and results come at edges that the stall and
    // the slot phase fix.
    $display("tb: core reset with stall held high across it");
    load_case("fwd_k64");
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    while (a_taken < a_count / 2 && !bench_done)
      @(posedge core_clk);
    stall_hold = 1'b1;
    wait_core_cycles(12);
    assert_core_reset();
    abandon_job();
    apb_read(ADDR_BLOCKS_DONE, value);
    blocks_before = int'(value);
    check_core_reset_status("core reset during a stall", blocks_before);
    load_case("fwd_k8");
    program_case();
    arm_case();
    timing_watch = 1'b1;
    streams_on = 1'b1;
    sinks_on = 1'b1;
    #40;
    release_core_reset();
    release_edge = core_cycle;
    stall_release_job("fwd_k8 after a release with stall high", release_edge);
    run_case("wg_k32");
    start_into_core_reset();

    // APB reset right after a START, with core_clk slower than apb_clk
    $display("tb: APB reset right after a START at a slow core_clk");
    run_period = core_period_ns;
    set_core_period(14.5);
    reset_trials(16);
    set_core_period(40.0);
    reset_trials(8);
    $display("tb: second APB reset during the flush at a slow core_clk");
    double_reset_trials(100, 4, 40, 10, 12, 2);
    double_reset_trials(200, 4, 3200, 2, 6, 2);
    $display("tb: START at the first BUSY of 0 after a second APB reset, at a slow core_clk");
    set_core_period(14.5);
    flush_cut_trials();
    set_core_period(40.0);
    flush_cut_trials();
    set_core_period(run_period);
    $display("tb: START at the first BUSY of 0 after a second APB reset");
    flush_cut_trials();
    reset_count_trials();
    run_case("fwd_k8");
  endtask

  // Start the loaded job behind a held stall, drop the stall, check the port cycles
  task automatic stall_release_job(input string what, input longint release_edge);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'h2;
    while (value !== 32'd0 && polls < 12) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'd0)
      fail($sformatf("%s: STATUS reads %h after the core reset", what, value));
    start_job();
    wait_core_cycles(24);
    if (a_taken != 3 || b_taken != 2)
      fail($sformatf("%s: the input buffers took %0d A and %0d B beats during the stall, expected 3 and 2",
                     what, a_taken, b_taken));
    stall_hold = 1'b0;
    finish_job(what);
    timing_watch = 1'b0;
    streams_on = 1'b0;
    check_release_timing(what, release_edge);
  endtask

  // Port cycles after a core reset released with stall high
  // Edges count from edge 0, the last one of the internal reset, which the
  // first A transfer at edge 10 gives. A stall held across the release leaves
  // edges 1 to 4 unfrozen. With the pin last high at edge F the freeze ends
  // after edge F + 4, and the first k-step loads at the next unfrozen edge
  // that brings the count to a multiple of the slots of a k-step.
  task automatic check_release_timing(input string what, input longint release_edge);
    int slots;
    int latency;
    longint edge0;
    longint load_edge;
    slots = 16 / lanes;

    // L of the tile pipeline table
    latency = (lanes == 8) ? 16 : 18;

    // Find edge 0 and check the buffers filling behind the stall
    edge0 = a_taken_at[0] - 10;
    if (edge0 - release_edge < 2 || edge0 - release_edge > 3)
      fail($sformatf("%s: first A beat taken %0d edges after core_rst_n rose, expected 12 or 13",
                     what, a_taken_at[0] - release_edge));
    for (int i = 1; i < 3; i++)
      if (a_taken_at[i] != edge0 + 10 + i)
        fail($sformatf("%s: A beat %0d taken at edge %0d after the reset, expected %0d",
                       what, i + 1, a_taken_at[i] - edge0, 10 + i));
    for (int i = 0; i < 2; i++)
      if (b_taken_at[i] != edge0 + 10 + i)
        fail($sformatf("%s: B beat %0d taken at edge %0d after the reset, expected %0d",
                       what, i + 1, b_taken_at[i] - edge0, 10 + i));
    if (stall_last_high < edge0 + 20)
      fail($sformatf("%s: stall last high at edge %0d after the reset, before the buffers were full",
                     what, stall_last_high - edge0));

    // Check the first load, seen as the next beats taken one edge later
    load_edge = stall_last_high + 4 + slots;
    if (a_taken_at[3] != load_edge + 1 || b_taken_at[2] != load_edge + 1)
      fail($sformatf("%s: stall last high at edge %0d after the reset, first load expected at edge %0d, but A beat 4 taken at edge %0d and B beat 3 at edge %0d",
                     what, stall_last_high - edge0, load_edge - edge0, a_taken_at[3] - edge0, b_taken_at[2] - edge0));

    // Check the first block's results
    for (int i = 0; i < 8; i++)
      if (res_left_at[i] != load_edge + latency + i + 1)
        fail($sformatf("%s: result beat %0d left at edge %0d after the reset, expected %0d (load at edge %0d, L = %0d)",
                       what, i, res_left_at[i] - edge0, load_edge + latency + i + 1 - edge0, load_edge - edge0, latency));
    $display("tb: %s: edge 0 came %0d edges after core_rst_n rose, stall last high at edge %0d, first load at edge %0d, first result at edge %0d",
             what, edge0 - release_edge, stall_last_high - edge0, a_taken_at[3] - 1 - edge0, res_left_at[0] - edge0);
  endtask

  // Test: APB registers
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] mode;
    int ksteps;
    int blocks;
    logic [31:0] beta;
    logic [31:0] eta;
    logic [11:0] unmapped [4] = '{12'h024, 12'h028, 12'h100, 12'hFFC};
    clear_traffic();

    // Reset values
    $display("tb: APB reset values");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL reset value");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
    apb_expect(ADDR_MODE, 32'd0, "MODE reset value");
    apb_expect(ADDR_KSTEPS, 32'd1, "KSTEPS reset value");
    apb_expect(ADDR_BLOCKS, 32'd1, "BLOCKS reset value");
    apb_expect(ADDR_BETA, 32'd0, "BETA reset value");
    apb_expect(ADDR_ETA, 32'd0, "ETA reset value");
    apb_expect(ADDR_BLOCKS_DONE, 32'd0, "BLOCKS_DONE reset value");
    apb_expect(ADDR_ID, ID_BASE + 32'(lanes), "ID");

    // Read and write every register
    $display("tb: APB register access");
    program_job(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    program_job(32'h0, 32'h0, 32'h0, 32'h0, 32'h0);
    for (int i = 0; i < 4; i++) begin
      program_job(draw(rng_main), draw(rng_main), draw(rng_main), draw(rng_main), draw(rng_main));
    end
    apb_write(ADDR_CTRL, 32'd0);
    apb_expect(ADDR_CTRL, 32'd0, "CTRL reads 0");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after writing CTRL 0");

    // Refused accesses change nothing
    $display("tb: APB error responses");
    program_job(32'h5, 32'h1234, 32'h0042, 32'h3F80_0000, 32'h3DCC_CCCD);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_BLOCKS_DONE, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    for (int i = 0; i < 4; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], value, 1'b1);
      if (value !== 32'd0)
        fail($sformatf("unmapped read of %h returns %h", unmapped[i], value));
    end
    apb_write(ADDR_MODE | 12'h800, 32'h0, 1'b1);
    apb_write(ADDR_KSTEPS | 12'h040, 32'h0, 1'b1);
    apb_write(ADDR_MODE | 12'h001, 32'h0, 1'b1);
    apb_write(ADDR_BLOCKS | 12'h002, 32'h0, 1'b1);
    apb_read(ADDR_ID | 12'h003, value, 1'b1);
    if (value !== 32'd0)
      fail($sformatf("unaligned read returns %h", value));
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after writes to read-only registers");
    apb_expect(ADDR_BLOCKS_DONE, 32'd0, "BLOCKS_DONE after a refused write");
    apb_expect(ADDR_ID, ID_BASE + 32'(lanes), "ID after a refused write");
    apb_expect(ADDR_MODE, 32'h5, "MODE after refused writes");
    apb_expect(ADDR_KSTEPS, 32'h1234, "KSTEPS after refused writes");
    apb_expect(ADDR_BLOCKS, 32'h0042, "BLOCKS after refused writes");
    apb_expect(ADDR_BETA, 32'h3F80_0000, "BETA after refused writes");
    apb_expect(ADDR_ETA, 32'h3DCC_CCCD, "ETA after refused writes");

    // START with a zero size is refused
    apb_write(ADDR_KSTEPS, 32'd0);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after START with KSTEPS 0");
    apb_write(ADDR_KSTEPS, 32'd4);
    apb_write(ADDR_BLOCKS, 32'd0);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after START with BLOCKS 0");
    apb_write(ADDR_KSTEPS, 32'h1_0000);
    apb_write(ADDR_BLOCKS, 32'd3);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after START with KSTEPS 0x10000");
    apb_expect(ADDR_KSTEPS, 32'd0, "KSTEPS keeps 16 bits");

    // Input buffers fill without a job: 3 A beats and 2 B beats
    $display("tb: input buffers without a job");
    load_case("fwd_k32");
    arm_case();
    sinks_on = 1'b1;
    streams_on = 1'b1;
    wait_core_cycles(40);
    streams_on = 1'b0;
    if (a_taken != 3 || b_taken != 2)
      fail($sformatf("without a job the input buffers took %0d A and %0d B beats, expected 3 and 2", a_taken, b_taken));
    if (res_valid || wmw_valid)
      fail("results appear without a job");

    // Writes during a job take effect at the next START
    // The buffered beats cannot finish a block, so the job is still running
    // while the registers are written.
    $display("tb: writes during a job");
    program_case();
    start_job();
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    apb_expect(ADDR_BLOCKS_DONE, 32'd0, "BLOCKS_DONE at the start of a job");
    apb_expect(ADDR_STATUS, 32'd1, "STATUS during a job");
    read_job_config("wg_k32", mode, ksteps, blocks, beta, eta);
    program_job(mode, ksteps, blocks, beta, eta);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    streams_on = 1'b1;
    finish_job("fwd_k32 with writes during the job");
    streams_on = 1'b0;

    load_case("wg_k32");
    arm_case();
    start_job();
    read_job_config("fwd_k8", mode, ksteps, blocks, beta, eta);
    program_job(mode, ksteps, blocks, beta, eta);
    apb_write(ADDR_CTRL, 32'd1, 1'b1);
    streams_on = 1'b1;
    finish_job("wg_k32 started with registers written during the last job");
    streams_on = 1'b0;

    load_case("fwd_k8");
    arm_case();
    streams_on = 1'b1;
    start_job();
    finish_job("fwd_k8 started with registers written during the last job");
    streams_on = 1'b0;

    // First accesses after a START
    // Each START follows the last job's final checks, and the accesses after
    // it come back to back, so the first read sees the status as it stands in
    // the cycle after the START's write. The operands come only afterwards,
    // which keeps the new job busy meanwhile.
    $display("tb: first accesses after a START");
    for (int round = 0; round < 4; round++) begin
      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
      $display("tb: job %s started at %0.3f ns, back to back with the last job's checks", case_name, $realtime);
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, 1'b1, 32'd1, "STATUS in the first access after a START");
      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 1);
      apb_transfer(1'b0, ADDR_BLOCKS_DONE, 32'd0, 1'b1, 0, 1'b1, 32'd0, "BLOCKS_DONE after a refused START");
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, 1'b1, 32'd1, "STATUS after a refused START");
      arm_case();
      streams_on = 1'b1;
      finish_job($sformatf("fwd_k8 after back-to-back accesses, round %0d", round));
      streams_on = 1'b0;
    end
    apb_expect(ADDR_STATUS, 32'd0, "STATUS at the end");
  endtask

  // Test: BLOCKS_DONE and STATUS across the clock crossing
  // Run it with +sync_window_ps, so that the synchronizer model takes bits
  // late at random and a count that changes several bits at once shows torn.
  // Before a START a read must return the last job's count. After it a read
  // must return 0 or a count that the job held in the synchronizers' window
  // before the read's setup phase ended, and never less than an earlier read.
  localparam int CROSSING_ROUNDS = 40;

  // A block's count reaches a read through two apb_clk stages at the
  // earliest, and with a late first stage and the phase between the clocks
  // at the latest.
  localparam realtime SYNC_NEWEST_NS = 20.0;
  localparam realtime SYNC_OLDEST_NS = 45.0;

  realtime start_accepted_at = -1.0;
  int      previous_total = 0;

  function automatic int blocks_left_by(input realtime moment);
    int count;
    count = 0;
    for (int i = 0; i < blocks_seen; i++)
      if (block_left_at[i] <= moment)
        count++;
    return count;
  endfunction

  task automatic read_blocks_done(input int round, inout int highest, inout int reads);
    logic [31:0] value;
    realtime sampled;
    int oldest;
    int newest;
    apb_transfer(1'b0, ADDR_BLOCKS_DONE, 32'd0, 1'b1);
    value = apb_last_data;
    sampled = apb_setup_end;
    reads++;
    if (start_accepted_at < 0.0 || sampled <= start_accepted_at) begin
      if (value !== 32'(previous_total))
        fail($sformatf("crossing round %0d: BLOCKS_DONE reads %0d before the START, the last job finished %0d blocks",
                       round, value, previous_total));
    end else begin
      oldest = blocks_left_by(sampled - SYNC_OLDEST_NS);
      newest = blocks_left_by(sampled - SYNC_NEWEST_NS);
      if (value !== 32'd0 && (int'(value) < oldest || int'(value) > newest))
        fail($sformatf("crossing round %0d: BLOCKS_DONE reads %0d (sampled at %0.3f ns), the job had finished %0d to %0d blocks",
                       round, value, sampled, oldest, newest));
      if (int'(value) < highest)
        fail($sformatf("crossing round %0d: BLOCKS_DONE went back from %0d to %0d", round, highest, value));
      if (int'(value) > highest)
        highest = int'(value);
    end
  endtask

  task automatic test_crossing();
    int highest;
    int reads;
    int delay;
    clear_traffic();
    exact_mode = 32'h0;
    exact_ksteps = 1;
    stall_max = 4;
    for (int round = 0; round < CROSSING_ROUNDS; round++) begin
      exact_blocks = 12 + int'(draw(rng_main) % 12);
      res_hold_pct = (round % 3) * 15;
      stall_pct = (round % 4 == 3) ? 5 : 0;
      load_case("@crossing");
      if (round == 0)
        program_case();
      else
        apb_write(ADDR_BLOCKS, 32'(exact_blocks));
      arm_case();
      sinks_on = 1'b1;

      // Hold the operands back in odd rounds, so that blocks end after the START has crossed
      streams_on = (round % 2 == 0);
      delay = int'(draw(rng_main) % 120);
      highest = 0;
      reads = 0;
      start_accepted_at = -1.0;

      // Read before the START
      for (int i = 0; i < 3; i++)
        read_blocks_done(round, highest, reads);

      // Start, check the status, then read through the job
      // An idle cycle in every fourth round moves the reads by one cycle, so
      // that over the run they sample every apb_clk cycle after the START.
      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
      start_accepted_at = apb_access_end;
      if (round % 4 == 1) begin
        apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, 1'b1, 32'd1, "STATUS in the first access after a START");
        apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 1);
      end else if (round % 4 == 3) begin
        @(posedge apb_clk);
        #1;
      end
      if (!streams_on) begin
        fork
          begin
            repeat (delay) @(posedge core_clk);
            streams_on = 1'b1;
          end
        join_none
      end
      while (!job_done && reads < 80 && !bench_done)
        read_blocks_done(round, highest, reads);
      finish_job($sformatf("crossing round %0d", round));
      streams_on = 1'b0;
      previous_total = exact_blocks;
      $display("tb: crossing round %0d: %0d blocks, %0d BLOCKS_DONE reads during the job, up to %0d",
               round, exact_blocks, reads, highest);
    end
  endtask

  // Test: configuration rewritten right after START, at a core_clk slower than apb_clk
  // The core copies the hold register at its third edge after the request
  // rises, later than the access after the START at this ratio. Each job
  // rewrites one register in that access and another in the next, and must
  // run with the copied values.
  task automatic rewrite_after_start(input string name, input logic [11:0] first_address,
                                     input logic [31:0] first_value, input logic [11:0] second_address,
                                     input logic [31:0] second_value);
    load_case(name);
    program_case();
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;
    start_job();
    apb_transfer(1'b1, first_address, first_value, 1'b1);
    apb_write(second_address, second_value);
    apb_expect(first_address, first_value, "register rewritten in the access after START");
    apb_expect(second_address, second_value, "register rewritten in the second access after START");
    finish_job({name, " with its registers rewritten after START"});
    streams_on = 1'b0;
  endtask

  task automatic test_slow_core();
    clear_traffic();
    if (core_period_ns <= 10.0)
      fail($sformatf("slow_core runs core_clk at %0.3f ns, it needs a period above apb_clk's 10 ns (+core_period_ns)",
                     core_period_ns));

    exact_mode = 32'h0;
    exact_ksteps = 4;
    exact_blocks = 3;
    rewrite_after_start("@hold_ksteps", ADDR_KSTEPS, 32'd1, ADDR_BLOCKS, 32'd1);

    exact_mode = 32'h1;
    exact_ksteps = 2;
    exact_blocks = 4;
    rewrite_after_start("@hold_blocks", ADDR_BLOCKS, 32'd1, ADDR_KSTEPS, 32'd1);

    // BETA and ETA are 0 in the exact update cases
    exact_mode = 32'hF;
    exact_ksteps = 1;
    exact_blocks = 2;
    wmr_gap_pct = 20;
    rewrite_after_start("@hold_mode", ADDR_MODE, 32'h0, ADDR_BETA, 32'h3F80_0000);

    // ETA, then BETA, first in the access after START
    rewrite_after_start("@hold_eta", ADDR_ETA, 32'h3F80_0000, ADDR_BETA, 32'h3F80_0000);
    rewrite_after_start("@hold_beta", ADDR_BETA, 32'h3F80_0000, ADDR_ETA, 32'h3F80_0000);

    // APB reset right after a START
    $display("tb: APB reset right after a START");
    clear_traffic();
    reset_trials(16);

    // Second APB reset during the flush, while the job runs and after it ended
    $display("tb: second APB reset during the flush");
    double_reset_trials(100, 4, 40, 2, 6, 2);
    double_reset_trials(200, 4, 1600, 1, 3, 1);

    // START at the first BUSY of 0 after a second APB reset
    $display("tb: START at the first BUSY of 0 after a second APB reset");
    flush_cut_trials();
  endtask

  // Test: APB reset right after a START, at a slow core_clk
  // The reset clears the request while the core may still take it. Each
  // trial starts an exact job, asserts apb_rst_n after the START's access and
  // then reads STATUS and writes START in the first accesses after the reset,
  // in either order. The job must run with every result right, or from a
  // 15 ns core_clk on it may be lost with no result at all. BUSY must read 1
  // and START be refused while the job runs and while the flush after the
  // reset crosses to the core and back. The flush ends no earlier than two
  // core_clk periods and one apb_clk cycle after the first access completes.
  // A trial can add a second reset during that flush, and the accesses then
  // count from the second. The flush ends within 12 core_clk periods and 12
  // apb_clk cycles after the second reset ends. A flush cut short by the
  // second reset can still reach a slow core after that, but once BUSY has
  // read 0 it must not read 1 again while no job runs, and a START must then
  // be accepted and run its job.
  localparam real    APB_PERIOD_NS      = 10.0;
  localparam int     TRIAL_ACCESSES     = 1024;
  localparam int     TRIAL_BEATS        = 64;
  localparam longint TRIAL_SETTLE_EDGES = 80;
  localparam longint TRIAL_LIMIT_EDGES  = 400;
  localparam int     TRIAL_FLUSH_CORE   = 12;
  localparam int     TRIAL_FLUSH_APB    = 12;
  localparam int     TRIAL_IDLE_READS   = 4;
  localparam int     TRIAL_END_CORE     = 2;
  localparam int     TRIAL_END_APB      = 3;

  bit           trial_recording = 1'b0;
  int           trial_beats = 0;
  logic [255:0] trial_data [TRIAL_BEATS];
  realtime      trial_last_beat_at = 0.0;
  int           trial_accesses = 0;
  bit           trial_is_start [TRIAL_ACCESSES];
  realtime      trial_taken_at [TRIAL_ACCESSES];
  logic [31:0]  trial_value [TRIAL_ACCESSES];
  bit           trial_error [TRIAL_ACCESSES];

  // Record the result beats of a trial
  always @(posedge core_clk) begin : trial_monitor
    if (trial_recording && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (trial_beats < TRIAL_BEATS)
        trial_data[trial_beats] = res_data;
      trial_beats++;
      trial_last_beat_at = $realtime;
    end
  end

  task automatic set_core_period(input real period_ns);
    core_period_ns = period_ns;
    repeat (2) @(posedge core_clk);
    $display("tb: core_clk period %0.3f ns from %0.3f ns", period_ns, $realtime);
  endtask

  // Make one access of a trial, noting the apb_clk edge that took its response
  task automatic trial_access(input bit start);
    if (start)
      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 2);
    else
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
    if (!start && apb_last_data[31:1] !== 31'd0)
      fail($sformatf("STATUS reads %h in an APB reset trial", apb_last_data));
    if (trial_accesses < TRIAL_ACCESSES) begin
      trial_is_start[trial_accesses] = start;
      trial_taken_at[trial_accesses] = apb_access_end - APB_PERIOD_NS;
      trial_value[trial_accesses] = apb_last_data;
      trial_error[trial_accesses] = apb_last_error;
      trial_accesses++;
    end
  endtask

  function automatic string trial_access_text(input int index);
    if (index >= trial_accesses)
      return "no access";
    if (trial_is_start[index])
      return trial_error[index] ? "START refused" : "START accepted";
    return $sformatf("STATUS %h", trial_value[index]);
  endfunction

  // Reset the core to clear the engine after a failed trial
  task automatic clear_failed_trial(input string what);
    logic [31:0] value;
    int polls;
    $display("tb: %s failed, the core is reset before the next job", what);
    abandon_job();
    assert_core_reset();
    while (core_low_edges < CORE_RESET_MIN_EDGES)
      @(posedge core_clk);
    #40;
    release_core_reset();
    polls = 0;
    value = 32'h1;
    while (value !== 32'd0 && polls < 40) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'd0)
      fail($sformatf("%s: STATUS reads %h after the core reset", what, value));
  endtask

  task automatic reset_trial(input int trial, input real phase_ns, input int reset_ns, input int reset_delay,
                             input bit start_first, input int gap, input int second_gap = 0,
                             input int second_ns = 40);
    string what;
    string outcome;
    int lead;
    int right;
    int first_wrong;
    int errors_before;
    realtime planned;
    realtime flush_end;
    realtime bound_end;
    longint start_cycle;
    bit ran;
    bit lost;
    bit accepted;
    bit busy_low;
    bit start_reported;
    bit busy_reported;
    bit again_reported;
    bit idle_reported;
    bit refused_reported;
    realtime job_end_ns;
    string reset_text;
    string gap_text;
    if (second_gap > 0)
      what = $sformatf("double reset trial %0d (core_clk %0.1f ns)", trial, core_period_ns);
    else
      what = $sformatf("reset trial %0d (core_clk %0.1f ns)", trial, core_period_ns);
    errors_before = errors;

    // Load the job, its first operands waiting in the input buffers
    exact_mode = 32'h0;
    exact_ksteps = 2;
    exact_blocks = 4;
    load_case("@reset_after_start");
    program_case();
    arm_case();
    ignore_results = 1'b1;
    expect_results = 1'b0;
    trial_beats = 0;
    trial_accesses = 0;
    trial_recording = 1'b1;
    streams_on = 1'b1;
    sinks_on = 1'b1;

    // Put the first core_clk edge after the START's access phase_ns after it
    // The lead gives the clock two periods in which to stretch a low phase.
    lead = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS) + 2;
    @(posedge apb_clk);
    planned = $realtime + APB_PERIOD_NS * real'(lead + 2);
    core_edge_at = planned + phase_ns;
    #1;
    repeat (lead) @(posedge apb_clk);
    #1;
    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
    start_cycle = core_cycle;
    if (apb_access_end - planned > 0.01 || planned - apb_access_end > 0.01)
      fail($sformatf("%s: the START ended at %0.3f ns, planned at %0.3f ns", what, apb_access_end, planned));

    // Assert the APB reset right after the access, or some cycles later
    repeat (reset_delay) @(posedge apb_clk);
    if (reset_delay > 0)
      #1;
    apb_rst_n = 1'b0;
    #(reset_ns);
    apb_rst_n = 1'b1;

    // Assert a second APB reset while the flush after the first one crosses
    if (second_gap > 0) begin
      repeat (second_gap) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      #(second_ns);
      apb_rst_n = 1'b1;
    end
    bound_end = $realtime + real'(TRIAL_FLUSH_CORE) * core_period_ns + real'(TRIAL_FLUSH_APB) * APB_PERIOD_NS;

    // Read STATUS and write START in the first accesses after the reset
    trial_access(start_first);
    flush_end = apb_access_end + 2.0 * core_period_ns + APB_PERIOD_NS;
    if (gap > 0) begin
      repeat (gap) @(posedge apb_clk);
      #1;
    end
    trial_access(!start_first);

    // Read STATUS until the engine is idle and any job would have ended
    // After a second reset the idle reading must also come after the bound,
    // and BUSY must then stay at 0 for some more reads.
    while (!bench_done) begin
      trial_access(1'b0);
      if (apb_last_data[0] === 1'b0 && core_cycle - start_cycle >= TRIAL_SETTLE_EDGES
          && (second_gap == 0 || apb_access_end - APB_PERIOD_NS > bound_end))
        break;
      if (core_cycle - start_cycle > TRIAL_LIMIT_EDGES) begin
        fail($sformatf("%s: STATUS still reads %h %0d core_clk cycles after the START, after %0d result beats",
                       what, apb_last_data, core_cycle - start_cycle, trial_beats));
        break;
      end
    end
    if (second_gap > 0)
      repeat (TRIAL_IDLE_READS)
        trial_access(1'b0);

    // Compare the result beats with the job's
    right = 0;
    first_wrong = -1;
    for (int i = 0; i < trial_beats && i < TRIAL_BEATS; i++) begin
      if (i < res_count && trial_data[i] === res_expect[i])
        right++;
      else if (first_wrong < 0)
        first_wrong = i;
    end
    ran = trial_beats == res_count && right == res_count;
    lost = trial_beats == 0;
    if (!ran && !lost && first_wrong >= 0 && first_wrong < res_count)
      fail($sformatf("%s: %0d result beats, %0d right, beat %0d wrong: word 0 expected %h, seen %h",
                     what, trial_beats, right, first_wrong, res_expect[first_wrong][31:0],
                     trial_data[first_wrong][31:0]));
    else if (!ran && !lost)
      fail($sformatf("%s: %0d result beats, %0d right, the job has %0d", what, trial_beats, right, res_count));
    if (lost && core_period_ns < 15.0)
      fail($sformatf("%s: the job was lost, with core_clk at %0.1f ns", what, core_period_ns));

    // Check every access after the reset
    accepted = 1'b0;
    busy_low = 1'b0;
    start_reported = 1'b0;
    busy_reported = 1'b0;
    again_reported = 1'b0;
    idle_reported = 1'b0;
    refused_reported = 1'b0;
    job_end_ns = real'(TRIAL_END_CORE) * core_period_ns + real'(TRIAL_END_APB) * APB_PERIOD_NS;
    for (int i = 0; i < trial_accesses; i++) begin
      bit in_flush;
      bit in_bound;
      bit in_job;
      string when;
      in_flush = second_gap == 0 && trial_taken_at[i] < flush_end;
      in_bound = second_gap > 0 && trial_taken_at[i] <= bound_end;
      in_job = ran && trial_taken_at[i] < trial_last_beat_at;
      when = $sformatf("access %0d after the reset, taken %0.1f ns after the START, ", i + 1,
                       trial_taken_at[i] - planned);
      if (in_job)
        when = {when, "while the job ran"};
      else if (second_gap > 0 && !in_bound)
        when = {when, $sformatf("%0.1f ns after the bound", trial_taken_at[i] - bound_end)};
      else if (in_bound)
        when = {when, $sformatf("%0.1f ns before the bound", bound_end - trial_taken_at[i])};
      else
        when = {when, "during the flush"};
      if (trial_is_start[i] && !trial_error[i]) begin
        if ((in_flush || in_job) && !start_reported) begin
          fail($sformatf("%s: START accepted in %s", what, when));
          start_reported = 1'b1;
        end
        accepted = 1'b1;
      end
      if (!trial_is_start[i] && trial_value[i][0] !== 1'b1) begin
        if ((in_flush || in_job) && !busy_reported) begin
          fail($sformatf("%s: STATUS reads %h in %s", what, trial_value[i], when));
          busy_reported = 1'b1;
        end
        if (!in_flush && !in_job)
          busy_low = 1'b1;
      end

      // Check that a START after BUSY read 0 is accepted
      if (trial_is_start[i] && trial_error[i] && busy_low && !accepted && !refused_reported) begin
        fail($sformatf("%s: START refused in %s, after BUSY read 0", what, when));
        refused_reported = 1'b1;
      end

      // Check that BUSY reads 0 after the bound once no job runs
      // The end of the job reaches BUSY through the core's busy register and
      // the synchronizer, so BUSY may still read 1 for TRIAL_END_CORE core_clk
      // periods and TRIAL_END_APB apb_clk cycles after the last result.
      if (second_gap > 0 && !in_bound && !accepted && !trial_is_start[i] && trial_value[i][0] !== 1'b0
          && !(ran && trial_taken_at[i] < trial_last_beat_at + job_end_ns) && !idle_reported) begin
        fail($sformatf("%s: STATUS reads %h in %s, with no job running", what, trial_value[i], when));
        idle_reported = 1'b1;
      end
      if (!trial_is_start[i] && trial_value[i][0] === 1'b1 && busy_low && !accepted && !again_reported) begin
        fail($sformatf("%s: STATUS reads %h in %s, after BUSY read 0 and with no START accepted",
                       what, trial_value[i], when));
        again_reported = 1'b1;
      end
    end
    if (lost && accepted)
      fail($sformatf("%s: a START was accepted after the reset, but no job ran", what));
    else if (second_gap > 0 && ran && accepted)
      fail($sformatf("%s: a START was accepted after the reset, but only the first job ran", what));

    if (ran)
      outcome = $sformatf("the job ran, %0d of %0d results right", right, res_count);
    else if (lost)
      outcome = "the job was lost, no results";
    else
      outcome = $sformatf("%0d result beats, %0d right", trial_beats, right);
    if (reset_delay == 0)
      reset_text = "right after it";
    else if (reset_delay == 1)
      reset_text = "1 apb_clk cycle after it";
    else
      reset_text = $sformatf("%0d apb_clk cycles after it", reset_delay);
    if (second_gap == 1)
      reset_text = $sformatf("%s, another %0d ns reset 1 apb_clk cycle after it ends", reset_text, second_ns);
    else if (second_gap > 1)
      reset_text = $sformatf("%s, another %0d ns reset %0d apb_clk cycles after it ends", reset_text, second_ns,
                             second_gap);
    if (gap == 0)
      gap_text = "back to back";
    else if (gap == 1)
      gap_text = "1 idle cycle apart";
    else
      gap_text = $sformatf("%0d idle cycles apart", gap);
    $display("tb: %s: core_clk edge %0.2f ns after the START, %0d ns APB reset %s, accesses %s: %s, %s; %s",
             what, phase_ns, reset_ns, reset_text, gap_text, trial_access_text(0), trial_access_text(1), outcome);
    trial_recording = 1'b0;

    // Start the next job once BUSY reads 0
    if (errors != errors_before) begin
      clear_failed_trial(what);
      exact_ksteps = 1;
      exact_blocks = 1;
      run_case("@after_reset_trial");
    end else if (lost) begin
      // Start the lost job again, its first operands still in the input buffers
      apb_write(ADDR_KSTEPS, 32'(case_ksteps));
      apb_write(ADDR_BLOCKS, 32'(case_blocks));
      res_seen = 0;
      blocks_seen = 0;
      job_done = 1'b0;
      expect_results = 1'b1;
      ignore_results = 1'b0;
      start_job();
      finish_job({what, ", the lost job started again"});
    end else begin
      // Start at once with the registers at their reset values
      exact_ksteps = 1;
      exact_blocks = 1;
      load_case("@after_reset_trial");
      arm_case();
      start_job();
      finish_job({what, ", the next job"});
    end
    streams_on = 1'b0;
  endtask

  // Run the trials at the present core_clk period
  // The shortest reset comes right after the START at each phase of the
  // first core_clk edge, in both orders. Longer resets, and one a cycle
  // later, follow. The second access stays within the flush.
  task automatic reset_trials(input int phases);
    int lengths [3] = '{50, 60, 80};
    int gap_limit;
    real phase_ns;
    gap_limit = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS - 0.001);
    for (int trial = 0; trial < 2 * phases; trial++) begin
      phase_ns = core_period_ns * real'(2 * (trial / 2) + 1) / real'(2 * phases);
      reset_trial(trial, phase_ns, 40, 0, trial % 2 == 1, trial % 3 < gap_limit ? trial % 3 : gap_limit);
    end
    for (int trial = 0; trial < 6; trial++) begin
      phase_ns = core_period_ns * real'(2 * trial + 1) / 12.0;
      reset_trial(2 * phases + trial, phase_ns, lengths[trial % 3], trial % 2, trial % 2 == 0, 0);
    end
  endtask

  // Run trials with a second APB reset during the flush after the first
  // The second reset comes gap apb_clk cycles after the first ends, for
  // every gap from the first to the last in steps. A first reset longer than
  // the job lets the job end before the second, so that only the flush then
  // holds BUSY at 1.
  task automatic double_reset_trials(input int number, input int phases, input int first_ns, input int gap_first,
                                     input int gap_last, input int gap_step);
    int trial;
    real phase_ns;
    trial = number;
    for (int second_gap = gap_first; second_gap <= gap_last; second_gap += gap_step)
      for (int phase = 0; phase < phases; phase++)
        for (int order = 0; order < 2; order++) begin
          phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
          reset_trial(trial, phase_ns, first_ns, 0, order == 1, order, second_gap);
          trial++;
        end
  endtask

  // Test: second APB reset at every point of the flush after the first
  // With the engine idle, a first APB reset starts a flush and a second one
  // cuts it, delay apb_clk cycles after the first ends (at delay 0 there is
  // no second reset). STATUS is then read back to back, and START is written
  // gap idle cycles after the first read of 0. The flush has ended by then,
  // so BUSY must read 1 only for the request, and the START must be accepted
  // and run its job. The job keeps the registers' reset values, because the
  // reset clears them and any access before the first read would hide the
  // end of the flush. A third reset one cycle after the second cuts the
  // second reset's flush while it still waits for the acknowledge of the
  // first to fall.
  localparam int  FLUSH_CUT_PHASES   = 4;
  localparam int  FLUSH_CUT_GAPS     = 4;
  localparam int  FLUSH_CUT_RESET_NS = 40;
  localparam int  FLUSH_CUT_READS    = 200;
  localparam int  FLUSH_CUT_PAST     = 2;
  localparam real FLUSH_CUT_TRIAL_NS = 4000.0;

  int      flush_cut_count = 0;
  int      flush_cut_refused = 0;
  realtime flush_cut_first = 0.0;
  realtime flush_cut_last = 0.0;

  function automatic string cycles_text(input int count, input string kind);
    if (count == 1)
      return $sformatf("1 %s cycle", kind);
    return $sformatf("%0d %s cycles", count, kind);
  endfunction

  task automatic flush_cut_trial(input int trial, input real phase_ns, input int delay, input int gap,
                                 input int third_delay = 0);
    string what;
    string outcome;
    string reset_text;
    int lead;
    int reads;
    int polls;
    logic [31:0] value;
    realtime planned;
    realtime reset_end;
    realtime bound_end;
    realtime zero_at;
    bit zero_seen;
    bit accepted;
    what = $sformatf("flush cut trial %0d (core_clk %0.1f ns)", trial, core_period_ns);

    // Give the watchdog the trial's time
    watchdog_cycles += longint'(FLUSH_CUT_TRIAL_NS / core_period_ns);

    // Load a job at the registers' reset values
    exact_mode = 32'h0;
    exact_ksteps = 1;
    exact_blocks = 1;
    load_case("@flush_cut");
    arm_case();
    streams_on = 1'b1;
    sinks_on = 1'b1;

    // Put a core_clk edge phase_ns after the apb_clk edge that the first reset follows
    lead = $rtoi(2.0 * core_period_ns / APB_PERIOD_NS) + 2;
    @(posedge apb_clk);
    planned = $realtime + APB_PERIOD_NS * real'(lead);
    core_edge_at = planned + phase_ns;
    #1;
    repeat (lead) @(posedge apb_clk);
    #1;

    // Cut the flush of the first reset with a second one, and that with a third
    apb_rst_n = 1'b0;
    #(FLUSH_CUT_RESET_NS);
    apb_rst_n = 1'b1;
    if (delay > 0) begin
      repeat (delay) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      #(FLUSH_CUT_RESET_NS);
      apb_rst_n = 1'b1;
    end
    if (third_delay > 0) begin
      repeat (third_delay) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      #(FLUSH_CUT_RESET_NS);
      apb_rst_n = 1'b1;
    end
    reset_end = $realtime;
    bound_end = reset_end + real'(TRIAL_FLUSH_CORE) * core_period_ns + real'(TRIAL_FLUSH_APB) * APB_PERIOD_NS;

    // Read STATUS back to back until BUSY reads 0
    zero_seen = 1'b0;
    zero_at = 0.0;
    for (reads = 1; reads <= FLUSH_CUT_READS && !zero_seen && !bench_done; reads++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
      if (apb_last_data === 32'd0) begin
        zero_seen = 1'b1;
        zero_at = apb_setup_end - reset_end;
      end else if (apb_last_data !== 32'd1) begin
        fail($sformatf("%s: STATUS reads %h in access %0d after the last reset", what, apb_last_data, reads));
        break;
      end else if (apb_setup_end > bound_end) begin
        fail($sformatf("%s: STATUS reads %h in access %0d after the last reset, %0.1f ns after the flush bound",
                       what, apb_last_data, reads, apb_setup_end - bound_end));
        break;
      end
    end

    // Write START gap idle cycles after the read of 0
    accepted = 1'b0;
    if (zero_seen) begin
      if (gap > 0) begin
        repeat (gap) @(posedge apb_clk);
        #1;
      end
      apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 2);
      accepted = !apb_last_error;
      if (!accepted)
        fail($sformatf("%s: START refused %s after STATUS read 0 in the access taken %0.1f ns after the last reset ended",
                       what, cycles_text(gap, "idle"), zero_at));
    end
    if (accepted)
      outcome = "START accepted";
    else if (zero_seen)
      outcome = "START refused";
    else
      outcome = "no START";
    if (delay == 0)
      reset_text = "one reset";
    else
      reset_text = $sformatf("second reset %s after the first", cycles_text(delay, "apb_clk"));
    if (third_delay > 0)
      reset_text = $sformatf("%s, third %s after the second", reset_text, cycles_text(third_delay, "apb_clk"));
    $display("tb: %s: core_clk edge %0.2f ns after the apb_clk edge, %s: BUSY read 0 %0.1f ns after the last reset, %s %s later",
             what, phase_ns, reset_text, zero_at, outcome, cycles_text(gap, "idle"));

    // Run the job, or start it again once BUSY reads 0
    flush_cut_count++;
    if (zero_seen && (flush_cut_first == 0.0 || zero_at < flush_cut_first))
      flush_cut_first = zero_at;
    if (zero_at > flush_cut_last)
      flush_cut_last = zero_at;
    if (accepted) begin
      $display("tb: job %s started at %0.3f ns", case_name, $realtime);
      finish_job(what);
    end else if (zero_seen) begin
      flush_cut_refused++;
      polls = 0;
      value = 32'd1;
      while (value !== 32'd0 && polls < FLUSH_CUT_READS) begin
        apb_read(ADDR_STATUS, value);
        polls++;
      end
      start_job();
      finish_job({what, ", the refused job started again"});
    end else begin
      flush_cut_refused++;
      clear_failed_trial(what);
      run_case("@after_flush_cut");
    end
    streams_on = 1'b0;
  endtask

  // Run flush cut trials at the present core_clk period
  // Trials with one reset first measure its flush at each phase of core_clk.
  // The second reset then comes from one apb_clk cycle after the first to
  // FLUSH_CUT_PAST cycles after the longest of those flushes has ended. At
  // each delay the core_clk edge takes FLUSH_CUT_PHASES phases against the
  // first reset when core_clk is the slower clock, so that the second reset
  // meets every step of the handshake on both sides, and the START follows
  // the read of 0 after each of FLUSH_CUT_GAPS idle gaps. The trials with a
  // third reset take one gap each, in turn.
  task automatic flush_cut_trials();
    int phases;
    int delays;
    int trial;
    real phase_ns;
    phases = core_period_ns > APB_PERIOD_NS ? FLUSH_CUT_PHASES : 1;
    flush_cut_count = 0;
    flush_cut_refused = 0;
    flush_cut_first = 0.0;
    flush_cut_last = 0.0;
    trial = 0;

    // Measure the flush of one reset
    for (int phase = 0; phase < phases; phase++) begin
      phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
      flush_cut_trial(trial, phase_ns, 0, 0);
      trial++;
    end
    delays = $rtoi(flush_cut_last / APB_PERIOD_NS + 0.999) + FLUSH_CUT_PAST;
    $display("tb: one APB reset: BUSY read 0 at most %0.1f ns after it; second reset 1 to %0d apb_clk cycles after the first, %0d core_clk phases, START 0 to %0d idle cycles after the read of 0",
             flush_cut_last, delays, phases, FLUSH_CUT_GAPS - 1);

    // Cut the first reset's flush at every step
    for (int delay = 1; delay <= delays; delay++)
      for (int phase = 0; phase < phases; phase++)
        for (int gap = 0; gap < FLUSH_CUT_GAPS; gap++) begin
          phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
          flush_cut_trial(trial, phase_ns, delay, gap);
          trial++;
        end

    // Cut the second reset's flush before it raises the flush line
    for (int delay = 1; delay <= delays; delay++)
      for (int phase = 0; phase < phases; phase++) begin
        phase_ns = core_period_ns * real'(2 * phase + 1) / real'(2 * phases);
        flush_cut_trial(trial, phase_ns, delay, trial % FLUSH_CUT_GAPS, 1);
        trial++;
      end
    $display("tb: %0d flush cut trials at core_clk %0.3f ns, BUSY read 0 first %0.1f to %0.1f ns after the last reset, %0d STARTs refused or not written",
             flush_cut_count, core_period_ns, flush_cut_first, flush_cut_last, flush_cut_refused);
  endtask

  // Test: START accepted as the core reset begins, request high at the release
  // The core reset falls 1 ns after an apb_clk edge and a START begins in the
  // same cycle, so it is accepted just before CORE_RESET shows. Its request
  // rises 19 ns into the reset and reaches the core some 20 ns before the
  // internal reset ends. The release after the minimum 40 ns ends the
  // internal reset while the request is still high, some 6 ns before it can
  // fall at the core, because the acknowledge needs three apb_clk edges to
  // cross back. The core must lose the job and take no k-step from the
  // operands that then fill the input buffers. A second START runs the job.
  // BUSY can still read 1 after CORE_RESET clears, because the acknowledge
  // falls only once the request's fall has crossed to the core. The bound
  // allows three edges for each synchronizer of the handshake and one for
  // each register on the way.
  localparam int CORE_RESET_START_NS  = 40;
  localparam int START_IN_RESET_READS = 24;
  localparam int HANDSHAKE_CORE_EDGES = 8;
  localparam int HANDSHAKE_APB_EDGES  = 7;
  localparam int A_BUFFER_ENTRIES     = 3;
  localparam int B_BUFFER_ENTRIES     = 2;

  task automatic start_into_core_reset();
    string what;
    realtime reset_at;
    realtime release_at;
    realtime handshake_end;
    int reads;
    int handshake_reads;
    int errors_before;
    bit cleared;
    what = "START into a core reset";
    errors_before = errors;
    $display("tb: %s", what);

    // Load a job whose operands come only after the reset
    exact_mode = 32'h0;
    exact_ksteps = 2;
    exact_blocks = 1;
    load_case("@start_into_core_reset");
    program_case();
    arm_case();
    expect_results = 1'b0;
    sinks_on = 1'b1;

    // Assert the core reset and write START in the same apb_clk cycle
    @(posedge apb_clk);
    #1;
    core_rst_n = 1'b0;
    reset_at = $realtime;
    $display("tb: core reset asserted at %0.3f ns", $realtime);
    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1);
    if (apb_access_end - reset_at > 2.0 * APB_PERIOD_NS)
      fail($sformatf("%s: the START ended %0.3f ns after the core reset fell", what, apb_access_end - reset_at));
    $display("tb: %s: START accepted, its access ended %0.3f ns after the core reset fell",
             what, apb_access_end - reset_at);
    handshake_end = apb_access_end + real'(HANDSHAKE_CORE_EDGES) * core_period_ns
                  + real'(HANDSHAKE_APB_EDGES) * APB_PERIOD_NS;
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 0, 1'b1, 32'h2, {what, ": STATUS in the access after the START"});

    // Release the reset after its minimum low time and offer the operands
    if ($realtime < reset_at + real'(CORE_RESET_START_NS))
      #(reset_at + real'(CORE_RESET_START_NS) - $realtime);
    release_core_reset();
    release_at = $realtime;
    streams_on = 1'b1;

    // Read STATUS back to back until well after any job would have ended
    cleared = 1'b0;
    handshake_reads = 0;
    for (reads = 0; reads < START_IN_RESET_READS && !bench_done; reads++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
      if (apb_last_data[1] === 1'b0 && !cleared) begin
        cleared = 1'b1;
        $display("tb: %s: CORE_RESET read 0 in the access ended %0.3f ns after the release",
                 what, apb_access_end - release_at);
      end
      if (cleared && apb_last_data === 32'h1 && apb_setup_end <= handshake_end)
        handshake_reads++;
      else if (apb_last_data !== (cleared ? 32'h0 : 32'h2))
        fail($sformatf("%s: STATUS reads %h in the access ended %0.3f ns after the release",
                       what, apb_last_data, apb_access_end - release_at));
    end
    if (!cleared)
      fail($sformatf("%s: CORE_RESET still reads 1 %0d accesses after the release", what, reads));
    $display("tb: %s: BUSY read 1 in %0d accesses after CORE_RESET cleared, before the handshake bound, and 0 after",
             what, handshake_reads);

    // Check that only the input buffers took operands
    if (a_taken != A_BUFFER_ENTRIES || b_taken != B_BUFFER_ENTRIES)
      fail($sformatf("%s: %0d A and %0d B beats taken with no job running, expected %0d and %0d",
                     what, a_taken, b_taken, A_BUFFER_ENTRIES, B_BUFFER_ENTRIES));

    // Start the job again, its first operands in the input buffers
    if (errors != errors_before) begin
      clear_failed_trial(what);
      exact_ksteps = 1;
      run_case("@after_start_into_core_reset");
    end else begin
      expect_results = 1'b1;
      start_job();
      finish_job({what, ", the job started again"});
    end
    streams_on = 1'b0;
  endtask

  // Block count through a core reset
  // A block whose last beat transfers at one of the edges up to the one at
  // which the internal reset takes effect has left the engine, so
  // BLOCKS_DONE must count it. A first synchronizer stage that settles late
  // is the same as a later fall of the pin, so the three edges cover it.
  localparam int COUNT_RESET_EDGES_MAX = 3;
  localparam int COUNT_FILL_EDGES      = 200;
  localparam int COUNT_STATUS_POLLS    = 40;
  localparam int LOST_START_DELAY_MAX  = 4;

  // Poll STATUS until it reads 0
  task automatic wait_status_idle(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'h1;
    while (value !== 32'd0 && polls < COUNT_STATUS_POLLS) begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end
    if (value !== 32'd0)
      fail($sformatf("%s: STATUS reads %h after %0d reads", what, value, polls));
  endtask

  // Poll STATUS until 0, wait four apb_clk cycles, then check BLOCKS_DONE
  task automatic expect_count_after_reset(input string what, input int expected);
    logic [31:0] value;
    wait_status_idle(what);
    repeat (4) @(posedge apb_clk);
    apb_read(ADDR_BLOCKS_DONE, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: BLOCKS_DONE reads %0d (%h), expected %0d", what, value, value, expected));
    else
      $display("tb: %s: BLOCKS_DONE reads %0d", what, value);
  endtask

  // Hold the core reset for its minimum time, then release it
  task automatic end_core_reset(input realtime reset_at);
    if ($realtime < reset_at + 40.0)
      #(reset_at + 40.0 - $realtime);
    while (core_low_edges < CORE_RESET_MIN_EDGES)
      @(posedge core_clk);
    release_core_reset();
  endtask

  // Let the last beat of a one-block job transfer at a given edge after the core reset falls
  task automatic block_end_trial(input real period_ns, input bit update, input int edge_after);
    string what;
    int units;
    int units_before;
    longint fall_edge;
    realtime reset_at;
    what = $sformatf("%s block, last beat at edge %0d of the core reset, core_clk %0.3f ns",
                     update ? "update" : "forward", edge_after, period_ns);
    $display("tb: %s", what);
    set_core_period(period_ns);
    clear_traffic();

    // Start the job with its sinks held
    exact_mode = update ? 32'h9 : 32'h0;
    exact_ksteps = 1;
    exact_blocks = 1;
    load_case(update ? "@block_end_update" : "@block_end_forward");
    program_case();
    arm_case();
    sinks_on = 1'b0;
    streams_on = 1'b1;
    start_job();

    // Fill the results buffer, then open the sink
    while (!(update ? wmw_valid : res_valid) && !bench_done)
      @(posedge core_clk);
    wait_core_cycles(COUNT_FILL_EDGES);
    units = update ? wmw_count : res_count;
    units_before = units - edge_after;
    sinks_on = 1'b1;

    // Drop the pin between the edges that leave edge_after beats
    forever begin
      @(posedge core_clk);
      #0.001;
      if ((update ? wmw_seen : res_seen) >= units_before || bench_done)
        break;
    end
    fall_edge = core_cycle;
    #(real'(draw(rng_main) % 1000) * 0.0008 * period_ns);
    core_rst_n = 1'b0;
    reset_at = $realtime;
    $display("tb: core reset asserted at %0.3f ns, %0d of %0d beats gone", $realtime,
             update ? wmw_seen : res_seen, units);
    end_core_reset(reset_at);
    streams_on = 1'b0;
    sinks_on = 1'b0;

    // Check that the trial placed the last beat where it meant to
    if ((update ? wmw_seen : res_seen) != units)
      fail($sformatf("%s: %0d of %0d beats transferred", what, update ? wmw_seen : res_seen, units));
    else if (job_done_cycle - fall_edge != longint'(edge_after))
      fail($sformatf("%s: the last beat transferred at edge %0d after the fall", what, job_done_cycle - fall_edge));
    if (a_taken != a_count || b_taken != b_count || wmr_taken != wmr_count)
      fail($sformatf("%s: operand beats taken A %0d/%0d, B %0d/%0d, wmr %0d/%0d",
                     what, a_taken, a_count, b_taken, b_count, wmr_taken, wmr_count));
    expect_results = 1'b0;
    expect_count_after_reset(what, 1);
  endtask

  // Write a START whose request reaches the core in reset, and see that BLOCKS_DONE reads 0
  task automatic lost_start_trial(input real period_ns, input int delay_ns, input string history);
    string what;
    realtime reset_at;
    what = $sformatf("START lost in a core reset %0d ns after the write began, core_clk %0.3f ns, %s",
                     delay_ns, period_ns, history);
    $display("tb: %s", what);
    set_core_period(period_ns);
    wait_status_idle(what);
    apb_write(ADDR_KSTEPS, 32'd1);
    apb_write(ADDR_BLOCKS, 32'd1);

    // Begin the write just past an apb_clk edge and drop the pin during it
    @(posedge apb_clk);
    #1;
    reset_at = $realtime + real'(delay_ns);
    fork
      begin
        #(real'(delay_ns));
        core_rst_n = 1'b0;
        $display("tb: core reset asserted at %0.3f ns", $realtime);
      end
    join_none
    apb_transfer(1'b1, ADDR_CTRL, 32'd1, 1'b1, 0);
    end_core_reset(reset_at);
    expect_count_after_reset(what, 0);
  endtask

  // Power up with core_rst_n released first, as the power-up rule asks
  task automatic power_up_core_first();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #60;
    while (core_low_edges < CORE_RESET_MIN_EDGES)
      @(posedge core_clk);
    release_core_reset();
    wait_core_cycles(4);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    $display("tb: APB reset released at %0.3f ns, after the core reset", $realtime);
    wait_core_cycles(20);
    repeat (4) @(posedge apb_clk);
  endtask

  // Lose a START in a core reset as the first job after power-up
  // A run with +power_up_start powers up this way before its test, at
  // +power_up_period_ns if given, and then returns to the run's period.
  task automatic power_up_start();
    real run_period;
    run_period = core_period_ns;
    void'($value$plusargs("power_up_period_ns=%f", core_period_ns));
    power_up_core_first();
    read_lanes();
    lost_start_trial(core_period_ns, draw(rng_main) % (LOST_START_DELAY_MAX + 1), "first START after power-up");
    set_core_period(run_period);
  endtask

  // Check BLOCKS_DONE through core resets at block ends and lost STARTs
  task automatic reset_count_trials();
    real periods_end [3] = '{0.833, 2.5, 20.0};
    real periods_lost [3] = '{0.833, 1.25, 2.5};
    real run_period;
    run_period = core_period_ns;
    $display("tb: block count through core resets");
    foreach (periods_end[i])
      for (int update = 0; update < 2; update++)
        for (int edge_after = 1; edge_after <= COUNT_RESET_EDGES_MAX; edge_after++)
          block_end_trial(periods_end[i], update[0], edge_after);
    foreach (periods_lost[i])
      for (int delay = 0; delay <= LOST_START_DELAY_MAX; delay++) begin
        set_core_period(periods_lost[i]);
        exact_mode = 32'h0;
        exact_ksteps = 1;
        exact_blocks = 3;
        run_case("@three_blocks");
        lost_start_trial(periods_lost[i], delay, "after a job of 3 blocks");
      end
    set_core_period(run_period);
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_a = seed_state(1);
    rng_b = seed_state(2);
    rng_w = seed_state(3);
    rng_r = seed_state(4);
    rng_m = seed_state(5);
    rng_s = seed_state(6);
    rng_e = seed_state(7);
    rng_main = seed_state(8);
    #0;
    $display("tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);

    if ($test$plusargs("power_up_start")) begin
      power_up_start();
    end else begin
      initial_reset();
      read_lanes();
    end

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "gaps":         test_gaps();
      "formats":      test_formats();
      "wg":           test_wg();
      "backpressure": test_backpressure();
      "short":        test_short();
      "long":         test_long();
      "resets":       test_resets();
      "apb":          test_apb();
      "crossing":     test_crossing();
      "slow_core":    test_slow_core();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(20);
    if (res_valid || wmw_valid)
      fail("results left over at the end");
    finish_bench();
  end

endmodule
