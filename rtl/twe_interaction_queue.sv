// Interaction queue toward the slice output. A slot is reserved when a cell leaves the hit
// queue and is freed when its record leaves, or at once when the test opens the cell, so
// the compare stage never waits. Every cell in the compare stage is written into the free
// slot at the tail and the tail only moves on when the cell makes a record, so the test's
// decision reaches the tail pointer and not the storage. Records leave against the column
// station's credits.
module twe_interaction_queue
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        reserve,
  input  logic                        release_slot,
  output logic                        space,

  input  logic                        offer,
  input  logic                        write,
  input  logic [RECORD_BITS-1:0]      write_record,

  input  logic                        credit,
  output logic                        out_valid,
  output logic [INTERACTION_BITS-1:0] out_data,
  output logic                        empty
);

  localparam int DEPTH = INTERACTION_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(INTERACTION_FIFO_DEPTH + 1);

  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] stored;
  logic [CREDIT_BITS-1:0] credits;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic pop;
  logic [DEPTH-1:0][RECORD_BITS-1:0] storage;

  assign pop = stored != '0 && credits != '0;
  assign space = reserved < COUNT_BITS'(DEPTH);
  assign empty = stored == '0 && reserved == '0 && !out_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      reserved <= '0;
      stored <= '0;
      credits <= CREDIT_BITS'(INTERACTION_FIFO_DEPTH);
      tail <= '0;
      head <= '0;
      out_valid <= 1'b0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(release_slot) - COUNT_BITS'(pop);
      stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(pop);
      credits <= credits - CREDIT_BITS'(pop) + CREDIT_BITS'(credit);
      tail <= tail + POINTER_BITS'(write);
      head <= head + POINTER_BITS'(pop);
      out_valid <= pop;
    end
  end

  // Storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clock;
    logic [RECORD_BITS-1:0] record;

    twe_clock_gate u_gate (
      .clock(clock),
      .enable((offer && tail == POINTER_BITS'(slot)) || reset),
      .test_enable(test_enable),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      record <= write_record;
    end

    assign storage[slot] = record;
  end

  // Output register
  always_ff @(posedge clock) begin
    if (pop) begin
      out_data <= {14'd0, storage[head]};
    end
  end

  // Every cell in the compare stage has a reserved slot
  assert property (@(posedge clock) disable iff (reset !== 1'b0) !(offer && stored == COUNT_BITS'(DEPTH)));

endmodule
