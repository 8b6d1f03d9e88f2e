// Parked-walk match. Fills wait in the fill FIFO; the head is compared with every parked
// context's key and moves into the one-cell fill buffer with the match set. The buffer is
// held until its insertion is written and every matching context has taken its test from
// it. Absent cells wake their walks but are never inserted.
module twe_park_match
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              test_enable,

  // Fill input register
  input  logic                              fill_valid,
  input  logic [CELL_BITS-1:0]              fill_data,
  input  logic                              sweeping,
  output logic                              fill_credit,

  // Parked contexts
  input  logic [CONTEXTS-1:0]               parked,
  input  logic [CONTEXTS-1:0][KEY_BITS-1:0] cell_key,
  input  logic [CONTEXTS-1:0]               feed_taken,
  output logic [CONTEXTS-1:0]               feed,
  output logic [CONTEXTS-1:0]               matched,

  // Fill buffer
  output logic [CELL_BITS-1:0]              buffer_cell,
  output logic                              buffer_absent,

  // Insertion
  output logic [BANKS-1:0]                  insert_request,
  output logic [SLOT_BITS-1:0]              insert_slot,
  output logic [KEY_BITS-1:0]               insert_key,
  output logic [63:0]                       insert_word,
  output logic [BODY_BITS-1:0]              insert_body,
  input  logic [BANKS-1:0]                  insert_start,
  input  logic [BANKS-1:0]                  insert_written,

  output logic                              idle
);

  // Fill FIFO
  logic fifo_clock;
  logic fifo_push;
  logic fifo_pop;
  logic fifo_empty;
  logic fifo_full;
  logic [CELL_BITS-1:0] head;
  logic [BODY_BITS+52:0] head_stored;
  logic drop;

  assign fifo_push = fill_valid && !sweeping;
  assign drop = fill_valid && sweeping;

  twe_clock_gate u_fifo_gate (
    .clock(clock),
    .enable(fifo_push || fifo_pop || reset),
    .test_enable(test_enable),
    .gated_clock(fifo_clock)
  );

  // Bits [63:53] of a cell are zero and are not stored
  twe_fifo #(
    .WIDTH(BODY_BITS + 53),
    .DEPTH(FILL_FIFO_DEPTH)
  ) u_fill_fifo (
    .clock(fifo_clock),
    .reset_n(!reset),
    .push(fifo_push),
    .push_data({fill_data[191:64], fill_data[52:0]}),
    .pop(fifo_pop),
    .pop_data(head_stored),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  assign head = {head_stored[BODY_BITS+52:53], 11'd0, head_stored[52:0]};

  // Parked-key compare on the FIFO head
  logic buffer_valid;
  logic inserting;
  logic insert_pending;
  logic [CONTEXTS-1:0] head_match;
  logic [HASH_BITS-1:0] head_hash;
  logic [HASH_BITS-1:0] buffer_hash;
  logic buffer_clock;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      head_match[index] = parked[index] && cell_key[index] == head[42:0];
    end
  end

  twe_child_hash u_head_hash (
    .key(head[42:0]),
    .hash(head_hash)
  );

  assign fifo_pop = !buffer_valid && !fifo_empty && !sweeping;

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= fifo_pop || drop;
    end
  end

  // Fill buffer
  twe_clock_gate u_buffer_gate (
    .clock(clock),
    .enable(fifo_pop || reset),
    .test_enable(test_enable),
    .gated_clock(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_cell <= head;
    buffer_hash <= head_hash;
  end

  assign buffer_absent = buffer_cell[52];

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      feed <= '0;
      matched <= '0;
      insert_pending <= 1'b0;
      inserting <= 1'b0;
    end else begin
      matched <= fifo_pop ? head_match : '0;
      if (fifo_pop) begin
        buffer_valid <= 1'b1;
        feed <= head_match;
        insert_pending <= !head[52];
        inserting <= 1'b0;
      end else begin
        feed <= feed & ~feed_taken;
        if (insert_start != '0) begin
          inserting <= 1'b1;
        end
        if (insert_written != '0) begin
          insert_pending <= 1'b0;
          inserting <= 1'b0;
        end
        if (buffer_valid && feed == '0 && !insert_pending) begin
          buffer_valid <= 1'b0;
        end
      end
    end
  end

  // Insertion into the key's bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_request[bank] = buffer_valid && insert_pending && !inserting && buffer_hash[1:0] == 2'(bank);
    end
  end

  assign insert_slot = buffer_hash[9:2];
  assign insert_key = buffer_cell[42:0];
  assign insert_word = {12'd0, buffer_cell[51:0]};
  assign insert_body = buffer_cell[191:64];

  assign idle = fifo_empty && !buffer_valid && !fill_credit;

  // The top sends a fill only against a credit
  assert property (@(posedge clock) disable iff (reset !== 1'b0) !(fifo_push && fifo_full));

endmodule
