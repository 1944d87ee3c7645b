// Job crossing design under check

// The register block and the core side are connected as the top connects
// them. RELEASE_1_2 selects the ports of release 1.2, which has no flush
// and no flush acknowledge.
module job_crossing_dut (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        block_done,
  input  logic        job_done,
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
  output logic        core_ack,
  output logic        job_start,
  output logic        core_busy,
  output logic        core_in_reset,
  output logic        core_reset_n,
  output logic        apb_reset_n,
  output logic [1:0]  req_stage,
  output logic        req_previous,
  output logic        capture,
  output logic        start_accept,
  output logic        status_busy,
  output logic        core_reset_sync,
  output logic        ack_sync,
  output logic        busy_sync,
  output logic        flush_ack_sync,
  output logic        settling
);

  // Synchronize the resets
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

  // Connect the register block and the core side
  logic [3:0]  job_mode;
  logic [15:0] job_ksteps;
  logic [15:0] job_blocks;
  logic [31:0] job_beta;
  logic [31:0] job_eta;
  logic [15:0] blocks_done_gray;
  logic        core_flush_ack;

  mte_apb_regs u_apb_regs (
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
`ifndef RELEASE_1_2
    .cfg_flush             (cfg_flush),
`endif
    .cfg_mode              (cfg_mode),
    .cfg_ksteps            (cfg_ksteps),
    .cfg_blocks            (cfg_blocks),
    .cfg_beta              (cfg_beta),
    .cfg_eta               (cfg_eta),
    .core_ack              (core_ack),
`ifndef RELEASE_1_2
    .core_flush_ack        (core_flush_ack),
`endif
    .core_busy             (core_busy),
    .core_in_reset         (core_in_reset),
    .core_blocks_done_gray (blocks_done_gray)
  );

  mte_job_sync u_job_sync (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_req          (cfg_req),
`ifndef RELEASE_1_2
    .cfg_flush        (cfg_flush),
`endif
    .cfg_mode         (cfg_mode),
    .cfg_ksteps       (cfg_ksteps),
    .cfg_blocks       (cfg_blocks),
    .cfg_beta         (cfg_beta),
    .cfg_eta          (cfg_eta),
    .core_ack         (core_ack),
`ifndef RELEASE_1_2
    .core_flush_ack   (core_flush_ack),
`endif
    .job_start        (job_start),
    .job_mode         (job_mode),
    .job_ksteps       (job_ksteps),
    .job_blocks       (job_blocks),
    .job_beta         (job_beta),
    .job_eta          (job_eta),
    .block_done       (block_done),
    .job_done         (job_done),
    .core_busy        (core_busy),
    .core_in_reset    (core_in_reset),
    .blocks_done_gray (blocks_done_gray)
  );

`ifdef RELEASE_1_2
  assign cfg_flush = 1'b0;
  assign core_flush_ack = 1'b0;
  assign settling = 1'b0;
  assign flush_ack_sync = 1'b0;
`else
  assign settling = u_apb_regs.settling;
  assign flush_ack_sync = u_apb_regs.flush_ack_sync;
`endif

  // Bring out the internal nets that the properties name
  assign req_stage = u_job_sync.u_req_sync.stage_q;
  assign req_previous = u_job_sync.req_previous;
  assign capture = u_job_sync.capture;
  assign start_accept = u_apb_regs.start_accept;
  assign status_busy = u_apb_regs.busy;
  assign core_reset_sync = u_apb_regs.core_reset_sync;
  assign ack_sync = u_apb_regs.ack_sync;
  assign busy_sync = u_apb_regs.busy_sync;

endmodule
