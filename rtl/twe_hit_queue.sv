// Hit queue in front of the opening test: one entry per bank plus one for tokens, drained
// one a cycle. Every lookup in a decide stage and every token is given a free entry before
// the compare is known, so the entry's valid bit is the only thing the hit decides. The
// scheduler's credits keep cells in flight within the entry count. The entry to drain is
// chosen a cycle ahead and held in a register, which keeps the choice off the squarers' path.
module twe_hit_queue
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                test_enable,

  // Writers: the banks, then the token path
  input  logic [HIT_QUEUE_DEPTH-1:0]          allocate,
  input  logic [HIT_QUEUE_DEPTH-1:0]          write,
  input  hit_entry_t [HIT_QUEUE_DEPTH-1:0]    write_entry,

  // Drain into the opening test
  input  logic                                drain_enable,
  output logic                                drain,
  output hit_entry_t                          drain_entry,
  output logic                                empty
);

  localparam int WRITERS = HIT_QUEUE_DEPTH;

  logic [HIT_QUEUE_DEPTH-1:0] valid;
  hit_entry_t [HIT_QUEUE_DEPTH-1:0] entry;
  logic [WRITERS-1:0][HIT_QUEUE_DEPTH-1:0] assigned;
  logic [HIT_QUEUE_DEPTH-1:0] entry_write;
  hit_entry_t [HIT_QUEUE_DEPTH-1:0] entry_data;
  logic [HIT_QUEUE_DEPTH-1:0] drain_grant;

  // Allocation: writer w takes the lowest free entry left by the writers before it
  always_comb begin
    logic [HIT_QUEUE_DEPTH-1:0] available;
    available = ~valid;
    for (int writer = 0; writer < WRITERS; writer++) begin
      assigned[writer] = '0;
      if (allocate[writer]) begin
        assigned[writer] = available & (~available + 1'b1);
        available = available & ~assigned[writer];
      end
    end
  end

  // Credits leave a free entry for every writer
  logic [WRITERS-1:0] allocation_failed;

  always_comb begin
    for (int writer = 0; writer < WRITERS; writer++) begin
      allocation_failed[writer] = allocate[writer] && assigned[writer] == '0;
    end
  end

  assert property (@(posedge clock) disable iff (reset !== 1'b0) allocation_failed == '0);

  always_comb begin
    entry_write = '0;
    entry_data = '0;
    for (int slot = 0; slot < HIT_QUEUE_DEPTH; slot++) begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (assigned[writer][slot] && write[writer]) begin
          entry_write[slot] = 1'b1;
          entry_data[slot] = entry_data[slot] | write_entry[writer];
        end
      end
    end
  end

  // Drain: the round-robin choice is made on the next cycle's entries
  logic [HIT_QUEUE_DEPTH-1:0] drain_select;
  logic [HIT_QUEUE_DEPTH-1:0] valid_next;
  logic [HIT_QUEUE_DEPTH-1:0] select_next;

  assign drain = drain_select != '0 && drain_enable;
  assign drain_grant = drain ? drain_select : '0;
  assign valid_next = (valid & ~drain_grant) | entry_write;
  assign empty = valid == '0;

  twe_round_robin #(.WIDTH(HIT_QUEUE_DEPTH)) u_drain_arbiter (
    .clock(clock),
    .reset(reset),
    .request(valid_next),
    .advance(1'b1),
    .grant(select_next)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_select <= '0;
    end else begin
      drain_select <= select_next;
    end
  end

  always_comb begin
    drain_entry = '0;
    for (int slot = 0; slot < HIT_QUEUE_DEPTH; slot++) begin
      if (drain_select[slot]) begin
        drain_entry = drain_entry | entry[slot];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drain_grant) | entry_write;
    end
  end

  // One entry a cycle into the opening test, and no hit lost
  assert property (@(posedge clock) disable iff (reset !== 1'b0) $onehot0(drain_grant));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) (drain_grant & ~valid) == '0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) (write & ~allocate) == '0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) (entry_write & valid & ~drain_grant) == '0);

  // Entries
  for (genvar slot = 0; slot < HIT_QUEUE_DEPTH; slot++) begin : g_entry
    logic entry_clock;

    twe_clock_gate u_gate (
      .clock(clock),
      .enable(entry_write[slot] || reset),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    hit_entry_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= entry_data[slot];
    end

    assign entry[slot] = stored;
  end

endmodule
