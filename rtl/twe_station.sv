// Spine station: one register stage of a credit link
module twe_station #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  parameter bit GATE_DATA = 1'b1
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data only moves with a valid bit, so the data flops are gated. A station
  // whose valid comes straight from a slice port loads its data in every cycle
  // instead, so that the port reaches registers only and never a gate's latch.
  if (GATE_DATA) begin : g_gated
    logic data_enable;
    logic gated_clock;

    assign data_enable = (|in_valid) | ~reset_n;

    twe_clock_gate u_gate (
      .clock(clock),
      .enable(data_enable),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      out_data <= in_data;
    end
  end else begin : g_free
    always_ff @(posedge clock) begin
      out_data <= in_data;
    end
  end

endmodule
