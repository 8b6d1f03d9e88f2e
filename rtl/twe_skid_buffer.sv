// Register pair of a valid/ready port, with in_ready driven by a flop
module twe_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_in;
  logic             take_out;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clock;
  logic             skid_clock;

  assign take_in = in_valid & in_ready;
  assign take_out = out_valid & out_ready;

  // Occupancy
  assign main_load = ~out_valid | take_out;
  assign skid_load = take_in & ~main_load;
  assign main_valid_next = main_load ? (skid_valid | take_in) : 1'b1;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid | take_in);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= accept & ~skid_valid_next;
    end
  end

  // Data registers
  twe_clock_gate u_main_gate (
    .clock(clock),
    .enable((main_load & (skid_valid | take_in)) | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  twe_clock_gate u_skid_gate (
    .clock(clock),
    .enable(skid_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
