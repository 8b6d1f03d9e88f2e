// Walk scheduler: the walk contexts, the key stack, and the choice each cycle of one launch.
// A launch is either a probe issued to a bank or a token written straight into the hit queue
// (a woken walk's test from the fill buffer, or an end record); tokens go first. Every launch
// takes a hit queue credit, which comes back when the cell leaves the hit queue or misses.
// Parked contexts send their own requests on the miss link against the top's credits.
module twe_scheduler
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset,
  input  logic                                          test_enable,
  input  logic                                          run,

  // Walk assignments
  input  logic                                          walk_valid,
  input  logic [WALK_BITS-1:0]                          walk_data,
  output logic                                          walk_done,

  // Opening distances
  input  logic [LEVELS-1:0][31:0]                       opening,

  // Probe issue and misses
  input  logic [BANKS-1:0]                              bank_blocked,
  output logic [BANKS-1:0]                              issue,
  output logic [SLOT_BITS-1:0]                          issue_slot,
  output logic [KEY_BITS-1:0]                           issue_key,
  output logic [CONTEXT_BITS-1:0]                       issue_context,
  input  logic [BANKS-1:0]                              bank_miss,
  input  logic [BANKS-1:0][CONTEXT_BITS-1:0]            bank_miss_context,

  // Hit queue
  input  logic                                          hit_drain,
  output logic                                          token_valid,
  output hit_entry_t                                    token_entry,

  // Fill buffer
  input  logic [CONTEXTS-1:0]                           feed,
  input  logic [CONTEXTS-1:0]                           matched,
  input  logic                                          fill_absent,
  input  logic                                          fill_leaf,
  input  logic [7:0]                                    fill_mask,
  input  logic [BODY_BITS-1:0]                          fill_body,
  output logic [CONTEXTS-1:0]                           feed_taken,

  // Opening test result
  input  logic                                          result_valid,
  input  logic [CONTEXT_BITS-1:0]                       result_context,
  input  logic                                          result_open,
  input  logic                                          result_advance,
  input  logic                                          result_record,
  input  logic                                          result_free,
  input  logic [7:0]                                    result_mask,
  input  logic [KEY_BITS-1:0]                           new_cell_key,
  input  logic [HASH_BITS-1:0]                          new_cell_hash,
  input  logic [LEVEL_INDEX_BITS-1:0]                   new_cell_level,

  // Context views
  output logic [CONTEXTS-1:0]                           parked,
  output logic [CONTEXTS-1:0][KEY_BITS-1:0]             cell_key,
  output logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0]     cell_level,
  output logic [CONTEXTS-1:0][KEY_BITS-1:0]             top_key,
  output logic [CONTEXTS-1:0][7:0]                      top_mask,
  output logic [CONTEXTS-1:0][7:0]                      top_done,
  output logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0]     top_level,
  output logic [CONTEXTS-1:0][95:0]                     center,
  output logic [CONTEXTS-1:0][REACH_BITS-1:0]           reach,
  output logic [CONTEXTS-1:0][15:0]                     group_id,
  output logic [CONTEXTS-1:0][31:0]                     count,

  // Miss link
  input  logic                                          miss_credit,
  output logic                                          miss_valid,
  output logic [KEY_BITS-1:0]                           miss_key,

  output logic                                          idle
);

  logic [CONTEXTS-1:0] context_idle;
  logic [CONTEXTS-1:0] context_ready;
  logic [CONTEXTS-1:0] context_ending;
  logic [CONTEXTS-1:0] context_end_error;
  logic [CONTEXTS-1:0] context_request;
  logic [CONTEXTS-1:0] context_needs_parent;
  logic [CONTEXTS-1:0] context_push_on_open;
  logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0] highest_pending;
  logic [CONTEXTS-1:0][HASH_BITS-1:0] cell_hash;
  logic [CONTEXTS-1:0][31:0] radius;

  // Walk intake
  logic [KEY_BITS-1:0] start_key;
  logic start_valid;
  logic [LEVEL_INDEX_BITS-1:0] start_level;
  logic [HASH_BITS-1:0] start_hash;
  logic [CONTEXTS-1:0] intake;

  assign start_key = walk_data[186:144];

  twe_key_level u_start_level (
    .key(start_key),
    .valid(start_valid),
    .level(start_level)
  );

  twe_child_hash u_start_hash (
    .key(start_key),
    .hash(start_hash)
  );

  always_comb begin
    intake = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (context_idle[index]) begin
        intake = '0;
        intake[index] = walk_valid;
      end
    end
  end

  // Hit queue credits
  logic [$clog2(HIT_QUEUE_DEPTH+1)-1:0] hit_credits_used;
  logic credit_available;
  logic launch;
  logic [2:0] misses;

  assign credit_available = hit_credits_used < $bits(hit_credits_used)'(HIT_QUEUE_DEPTH);

  always_comb begin
    misses = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      misses = misses + 3'(bank_miss[bank]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hit_credits_used <= '0;
    end else begin
      hit_credits_used <= hit_credits_used + $bits(hit_credits_used)'(launch) - $bits(hit_credits_used)'(hit_drain) - $bits(hit_credits_used)'(misses);
    end
  end

  // Token launch, ahead of probe issue. The entry is formed a cycle after the launch, from
  // the fill buffer, which holds its cell until the cycle after its last feed is taken.
  logic [CONTEXTS-1:0] token_request;
  logic [CONTEXTS-1:0] token_grant;
  logic token_go;
  logic [CONTEXT_BITS-1:0] token_context;
  token_t token_kind;
  logic token_valid_next;
  logic [CONTEXT_BITS-1:0] launched_context;
  token_t launched_kind;

  assign token_request = (parked & feed) | context_ending;
  assign token_go = run && credit_available && token_request != '0;

  twe_round_robin #(.WIDTH(CONTEXTS)) u_token_arbiter (
    .clock(clock),
    .reset(reset),
    .request(token_request),
    .advance(token_go),
    .grant(token_grant)
  );

  always_comb begin
    token_context = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (token_grant[index]) begin
        token_context = CONTEXT_BITS'(index);
      end
    end
  end

  assign feed_taken = token_go ? (token_grant & ~context_ending) : '0;

  always_comb begin
    if (context_ending[token_context]) begin
      token_kind = context_end_error[token_context] ? TOKEN_ERROR : TOKEN_END;
    end else begin
      token_kind = fill_absent ? TOKEN_ERROR : TOKEN_TEST;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      token_valid_next <= 1'b0;
    end else begin
      token_valid_next <= token_go;
    end
  end

  always_ff @(posedge clock) begin
    launched_context <= token_context;
    launched_kind <= token_kind;
  end

  // Token entry: the woken walk's test takes the fill buffer's body
  logic [95:0] token_center;
  logic [31:0] fill_x;
  logic [31:0] fill_y;
  logic [31:0] fill_z;

  assign token_center = center[launched_context];
  assign fill_x = fill_body[31:0];
  assign fill_y = fill_body[63:32];
  assign fill_z = fill_body[95:64];

  always_comb begin
    token_valid = token_valid_next;
    token_entry.context_index = launched_context;
    token_entry.kind = launched_kind;
    token_entry.leaf = fill_leaf;
    token_entry.mask = fill_mask;
    token_entry.reach = reach[launched_context];
    token_entry.difference_x = {1'b0, fill_x} - {1'b0, token_center[31:0]};
    token_entry.difference_y = {1'b0, fill_y} - {1'b0, token_center[63:32]};
    token_entry.difference_z = {1'b0, fill_z} - {1'b0, token_center[95:64]};
    token_entry.body = fill_body;
  end

  // Probe issue
  logic [CONTEXTS-1:0] issue_request;
  logic [CONTEXTS-1:0] issue_grant;
  logic issue_go;
  logic [HASH_BITS-1:0] issue_hash;
  logic [LEVEL_INDEX_BITS-1:0] issue_level;
  logic issue_needs_parent;
  logic [LEVEL_INDEX_BITS-1:0] issue_parent_level;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      issue_request[index] = context_ready[index] && !bank_blocked[cell_hash[index][1:0]];
    end
  end

  assign issue_go = run && credit_available && !token_go && issue_request != '0;
  assign launch = token_go || issue_go;

  twe_round_robin #(.WIDTH(CONTEXTS)) u_issue_arbiter (
    .clock(clock),
    .reset(reset),
    .request(issue_request),
    .advance(issue_go),
    .grant(issue_grant)
  );

  always_comb begin
    issue_context = '0;
    issue_key = '0;
    issue_hash = '0;
    issue_level = '0;
    issue_needs_parent = 1'b0;
    issue_parent_level = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (issue_grant[index]) begin
        issue_context = issue_context | CONTEXT_BITS'(index);
        issue_key = issue_key | cell_key[index];
        issue_hash = issue_hash | cell_hash[index];
        issue_level = issue_level | cell_level[index];
        issue_needs_parent = issue_needs_parent | context_needs_parent[index];
        issue_parent_level = issue_parent_level | highest_pending[index];
      end
    end
  end

  assign issue_slot = issue_hash[9:2];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      issue[bank] = issue_go && issue_hash[1:0] == 2'(bank);
    end
  end

  // Reach of the issued cell: s_L aligned to 32 fraction bits plus the group radius. It is
  // written two cycles after the issue, and the bank reads it in the decide stage.
  logic issued_valid;
  logic [CONTEXT_BITS-1:0] issued_context;
  logic [LEVEL_INDEX_BITS-1:0] issued_level;
  logic reach_valid;
  logic [CONTEXT_BITS-1:0] reach_context;
  logic [31:0] reach_opening;
  logic [31:0] reach_radius;
  logic [REACH_BITS-1:0] reach_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      issued_valid <= 1'b0;
      reach_valid <= 1'b0;
    end else begin
      issued_valid <= issue_go;
      reach_valid <= issued_valid;
    end
  end

  logic [31:0] issued_opening;

  always_comb begin
    issued_opening = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (issued_level == LEVEL_INDEX_BITS'(level)) begin
        issued_opening = opening[level];
      end
    end
  end

  always_ff @(posedge clock) begin
    issued_context <= issue_context;
    issued_level <= issue_level;
    reach_context <= issued_context;
    reach_opening <= issued_opening;
    reach_radius <= radius[issued_context];
  end

  assign reach_value = {1'b0, reach_opening, 2'b00} + {3'b000, reach_radius};

  // Key stack: the parent is read while the last child of the top is in flight
  logic read_valid;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [LEVEL_INDEX_BITS-1:0] read_level;
  logic data_valid;
  logic [CONTEXT_BITS-1:0] data_context;
  logic [LEVEL_INDEX_BITS-1:0] data_level;
  logic [LEVEL_BITS-1:0] stack_read_data;
  logic parent_valid;
  logic [CONTEXT_BITS-1:0] parent_context;
  logic [LEVEL_INDEX_BITS-1:0] parent_level;
  logic [58:0] parent_word;
  logic write_valid;
  logic [6:0] write_address;
  logic [LEVEL_BITS-1:0] write_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      parent_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= issue_go && issue_needs_parent;
      data_valid <= read_valid;
      parent_valid <= data_valid;
      write_valid <= result_valid && result_open && context_push_on_open[result_context];
    end
  end

  always_ff @(posedge clock) begin
    read_context <= issue_context;
    read_level <= issue_parent_level;
    data_context <= read_context;
    data_level <= read_level;
    parent_context <= data_context;
    parent_level <= data_level;
    parent_word <= stack_read_data[58:0];
    write_address <= {result_context, top_level[result_context]};
    write_data <= {5'd0, top_done[result_context], top_mask[result_context], top_key[result_context]};
  end

  twe_stack_ram u_stack (
    .clock(clock),
    .read_enable(read_valid),
    .read_address({read_context, read_level}),
    .read_data(stack_read_data),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Miss link
  logic [CONTEXTS-1:0] miss_grant;
  logic [$clog2(MISS_FIFO_DEPTH+1)-1:0] miss_credits;
  logic miss_go;
  logic [KEY_BITS-1:0] miss_select;

  assign miss_go = context_request != '0 && miss_credits != '0;

  twe_round_robin #(.WIDTH(CONTEXTS)) u_miss_arbiter (
    .clock(clock),
    .reset(reset),
    .request(context_request),
    .advance(miss_go),
    .grant(miss_grant)
  );

  always_comb begin
    miss_select = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (miss_grant[index]) begin
        miss_select = miss_select | cell_key[index];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      miss_credits <= $bits(miss_credits)'(MISS_FIFO_DEPTH);
      miss_valid <= 1'b0;
    end else begin
      miss_credits <= miss_credits - $bits(miss_credits)'(miss_go) + $bits(miss_credits)'(miss_credit);
      miss_valid <= miss_go;
    end
  end

  always_ff @(posedge clock) begin
    if (miss_go) begin
      miss_key <= miss_select;
    end
  end

  // Walk done and idle
  always_ff @(posedge clock) begin
    if (reset) begin
      walk_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      walk_done <= result_valid && result_free;
      idle <= context_idle == '1 && !miss_valid && hit_credits_used == '0;
    end
  end

  // Contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic miss_here;
    logic result_here;

    always_comb begin
      miss_here = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        miss_here = miss_here | (bank_miss[bank] && bank_miss_context[bank] == CONTEXT_BITS'(index));
      end
    end

    assign result_here = result_valid && result_context == CONTEXT_BITS'(index);

    // Issue to issue of one context on a first-probe hit
    logic issued_here;

    assign issued_here = issue_go && issue_grant[index];

    cover property (@(posedge clock) disable iff (reset !== 1'b0)
      issued_here ##1 issued_here == 1'b0 ##1 issued_here == 1'b0 ##1 issued_here == 1'b0 ##1 issued_here == 1'b0 ##1 issued_here == 1'b0 ##1 issued_here == 1'b0 ##1 issued_here);

    twe_context u_context (
      .clock(clock),
      .reset(reset),
      .test_enable(test_enable),
      .intake(intake[index]),
      .intake_walk(walk_data[186:0]),
      .intake_hash(start_hash),
      .intake_level(start_level),
      .intake_malformed(!start_valid),
      .issue(issued_here),
      .launch(token_go && token_grant[index]),
      .reach_load(reach_valid && reach_context == CONTEXT_BITS'(index)),
      .reach_value(reach_value),
      .parent_load(parent_valid && parent_context == CONTEXT_BITS'(index)),
      .parent_word(parent_word),
      .parent_level(parent_level),
      .request_sent(miss_go && miss_grant[index]),
      .miss(miss_here),
      .match(matched[index]),
      .result(result_here),
      .result_open(result_open),
      .result_advance(result_advance),
      .result_record(result_record),
      .result_free(result_free),
      .result_mask(result_mask),
      .new_cell_key(new_cell_key),
      .new_cell_hash(new_cell_hash),
      .new_cell_level(new_cell_level),
      .idle(context_idle[index]),
      .ready(context_ready[index]),
      .parked(parked[index]),
      .ending(context_ending[index]),
      .end_error(context_end_error[index]),
      .request(context_request[index]),
      .needs_parent(context_needs_parent[index]),
      .highest_pending(highest_pending[index]),
      .push_on_open(context_push_on_open[index]),
      .cell_key(cell_key[index]),
      .cell_hash(cell_hash[index]),
      .cell_level(cell_level[index]),
      .top_key(top_key[index]),
      .top_mask(top_mask[index]),
      .top_done(top_done[index]),
      .top_level(top_level[index]),
      .center(center[index]),
      .radius(radius[index]),
      .group_id(group_id[index]),
      .reach(reach[index]),
      .count(count[index])
    );
  end

endmodule
