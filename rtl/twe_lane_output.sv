// East lane output: port register with a credit-managed queue behind it
module twe_lane_output
  import twe_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [INTERACTION_BITS-1:0] in_data,
  output logic                        credit,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [INTERACTION_BITS-1:0] out_data
);

  logic                        take;
  logic                        out_load;
  logic                        queue_empty;
  logic                        queue_full;
  logic                        queue_push;
  logic                        queue_pop;
  logic [INTERACTION_BITS-1:0] queue_head;
  logic                        out_clock;

  assign take = out_valid & out_ready;
  assign out_load = ~out_valid | take;
  assign queue_pop = out_load & ~queue_empty;
  assign queue_push = in_valid & ~(out_load & queue_empty);

  twe_gated_fifo #(
    .WIDTH(INTERACTION_BITS),
    .DEPTH(DEPTH)
  ) u_queue (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data(in_data),
    .pop(queue_pop),
    .pop_data(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  // A push into a full queue means the merge station's lane credits are wrong
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(queue_push && queue_full));

  // Port register, loaded straight from the lane while the queue is empty
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= ~queue_empty | in_valid;
      end
      credit <= take;
    end
  end

  twe_clock_gate u_out_gate (
    .clock(clock),
    .enable((out_load & (~queue_empty | in_valid)) | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (queue_empty) begin
      out_data <= in_data;
    end else begin
      out_data <= queue_head;
    end
  end

endmodule
