// APB register block

module mte_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_req,
  output logic        cfg_flush,
  output logic [3:0]  cfg_mode,
  output logic [15:0] cfg_ksteps,
  output logic [15:0] cfg_blocks,
  output logic [31:0] cfg_beta,
  output logic [31:0] cfg_eta,
  input  logic        core_ack,
  input  logic        core_flush_ack,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [15:0] core_blocks_done_gray
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_MODE = 10'h002;
  localparam logic [9:0] WORD_KSTEPS = 10'h003;
  localparam logic [9:0] WORD_BLOCKS = 10'h004;
  localparam logic [9:0] WORD_BETA = 10'h005;
  localparam logic [9:0] WORD_ETA = 10'h006;
  localparam logic [9:0] WORD_BLOCKS_DONE = 10'h007;
  localparam logic [9:0] WORD_ID = 10'h008;
  localparam logic [31:0] ID_VALUE = 32'h4D54_0000 + 32'(mte_pkg::LANES);

  // Synchronize the core status
  logic        ack_sync;
  logic        flush_ack_sync;
  logic        busy_sync;
  logic        core_reset_sync;
  logic [15:0] blocks_done_gray_sync;

  mte_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_sync)
  );

  mte_sync u_flush_ack_sync (
    .clk(clk),
    .d(core_flush_ack),
    .q(flush_ack_sync)
  );

  mte_sync u_busy_sync (
    .clk(clk),
    .d(core_busy),
    .q(busy_sync)
  );

  mte_sync u_core_reset_sync (
    .clk(clk),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_blocks_done_sync
    mte_sync u_sync (
      .clk(clk),
      .d(core_blocks_done_gray[i]),
      .q(blocks_done_gray_sync[i])
    );
  end

  // Decode the access
  logic       capture;
  logic       access;
  logic       write;
  logic [9:0] word;
  logic       aligned;
  logic       select_ctrl;
  logic       select_status;
  logic       select_mode;
  logic       select_ksteps;
  logic       select_blocks;
  logic       select_beta;
  logic       select_eta;
  logic       select_blocks_done;
  logic       select_id;
  logic       mapped;
  logic       read_only;

  // Take the response at the end of the setup phase and show it in the access
  // phase. An access held in wait states through the APB reset is taken again
  // at every edge, so its response is ready in the cycle that pready rises.
  assign apb_pready = rst_n;
  assign capture = apb_psel & (~apb_penable | ~rst_n);
  assign access = apb_psel & apb_penable & rst_n;
  assign write = access & apb_pwrite;
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'd0;
  assign select_ctrl = aligned && word == WORD_CTRL;
  assign select_status = aligned && word == WORD_STATUS;
  assign select_mode = aligned && word == WORD_MODE;
  assign select_ksteps = aligned && word == WORD_KSTEPS;
  assign select_blocks = aligned && word == WORD_BLOCKS;
  assign select_beta = aligned && word == WORD_BETA;
  assign select_eta = aligned && word == WORD_ETA;
  assign select_blocks_done = aligned && word == WORD_BLOCKS_DONE;
  assign select_id = aligned && word == WORD_ID;
  assign mapped = select_ctrl | select_status | select_mode | select_ksteps | select_blocks
                | select_beta | select_eta | select_blocks_done | select_id;
  assign read_only = select_status | select_blocks_done | select_id;

  // Decide on a start
  logic [3:0]  mode;
  logic [15:0] ksteps;
  logic [15:0] blocks;
  logic [31:0] beta;
  logic [31:0] eta;
  logic        flush_raised;
  logic        flush_done;
  logic        flush_ack_seen;
  logic        settling;
  logic        busy;
  logic        start_request;
  logic        start_refused;
  logic        start_granted;
  logic        start_accept;
  logic        error;

  // Ignore the flush acknowledge once the flush has ended. After a second APB
  // reset the acknowledge of the flush that it cut short can end the new one
  // early, and the new flush's own acknowledge then comes late. It must not
  // raise BUSY again.
  assign flush_ack_seen = flush_ack_sync & ~flush_done;
  assign settling = ~flush_raised | cfg_flush | flush_ack_seen;
  assign busy = (cfg_req | settling | ack_sync | busy_sync) & ~core_reset_sync;
  assign start_request = apb_pwrite & select_ctrl & apb_pwdata[0];
  assign start_refused = busy | core_reset_sync | ksteps == 16'd0 | blocks == 16'd0;
  assign error = ~mapped
               | (apb_pwrite & read_only)
               | (start_request & start_refused);

  // Accept the start that the setup phase granted
  // The grant and the error response come from the same decision, so the two
  // agree even where the status changes during the access phase.
  assign start_accept = write & start_granted;

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 4'd0;
      ksteps <= 16'd1;
      blocks <= 16'd1;
      beta <= 32'd0;
      eta <= 32'd0;
    end else if (write) begin
      if (select_mode) begin
        mode <= apb_pwdata[3:0];
      end
      if (select_ksteps) begin
        ksteps <= apb_pwdata[15:0];
      end
      if (select_blocks) begin
        blocks <= apb_pwdata[15:0];
      end
      if (select_beta) begin
        beta <= apb_pwdata;
      end
      if (select_eta) begin
        eta <= apb_pwdata;
      end
    end
  end

  // Hold the job configuration for the core
  // The hold register has no reset. An APB reset while the core is taking a
  // request must not change the values that the core captures.
  always_ff @(posedge clk) begin
    if (start_accept) begin
      cfg_mode <= mode;
      cfg_ksteps <= ksteps;
      cfg_blocks <= blocks;
      cfg_beta <= beta;
      cfg_eta <= eta;
    end
  end

  // Run the request
  // A core reset does not drop the request. The core acknowledges it in
  // reset as well, without starting the job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (start_accept) begin
      cfg_req <= 1'b1;
    end else if (ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // Flush the crossing after an APB reset
  // The reset can drop a request that the core still takes. BUSY holds until
  // a full flush handshake has crossed: the acknowledge seen low, the flush
  // raised, the acknowledge seen high, the flush dropped and the acknowledge
  // seen low again. By then such a job shows through the busy synchronizer.
  // The first wait keeps an acknowledge that is still high when the reset
  // ends from ending this flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
      flush_raised <= 1'b0;
    end else if (!flush_raised && !flush_ack_seen) begin
      cfg_flush <= 1'b1;
      flush_raised <= 1'b1;
    end else if (flush_ack_seen) begin
      cfg_flush <= 1'b0;
    end
  end

  // Hold the end of the flush until the next APB reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (!settling) begin
      flush_done <= 1'b1;
    end
  end

  // Show the block count once a job has been seen
  // Before that the synchronized count is unknown, because the core count
  // has no reset.
  logic        count_shown;
  logic [15:0] blocks_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_shown <= 1'b0;
    end else if (start_accept || busy_sync) begin
      count_shown <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      blocks_done[i] = ^(blocks_done_gray_sync >> i);
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (!apb_pwrite) begin
      if (select_status) begin
        read_data = {30'd0, core_reset_sync, busy};
      end
      if (select_mode) begin
        read_data = {28'd0, mode};
      end
      if (select_ksteps) begin
        read_data = {16'd0, ksteps};
      end
      if (select_blocks) begin
        read_data = {16'd0, blocks};
      end
      if (select_beta) begin
        read_data = beta;
      end
      if (select_eta) begin
        read_data = eta;
      end
      if (select_blocks_done && count_shown && !cfg_req && !ack_sync) begin
        read_data = {16'd0, blocks_done};
      end
      if (select_id) begin
        read_data = ID_VALUE;
      end
    end
  end

  // Register the response
  always_ff @(posedge clk) begin
    if (capture) begin
      apb_prdata <= read_data;
      apb_pslverr <= error;
      start_granted <= start_request & ~start_refused;
    end else begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
      start_granted <= 1'b0;
    end
  end

endmodule
