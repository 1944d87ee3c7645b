// Core side of the job handshake

module mte_job_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_flush,
  input  logic [3:0]  cfg_mode,
  input  logic [15:0] cfg_ksteps,
  input  logic [15:0] cfg_blocks,
  input  logic [31:0] cfg_beta,
  input  logic [31:0] cfg_eta,
  output logic        core_ack,
  output logic        core_flush_ack,
  output logic        job_start,
  output logic [3:0]  job_mode,
  output logic [15:0] job_ksteps,
  output logic [15:0] job_blocks,
  output logic [31:0] job_beta,
  output logic [31:0] job_eta,
  input  logic        block_done,
  input  logic        job_done,
  output logic        core_busy,
  output logic        core_in_reset,
  output logic [15:0] blocks_done_gray
);

  // Synchronize the request
  logic req_sync;
  logic req_previous;
  logic capture;

  mte_sync u_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(req_sync)
  );

  // Detect the rising edge of the request
  // The previous level resets to 1, so that a request still high when the
  // reset ends is not taken as a new job. A request that rises while a job
  // runs is not taken either.
  assign capture = rst_n & req_sync & ~req_previous & ~core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_previous <= 1'b1;
      job_start <= 1'b0;
    end else begin
      req_previous <= req_sync;
      job_start <= capture;
    end
  end

  // Acknowledge the request
  // The acknowledge has no reset, so that it falls only once the core has
  // seen the request low, and a core reset cannot end a handshake early.
  always_ff @(posedge clk) begin
    core_ack <= req_sync;
  end

  // Return the flush that follows an APB reset
  // The flush acknowledge is registered once more, so that it falls at least
  // two edges after the capture of a request that the APB reset dropped.
  logic flush_sync;

  mte_sync u_flush_sync (
    .clk(clk),
    .d(cfg_flush),
    .q(flush_sync)
  );

  always_ff @(posedge clk) begin
    core_flush_ack <= flush_sync;
  end

  // Capture the configuration
  // The APB side holds these stable from req to ack, so the enable from
  // the request synchronizer qualifies every bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_mode <= 4'd0;
      job_ksteps <= 16'd0;
      job_blocks <= 16'd0;
    end else if (capture) begin
      job_mode <= cfg_mode;
      job_ksteps <= cfg_ksteps;
      job_blocks <= cfg_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      job_beta <= cfg_beta;
      job_eta <= cfg_eta;
    end
  end

  // Track the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else if (capture) begin
      core_busy <= 1'b1;
    end else if (job_done) begin
      core_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // Count finished blocks in Gray code
  // The count has no reset on purpose. A reset that cleared it would change
  // several bits at once while the APB side samples them. It takes a block
  // in reset as well, because the last block can end at the edge at which
  // the internal reset takes effect. It is cleared at every new request that
  // the core acknowledges, in reset too, so that a START lost in a core reset
  // reads 0 and not an earlier count.
  logic        request_new;
  logic [15:0] blocks_done_count;
  logic [15:0] blocks_done_next;

  assign request_new = req_sync & ~core_ack;
  assign blocks_done_next = blocks_done_count + 16'd1;

  always_ff @(posedge clk) begin
    if (request_new) begin
      blocks_done_count <= 16'd0;
      blocks_done_gray <= 16'd0;
    end else if (block_done) begin
      blocks_done_count <= blocks_done_next;
      blocks_done_gray <= blocks_done_next ^ (blocks_done_next >> 1);
    end
  end

endmodule
