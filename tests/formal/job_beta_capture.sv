// Job beta capture check

module job_beta_capture_check #(
  parameter integer CORE_EDGES_MIN = 3,
  parameter integer CORE_EDGES_MAX = 0,
  parameter integer CORE_RESET_CORE_EDGES = 16,
  parameter integer CORE_RESET_APB_EDGES = 4,
  parameter integer APB_RESET_APB_EDGES = 4
) (
  input wire        core_clk,
  input wire        apb_clk,
  input wire        core_rst_n,
  input wire        apb_rst_n,
  input wire        apb_psel,
  input wire        apb_penable,
  input wire        apb_pwrite,
  input wire [11:0] apb_paddr,
  input wire [31:0] apb_pwdata,
  input wire        block_done,
  input wire        job_done
);

  // Find the clock edges
  // Both clocks are free inputs of the formal step. An edge at a step samples
  // what the inputs held in the step before it, so a reset pin counts as low
  // at an edge when it was low in the step before.
  reg core_clk_past = 1'b0;
  reg apb_clk_past = 1'b0;
  reg core_rst_past = 1'b0;
  reg apb_rst_past = 1'b0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    apb_clk_past <= apb_clk;
    core_rst_past <= core_rst_n;
    apb_rst_past <= apb_rst_n;
  end

  wire core_edge = core_clk && !core_clk_past;
  wire apb_edge = apb_clk && !apb_clk_past;

  // Bound the clock ratio
  // Every apb_clk period, from one rising edge up to the next, holds at least
  // CORE_EDGES_MIN rising edges of core_clk, and at most CORE_EDGES_MAX unless
  // that is 0. Nothing else ties the edges together, so the phase and the
  // spacing of the edges are free within these counts.
  reg [3:0] core_edges_seen = 4'd0;
  reg       apb_started = 1'b0;

  always @($global_clock) begin
    if (apb_edge) begin
      core_edges_seen <= {3'd0, core_edge};
      apb_started <= 1'b1;
    end else if (core_edge && core_edges_seen != 4'd15) begin
      core_edges_seen <= core_edges_seen + 4'd1;
    end
  end

  always @* begin
    if (apb_edge && apb_started) begin
      assume (core_edges_seen >= CORE_EDGES_MIN);
    end
    if (CORE_EDGES_MAX != 0) begin
      assume (core_edges_seen <= CORE_EDGES_MAX);
    end
  end

  // Hold each reset pin low for its minimum time
  reg [4:0] core_low_core_edges = 5'd0;
  reg [2:0] core_low_apb_edges = 3'd0;
  reg [2:0] apb_low_apb_edges = 3'd0;
  wire [4:0] core_low_core_count = core_low_core_edges + {4'd0, core_edge && !core_rst_past && core_low_core_edges != 5'd31};
  wire [2:0] core_low_apb_count = core_low_apb_edges + {2'd0, apb_edge && !core_rst_past && core_low_apb_edges != 3'd7};
  wire [2:0] apb_low_apb_count = apb_low_apb_edges + {2'd0, apb_edge && !apb_rst_past && apb_low_apb_edges != 3'd7};

  always @($global_clock) begin
    core_low_core_edges <= core_rst_n ? 5'd0 : core_low_core_count;
    core_low_apb_edges <= core_rst_n ? 3'd0 : core_low_apb_count;
    apb_low_apb_edges <= apb_rst_n ? 3'd0 : apb_low_apb_count;
  end

  always @* begin
    if (core_rst_n && !core_rst_past) begin
      assume (core_low_core_count >= CORE_RESET_CORE_EDGES);
      assume (core_low_apb_count >= CORE_RESET_APB_EDGES);
    end
    if (apb_rst_n && !apb_rst_past) begin
      assume (apb_low_apb_count >= APB_RESET_APB_EDGES);
    end
  end

  // Start with the clocks low and both pins in reset
  initial begin
    assume (!core_clk);
    assume (!apb_clk);
    assume (!core_rst_n);
    assume (!apb_rst_n);
  end

  // Synchronize the resets as the top does
  wire core_reset_n;
  wire apb_reset_n;

  mte_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  mte_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_n       (apb_reset_n)
  );

  // Share one APB side between both core sides
  // The APB side sees only the core's acknowledges, busy level, reset flag and
  // count, which are asserted equal below, so a second copy of it would
  // follow the first in every cycle.
  wire        original_ack;
  wire        original_start;
  wire [3:0]  original_mode;
  wire [15:0] original_ksteps;
  wire [15:0] original_blocks;
  wire [31:0] original_beta;
  wire [31:0] original_eta;
  wire        original_busy;
  wire        original_in_reset;
  wire [15:0] original_blocks_done_gray;
  wire        mutant_ack;
  wire        mutant_start;
  wire [3:0]  mutant_mode;
  wire [15:0] mutant_ksteps;
  wire [15:0] mutant_blocks;
  wire [31:0] mutant_beta;
  wire [31:0] mutant_eta;
  wire        mutant_busy;
  wire        mutant_in_reset;
  wire [15:0] mutant_blocks_done_gray;

  wire        cfg_req;
  wire        cfg_flush;
  wire        original_flush_ack;
  wire        mutant_flush_ack;
  wire [3:0]  cfg_mode;
  wire [15:0] cfg_ksteps;
  wire [15:0] cfg_blocks;
  wire [31:0] cfg_beta;
  wire [31:0] cfg_eta;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

`ifdef BUSY_IGNORED
  mte_apb_regs_busy_ignored u_apb_regs (
`else
  mte_apb_regs u_apb_regs (
`endif
    .clk                   (apb_clk),
    .rst_n                 (apb_reset_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .cfg_req               (cfg_req),
    .cfg_flush             (cfg_flush),
    .cfg_mode              (cfg_mode),
    .cfg_ksteps            (cfg_ksteps),
    .cfg_blocks            (cfg_blocks),
    .cfg_beta              (cfg_beta),
    .cfg_eta               (cfg_eta),
    .core_ack              (original_ack),
    .core_flush_ack        (original_flush_ack),
    .core_busy             (original_busy),
    .core_in_reset         (original_in_reset),
    .core_blocks_done_gray (original_blocks_done_gray)
  );

  // Run the original and the mutant core side
  mte_job_sync u_original (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_req          (cfg_req),
    .cfg_flush        (cfg_flush),
    .cfg_mode         (cfg_mode),
    .cfg_ksteps       (cfg_ksteps),
    .cfg_blocks       (cfg_blocks),
    .cfg_beta         (cfg_beta),
    .cfg_eta          (cfg_eta),
    .core_ack         (original_ack),
    .core_flush_ack   (original_flush_ack),
    .job_start        (original_start),
    .job_mode         (original_mode),
    .job_ksteps       (original_ksteps),
    .job_blocks       (original_blocks),
    .job_beta         (original_beta),
    .job_eta          (original_eta),
    .block_done       (block_done),
    .job_done         (job_done),
    .core_busy        (original_busy),
    .core_in_reset    (original_in_reset),
    .blocks_done_gray (original_blocks_done_gray)
  );

  mte_job_sync_mutant u_mutant (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_req          (cfg_req),
    .cfg_flush        (cfg_flush),
    .cfg_mode         (cfg_mode),
    .cfg_ksteps       (cfg_ksteps),
    .cfg_blocks       (cfg_blocks),
    .cfg_beta         (cfg_beta),
    .cfg_eta          (cfg_eta),
    .core_ack         (mutant_ack),
    .core_flush_ack   (mutant_flush_ack),
    .job_start        (mutant_start),
    .job_mode         (mutant_mode),
    .job_ksteps       (mutant_ksteps),
    .job_blocks       (mutant_blocks),
    .job_beta         (mutant_beta),
    .job_eta          (mutant_eta),
    .block_done       (block_done),
    .job_done         (job_done),
    .core_busy        (mutant_busy),
    .core_in_reset    (mutant_in_reset),
    .blocks_done_gray (mutant_blocks_done_gray)
  );

  // Check the two core sides
  always @* begin
    assert (original_ack == mutant_ack);
    assert (original_flush_ack == mutant_flush_ack);
    assert (original_start == mutant_start);
    assert (original_mode == mutant_mode);
    assert (original_ksteps == mutant_ksteps);
    assert (original_blocks == mutant_blocks);
    assert (original_eta == mutant_eta);
    assert (original_busy == mutant_busy);
    assert (original_in_reset == mutant_in_reset);
    assert (original_blocks_done_gray == mutant_blocks_done_gray);
`ifdef ASSERT_BETA_EQUAL
    assert (original_beta == mutant_beta);
`else
    assert (original_beta == mutant_beta || (!original_busy && !mutant_busy));
`endif
  end

`ifdef COVER
  // Reach a new job after the copies differed, and a job through an APB reset
  reg beta_differed = 1'b0;
  reg busy_in_apb_reset = 1'b0;

  always @($global_clock) begin
    if (original_beta != mutant_beta) begin
      beta_differed <= 1'b1;
    end
    if (original_busy && !apb_reset_n) begin
      busy_in_apb_reset <= 1'b1;
    end
  end

  always @* begin
    cover (original_beta != mutant_beta && cfg_req);
    cover (beta_differed && original_start);
    cover (beta_differed && original_busy && original_beta != 32'd0);
    cover (busy_in_apb_reset && apb_reset_n && original_busy);
  end
`endif

endmodule
