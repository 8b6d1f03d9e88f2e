// Walk dispatch. Each walk goes to the slice with the most free contexts, and
// ties go round-robin from the slice after the last one served. The choice is
// registered from the credit counts, so a walk is taken at most every other
// cycle and the choice it uses always sees the previous dispatch.
module twe_dispatch
  import twe_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WALK_BITS-1:0] in_data,
  input  logic [SLICES-1:0]    walk_done,
  output logic [SLICES-1:0]    bus_valid,
  output logic [WALK_BITS-1:0] bus_data,
  output logic                 idle
);

  localparam int CREDIT_BITS = $clog2(CONTEXTS + 1);
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int RANK_BITS = CREDIT_BITS + SLICE_BITS;

  logic [CREDIT_BITS-1:0] credit [SLICES];
  logic [SLICE_BITS-1:0]  pointer;
  logic [SLICE_BITS-1:0]  best_slice;
  logic                   best_available;
  logic                   dispatched;
  logic                   take;
  logic [SLICES-1:0]      all_free;
  logic                   bus_clock;

  // Rank by free contexts, then by distance from the round-robin pointer
  logic [RANK_BITS-1:0]  rank_0 [SLICES];
  logic [SLICE_BITS-1:0] slice_0 [SLICES];
  logic [RANK_BITS-1:0]  rank_1 [4];
  logic [SLICE_BITS-1:0] slice_1 [4];
  logic [RANK_BITS-1:0]  rank_2 [2];
  logic [SLICE_BITS-1:0] slice_2 [2];
  logic [SLICE_BITS-1:0] winner;
  logic [CREDIT_BITS-1:0] winner_credit;
  logic [SLICE_BITS-1:0] distance;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      distance = SLICE_BITS'(s) - pointer;
      rank_0[s] = {credit[s], ~distance};
      slice_0[s] = SLICE_BITS'(s);
    end
    for (int p = 0; p < 4; p++) begin
      if (rank_0[2*p+1] > rank_0[2*p]) begin
        rank_1[p] = rank_0[2*p+1];
        slice_1[p] = slice_0[2*p+1];
      end else begin
        rank_1[p] = rank_0[2*p];
        slice_1[p] = slice_0[2*p];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (rank_1[2*p+1] > rank_1[2*p]) begin
        rank_2[p] = rank_1[2*p+1];
        slice_2[p] = slice_1[2*p+1];
      end else begin
        rank_2[p] = rank_1[2*p];
        slice_2[p] = slice_1[2*p];
      end
    end
    if (rank_2[1] > rank_2[0]) begin
      winner = slice_2[1];
      winner_credit = rank_2[1][RANK_BITS-1:SLICE_BITS];
    end else begin
      winner = slice_2[0];
      winner_credit = rank_2[0][RANK_BITS-1:SLICE_BITS];
    end
  end

  // Take a walk
  // CONTROL.enable and a pending flush gate only the port, so a walk already
  // taken is sent as soon as a context is free and never waits out a flush.
  assign take = in_valid & best_available & ~dispatched;
  assign in_ready = take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      best_slice <= '0;
      best_available <= 1'b0;
      dispatched <= 1'b0;
      pointer <= '0;
      bus_valid <= '0;
    end else begin
      best_slice <= winner;
      best_available <= (winner_credit != '0);
      dispatched <= take;
      if (take) begin
        pointer <= best_slice + 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        bus_valid[s] <= take & (best_slice == SLICE_BITS'(s));
      end
    end
  end

  // Free-context credits
  always_ff @(posedge clock) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!reset_n) begin
        credit[s] <= CREDIT_BITS'(CONTEXTS);
      end else if (walk_done[s] && !(take && best_slice == SLICE_BITS'(s))) begin
        credit[s] <= credit[s] + 1'b1;
      end else if (!walk_done[s] && take && best_slice == SLICE_BITS'(s)) begin
        credit[s] <= credit[s] - 1'b1;
      end
    end
  end

  // Walk bus register
  twe_clock_gate u_bus_gate (
    .clock(clock),
    .enable(take | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_data <= in_data;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      all_free[s] = (credit[s] == CREDIT_BITS'(CONTEXTS));
    end
  end

  assign idle = (&all_free) & ~(|bus_valid) & ~in_valid;

endmodule
