// Synchronizer with a late first stage

// This file replaces the RTL mte_sync in formal checks, so it keeps the
// module name and the stage names.
module mte_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_q;
  logic              d_previous;
  logic              first;

  // Leave the choice undriven
  // The formal flow turns an undriven net into a free input at every step,
  // so the solver decides at each edge whether a change is taken late.
  logic late;

  // Take a change one edge late when the solver chooses
  assign first = (late && d != d_previous) ? d_previous : d;

  always_ff @(posedge clk) begin
    d_previous <= d;
    stage_q <= {stage_q[STAGES-2:0], first};
  end

  assign q = stage_q[STAGES-1];

endmodule
