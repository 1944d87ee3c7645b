// Tile reset testbench

`timescale 1ns/1ps

module mte_tile_reset_tb;

  import mte_pkg::*;

  localparam int PASSES = (LANES == 8) ? 1 : 2;
  localparam int KSTEP_SLOTS = 2 * PASSES;
  localparam int MAX_KSTEPS = 3;
  localparam int MIN_RESET_EDGES = 2;

  // A pair loads into the drain link at the 10th unfrozen edge after the
  // tile takes its last slot
  localparam int LOAD_EDGES = 10;

  // Sweep of reset offsets from a block's last slot, lengths and stalls
  localparam int OFFSET_FIRST = -4;
  localparam int OFFSET_LAST = 16;
  localparam int LENGTHS = 8;
  localparam int RESET_LENGTH [LENGTHS] = '{2, 3, 4, 5, 7, 9, 12, 16};
  localparam int RANDOM_TRIALS = 300;

  // Limits
  localparam int TRIAL_EDGES = 400;
  localparam int WATCHDOG_EDGES = 100000;
  localparam int ERROR_LIMIT = 10;

  // Kinds of beat in the drain link model
  localparam int BEAT_NONE = 0;
  localparam int BEAT_DRAIN_IN = 1;
  localparam int BEAT_ACC0 = 2;
  localparam int BEAT_ACC1 = 3;

  // Clock
  logic clk = 1'b0;
  real  period_ns = 0.833;

  initial begin : clock
    int total_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(total_ps - total_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(total_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Tile ports
  logic         rst_n = 1'b0;
  logic         stall_in = 1'b0;
  logic [63:0]  row_data = '0;
  logic [127:0] col_data = '0;
  logic         ctl_valid = 1'b0;
  logic         ctl_acc = 1'b0;
  logic         ctl_first = 1'b0;
  logic         ctl_last = 1'b0;
  logic         ctl_pass = 1'b0;
  logic         fmt_row = 1'b0;
  logic         fmt_col = 1'b0;
  logic [63:0]  drain_in = '0;
  logic         drain_in_valid = 1'b0;
  logic [63:0]  drain_out;
  logic         drain_out_valid;
  logic [1:0]   scan_out;

  mte_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .stall_in        (stall_in),
    .row_data        (row_data),
    .col_data        (col_data),
    .ctl_valid       (ctl_valid),
    .ctl_acc         (ctl_acc),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_pass        (ctl_pass),
    .fmt_row         (fmt_row),
    .fmt_col         (fmt_col),
    .drain_in        (drain_in),
    .drain_in_valid  (drain_in_valid),
    .drain_out       (drain_out),
    .drain_out_valid (drain_out_valid)
  );

  // Random numbers, the bench's own generator so that a seed gives the same
  // traffic in every simulator
  int unsigned seed = 1;
  logic [63:0] rng_state = 64'd1;

  function automatic logic [31:0] draw();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  // Draw the halves one at a time, since the order of operands is free
  function automatic logic [63:0] draw_word();
    logic [63:0] word;
    word[63:32] = draw();
    word[31:0] = draw();
    return word;
  endfunction

  // Closed-form blocks: small integer operands, so every product, column sum
  // and accumulator value is an exact integer and the pairs follow directly.
  // Block 0 comes before a trial's reset and block 1 after it.
  int          operand_row [2][MAX_KSTEPS][2][8];
  int          operand_col [2][MAX_KSTEPS][2][8];
  int          block_ksteps [2];
  logic        block_fmt_row [2];
  logic        block_fmt_col [2];
  logic [63:0] block_pair [2][2];

  function automatic logic [7:0] fp8_code(input int value, input logic e5m2);
    logic [6:0] body;
    case (value < 0 ? -value : value)
      0: body = 7'h00;
      1: body = e5m2 ? 7'h3C : 7'h38;
      2: body = 7'h40;
      3: body = e5m2 ? 7'h42 : 7'h44;
      4: body = e5m2 ? 7'h44 : 7'h48;
      5: body = e5m2 ? 7'h45 : 7'h4A;
      6: body = e5m2 ? 7'h46 : 7'h4C;
      7: body = e5m2 ? 7'h47 : 7'h4E;
      default: body = e5m2 ? 7'h48 : 7'h50;
    endcase
    return {value < 0, body};
  endfunction

  function automatic logic [31:0] fp32_of_int(input int value);
    logic [31:0] magnitude;
    int          top;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    top = 0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude[b]) begin
        top = b;
      end
    end
    return {value < 0, 8'(127 + top), 23'((magnitude << (23 - top)) & 32'h007F_FFFF)};
  endfunction

  task automatic make_block(input int block, input int ksteps);
    int sum [2][2];
    block_ksteps[block] = ksteps;
    block_fmt_row[block] = draw() % 2;
    block_fmt_col[block] = draw() % 2;
    for (int acc = 0; acc < 2; acc++) begin
      for (int c = 0; c < 2; c++) begin
        sum[acc][c] = 0;
      end
    end
    for (int k = 0; k < ksteps; k++) begin
      for (int side = 0; side < 2; side++) begin
        for (int l = 0; l < 8; l++) begin
          operand_row[block][k][side][l] = int'(draw() % 17) - 8;
          operand_col[block][k][side][l] = int'(draw() % 17) - 8;
        end
      end
      for (int acc = 0; acc < 2; acc++) begin
        for (int c = 0; c < 2; c++) begin
          for (int l = 0; l < 8; l++) begin
            sum[acc][c] += operand_row[block][k][acc][l] * operand_col[block][k][c][l];
          end
        end
      end
    end
    for (int acc = 0; acc < 2; acc++) begin
      block_pair[block][acc] = {fp32_of_int(sum[acc][1]), fp32_of_int(sum[acc][0])};
    end
  endtask

  // Slots at the tile's inputs
  logic [63:0] present_pair;

  task automatic present_slot(input int block, input int slot);
    int kstep;
    int acc;
    int pass;
    kstep = slot / KSTEP_SLOTS;
    acc = slot % 2;
    pass = (slot % KSTEP_SLOTS) / 2;
    ctl_valid = 1'b1;
    ctl_acc = acc[0];
    ctl_first = kstep == 0 && pass == 0;
    ctl_last = kstep == block_ksteps[block] - 1 && pass == PASSES - 1;
    ctl_pass = pass[0];
    fmt_row = block_fmt_row[block];
    fmt_col = block_fmt_col[block];
    for (int l = 0; l < 8; l++) begin
      row_data[8*l +: 8] = fp8_code(operand_row[block][kstep][acc][l], fmt_row);
      col_data[8*l +: 8] = fp8_code(operand_col[block][kstep][0][l], fmt_col);
      col_data[64 + 8*l +: 8] = fp8_code(operand_col[block][kstep][1][l], fmt_col);
    end
    present_pair = block_pair[block][acc];
  endtask

  task automatic present_idle();
    {ctl_valid, ctl_acc, ctl_first, ctl_last, ctl_pass} = '0;
    row_data = draw_word();
    col_data[127:64] = draw_word();
    col_data[63:0] = draw_word();
  endtask

  // Any control at all, which a reset must drop
  task automatic present_junk();
    logic [31:0] bits;
    bits = draw();
    {ctl_valid, ctl_acc, ctl_first, ctl_last, ctl_pass, fmt_row, fmt_col} = bits[6:0];
    row_data = draw_word();
    col_data[127:64] = draw_word();
    col_data[63:0] = draw_word();
    present_pair = draw_word();
  endtask

  // Tile model at its ports: the stall path, the pipeline from the last
  // slots to the drain link, and the link itself
  logic        model_stall_q = 1'b0;
  logic        model_enable = 1'b1;
  int          model_load [LOAD_EDGES];
  logic [63:0] model_load_pair [LOAD_EDGES];
  logic [63:0] model_d0 = '0;
  logic [63:0] model_d1 = '0;
  logic        model_v0 = 1'b0;
  logic        model_v1 = 1'b0;
  int          model_kind0 = BEAT_NONE;
  int          model_kind1 = BEAT_NONE;
  logic        edge_frozen = 1'b0;
  logic        edge_reset = 1'b0;
  logic        slot_taken = 1'b0;

  // Reset bookkeeping for the messages
  int          reset_edge = 0;
  int          edges_since_reset = 0;
  logic        quiet_since_reset = 1'b0;

  // Counts
  int          edge_count = 0;
  int          errors = 0;
  int          trials = 0;
  int          resets = 0;
  int          pairs_checked = 0;
  int          drain_beats_checked = 0;
  int          frozen_edges = 0;
  int          trial_pairs = 0;
  string       trial_label = "power-up";

  initial begin
    for (int i = 0; i < LOAD_EDGES; i++) begin
      model_load[i] = BEAT_NONE;
      model_load_pair[i] = '0;
    end
  end

  function automatic bit pipeline_empty();
    for (int i = 0; i < LOAD_EDGES; i++) begin
      if (model_load[i] != BEAT_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Apply one clk edge to the model, with the inputs that the tile sampled
  task automatic model_edge();
    int          load;
    logic [63:0] pair;

    edge_frozen = !model_enable;
    edge_reset = !rst_n;
    slot_taken = 1'b0;
    if (edge_frozen) begin
      frozen_edges++;
    end

    // Count the reset's edges
    if (edge_reset) begin
      reset_edge++;
      edges_since_reset = 0;
      quiet_since_reset = 1'b1;
    end else begin
      reset_edge = 0;
      edges_since_reset++;
    end

    // Empty the pipeline and the link at every unfrozen edge of a reset
    if (!edge_frozen && edge_reset) begin
      for (int i = 0; i < LOAD_EDGES; i++) begin
        model_load[i] = BEAT_NONE;
      end
      model_v0 = 1'b0;
      model_v1 = 1'b0;
      model_d0 = 'x;
      model_d1 = 'x;
      model_kind0 = BEAT_NONE;
      model_kind1 = BEAT_NONE;
      trial_pairs = 0;
    end

    // Take the slot and step the link
    if (!edge_frozen && !edge_reset) begin
      slot_taken = 1'b1;
      load = model_load[LOAD_EDGES-1];
      pair = model_load_pair[LOAD_EDGES-1];
      for (int i = LOAD_EDGES - 1; i > 0; i--) begin
        model_load[i] = model_load[i-1];
        model_load_pair[i] = model_load_pair[i-1];
      end
      model_load[0] = BEAT_NONE;
      if (ctl_valid && ctl_last) begin
        model_load[0] = ctl_acc ? BEAT_ACC1 : BEAT_ACC0;
        model_load_pair[0] = present_pair;
        quiet_since_reset = 1'b0;
      end
      if (load == BEAT_ACC1 || model_kind1 == BEAT_ACC0) begin
        trial_pairs++;
      end
      case (load)
        BEAT_ACC0: begin
          model_d0 = model_d1;
          model_v0 = model_v1;
          model_kind0 = model_kind1;
          model_d1 = pair;
          model_v1 = 1'b1;
          model_kind1 = BEAT_ACC0;
        end
        BEAT_ACC1: begin
          model_d0 = pair;
          model_v0 = 1'b1;
          model_kind0 = BEAT_ACC1;
        end
        default: begin
          model_d0 = model_d1;
          model_v0 = model_v1;
          model_kind0 = model_kind1;
          model_d1 = drain_in;
          model_v1 = drain_in_valid;
          model_kind1 = drain_in_valid ? BEAT_DRAIN_IN : BEAT_NONE;
          if (drain_in_valid) begin
            quiet_since_reset = 1'b0;
          end
        end
      endcase
    end

    // Stall path: stall_in sampled in reset counts as 0, and the gates are
    // open from the first edge of a reset
    model_enable = rst_n ? !model_stall_q : 1'b1;
    model_stall_q = rst_n ? stall_in : 1'b0;
  endtask

  function automatic string beat_name(input int kind);
    case (kind)
      BEAT_ACC0: return "acc0 pair";
      BEAT_ACC1: return "acc1 pair";
      BEAT_DRAIN_IN: return "drain_in beat";
      default: return "no beat";
    endcase
  endfunction

  // Notes for the messages, built with if rather than ?: so that no
  // simulator pads the shorter text
  function automatic string after_reset();
    if (edge_reset || edges_since_reset > 2 * LOAD_EDGES) begin
      return "";
    end
    if (edges_since_reset == 1) begin
      return ", 1 edge after a reset";
    end
    return $sformatf(", %0d edges after a reset", edges_since_reset);
  endfunction

  function automatic string frozen_note();
    if (edge_frozen) begin
      return " at a frozen edge";
    end
    return "";
  endfunction

  task automatic fail_bench(input string reason);
    $display("mte_tile_reset_tb: FAIL, %s, %0d errors in %0d trials, %0d cycles", reason, errors, trials, edge_count);
    $display("BENCH FAIL");
    $fatal(1, "mte_tile_reset_tb: FAIL");
  endtask

  task automatic report(input string message);
    errors++;
    $display("mte_tile_reset_tb: ERROR cycle %0d, trial %0d (%s): %s", edge_count, trials, trial_label, message);
    if (errors >= ERROR_LIMIT) begin
      fail_bench("error limit reached");
    end
  endtask

  // Compare the outputs after an edge with the model
  task automatic check_outputs();
    if (drain_out_valid !== model_v0) begin
      if (drain_out_valid === 1'b1 && edge_reset) begin
        report($sformatf("drain_out_valid is 1 after edge %0d of a reset%s", reset_edge, frozen_note()));
      end else if (drain_out_valid === 1'b1 && quiet_since_reset) begin
        report($sformatf("drain beat %h before any last slot or drain_in beat%s", drain_out, after_reset()));
      end else if (drain_out_valid === 1'b1) begin
        report($sformatf("drain beat %h where none is due%s%s", drain_out,
                         frozen_note(), after_reset()));
      end else begin
        report($sformatf("drain_out_valid is %b, expected %b (%s)%s%s", drain_out_valid, model_v0,
                         beat_name(model_v0 ? model_kind0 : BEAT_NONE), frozen_note(),
                         after_reset()));
      end
    end else if (model_v0 && drain_out !== model_d0) begin
      report($sformatf("drain_out is %h, expected %h (%s)%s", drain_out, model_d0, beat_name(model_kind0),
                       after_reset()));
    end else if (model_v0) begin
      if (model_kind0 == BEAT_DRAIN_IN) begin
        drain_beats_checked++;
      end else begin
        pairs_checked++;
      end
    end
  endtask

  // Let one edge pass, then check the tile's outputs after it
  task automatic step();
    @(negedge clk);
    edge_count++;
    model_edge();
    if (edge_count >= MIN_RESET_EDGES) begin
      check_outputs();
    end
  endtask

  // One trial: block 0 up to its last slot, a reset placed by offset from
  // that slot, then block 1 from the edge delay after the reset
  task automatic run_trial(input int offset, input int length, input bit stall_start, input bit stall_end,
                           input int delay);
    int first_edge;
    int last_edge;
    int reset_first;
    int reset_last;
    int release_edge;
    int block;
    int slot;
    int next;
    bit done;

    trials++;
    resets++;
    trial_pairs = 0;
    make_block(0, 1 + int'(draw() % MAX_KSTEPS));
    make_block(1, 1 + int'(draw() % MAX_KSTEPS));

    // Plan in edge numbers, with quiet edges first so that earlier stalls
    // have passed when block 0 starts
    first_edge = edge_count + 8;
    last_edge = first_edge + block_ksteps[0] * KSTEP_SLOTS - 1;
    reset_first = last_edge + offset;
    reset_last = reset_first + length - 1;
    release_edge = reset_last + 1;
    trial_label = $sformatf("offset %0d, reset of %0d edges, stall %0d at start and %0d at end, block 1 after %0d edges",
                            offset, length, stall_start, stall_end, delay);
    block = -1;
    slot = 0;
    done = 1'b0;

    for (int count = 0; !done; count++) begin
      next = edge_count + 1;
      if (count > TRIAL_EDGES) begin
        report("the trial did not finish");
        fail_bench("time-out in a trial");
      end

      // Reset
      rst_n = !(next >= reset_first && next <= reset_last);

      // Stall: held as the variant asks at the reset's start and end, random
      // inside the reset and after the first two edges out of it
      if (next < reset_first) begin
        stall_in = stall_start && next >= reset_first - 3;
      end else if (next < reset_last - 1) begin
        stall_in = chance(50);
      end else if (next <= release_edge + 1) begin
        stall_in = stall_end;
        if (next == reset_last - 1 && chance(50)) begin
          stall_in = 1'b1;
        end
      end else begin
        stall_in = chance(15);
      end

      // Drain input: busy before the reset, then quiet after it so that any
      // beat before block 1's pairs stands out, except that a burst right
      // after a reset released in a stall shows the freeze timing
      if (next >= reset_first - 4 && next < reset_first) begin
        drain_in_valid = chance(85);
      end else if (next < reset_first) begin
        drain_in_valid = chance(30);
      end else if (next <= reset_last) begin
        drain_in_valid = chance(50);
      end else if (stall_end && next < release_edge + 4) begin
        drain_in_valid = 1'b1;
      end else if (stall_end) begin
        drain_in_valid = chance(30);
      end else begin
        drain_in_valid = 1'b0;
      end
      drain_in = draw_word();

      // Slots
      if (next == first_edge && next < reset_first) begin
        block = 0;
        slot = 0;
      end
      if (!rst_n) begin
        block = -1;
      end
      if (next == release_edge + delay) begin
        block = 1;
        slot = 0;
      end
      if (!rst_n) begin
        present_junk();
      end else if (block >= 0) begin
        present_slot(block, slot);
      end else begin
        present_idle();
      end

      step();

      // Move on once the tile has taken the slot
      if (block >= 0 && slot_taken) begin
        slot++;
        if (slot == block_ksteps[block] * KSTEP_SLOTS) begin
          done = block == 1;
          block = -1;
        end
      end
    end

    // Wait for both pairs of block 1 on drain_out
    while (!pipeline_empty() || trial_pairs < 2) begin
      rst_n = 1'b1;
      stall_in = chance(15);
      drain_in_valid = 1'b0;
      if (stall_end) begin
        drain_in_valid = chance(30);
      end
      drain_in = draw_word();
      present_idle();
      step();
      if (edge_count - release_edge > TRIAL_EDGES) begin
        report("block 1 did not drain");
        fail_bench("time-out in a trial");
      end
    end
    stall_in = 1'b0;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_EDGES) begin
      fail_bench("watchdog expired");
    end
  end

  // Power-up reset of the minimum length, then the sweep and random trials
  initial begin : main
    int offset_count;
    int offset;
    int length;
    bit stall_start;
    bit stall_end;
    int delay;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 64'd1) ^ 64'hD1B5_4A32_D192_ED03;
    offset_count = OFFSET_LAST - OFFSET_FIRST + 1;
    $display("mte_tile_reset_tb: LANES %0d, seed %0d, %0d swept and %0d random trials, clk period %0.3f ns",
             LANES, seed, offset_count * LENGTHS * 4, RANDOM_TRIALS, period_ns);

    rst_n = 1'b0;
    present_idle();
    repeat (MIN_RESET_EDGES) begin
      step();
    end
    rst_n = 1'b1;

    // Sweep
    for (offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      for (int index = 0; index < LENGTHS; index++) begin
        for (int variant = 0; variant < 4; variant++) begin
          run_trial(offset, RESET_LENGTH[index], variant[0], variant[1], 0);
        end
      end
      $display("mte_tile_reset_tb: offset %0d done, %0d trials, %0d cycles with a pair and %0d with a drain_in beat checked, cycle %0d",
               offset, trials, pairs_checked, drain_beats_checked, edge_count);
    end

    // Random trials, with block 1 also later after the reset
    for (int i = 0; i < RANDOM_TRIALS; i++) begin
      offset = int'(draw() % 27) - 6;
      length = MIN_RESET_EDGES + int'(draw() % 23);
      stall_start = chance(50);
      stall_end = chance(50);
      delay = 0;
      if (chance(50)) begin
        delay = 1 + int'(draw() % 12);
      end
      run_trial(offset, length, stall_start, stall_end, delay);
    end
    $display("mte_tile_reset_tb: random trials done, %0d trials, cycle %0d", trials, edge_count);

    if (errors != 0) begin
      fail_bench("mismatches");
    end
    $display("mte_tile_reset_tb: PASS, LANES %0d, %0d resets, %0d cycles with a pair and %0d with a drain_in beat checked, %0d frozen edges, %0d cycles",
             LANES, resets, pairs_checked, drain_beats_checked, frozen_edges, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
