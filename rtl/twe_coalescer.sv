// Miss coalescer. Slice requests queue per slice and one a cycle is taken
// round-robin. A request whose key is already held ORs its slice into that
// entry's mask, and any other takes a free entry whose key is then offered once
// to the request output pair. The entry counts as sent only when req takes its
// key, and a response is matched against the sent entries and the match is
// registered. The fill leaves with the entry's mask once every slice in the mask
// has fill credit, and the entry is freed in that same cycle.
module twe_coalescer
  import twe_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [SLICES-1:0]       miss_valid,
  input  key_t                    miss_key [SLICES],
  output logic [SLICES-1:0]       miss_credit,

  input  logic                    resp_valid,
  output logic                    resp_ready,
  input  logic [CELL_BITS-1:0]    resp_data,

  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [REQUEST_BITS-1:0] req_data,

  input  logic [SLICES-1:0]       fill_credit_available,
  output logic                    fill_load,
  output logic [CELL_BITS-1:0]    fill_data,
  output logic [SLICES-1:0]       fill_mask,

  output logic                    dropped,
  output logic                    empty
);

  localparam int ENTRIES = COALESCER_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int SLICE_BITS = $clog2(SLICES);

  // Per-slice request queues
  logic [SLICES-1:0] queue_empty;
  logic [SLICES-1:0] queue_full;
  logic [SLICES-1:0] queue_pop;
  key_t              queue_head [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    twe_gated_fifo #(
      .WIDTH(KEY_BITS),
      .DEPTH(MISS_FIFO_DEPTH)
    ) u_queue (
      .clock(clock),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(miss_valid[s]),
      .push_data(miss_key[s]),
      .pop(queue_pop[s]),
      .pop_data(queue_head[s]),
      .empty(queue_empty[s]),
      .full(queue_full[s])
    );

    // A push into a full queue means the slice's miss credits are wrong
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(miss_valid[s] && queue_full[s]));
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      miss_credit <= '0;
    end else begin
      miss_credit <= queue_pop;
    end
  end

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_offered;
  logic [ENTRIES-1:0] entry_sent;
  key_t               entry_key [ENTRIES];
  logic [SLICES-1:0]  entry_mask [ENTRIES];
  logic               full;
  logic [ENTRIES-1:0] free_now;

  assign full = &entry_valid;

  // Request stage
  logic                  request_valid;
  key_t                  request_key;
  logic [SLICE_BITS-1:0] request_slice;
  logic                  request_advance;
  logic                  request_load;
  logic [SLICES-1:0]     queue_grant;
  logic                  queue_any;
  key_t                  queue_key;
  logic [SLICE_BITS-1:0] queue_pick;

  assign request_advance = request_valid & ~full;
  assign request_load = ~request_valid | request_advance;
  assign queue_any = ~(&queue_empty);

  twe_round_robin #(.WIDTH(SLICES)) u_queue_arbiter (
    .clock(clock),
    .reset(!reset_n),
    .request(~queue_empty),
    .advance(request_load),
    .grant(queue_grant)
  );

  assign queue_pop = request_load ? queue_grant : '0;

  // One-hot selection of the granted queue head
  always_comb begin
    queue_key = '0;
    queue_pick = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (queue_grant[s]) begin
        queue_key = queue_key | queue_head[s];
        queue_pick = queue_pick | SLICE_BITS'(s);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= queue_any;
    end
  end

  always_ff @(posedge clock) begin
    if (request_load && queue_any) begin
      request_key <= queue_key;
      request_slice <= queue_pick;
    end
  end

  // Request match and allocation
  logic [ENTRIES-1:0]    request_match;
  logic                  request_hit;
  logic [ENTRY_BITS-1:0] free_pick;
  logic [ENTRIES-1:0]    allocate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request_match[i] = entry_valid[i] & ~free_now[i] & (entry_key[i] == request_key);
    end
    request_hit = |request_match;
    free_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_pick = ENTRY_BITS'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      allocate[i] = request_advance & ~request_hit & (free_pick == ENTRY_BITS'(i));
    end
  end

  // Cell request port
  logic [ENTRIES-1:0]    to_send;
  logic [ENTRIES-1:0]    to_send_ahead;
  logic [ENTRY_BITS-1:0] send_pointer;
  logic [ENTRY_BITS-1:0] send_pick;
  logic                  send_load;
  logic                  send_ready;
  key_t                  request_out_key;
  logic [ENTRY_BITS-1:0] request_out_entry;
  logic                  request_taken;
  logic [ENTRY_BITS-1:0] taken_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      to_send[i] = entry_valid[i] & ~entry_offered[i];
      to_send_ahead[i] = to_send[i] & (ENTRY_BITS'(i) >= send_pointer);
    end
    send_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (to_send[i]) begin
        send_pick = ENTRY_BITS'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (to_send_ahead[i]) begin
        send_pick = ENTRY_BITS'(i);
      end
    end
  end

  assign send_load = send_ready & (|to_send);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      send_pointer <= '0;
    end else if (send_load) begin
      send_pointer <= send_pick + 1'b1;
    end
  end

  // req_ready reaches only the port register pair and the flop of the taken
  // flag. The pair's ready toward the entries is a flop, so the choice of the
  // next entry never waits on the port.
  twe_skid_buffer #(
    .WIDTH(ENTRY_BITS + KEY_BITS)
  ) u_request_output (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .accept(1'b1),
    .in_valid(send_load),
    .in_ready(send_ready),
    .in_data({send_pick, entry_key[send_pick]}),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data({request_out_entry, request_out_key})
  );

  assign req_data = {{(REQUEST_BITS - KEY_BITS){1'b0}}, request_out_key};

  // Request taken at req
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clock) begin
    taken_entry <= request_out_entry;
  end

  logic [ENTRIES-1:0] mark_sent;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mark_sent[i] = request_taken & (taken_entry == ENTRY_BITS'(i));
    end
  end

  // Response match, registered
  logic                 response_valid;
  logic [CELL_BITS-1:0] response_data;
  logic [ENTRIES-1:0]   response_match;
  logic [ENTRIES-1:0]   match_now;
  logic [ENTRIES-1:0]   sent_now;
  logic                 response_load;
  logic                 response_leave;
  logic                 response_matched;
  logic [SLICES-1:0]    response_mask;
  logic                 response_clock;

  // An entry taken at req in the last cycle counts as sent before entry_sent
  // is set, so a response in the cycle after the request still matches.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sent_now[i] = entry_sent[i] | mark_sent[i];
      match_now[i] = entry_valid[i] & sent_now[i] & ~free_now[i] & (entry_key[i] == resp_data[KEY_BITS-1:0]);
    end
  end

  assign response_load = ~response_valid | response_leave;
  assign resp_ready = response_load;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_match <= '0;
    end else if (response_load) begin
      response_valid <= resp_valid;
      response_match <= resp_valid ? match_now : '0;
    end
  end

  twe_clock_gate u_response_gate (
    .clock(clock),
    .enable((response_load & resp_valid) | ~reset_n),
    .test_enable(scan_en),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= resp_data;
  end

  // Fill departure
  always_comb begin
    response_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_match[i]) begin
        response_mask = response_mask | entry_mask[i];
      end
    end
  end

  assign response_matched = |response_match;
  assign response_leave = response_valid & (~response_matched | (&(~response_mask | fill_credit_available)));
  assign free_now = response_leave ? response_match : '0;
  assign fill_load = response_leave & response_matched;
  assign fill_data = response_data;
  assign fill_mask = response_mask;
  assign dropped = response_leave & ~response_matched;

  // Entry state
  logic [ENTRIES-1:0] mark_offered;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mark_offered[i] = send_load & (send_pick == ENTRY_BITS'(i));
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
        entry_offered[i] <= 1'b0;
        entry_sent[i] <= 1'b0;
      end else if (allocate[i]) begin
        entry_valid[i] <= 1'b1;
        entry_offered[i] <= 1'b0;
        entry_sent[i] <= 1'b0;
      end else if (free_now[i]) begin
        entry_valid[i] <= 1'b0;
        entry_offered[i] <= 1'b0;
        entry_sent[i] <= 1'b0;
      end else begin
        if (mark_offered[i]) begin
          entry_offered[i] <= 1'b1;
        end
        if (mark_sent[i]) begin
          entry_sent[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_key[i] <= request_key;
        entry_mask[i] <= SLICES'(1) << request_slice;
      end else if (request_advance && request_match[i]) begin
        entry_mask[i] <= entry_mask[i] | (SLICES'(1) << request_slice);
      end
    end
  end

  assign empty = ~(|miss_valid) & (&queue_empty) & ~request_valid & ~(|entry_valid) & ~resp_valid & ~response_valid;

endmodule
