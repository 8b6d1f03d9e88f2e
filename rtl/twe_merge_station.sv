// Column merge station: queues the lower and upper slice's records and
// sends one a cycle east on the column's lane, round-robin between the two,
// against the lane output's credits. The queue registers are the station's
// register stage, so the lane leaves from the queue heads.
module twe_merge_station
  import twe_pkg::*;
#(
  parameter int LANE_CREDITS = 6
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [1:0]                  in_valid,
  input  logic [INTERACTION_BITS-1:0] in_data [2],
  output logic [1:0]                  in_credit,
  output logic                        lane_valid,
  output logic [INTERACTION_BITS-1:0] lane_data,
  input  logic                        lane_credit,
  output logic [1:0]                  counted,
  output logic [1:0]                  error_end,
  output logic                        idle
);

  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);
  localparam int KIND_LOW = 144;

  logic [1:0]                  queue_empty;
  logic [1:0]                  queue_full;
  logic [1:0]                  queue_pop;
  logic [INTERACTION_BITS-1:0] queue_head [2];
  logic [CREDIT_BITS-1:0]      credit;
  logic                        credit_available;
  logic                        favour_upper;
  logic                        pick_upper;
  logic                        send;

  // Slice queues
  for (genvar r = 0; r < 2; r++) begin : g_queue
    twe_gated_fifo #(
      .WIDTH(INTERACTION_BITS),
      .DEPTH(INTERACTION_FIFO_DEPTH)
    ) u_queue (
      .clock(clock),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(in_valid[r]),
      .push_data(in_data[r]),
      .pop(queue_pop[r]),
      .pop_data(queue_head[r]),
      .empty(queue_empty[r]),
      .full(queue_full[r])
    );

    // A push into a full queue means the slice's interaction credits are wrong
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(in_valid[r] && queue_full[r]));
  end

  // Round-robin pick
  assign credit_available = (credit != '0);
  assign pick_upper = ~queue_empty[1] & (favour_upper | queue_empty[0]);
  assign send = credit_available & ~(&queue_empty);
  assign queue_pop[0] = send & ~pick_upper;
  assign queue_pop[1] = send & pick_upper;
  assign lane_valid = send;
  assign lane_data = pick_upper ? queue_head[1] : queue_head[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      favour_upper <= 1'b0;
      credit <= CREDIT_BITS'(LANE_CREDITS);
      in_credit <= '0;
      counted <= '0;
      error_end <= '0;
    end else begin
      if (send) begin
        favour_upper <= ~pick_upper;
      end
      if (lane_credit && !send) begin
        credit <= credit + 1'b1;
      end else if (!lane_credit && send) begin
        credit <= credit - 1'b1;
      end
      in_credit <= queue_pop;
      for (int r = 0; r < 2; r++) begin
        counted[r] <= in_valid[r] & ~in_data[r][KIND_LOW+1];
        error_end[r] <= in_valid[r] & (in_data[r][KIND_LOW+1:KIND_LOW] == KIND_ERROR);
      end
    end
  end

  // Full lane credits mean every record sent has left at the lane port
  assign idle = (&queue_empty) & (credit == CREDIT_BITS'(LANE_CREDITS));

endmodule
