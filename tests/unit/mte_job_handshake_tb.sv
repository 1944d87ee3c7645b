// APB registers and job handshake testbench

module mte_job_handshake_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MODE = 12'h008;
  localparam logic [11:0] KSTEPS = 12'h00C;
  localparam logic [11:0] BLOCKS = 12'h010;
  localparam logic [11:0] BETA = 12'h014;
  localparam logic [11:0] ETA = 12'h018;
  localparam logic [11:0] BLOCKS_DONE = 12'h01C;
  localparam logic [11:0] ID = 12'h020;

  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n_pin = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic apb_rst_n;
  logic core_rst_n;

  always #5 apb_clk = ~apb_clk;
  always #0.4165 core_clk = ~core_clk;

  mte_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n_async(apb_rst_n_pin),
    .rst_n(apb_rst_n)
  );

  mte_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n_pin),
    .rst_n(core_rst_n)
  );

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cfg_req;
  logic        cfg_flush;
  logic [3:0]  cfg_mode;
  logic [15:0] cfg_ksteps;
  logic [15:0] cfg_blocks;
  logic [31:0] cfg_beta;
  logic [31:0] cfg_eta;
  logic        core_ack;
  logic        core_flush_ack;
  logic        core_busy;
  logic        core_in_reset;
  logic [15:0] blocks_done_gray;
  logic        job_start;
  logic [3:0]  job_mode;
  logic [15:0] job_ksteps;
  logic [15:0] job_blocks;
  logic [31:0] job_beta;
  logic [31:0] job_eta;
  logic        block_done = 1'b0;
  logic        job_done = 1'b0;

  mte_apb_regs u_apb_regs (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_flush(cfg_flush),
    .cfg_mode(cfg_mode),
    .cfg_ksteps(cfg_ksteps),
    .cfg_blocks(cfg_blocks),
    .cfg_beta(cfg_beta),
    .cfg_eta(cfg_eta),
    .core_ack(core_ack),
    .core_flush_ack(core_flush_ack),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .core_blocks_done_gray(blocks_done_gray)
  );

  mte_job_sync u_job_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_flush(cfg_flush),
    .cfg_mode(cfg_mode),
    .cfg_ksteps(cfg_ksteps),
    .cfg_blocks(cfg_blocks),
    .cfg_beta(cfg_beta),
    .cfg_eta(cfg_eta),
    .core_ack(core_ack),
    .core_flush_ack(core_flush_ack),
    .job_start(job_start),
    .job_mode(job_mode),
    .job_ksteps(job_ksteps),
    .job_blocks(job_blocks),
    .job_beta(job_beta),
    .job_eta(job_eta),
    .block_done(block_done),
    .job_done(job_done),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .blocks_done_gray(blocks_done_gray)
  );

  int errors = 0;
  int jobs_started = 0;
  int blocks_finished = 0;
  logic [31:0] read_data;
  logic        read_error;

  // Check a condition and count a failure
  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // Run one APB transfer
  // Inputs change on the falling edge and outputs are sampled just before
  // the rising edge, which keeps the bench free of races in every simulator.
  // Calls in a row give back-to-back transfers.
  task automatic apb_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = is_write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #4;
    while (!apb_pready) begin
      @(negedge apb_clk);
      #4;
    end
    result = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== error_expected) begin
      $error("write %03x = %08x: pslverr %b, expected %b", address, data, error, error_expected);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      $error("read %03x: pslverr", address);
      errors++;
    end
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      $error("read %03x = %08x, expected %08x", address, data, expected);
      errors++;
    end
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int waited = 0;
    do begin
      apb_read(STATUS, status);
      waited++;
    end while (status[0] && waited < limit);
    expect_true(!status[0], "job did not end");
  endtask

  // Model the core's job: one block every few cycles
  int block_gap = 12;
  int blocks_left = 0;
  int gap_left = 0;

  always @(posedge core_clk) begin
    block_done <= 1'b0;
    job_done <= 1'b0;
    if (!core_rst_n) begin
      blocks_left = 0;
    end else if (job_start) begin
      jobs_started++;
      blocks_left = job_blocks;
      gap_left = block_gap;
    end else if (blocks_left > 0) begin
      gap_left--;
      if (gap_left == 0) begin
        block_done <= 1'b1;
        blocks_finished++;
        blocks_left--;
        gap_left = block_gap;
        if (blocks_left == 0) begin
          job_done <= 1'b1;
        end
      end
    end
  end

  // Check that the hold register is stable while the core may sample it
  logic [99:0] held_config;
  logic        holding = 1'b0;

  always @(posedge core_clk) begin
    if (holding && (cfg_req || core_ack)
        && {cfg_mode, cfg_ksteps, cfg_blocks, cfg_beta, cfg_eta} !== held_config) begin
      $error("configuration changed during the handshake");
      errors++;
    end
    holding <= cfg_req || core_ack;
    held_config <= {cfg_mode, cfg_ksteps, cfg_blocks, cfg_beta, cfg_eta};
  end

  // Check the count that APB reads during a job
  task automatic watch_blocks_done(input int blocks);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] last = 0;
    do begin
      apb_read(BLOCKS_DONE, count);
      expect_true(count <= blocks && count >= last, $sformatf("BLOCKS_DONE read %0d after %0d", count, last));
      last = count;
      apb_read(STATUS, status);
    end while (status[0]);
    apb_read_expect(BLOCKS_DONE, blocks);
  endtask

  task automatic configure(input logic [3:0] mode, input int ksteps, input int blocks,
                           input logic [31:0] beta, input logic [31:0] eta);
    apb_write(MODE, mode, 1'b0);
    apb_write(KSTEPS, ksteps, 1'b0);
    apb_write(BLOCKS, blocks, 1'b0);
    apb_write(BETA, beta, 1'b0);
    apb_write(ETA, eta, 1'b0);
  endtask

  task automatic check_job(input logic [3:0] mode, input int ksteps, input int blocks,
                           input logic [31:0] beta, input logic [31:0] eta);
    expect_true(job_mode === mode && job_ksteps === 16'(ksteps) && job_blocks === 16'(blocks)
                && job_beta === beta && job_eta === eta, "core took a wrong configuration");
  endtask

  initial begin
    logic [31:0] data;
    int started;

    // Release both resets, then access APB in its first cycle out of reset
    $display("reset release");
    repeat (6) @(posedge apb_clk);
    core_rst_n_pin <= 1'b1;
    apb_rst_n_pin <= 1'b1;
    @(posedge apb_clk);
    while (!apb_rst_n) begin
      expect_true(apb_pready === 1'b0, "pready high in reset");
      @(posedge apb_clk);
    end
    apb_read_expect(ID, 32'h4D54_0000 + 32'(mte_pkg::LANES));
    apb_read_expect(KSTEPS, 32'd1);
    apb_read_expect(BLOCKS, 32'd1);
    apb_read_expect(MODE, 32'd0);
    apb_read_expect(BETA, 32'd0);
    apb_read_expect(ETA, 32'd0);
    apb_read_expect(CTRL, 32'd0);
    apb_read_expect(BLOCKS_DONE, 32'd0);
    repeat (3) @(posedge apb_clk);
    apb_read_expect(STATUS, 32'd0);

    // Error responses
    $display("error responses");
    apb_write(12'h024, 32'd1, 1'b1);
    apb_write(12'h00A, 32'd1, 1'b1);
    apb_write(12'hFFC, 32'd1, 1'b1);
    apb_transfer(1'b0, 12'h030, 32'd0, data, read_error);
    expect_true(read_error === 1'b1 && data === 32'd0, "unmapped read not refused");
    apb_write(STATUS, 32'd3, 1'b1);
    apb_write(BLOCKS_DONE, 32'd7, 1'b1);
    apb_write(ID, 32'd0, 1'b1);
    apb_read_expect(ID, 32'h4D54_0000 + 32'(mte_pkg::LANES));
    apb_write(KSTEPS, 32'd0, 1'b0);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_write(KSTEPS, 32'd4, 1'b0);
    apb_write(BLOCKS, 32'd0, 1'b0);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_write(CTRL, 32'd0, 1'b0);
    repeat (10) @(posedge apb_clk);
    apb_read_expect(STATUS, 32'd0);
    expect_true(jobs_started == 0, "a refused start reached the core");

    // A job, with a start refused while it runs
    $display("job of 5 blocks");
    configure(4'b1001, 3, 5, 32'h3F66_6666, 32'h3C4C_CCCD);
    started = jobs_started;
    apb_write(CTRL, 32'd1, 1'b0);
    apb_read_expect(STATUS, 32'd1);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_write(MODE, 32'd2, 1'b0);
    apb_write(BLOCKS, 32'd9, 1'b0);
    watch_blocks_done(5);
    expect_true(jobs_started == started + 1, "job did not start once");
    check_job(4'b1001, 3, 5, 32'h3F66_6666, 32'h3C4C_CCCD);

    // The next job takes the registers written during the last one
    $display("job of 9 blocks");
    started = jobs_started;
    apb_write(CTRL, 32'd1, 1'b0);
    apb_read_expect(BLOCKS_DONE, 32'd0);
    watch_blocks_done(9);
    expect_true(jobs_started == started + 1, "job did not start once");
    check_job(4'b0010, 3, 9, 32'h3F66_6666, 32'h3C4C_CCCD);

    // Core reset alone in mid-job
    $display("core reset in mid-job");
    block_gap = 40;
    configure(4'b0000, 1, 20, 32'd5, 32'd6);
    apb_write(CTRL, 32'd1, 1'b0);
    repeat (30) @(posedge apb_clk);
    core_rst_n_pin <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_read_expect(STATUS, 32'd2);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_read(BLOCKS_DONE, data);
    expect_true(data > 0 && data < 20, $sformatf("BLOCKS_DONE %0d in core reset", data));
    repeat (4) @(posedge apb_clk);
    apb_read_expect(BLOCKS_DONE, data);
    apb_read_expect(BLOCKS, 32'd20);
    apb_read_expect(BETA, 32'd5);
    core_rst_n_pin <= 1'b1;
    while (core_in_reset) begin
      @(posedge core_clk);
    end
    apb_read_expect(BLOCKS_DONE, data);
    apb_read_expect(STATUS, 32'd0);

    // First start after the core reset
    $display("job after the core reset");
    block_gap = 12;
    configure(4'b0001, 2, 3, 32'd7, 32'd8);
    apb_write(CTRL, 32'd1, 1'b0);
    watch_blocks_done(3);
    check_job(4'b0001, 2, 3, 32'd7, 32'd8);

    // Core reset while a start is pending
    $display("core reset with a request pending");
    // Hit the window in which the core is in reset but APB does not know yet
    started = jobs_started;
    fork
      apb_write(CTRL, 32'd1, 1'b0);
      begin
        @(posedge apb_clk);
        #2;
        core_rst_n_pin = 1'b0;
      end
    join
    expect_true(cfg_req === 1'b1, "request not raised");
    repeat (4) @(posedge apb_clk);
    expect_true(cfg_req === 1'b0, "request kept during the core reset");
    repeat (2) @(posedge apb_clk);
    core_rst_n_pin <= 1'b1;
    repeat (6) @(posedge apb_clk);
    expect_true(jobs_started == started, "a request pending in core reset started a job");
    apb_read_expect(STATUS, 32'd0);
    expect_true(cfg_req === 1'b0, "request still pending");

    // APB reset alone in mid-job
    $display("APB reset in mid-job");
    block_gap = 200;
    configure(4'b1001, 8, 6, 32'd9, 32'd10);
    started = jobs_started;
    apb_write(CTRL, 32'd1, 1'b0);
    repeat (8) @(posedge apb_clk);
    apb_rst_n_pin <= 1'b0;
    repeat (5) @(posedge apb_clk);
    apb_rst_n_pin <= 1'b1;
    @(posedge apb_clk);
    while (!apb_rst_n) begin
      @(posedge apb_clk);
    end
    apb_read_expect(BLOCKS, 32'd1);
    apb_read_expect(MODE, 32'd0);
    apb_read_expect(STATUS, 32'd1);
    apb_write(CTRL, 32'd1, 1'b1);
    watch_blocks_done(6);
    expect_true(jobs_started == started + 1, "job lost in the APB reset");
    check_job(4'b1001, 8, 6, 32'd9, 32'd10);
    expect_true(blocks_left == 0, "job did not complete");

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "mte_job_handshake_tb failed");
    end
    $display("PASS: %0d jobs, %0d blocks", jobs_started, blocks_finished);
    $finish;
  end

endmodule
