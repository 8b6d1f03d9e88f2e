// One cache bank: a key RAM and a body RAM read at the same address by a three-stage ring
// (address, memory, decide). A probe that neither matches nor finds an empty slot re-enters
// the address register at the next slot, ahead of anything new, until its eighth probe.
// Insertions run the same ring and end with a write. Only the key compare and the choice
// of the next address sit between the key-word register and the address register; the
// next slot, the probe count and the eviction slot are prepared in the memory stage.
module twe_cache_bank
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                test_enable,

  // Lookup issue
  input  logic                                issue,
  input  logic [SLOT_BITS-1:0]                issue_slot,
  input  logic [KEY_BITS-1:0]                 issue_key,
  input  logic [CONTEXT_BITS-1:0]             issue_context,

  // Insertion from the fill buffer
  input  logic                                insert_request,
  input  logic [SLOT_BITS-1:0]                insert_slot,
  input  logic [KEY_BITS-1:0]                 insert_key,
  input  logic [63:0]                         insert_word,
  input  logic [BODY_BITS-1:0]                insert_body,
  output logic                                insert_start,
  output logic                                insert_written,

  // Clearing sweep
  input  logic                                sweep,
  input  logic [SLOT_BITS-1:0]                sweep_slot,

  // Context data: the group center is selected in the memory stage
  input  logic [CONTEXTS-1:0][95:0]           center,
  input  logic [CONTEXTS-1:0][REACH_BITS-1:0] reach,

  // Results
  output logic                                blocked,
  output logic                                lookup_decide,
  output logic                                hit,
  output hit_entry_t                          hit_entry,
  output logic                                miss,
  output logic [CONTEXT_BITS-1:0]             miss_context,
  output logic                                busy
);

  typedef enum logic [1:0] {
    OPERATION_LOOKUP,
    OPERATION_INSERT,
    OPERATION_WRITE
  } operation_t;

  // Address stage
  logic address_valid;
  operation_t address_operation;
  logic address_sweep;
  logic [SLOT_BITS-1:0] address_slot;
  logic [KEY_BITS-1:0] address_key;
  logic [CONTEXT_BITS-1:0] address_context;
  logic [2:0] address_count;

  // Memory stage
  logic memory_valid;
  operation_t memory_operation;
  logic [SLOT_BITS-1:0] memory_slot;
  logic [KEY_BITS-1:0] memory_key;
  logic [CONTEXT_BITS-1:0] memory_context;
  logic [2:0] memory_count;

  // Decide stage
  logic decide_valid;
  operation_t decide_operation;
  logic [SLOT_BITS-1:0] decide_slot;
  logic [SLOT_BITS-1:0] decide_next_slot;
  logic [SLOT_BITS-1:0] decide_evict_slot;
  logic [KEY_BITS-1:0] decide_key;
  logic [CONTEXT_BITS-1:0] decide_context;
  logic [2:0] decide_next_count;
  logic decide_last;
  logic [51:0] key_word;
  logic [BODY_BITS-1:0] body;
  logic [95:0] decide_center;

  logic [2:0] evict_pointer;
  logic [63:0] key_read_data;
  logic [BODY_BITS-1:0] body_read_data;
  logic data_clock;

  // Decide: compare and choose
  logic match;
  logic empty;
  logic found;
  logic reenter;
  operation_t reenter_operation;
  logic [SLOT_BITS-1:0] reenter_slot;

  assign match = key_word[42:0] == decide_key;
  assign empty = key_word[42:0] == '0;
  assign found = match || empty;

  always_comb begin
    reenter = 1'b0;
    reenter_operation = decide_operation;
    reenter_slot = decide_next_slot;
    if (decide_valid && decide_operation == OPERATION_LOOKUP) begin
      reenter = !found && !decide_last;
    end
    if (decide_valid && decide_operation == OPERATION_INSERT) begin
      reenter = 1'b1;
      if (found) begin
        reenter_operation = OPERATION_WRITE;
        reenter_slot = decide_slot;
      end else if (decide_last) begin
        reenter_operation = OPERATION_WRITE;
        reenter_slot = decide_evict_slot;
      end
    end
  end

  // New work enters only a ring slot that the decide stage leaves free
  assign insert_start = insert_request && !decide_valid && !sweep;
  assign blocked = decide_valid || insert_start || sweep;

  always_ff @(posedge clock) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_operation <= OPERATION_LOOKUP;
      address_sweep <= 1'b0;
    end else if (decide_valid) begin
      address_valid <= reenter;
      address_operation <= reenter_operation;
      address_sweep <= 1'b0;
    end else if (insert_start) begin
      address_valid <= 1'b1;
      address_operation <= OPERATION_INSERT;
      address_sweep <= 1'b0;
    end else if (issue) begin
      address_valid <= 1'b1;
      address_operation <= OPERATION_LOOKUP;
      address_sweep <= 1'b0;
    end else begin
      address_valid <= sweep;
      address_operation <= OPERATION_WRITE;
      address_sweep <= sweep;
    end
  end

  always_ff @(posedge clock) begin
    if (decide_valid) begin
      address_slot <= reenter_slot;
      address_key <= decide_key;
      address_context <= decide_context;
      address_count <= decide_next_count;
    end else if (insert_start) begin
      address_slot <= insert_slot;
      address_key <= insert_key;
      address_context <= '0;
      address_count <= '0;
    end else if (issue) begin
      address_slot <= issue_slot;
      address_key <= issue_key;
      address_context <= issue_context;
      address_count <= '0;
    end else begin
      address_slot <= sweep_slot;
      address_key <= '0;
      address_context <= '0;
      address_count <= '0;
    end
  end

  // Memories
  logic write_enable;
  logic [63:0] key_write_data;

  assign write_enable = address_valid && address_operation == OPERATION_WRITE;
  assign key_write_data = address_sweep ? 64'd0 : insert_word;
  assign insert_written = write_enable && !address_sweep;

  twe_key_ram u_key_ram (
    .clock(clock),
    .enable(address_valid),
    .write_enable(write_enable),
    .address(address_slot),
    .write_data(key_write_data),
    .read_data(key_read_data)
  );

  twe_body_ram u_body_ram (
    .clock(clock),
    .enable(address_valid),
    .write_enable(write_enable && !address_sweep),
    .address(address_slot),
    .write_data(insert_body),
    .read_data(body_read_data)
  );

  // Memory stage
  always_ff @(posedge clock) begin
    if (reset) begin
      memory_valid <= 1'b0;
      decide_valid <= 1'b0;
      evict_pointer <= '0;
    end else begin
      memory_valid <= address_valid && address_operation != OPERATION_WRITE;
      decide_valid <= memory_valid;
      if (decide_valid && decide_operation == OPERATION_INSERT && !found && decide_last) begin
        evict_pointer <= evict_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    memory_operation <= address_operation;
    memory_slot <= address_slot;
    memory_key <= address_key;
    memory_context <= address_context;
    memory_count <= address_count;
    decide_operation <= memory_operation;
    decide_slot <= memory_slot;
    decide_next_slot <= memory_slot + 1'b1;
    decide_evict_slot <= memory_slot + SLOT_BITS'(evict_pointer) - SLOT_BITS'(PROBE_LIMIT - 1);
    decide_key <= memory_key;
    decide_context <= memory_context;
    decide_next_count <= memory_count + 1'b1;
    decide_last <= memory_count == 3'(PROBE_LIMIT - 1);
  end

  // Data registers: the memory outputs are registered before any logic
  twe_clock_gate u_data_gate (
    .clock(clock),
    .enable(memory_valid || reset),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    key_word <= key_read_data[51:0];
    body <= body_read_data;
    decide_center <= center[memory_context];
  end

  // Hit entry with the differences for the opening test
  assign lookup_decide = decide_valid && decide_operation == OPERATION_LOOKUP;
  assign hit = lookup_decide && match;

  always_comb begin
    hit_entry.kind = TOKEN_TEST;
    hit_entry.context_index = decide_context;
    hit_entry.leaf = key_word[51];
    hit_entry.mask = key_word[50:43];
    hit_entry.reach = reach[decide_context];
    hit_entry.difference_x = {1'b0, body[31:0]} - {1'b0, decide_center[31:0]};
    hit_entry.difference_y = {1'b0, body[63:32]} - {1'b0, decide_center[63:32]};
    hit_entry.difference_z = {1'b0, body[95:64]} - {1'b0, decide_center[95:64]};
    hit_entry.body = body;
  end

  // Misses are reported a cycle later
  always_ff @(posedge clock) begin
    if (reset) begin
      miss <= 1'b0;
    end else begin
      miss <= lookup_decide && !match && (empty || decide_last);
    end
  end

  always_ff @(posedge clock) begin
    miss_context <= decide_context;
  end

  assign busy = address_valid || memory_valid || decide_valid || miss;

endmodule
