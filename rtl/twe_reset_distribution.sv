// Core reset pipeline from the clock entry to the slices and the top's regions.
// The slices leave reset four cycles before the top's own logic, and enter it
// no later, so a credit pulse that a slice sends just before its reset always
// lands while the top is still in reset.
module twe_reset_distribution
  import twe_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,
  output logic [LANES-1:0]  column_reset_n,
  output logic              west_reset_n,
  output logic              spine_reset_n,
  output logic              east_reset_n
);

  localparam int STAGES = 5;

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[STAGES-2:0], reset_n};
  end

  // Region copies, each placed at its region
  logic top_reset_n;

  assign top_reset_n = stage[0] & stage[STAGES-1];

  always_ff @(posedge clock) begin
    column_reset_n <= {LANES{stage[0]}};
    west_reset_n <= top_reset_n;
    spine_reset_n <= top_reset_n;
    east_reset_n <= top_reset_n;
  end

endmodule
