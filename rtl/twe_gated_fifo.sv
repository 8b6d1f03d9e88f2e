// FIFO for wide records with one clock gate per entry, which saves the hold
// multiplexer of every bit. pop_data shows the head while empty is low. The
// entry at the write pointer loads push_data in every cycle in which the queue
// is not full, and push only moves the pointers, so the gates' enables come
// from the pointers alone and push reaches registers only.
module twe_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    do_push;
  logic                    do_pop;
  logic [WIDTH-1:0]        entry_value [DEPTH];

  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;
  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS+1)'(DEPTH));
  assign pop_data = entry_value[read_pointer];

  // Pointers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(do_push) - (POINTER_BITS+1)'(do_pop);
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    twe_clock_gate u_gate (
      .clock(clock),
      .enable(((write_pointer == POINTER_BITS'(e)) & ~full) | ~reset_n),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entry_value[e] = entry_data;
  end

endmodule
