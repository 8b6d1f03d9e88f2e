// Reset synchronizer: asserts at once, releases two clock edges after the input does
module twe_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_out_n <= first_stage;
    end
  end

endmodule
