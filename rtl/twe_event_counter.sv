// Wrapping 32-bit event counter, one event a cycle at most
module twe_event_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half is kept in its own register, set when the lower half
  // reaches all ones, so that the two 16-bit increments run side by side in one cycle.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 1'b1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 1'b1;
      end
    end
  end

  assign value = {high, low};

endmodule
