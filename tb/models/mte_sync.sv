// Simulation model of the synchronizer

`timescale 1ns/1ps

module mte_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Settling window, off unless the run sets +sync_window_ps
  // A change of d that comes less than the window before the next edge is
  // taken at that edge or at the one after, at random, bit by bit. This
  // stands for a metastable first stage and for the skew between the bits of
  // one crossing, which zero-delay simulation does not have. The simulator
  // keeps the last definition of a module and so runs this model, while
  // sign-off's Verilator build keeps the first, the RTL's.
  int          window_ps = 0;
  int          seed = 1;
  logic [63:0] random_state;
  string       name;
  bit          late_reported = 1'b0;

  initial begin
    void'($value$plusargs("sync_window_ps=%d", window_ps));
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    random_state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed);
    for (int i = 0; i < name.len(); i++)
      random_state = (random_state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 64'd0)
      random_state = 64'd1;
  end

  // Track the latest change of d
  logic    d_now;
  logic    d_before;
  realtime d_changed_at = -1.0e9;

  always @(posedge d or negedge d) begin
    d_before = d_now;
    d_now = d;
    d_changed_at = $realtime;
  end

  // Sample into the first stage, late at random inside the window
  logic [STAGES-1:0] stage_q;
  logic              sampled;
  realtime           edge_at = -1.0e9;

  // Draw inline, because Verilator dropped the state's updates when a function
  // took it as an inout argument
  always @(posedge clk) begin
    sampled = d;
    if (window_ps > 0 && d_changed_at > edge_at && ($realtime - d_changed_at) * 1000.0 < real'(window_ps)) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      if (random_state[40]) begin
        sampled = d_before;
        if (!late_reported) begin
          $display("sync model: %s takes a change one edge late at %0.3f ns, the first time", name, $realtime);
          late_reported = 1'b1;
        end
      end
    end
    stage_q <= {stage_q[STAGES-2:0], sampled};
    edge_at = $realtime;
  end

  assign q = stage_q[STAGES-1];

endmodule
