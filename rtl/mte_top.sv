// Kayes-MTE top level

module mte_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         opb_valid,
  output logic         opb_ready,
  input  logic [511:0] opb_data,

  input  logic         opa_valid,
  output logic         opa_ready,
  input  logic [255:0] opa_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         wmr_valid,
  output logic         wmr_ready,
  input  logic [63:0]  wmr_data,

  output logic         wmw_valid,
  input  logic         wmw_ready,
  output logic [63:0]  wmw_data,

  input  logic         stall,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic       core_reset_n;
  logic       apb_reset_n;
  logic [3:0] tile_reset_n_q;
  logic [3:0] stream_hold_q;
  logic       streams_enabled;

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

  // Copy the core reset once for each tile column
  always_ff @(posedge core_clk) begin
    tile_reset_n_q <= {4{core_reset_n}};
  end

  // Keep the streams closed for 8 cycles after the reset
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_hold_q <= '0;
    end else if (!stream_hold_q[3]) begin
      stream_hold_q <= stream_hold_q + 4'd1;
    end
  end

  assign streams_enabled = stream_hold_q[3];

  // Stall and freeze pipeline
  logic       stall_q;
  logic [3:0] stall_column_q;
  logic       freeze_replica_q;
  logic       freeze_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stall_q <= 1'b0;
      stall_column_q <= '0;
      freeze_replica_q <= 1'b0;
      freeze_q <= 1'b0;
    end else begin
      stall_q <= stall;
      stall_column_q <= {4{stall_q}};
      freeze_replica_q <= stall_q;
      freeze_q <= freeze_replica_q;
    end
  end

  // Job configuration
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
  logic        block_done;
  logic        job_done;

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
    .cfg_flush             (cfg_flush),
    .cfg_mode              (cfg_mode),
    .cfg_ksteps            (cfg_ksteps),
    .cfg_blocks            (cfg_blocks),
    .cfg_beta              (cfg_beta),
    .cfg_eta               (cfg_eta),
    .core_ack              (core_ack),
    .core_flush_ack        (core_flush_ack),
    .core_busy             (core_busy),
    .core_in_reset         (core_in_reset),
    .core_blocks_done_gray (blocks_done_gray)
  );

  mte_job_sync u_job_sync (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_req          (cfg_req),
    .cfg_flush        (cfg_flush),
    .cfg_mode         (cfg_mode),
    .cfg_ksteps       (cfg_ksteps),
    .cfg_blocks       (cfg_blocks),
    .cfg_beta         (cfg_beta),
    .cfg_eta          (cfg_eta),
    .core_ack         (core_ack),
    .core_flush_ack   (core_flush_ack),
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

  // Operand input buffers
  logic         a_head_valid;
  logic [511:0] a_head_data;
  logic         a_pop;
  logic         b_head_valid;
  logic [511:0] b_head_data;
  logic         b_pop;

  mte_input_buffer #(
    .DEPTH (3),
    .WIDTH (256),
    .TAKE  (2)
  ) u_opa_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .accept_enable (streams_enabled),
    .in_valid      (opa_valid),
    .in_ready      (opa_ready),
    .in_data       (opa_data),
    .head_valid    (a_head_valid),
    .head_data     (a_head_data),
    .pop           (a_pop)
  );

  mte_input_buffer #(
    .DEPTH (2),
    .WIDTH (512),
    .TAKE  (1)
  ) u_opb_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .accept_enable (streams_enabled),
    .in_valid      (opb_valid),
    .in_ready      (opb_ready),
    .in_data       (opb_data),
    .head_valid    (b_head_valid),
    .head_data     (b_head_data),
    .pop           (b_pop)
  );

  // K-step issue
  logic [255:0] kstep_a1_q;
  logic [255:0] kstep_a2_q;
  logic [511:0] kstep_b_q;
  logic         kstep_load;
  logic         kstep_pass_q;
  logic         slot_valid;
  logic         slot_acc;
  logic         slot_first;
  logic         slot_last;
  logic         slot_pass;
  logic         beat_leave;
  logic         grad_valid;
  logic         grad_ready;
  logic         update_mode;

  mte_issue u_issue (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .freeze              (freeze_q),
    .job_start           (job_start),
    .job_weight_gradient (job_mode[0]),
    .job_update          (job_mode[3]),
    .job_ksteps          (job_ksteps),
    .job_blocks          (job_blocks),
    .block_done          (block_done),
    .job_done            (job_done),
    .a_head_valid        (a_head_valid),
    .a_head_data         (a_head_data),
    .a_pop               (a_pop),
    .b_head_valid        (b_head_valid),
    .b_head_data         (b_head_data),
    .b_pop               (b_pop),
    .kstep_a1_q          (kstep_a1_q),
    .kstep_a2_q          (kstep_a2_q),
    .kstep_b_q           (kstep_b_q),
    .kstep_load          (kstep_load),
    .kstep_pass_q        (kstep_pass_q),
    .slot_valid          (slot_valid),
    .slot_acc            (slot_acc),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_pass           (slot_pass),
    .beat_leave          (beat_leave),
    .res_transfer        (res_valid & res_ready),
    .wmw_transfer        (wmw_valid & wmw_ready)
  );

  // Crossbar slices, one under each tile column
  logic [63:0]  slice_row_data [4];
  logic [4:0]   slice_ctl [4];
  logic [127:0] slice_col_data [4];
  logic [68:0]  row_bus [4];
  logic [127:0] col_bus [4];

  for (genvar c = 0; c < 4; c++) begin : g_slice
    mte_crossbar_slice u_crossbar_slice (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .freeze          (freeze_q),
      .row_a1          (kstep_a1_q[64*c +: 64]),
      .row_a2          (kstep_a2_q[64*c +: 64]),
      .row_b_low       (kstep_b_q[64*c +: 64]),
      .row_b_high      (kstep_b_q[64*(c+4) +: 64]),
      .col_a           ((c < 2) ? kstep_a1_q[128*(c%2) +: 128] : kstep_a2_q[128*(c%2) +: 128]),
      .col_b           (kstep_b_q[128*c +: 128]),
      .weight_gradient (kstep_pass_q),
      .slot_valid      (slot_valid),
      .slot_acc        (slot_acc),
      .slot_first      (slot_first),
      .slot_last       (slot_last),
      .slot_pass       (slot_pass),
      .row_data_q      (slice_row_data[c]),
      .ctl_valid_q     (slice_ctl[c][0]),
      .ctl_acc_q       (slice_ctl[c][1]),
      .ctl_first_q     (slice_ctl[c][2]),
      .ctl_last_q      (slice_ctl[c][3]),
      .ctl_pass_q      (slice_ctl[c][4]),
      .col_data_q      (slice_col_data[c])
    );
  end

  // Launch the row buses (control in the low bits) and the column buses
  for (genvar r = 0; r < 4; r++) begin : g_row_launch
    mte_launch_register #(
      .WIDTH       (69),
      .RESET_WIDTH (5)
    ) u_row_launch (
      .clk     (core_clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .freeze  (freeze_q),
      .d       ({slice_row_data[r], slice_ctl[r]}),
      .q       (row_bus[r])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_col_launch
    mte_launch_register #(
      .WIDTH       (128),
      .RESET_WIDTH (0)
    ) u_col_launch (
      .clk     (core_clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .freeze  (freeze_q),
      .d       (slice_col_data[c]),
      .q       (col_bus[c])
    );
  end

  // Formats for each tile column
  logic [3:0] fmt_row_q;
  logic [3:0] fmt_col_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fmt_row_q <= '0;
      fmt_col_q <= '0;
    end else begin
      fmt_row_q <= {4{job_mode[0] ? job_mode[2] : job_mode[1]}};
      fmt_col_q <= {4{job_mode[0] ? job_mode[1] : job_mode[2]}};
    end
  end

  // Tile array
  logic [63:0]  drain [5][4];
  logic         drain_valid [5][4];
  logic [1:0]   tile_scan_in [16];
  logic [1:0]   tile_scan_out [16];

  for (genvar c = 0; c < 4; c++) begin : g_drain_top
    assign drain[4][c] = '0;
    assign drain_valid[4][c] = 1'b0;
  end

  mte_tile u_tile_r0_c0 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[0]),
    .scan_out        (tile_scan_out[0]),
    .stall_in        (stall_column_q[0]),
    .row_data        (row_bus[0][68:5]),
    .col_data        (col_bus[0]),
    .ctl_valid       (row_bus[0][0]),
    .ctl_acc         (row_bus[0][1]),
    .ctl_first       (row_bus[0][2]),
    .ctl_last        (row_bus[0][3]),
    .ctl_pass        (row_bus[0][4]),
    .fmt_row         (fmt_row_q[0]),
    .fmt_col         (fmt_col_q[0]),
    .drain_in        (drain[1][0]),
    .drain_in_valid  (drain_valid[1][0]),
    .drain_out       (drain[0][0]),
    .drain_out_valid (drain_valid[0][0])
  );

  mte_tile u_tile_r0_c1 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1]),
    .scan_out        (tile_scan_out[1]),
    .stall_in        (stall_column_q[1]),
    .row_data        (row_bus[0][68:5]),
    .col_data        (col_bus[1]),
    .ctl_valid       (row_bus[0][0]),
    .ctl_acc         (row_bus[0][1]),
    .ctl_first       (row_bus[0][2]),
    .ctl_last        (row_bus[0][3]),
    .ctl_pass        (row_bus[0][4]),
    .fmt_row         (fmt_row_q[1]),
    .fmt_col         (fmt_col_q[1]),
    .drain_in        (drain[1][1]),
    .drain_in_valid  (drain_valid[1][1]),
    .drain_out       (drain[0][1]),
    .drain_out_valid (drain_valid[0][1])
  );

  mte_tile u_tile_r0_c2 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[2]),
    .scan_out        (tile_scan_out[2]),
    .stall_in        (stall_column_q[2]),
    .row_data        (row_bus[0][68:5]),
    .col_data        (col_bus[2]),
    .ctl_valid       (row_bus[0][0]),
    .ctl_acc         (row_bus[0][1]),
    .ctl_first       (row_bus[0][2]),
    .ctl_last        (row_bus[0][3]),
    .ctl_pass        (row_bus[0][4]),
    .fmt_row         (fmt_row_q[2]),
    .fmt_col         (fmt_col_q[2]),
    .drain_in        (drain[1][2]),
    .drain_in_valid  (drain_valid[1][2]),
    .drain_out       (drain[0][2]),
    .drain_out_valid (drain_valid[0][2])
  );

  mte_tile u_tile_r0_c3 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3]),
    .scan_out        (tile_scan_out[3]),
    .stall_in        (stall_column_q[3]),
    .row_data        (row_bus[0][68:5]),
    .col_data        (col_bus[3]),
    .ctl_valid       (row_bus[0][0]),
    .ctl_acc         (row_bus[0][1]),
    .ctl_first       (row_bus[0][2]),
    .ctl_last        (row_bus[0][3]),
    .ctl_pass        (row_bus[0][4]),
    .fmt_row         (fmt_row_q[3]),
    .fmt_col         (fmt_col_q[3]),
    .drain_in        (drain[1][3]),
    .drain_in_valid  (drain_valid[1][3]),
    .drain_out       (drain[0][3]),
    .drain_out_valid (drain_valid[0][3])
  );

  mte_tile u_tile_r1_c0 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[4]),
    .scan_out        (tile_scan_out[4]),
    .stall_in        (stall_column_q[0]),
    .row_data        (row_bus[1][68:5]),
    .col_data        (col_bus[0]),
    .ctl_valid       (row_bus[1][0]),
    .ctl_acc         (row_bus[1][1]),
    .ctl_first       (row_bus[1][2]),
    .ctl_last        (row_bus[1][3]),
    .ctl_pass        (row_bus[1][4]),
    .fmt_row         (fmt_row_q[0]),
    .fmt_col         (fmt_col_q[0]),
    .drain_in        (drain[2][0]),
    .drain_in_valid  (drain_valid[2][0]),
    .drain_out       (drain[1][0]),
    .drain_out_valid (drain_valid[1][0])
  );

  mte_tile u_tile_r1_c1 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5]),
    .scan_out        (tile_scan_out[5]),
    .stall_in        (stall_column_q[1]),
    .row_data        (row_bus[1][68:5]),
    .col_data        (col_bus[1]),
    .ctl_valid       (row_bus[1][0]),
    .ctl_acc         (row_bus[1][1]),
    .ctl_first       (row_bus[1][2]),
    .ctl_last        (row_bus[1][3]),
    .ctl_pass        (row_bus[1][4]),
    .fmt_row         (fmt_row_q[1]),
    .fmt_col         (fmt_col_q[1]),
    .drain_in        (drain[2][1]),
    .drain_in_valid  (drain_valid[2][1]),
    .drain_out       (drain[1][1]),
    .drain_out_valid (drain_valid[1][1])
  );

  mte_tile u_tile_r1_c2 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[6]),
    .scan_out        (tile_scan_out[6]),
    .stall_in        (stall_column_q[2]),
    .row_data        (row_bus[1][68:5]),
    .col_data        (col_bus[2]),
    .ctl_valid       (row_bus[1][0]),
    .ctl_acc         (row_bus[1][1]),
    .ctl_first       (row_bus[1][2]),
    .ctl_last        (row_bus[1][3]),
    .ctl_pass        (row_bus[1][4]),
    .fmt_row         (fmt_row_q[2]),
    .fmt_col         (fmt_col_q[2]),
    .drain_in        (drain[2][2]),
    .drain_in_valid  (drain_valid[2][2]),
    .drain_out       (drain[1][2]),
    .drain_out_valid (drain_valid[1][2])
  );

  mte_tile u_tile_r1_c3 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7]),
    .scan_out        (tile_scan_out[7]),
    .stall_in        (stall_column_q[3]),
    .row_data        (row_bus[1][68:5]),
    .col_data        (col_bus[3]),
    .ctl_valid       (row_bus[1][0]),
    .ctl_acc         (row_bus[1][1]),
    .ctl_first       (row_bus[1][2]),
    .ctl_last        (row_bus[1][3]),
    .ctl_pass        (row_bus[1][4]),
    .fmt_row         (fmt_row_q[3]),
    .fmt_col         (fmt_col_q[3]),
    .drain_in        (drain[2][3]),
    .drain_in_valid  (drain_valid[2][3]),
    .drain_out       (drain[1][3]),
    .drain_out_valid (drain_valid[1][3])
  );

  mte_tile u_tile_r2_c0 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[8]),
    .scan_out        (tile_scan_out[8]),
    .stall_in        (stall_column_q[0]),
    .row_data        (row_bus[2][68:5]),
    .col_data        (col_bus[0]),
    .ctl_valid       (row_bus[2][0]),
    .ctl_acc         (row_bus[2][1]),
    .ctl_first       (row_bus[2][2]),
    .ctl_last        (row_bus[2][3]),
    .ctl_pass        (row_bus[2][4]),
    .fmt_row         (fmt_row_q[0]),
    .fmt_col         (fmt_col_q[0]),
    .drain_in        (drain[3][0]),
    .drain_in_valid  (drain_valid[3][0]),
    .drain_out       (drain[2][0]),
    .drain_out_valid (drain_valid[2][0])
  );

  mte_tile u_tile_r2_c1 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[9]),
    .scan_out        (tile_scan_out[9]),
    .stall_in        (stall_column_q[1]),
    .row_data        (row_bus[2][68:5]),
    .col_data        (col_bus[1]),
    .ctl_valid       (row_bus[2][0]),
    .ctl_acc         (row_bus[2][1]),
    .ctl_first       (row_bus[2][2]),
    .ctl_last        (row_bus[2][3]),
    .ctl_pass        (row_bus[2][4]),
    .fmt_row         (fmt_row_q[1]),
    .fmt_col         (fmt_col_q[1]),
    .drain_in        (drain[3][1]),
    .drain_in_valid  (drain_valid[3][1]),
    .drain_out       (drain[2][1]),
    .drain_out_valid (drain_valid[2][1])
  );

  mte_tile u_tile_r2_c2 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[10]),
    .scan_out        (tile_scan_out[10]),
    .stall_in        (stall_column_q[2]),
    .row_data        (row_bus[2][68:5]),
    .col_data        (col_bus[2]),
    .ctl_valid       (row_bus[2][0]),
    .ctl_acc         (row_bus[2][1]),
    .ctl_first       (row_bus[2][2]),
    .ctl_last        (row_bus[2][3]),
    .ctl_pass        (row_bus[2][4]),
    .fmt_row         (fmt_row_q[2]),
    .fmt_col         (fmt_col_q[2]),
    .drain_in        (drain[3][2]),
    .drain_in_valid  (drain_valid[3][2]),
    .drain_out       (drain[2][2]),
    .drain_out_valid (drain_valid[2][2])
  );

  mte_tile u_tile_r2_c3 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[11]),
    .scan_out        (tile_scan_out[11]),
    .stall_in        (stall_column_q[3]),
    .row_data        (row_bus[2][68:5]),
    .col_data        (col_bus[3]),
    .ctl_valid       (row_bus[2][0]),
    .ctl_acc         (row_bus[2][1]),
    .ctl_first       (row_bus[2][2]),
    .ctl_last        (row_bus[2][3]),
    .ctl_pass        (row_bus[2][4]),
    .fmt_row         (fmt_row_q[3]),
    .fmt_col         (fmt_col_q[3]),
    .drain_in        (drain[3][3]),
    .drain_in_valid  (drain_valid[3][3]),
    .drain_out       (drain[2][3]),
    .drain_out_valid (drain_valid[2][3])
  );

  mte_tile u_tile_r3_c0 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[12]),
    .scan_out        (tile_scan_out[12]),
    .stall_in        (stall_column_q[0]),
    .row_data        (row_bus[3][68:5]),
    .col_data        (col_bus[0]),
    .ctl_valid       (row_bus[3][0]),
    .ctl_acc         (row_bus[3][1]),
    .ctl_first       (row_bus[3][2]),
    .ctl_last        (row_bus[3][3]),
    .ctl_pass        (row_bus[3][4]),
    .fmt_row         (fmt_row_q[0]),
    .fmt_col         (fmt_col_q[0]),
    .drain_in        (drain[4][0]),
    .drain_in_valid  (drain_valid[4][0]),
    .drain_out       (drain[3][0]),
    .drain_out_valid (drain_valid[3][0])
  );

  mte_tile u_tile_r3_c1 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[13]),
    .scan_out        (tile_scan_out[13]),
    .stall_in        (stall_column_q[1]),
    .row_data        (row_bus[3][68:5]),
    .col_data        (col_bus[1]),
    .ctl_valid       (row_bus[3][0]),
    .ctl_acc         (row_bus[3][1]),
    .ctl_first       (row_bus[3][2]),
    .ctl_last        (row_bus[3][3]),
    .ctl_pass        (row_bus[3][4]),
    .fmt_row         (fmt_row_q[1]),
    .fmt_col         (fmt_col_q[1]),
    .drain_in        (drain[4][1]),
    .drain_in_valid  (drain_valid[4][1]),
    .drain_out       (drain[3][1]),
    .drain_out_valid (drain_valid[3][1])
  );

  mte_tile u_tile_r3_c2 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[14]),
    .scan_out        (tile_scan_out[14]),
    .stall_in        (stall_column_q[2]),
    .row_data        (row_bus[3][68:5]),
    .col_data        (col_bus[2]),
    .ctl_valid       (row_bus[3][0]),
    .ctl_acc         (row_bus[3][1]),
    .ctl_first       (row_bus[3][2]),
    .ctl_last        (row_bus[3][3]),
    .ctl_pass        (row_bus[3][4]),
    .fmt_row         (fmt_row_q[2]),
    .fmt_col         (fmt_col_q[2]),
    .drain_in        (drain[4][2]),
    .drain_in_valid  (drain_valid[4][2]),
    .drain_out       (drain[3][2]),
    .drain_out_valid (drain_valid[3][2])
  );

  mte_tile u_tile_r3_c3 (
    .clk             (core_clk),
    .rst_n           (tile_reset_n_q[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[15]),
    .scan_out        (tile_scan_out[15]),
    .stall_in        (stall_column_q[3]),
    .row_data        (row_bus[3][68:5]),
    .col_data        (col_bus[3]),
    .ctl_valid       (row_bus[3][0]),
    .ctl_acc         (row_bus[3][1]),
    .ctl_first       (row_bus[3][2]),
    .ctl_last        (row_bus[3][3]),
    .ctl_pass        (row_bus[3][4]),
    .fmt_row         (fmt_row_q[3]),
    .fmt_col         (fmt_col_q[3]),
    .drain_in        (drain[4][3]),
    .drain_in_valid  (drain_valid[4][3]),
    .drain_out       (drain[3][3]),
    .drain_out_valid (drain_valid[3][3])
  );

  // Scan chains through two tiles each
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign tile_scan_in[2*k] = {tile_scan_out[2*k][0], scan_in[k]};
    assign tile_scan_in[2*k + 1] = {tile_scan_out[2*k + 1][0], tile_scan_out[2*k][1]};
    assign scan_out[k] = tile_scan_out[2*k + 1][1];
  end

  // Drain collector and results buffer
  logic [255:0] beat_data;
  logic         beat_valid;

  mte_drain_collector u_drain_collector (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .freeze       (freeze_q),
    .drain_data   ({drain[0][3], drain[0][2], drain[0][1], drain[0][0]}),
    .drain_valid  (drain_valid[0][0]),
    .beat_data_q  (beat_data),
    .beat_valid_q (beat_valid)
  );

  assign update_mode = job_mode[0] & job_mode[3];

  mte_results_buffer #(
    .BEATS (16)
  ) u_results_buffer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .freeze      (freeze_q),
    .update_mode (update_mode),
    .write_valid (beat_valid),
    .write_data  (beat_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .grad_valid  (grad_valid),
    .grad_ready  (grad_ready),
    .read_data   (res_data),
    .beat_leave  (beat_leave)
  );

  // Weight update, entering reset with the core and leaving it with the streams
  logic update_reset_n;

  assign update_reset_n = core_reset_n & streams_enabled;

  mte_update_pipe u_update_pipe (
    .clk        (core_clk),
    .rst_n      (update_reset_n),
    .beta       (job_beta),
    .eta        (job_eta),
    .grad_valid (grad_valid),
    .grad_ready (grad_ready),
    .grad_data  (res_data),
    .wmr_valid  (wmr_valid),
    .wmr_ready  (wmr_ready),
    .wmr_data   (wmr_data),
    .wmw_valid  (wmw_valid),
    .wmw_ready  (wmw_ready),
    .wmw_data   (wmw_data)
  );

endmodule
