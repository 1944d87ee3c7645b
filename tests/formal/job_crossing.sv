// Job crossing check

module job_crossing_check #(
  parameter integer CORE_EDGES_MIN = 0,
  parameter integer CORE_EDGES_MAX = 0,
  parameter integer APB_EDGES_MIN = 0,
  parameter integer CORE_RESET_CORE_EDGES = 16,
  parameter integer CORE_RESET_APB_EDGES = 4,
  parameter integer APB_RESET_APB_EDGES = 4,
  parameter integer FLUSH_CORE_EDGES = 4,
  parameter integer FLUSH_APB_EDGES = 4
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
  // that is 0. Every core_clk period holds at least APB_EDGES_MIN rising edges
  // of apb_clk. An edge that falls on the same step as an edge of the other
  // clock counts in the period that it starts. With every bound at 0 the two
  // clocks are free.
  reg [3:0] core_edges_seen = 4'd0;
  reg [3:0] apb_edges_seen = 4'd0;
  reg       apb_started = 1'b0;
  reg       core_started = 1'b0;

  always @($global_clock) begin
    if (apb_edge) begin
      core_edges_seen <= {3'd0, core_edge};
      apb_started <= 1'b1;
    end else if (core_edge && core_edges_seen != 4'd15) begin
      core_edges_seen <= core_edges_seen + 4'd1;
    end
    if (core_edge) begin
      apb_edges_seen <= {3'd0, apb_edge};
      core_started <= 1'b1;
    end else if (apb_edge && apb_edges_seen != 4'd15) begin
      apb_edges_seen <= apb_edges_seen + 4'd1;
    end
  end

  always @* begin
    if (apb_edge && apb_started) begin
      assume (core_edges_seen >= CORE_EDGES_MIN);
    end
    if (CORE_EDGES_MAX != 0) begin
      assume (core_edges_seen <= CORE_EDGES_MAX);
    end
    if (core_edge && core_started) begin
      assume (apb_edges_seen >= APB_EDGES_MIN);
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

  // Run the register block and the core side
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        cfg_req;
  wire        cfg_flush;
  wire [3:0]  cfg_mode;
  wire [15:0] cfg_ksteps;
  wire [15:0] cfg_blocks;
  wire [31:0] cfg_beta;
  wire [31:0] cfg_eta;
  wire        core_ack;
  wire        job_start;
  wire        core_busy;
  wire        core_in_reset;
  wire        core_reset_n;
  wire        apb_reset_n;
  wire [1:0]  req_stage;
  wire        req_previous;
  wire        capture;
  wire        start_accept;
  wire        status_busy;
  wire        core_reset_sync;
  wire        ack_sync;
  wire        busy_sync;
  wire        flush_ack_sync;
  wire        settling;

  job_crossing_dut u_dut (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .block_done      (block_done),
    .job_done        (job_done),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_req         (cfg_req),
    .cfg_flush       (cfg_flush),
    .cfg_mode        (cfg_mode),
    .cfg_ksteps      (cfg_ksteps),
    .cfg_blocks      (cfg_blocks),
    .cfg_beta        (cfg_beta),
    .cfg_eta         (cfg_eta),
    .core_ack        (core_ack),
    .job_start       (job_start),
    .core_busy       (core_busy),
    .core_in_reset   (core_in_reset),
    .core_reset_n    (core_reset_n),
    .apb_reset_n     (apb_reset_n),
    .req_stage       (req_stage),
    .req_previous    (req_previous),
    .capture         (capture),
    .start_accept    (start_accept),
    .status_busy     (status_busy),
    .core_reset_sync (core_reset_sync),
    .ack_sync        (ack_sync),
    .busy_sync       (busy_sync),
    .flush_ack_sync  (flush_ack_sync),
    .settling        (settling)
  );

  // Track the request as the core side can still see it
  // The first stage takes the request as it stood at the last core_clk edge
  // when it settles late, so that level counts as well. A rise is pending
  // while any of these is high, or while the second stage is high and the
  // core has not yet compared it with its previous level.
  reg req_past = 1'b0;
  reg req_at_core_edge = 1'b0;

  always @($global_clock) begin
    req_past <= cfg_req;
    if (core_edge) begin
      req_at_core_edge <= req_past;
    end
  end

  wire pending = cfg_req | req_at_core_edge | req_stage[0] | (req_stage[1] & !req_previous);

  // Track the accepted START that the core has not yet taken
  // It is open from the edge that raises the request until the core takes
  // it, or until no rise of the request is pending any more.
  reg start_accept_past = 1'b0;
  reg capture_past = 1'b0;
  reg start_open = 1'b0;

  always @($global_clock) begin
    start_accept_past <= start_accept;
    capture_past <= capture;
  end

  always @($global_clock) begin
    if (apb_edge && start_accept_past) begin
      start_open <= 1'b1;
    end else if ((core_edge && capture_past) || !pending) begin
      start_open <= 1'b0;
    end
  end

  // Check the capture and the START decision
  always @* begin
    capture_when_idle: assert (!(capture && core_busy));
    capture_from_start: assert (!capture || start_open);
    start_when_idle: assert (!start_accept || (!core_busy && !pending && !core_ack));
  end

  // Check the hold register while the core can take it
  // The window runs from the request until the acknowledge has returned and
  // dropped again, at the APB side.
  wire [99:0] cfg_all = {cfg_mode, cfg_ksteps, cfg_blocks, cfg_beta, cfg_eta};
  reg  [99:0] cfg_past = 100'd0;
  reg         window_past = 1'b0;

  always @($global_clock) begin
    cfg_past <= cfg_all;
    window_past <= pending | core_ack | ack_sync;
  end

  always @* begin
    if (apb_edge && window_past) begin
      hold_stable: assert (cfg_all == cfg_past);
    end
  end

  // Check that BUSY shows a running job
  always @* begin
    if (core_busy && apb_reset_n && !core_reset_sync) begin
      busy_shown: assert (status_busy);
    end
  end

  // Check that the flush ends after an APB reset
  // The flush takes three steps, each a crossing and its return: the old
  // acknowledge seen low, the flush raised and seen high, the flush dropped and
  // seen low. A round counts FLUSH_CORE_EDGES core_clk edges and then
  // FLUSH_APB_EDGES apb_clk edges, which covers one step at any ratio, so the
  // flush must have ended after three rounds.
  reg [2:0] flush_core_edges = 3'd0;
  reg [2:0] flush_apb_edges = 3'd0;
  reg [1:0] flush_rounds = 2'd0;

  always @($global_clock) begin
    if (!apb_reset_n) begin
      flush_core_edges <= 3'd0;
      flush_apb_edges <= 3'd0;
      flush_rounds <= 2'd0;
    end else if (flush_rounds != 2'd3) begin
      if (flush_core_edges != FLUSH_CORE_EDGES) begin
        if (core_edge) begin
          flush_core_edges <= flush_core_edges + 3'd1;
        end
      end else if (apb_edge) begin
        if (flush_apb_edges == FLUSH_APB_EDGES - 1) begin
          flush_core_edges <= 3'd0;
          flush_apb_edges <= 3'd0;
          flush_rounds <= flush_rounds + 2'd1;
        end else begin
          flush_apb_edges <= flush_apb_edges + 3'd1;
        end
      end
    end
  end

  always @* begin
    if (flush_rounds == 2'd3) begin
      flush_ends: assert (!settling);
    end
  end

`ifdef FLUSH_STAYS
  // Check that the flush stays ended until the next APB reset
  // Once the flush has ended, BUSY rises only with a request or a job, so a
  // START written after BUSY reads 0 is not refused by a late flush.
  reg flush_ended = 1'b0;
  reg status_busy_past = 1'b0;

  always @($global_clock) begin
    status_busy_past <= status_busy;
    if (!apb_reset_n) begin
      flush_ended <= 1'b0;
    end else if (!settling) begin
      flush_ended <= 1'b1;
    end
  end

  always @* begin
    if (flush_ended && apb_reset_n) begin
      flush_stays_ended: assert (!settling);
      if (status_busy && !status_busy_past) begin
        busy_rise_explained: assert (cfg_req || ack_sync || busy_sync);
      end
    end
  end

`ifdef COVER
  // Reach a flush acknowledge that comes after the flush has ended
  always @* begin
    late_flush_ack: cover (flush_ended && apb_reset_n && flush_ack_sync);
  end
`endif

`endif
`ifdef COVER
  // Reach a START, an APB reset right after it and the accesses after that
  localparam [11:0] ADDRESS_CTRL = 12'h000;
  localparam [11:0] ADDRESS_STATUS = 12'h004;

  wire access = apb_psel && apb_penable && apb_pready;
  reg [2:0] apb_edges_after_start = 3'd7;
  reg       reset_after_start = 1'b0;
  reg       flush_past = 1'b0;

  always @($global_clock) begin
    flush_past <= cfg_flush;
    if (apb_edge && start_accept_past) begin
      apb_edges_after_start <= 3'd0;
    end else if (apb_edge && apb_edges_after_start != 3'd7) begin
      apb_edges_after_start <= apb_edges_after_start + 3'd1;
    end
    if (!apb_reset_n && apb_edges_after_start <= 3'd3) begin
      reset_after_start <= 1'b1;
    end
  end

  always @* begin
    job_started: cover (job_start);
    busy_read_after_reset: cover (reset_after_start && apb_reset_n && core_reset_n && core_busy
      && access && !apb_pwrite && apb_paddr == ADDRESS_STATUS && apb_prdata[0]);
    start_refused_after_reset: cover (reset_after_start && apb_reset_n && core_reset_n && core_busy
      && access && apb_pwrite && apb_paddr == ADDRESS_CTRL && apb_pwdata[0] && apb_pslverr);
    core_reset_in_request: cover (!core_reset_n && cfg_req);
    flush_done: cover (flush_past && !cfg_flush && apb_reset_n);
  end
`endif

endmodule
