// K-step issue and result accounting

module mte_issue
  import mte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         freeze,

  // Job
  input  logic         job_start,
  input  logic         job_weight_gradient,
  input  logic         job_update,
  input  logic [15:0]  job_ksteps,
  input  logic [15:0]  job_blocks,
  output logic         block_done,
  output logic         job_done,

  // Input buffer heads
  input  logic         a_head_valid,
  input  logic [511:0] a_head_data,
  output logic         a_pop,
  input  logic         b_head_valid,
  input  logic [511:0] b_head_data,
  output logic         b_pop,

  // Port registers and slot control
  output logic [255:0] kstep_a1_q,
  output logic [255:0] kstep_a2_q,
  output logic [511:0] kstep_b_q,
  output logic         kstep_load,
  output logic         kstep_pass_q,
  output logic         slot_valid,
  output logic         slot_acc,
  output logic         slot_first,
  output logic         slot_last,
  output logic         slot_pass,

  // Results leaving
  input  logic         beat_leave,
  input  logic         res_transfer,
  input  logic         wmw_transfer
);

  localparam int PASSES = 8 / LANES;
  localparam int SLOTS = 2 * PASSES;
  localparam int PHASE_BITS = $clog2(SLOTS);
  localparam int CREDITS = 16;
  localparam int BLOCK_BEATS = 8;
  localparam int LAST_GAP = 8;

  logic                  run_enable_q;
  logic                  run_clk;
  logic                  load;
  logic                  load_clk;
  logic [PHASE_BITS-1:0] slot_phase_q;
  logic                  phase_last;
  logic                  job_start_q;
  logic                  issuing_q;
  logic [15:0]           ksteps_left_q;
  logic [15:0]           blocks_left_q;
  logic                  first_next_q;
  logic                  last_next_q;
  logic                  single_kstep;
  logic                  kstep_valid_q;
  logic                  kstep_first_q;
  logic                  kstep_last_q;
  logic [4:0]            credits_q;
  logic [4:0]            credits_kept;
  logic [2:0]            last_gap_q;
  logic                  reservation_ok;
  logic                  update_mode;
  logic                  unit_leave;
  logic                  block_end;
  logic [5:0]            units_q;
  logic [15:0]           blocks_open_q;

  // Hold the frozen state through one clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable_q <= 1'b1;
    end else begin
      run_enable_q <= !freeze;
    end
  end

  mte_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Count slot phases in unfrozen cycles. The phase runs free, so that acc0
  // slots keep one parity in the interleaved accumulate loop of every tile.
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      slot_phase_q <= '0;
    end else begin
      slot_phase_q <= slot_phase_q + 1'b1;
    end
  end

  assign phase_last = slot_phase_q == PHASE_BITS'(SLOTS - 1);

  // Reserve results room for a block's last k-step
  assign reservation_ok = (credits_q >= 5'(BLOCK_BEATS)) & (last_gap_q == 3'(LAST_GAP - 1));

  // Load a k-step when all three beats are present
  assign load = issuing_q & phase_last & run_enable_q & a_head_valid & b_head_valid
              & (!last_next_q | reservation_ok);
  assign a_pop = load;
  assign b_pop = load;

  // Count k-steps and blocks down to 1, with the last flag kept ahead
  assign single_kstep = job_ksteps == 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start_q <= 1'b0;
      issuing_q <= 1'b0;
      ksteps_left_q <= '0;
      blocks_left_q <= '0;
      first_next_q <= 1'b0;
      last_next_q <= 1'b0;
    end else begin
      job_start_q <= job_start;
      if (job_start_q) begin
        issuing_q <= 1'b1;
        ksteps_left_q <= job_ksteps;
        blocks_left_q <= job_blocks;
        first_next_q <= 1'b1;
        last_next_q <= single_kstep;
      end else if (load) begin
        first_next_q <= last_next_q;
        if (last_next_q) begin
          last_next_q <= single_kstep;
          ksteps_left_q <= job_ksteps;
          blocks_left_q <= blocks_left_q - 16'd1;
          if (blocks_left_q == 16'd1) begin
            issuing_q <= 1'b0;
          end
        end else begin
          last_next_q <= ksteps_left_q == 16'd2;
          ksteps_left_q <= ksteps_left_q - 16'd1;
        end
      end
    end
  end

  // Load the port registers
  mte_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    kstep_a1_q <= a_head_data[255:0];
    kstep_a2_q <= a_head_data[511:256];
    kstep_b_q <= b_head_data;
    kstep_first_q <= first_next_q;
    kstep_last_q <= last_next_q;
    kstep_pass_q <= job_weight_gradient;
  end

  // Mark the k-step held in the port registers
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      kstep_valid_q <= 1'b0;
      kstep_load <= 1'b0;
      last_gap_q <= 3'(LAST_GAP - 1);
    end else begin
      kstep_load <= load;
      if (phase_last) begin
        kstep_valid_q <= load;
      end
      if (load & last_next_q) begin
        last_gap_q <= '0;
      end else if (last_gap_q != 3'(LAST_GAP - 1)) begin
        last_gap_q <= last_gap_q + 3'd1;
      end
    end
  end

  // Drive the slot control from the phase
  assign slot_valid = kstep_valid_q;
  assign slot_acc = slot_phase_q[0];

  if (PASSES > 1) begin : g_two_pass
    assign slot_pass = slot_phase_q[1];
  end else begin : g_one_pass
    assign slot_pass = 1'b0;
  end

  assign slot_first = kstep_valid_q & kstep_first_q & !slot_pass;
  assign slot_last = kstep_valid_q & kstep_last_q & (slot_pass == 1'(PASSES - 1));

  // Take credits at a last k-step, return one a beat
  assign credits_kept = (load & last_next_q) ? credits_q - 5'(BLOCK_BEATS) : credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 5'(CREDITS);
    end else begin
      credits_q <= beat_leave ? credits_kept + 5'd1 : credits_kept;
    end
  end

  // Detect block and job ends as results leave
  assign update_mode = job_weight_gradient & job_update;
  assign unit_leave = update_mode ? wmw_transfer : res_transfer;
  assign block_end = unit_leave & (update_mode ? units_q == 6'd63 : units_q == 6'd7);

  // Register the block end without a reset
  // A block can end at the edge at which the internal reset takes effect,
  // and the block count keeps it through a core reset.
  always_ff @(posedge clk) begin
    block_done <= block_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_q <= '0;
      blocks_open_q <= '0;
      job_done <= 1'b0;
    end else begin
      job_done <= block_end & (blocks_open_q == 16'd1);
      if (job_start_q) begin
        units_q <= '0;
        blocks_open_q <= job_blocks;
      end else begin
        if (block_end) begin
          units_q <= '0;
          blocks_open_q <= blocks_open_q - 16'd1;
        end else if (unit_leave) begin
          units_q <= units_q + 6'd1;
        end
      end
    end
  end

endmodule
