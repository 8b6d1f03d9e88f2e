// Spine station for credit pulses and status levels
module twe_pulse_station #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_bits <= '0;
    end else begin
      out_bits <= in_bits;
    end
  end

endmodule
