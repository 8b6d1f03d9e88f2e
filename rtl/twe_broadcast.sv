// Fill broadcast register with the fill credits of every slice
module twe_broadcast
  import twe_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 fill_load,
  input  logic [CELL_BITS-1:0] fill_data,
  input  logic [SLICES-1:0]    fill_mask,
  input  logic [SLICES-1:0]    fill_credit,
  output logic [SLICES-1:0]    credit_available,
  output logic [SLICES-1:0]    bus_valid,
  output logic [CELL_BITS-1:0] bus_data,
  output logic                 idle
);

  localparam int CREDIT_BITS = $clog2(FILL_FIFO_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit [SLICES];
  logic [SLICES-1:0]      sent;
  logic [SLICES-1:0]      all_returned;
  logic                   bus_clock;

  assign sent = fill_load ? fill_mask : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= sent;
    end
  end

  // Fill credits
  always_ff @(posedge clock) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!reset_n) begin
        credit[s] <= CREDIT_BITS'(FILL_FIFO_DEPTH);
      end else if (fill_credit[s] && !sent[s]) begin
        credit[s] <= credit[s] + 1'b1;
      end else if (!fill_credit[s] && sent[s]) begin
        credit[s] <= credit[s] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_available[s] = (credit[s] != '0);
      all_returned[s] = (credit[s] == CREDIT_BITS'(FILL_FIFO_DEPTH));
    end
  end

  // Fill data register
  twe_clock_gate u_bus_gate (
    .clock(clock),
    .enable(fill_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_data <= fill_data;
  end

  assign idle = (&all_returned) & ~(|bus_valid);

endmodule
