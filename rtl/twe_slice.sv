// Walk slice: CONTEXTS walk contexts, a four-bank cell cache, the opening test and the
// parked-walk match, hardened once and placed eight times. Every port is registered here.
module twe_slice
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic                        walk_valid,
  input  logic [WALK_BITS-1:0]        walk_data,
  output logic                        walk_done,

  input  logic                        fill_valid,
  input  logic [CELL_BITS-1:0]        fill_data,
  output logic                        fill_credit,

  output logic                        miss_valid,
  output logic [KEY_BITS-1:0]         miss_key,
  input  logic                        miss_credit,

  output logic                        interaction_valid,
  output logic [INTERACTION_BITS-1:0] interaction_data,
  input  logic                        interaction_credit,

  input  logic                        config_valid,
  input  logic [3:0]                  config_addr,
  input  logic [31:0]                 config_data,

  output logic                        status_ready,
  output logic                        status_idle,

  input  logic                        scan_en,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  // Port registers
  logic reset_n_port;
  logic reset;
  logic walk_valid_port;
  logic [WALK_BITS-1:0] walk_data_port;
  logic fill_valid_port;
  logic [CELL_BITS-1:0] fill_data_port;
  logic miss_credit_port;
  logic interaction_credit_port;
  logic config_valid_port;
  logic [3:0] config_addr_port;
  logic [31:0] config_data_port;

  always_ff @(posedge core_clk) begin
    reset_n_port <= rst_n;
  end

  assign reset = !reset_n_port;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      walk_valid_port <= 1'b0;
      fill_valid_port <= 1'b0;
      miss_credit_port <= 1'b0;
      interaction_credit_port <= 1'b0;
      config_valid_port <= 1'b0;
    end else begin
      walk_valid_port <= walk_valid;
      fill_valid_port <= fill_valid;
      miss_credit_port <= miss_credit;
      interaction_credit_port <= interaction_credit;
      config_valid_port <= config_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    walk_data_port <= walk_data;
    fill_data_port <= fill_data;
    config_addr_port <= config_addr;
    config_data_port <= config_data;
  end

  assign scan_out = '0;

  // Opening distances
  logic [LEVELS-1:0][31:0] opening;

  for (genvar level = 0; level < LEVELS; level++) begin : g_opening
    logic opening_clock;
    logic [31:0] distance;

    twe_clock_gate u_gate (
      .clock(core_clk),
      .enable((config_valid_port && config_addr_port == 4'(level)) || reset),
      .test_enable(scan_en),
      .gated_clock(opening_clock)
    );

    always_ff @(posedge opening_clock) begin
      if (reset) begin
        distance <= '0;
      end else begin
        distance <= config_data_port;
      end
    end

    assign opening[level] = distance;
  end

  // Clearing sweep after reset and on a flush command
  logic sweeping;
  logic [SLOT_BITS-1:0] sweep_slot;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_slot <= '0;
      status_ready <= 1'b0;
    end else if (config_valid_port && config_addr_port == CONFIG_FLUSH) begin
      sweeping <= 1'b1;
      sweep_slot <= '0;
      status_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_slot <= sweep_slot + 1'b1;
      if (sweep_slot == SLOT_BITS'(SLOTS - 1)) begin
        sweeping <= 1'b0;
        status_ready <= 1'b1;
      end
    end
  end

  // Walk scheduler
  logic [BANKS-1:0] bank_blocked;
  logic [BANKS-1:0] issue;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [KEY_BITS-1:0] issue_key;
  logic [CONTEXT_BITS-1:0] issue_context;
  logic [BANKS-1:0] bank_miss;
  logic [BANKS-1:0][CONTEXT_BITS-1:0] bank_miss_context;
  logic hit_drain;
  logic token_valid;
  hit_entry_t token_entry;
  logic [CONTEXTS-1:0] feed;
  logic [CONTEXTS-1:0] matched;
  logic [CONTEXTS-1:0] feed_taken;
  logic [CONTEXTS-1:0] parked;
  logic [CELL_BITS-1:0] buffer_cell;
  logic buffer_absent;
  logic result_valid;
  logic [CONTEXT_BITS-1:0] result_context;
  logic result_open;
  logic result_advance;
  logic result_record;
  logic result_free;
  logic [7:0] result_mask;
  logic [KEY_BITS-1:0] new_cell_key;
  logic [HASH_BITS-1:0] new_cell_hash;
  logic [LEVEL_INDEX_BITS-1:0] new_cell_level;
  logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0] top_level;
  logic [CONTEXTS-1:0][KEY_BITS-1:0] cell_key;
  logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0] cell_level;
  logic [CONTEXTS-1:0][KEY_BITS-1:0] top_key;
  logic [CONTEXTS-1:0][7:0] top_mask;
  logic [CONTEXTS-1:0][7:0] top_done;
  logic [CONTEXTS-1:0][95:0] center;
  logic [CONTEXTS-1:0][REACH_BITS-1:0] reach;
  logic [CONTEXTS-1:0][15:0] group_id;
  logic [CONTEXTS-1:0][31:0] count;
  logic scheduler_idle;

  twe_scheduler u_scheduler (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .run(!sweeping),
    .walk_valid(walk_valid_port),
    .walk_data(walk_data_port),
    .walk_done(walk_done),
    .opening(opening),
    .bank_blocked(bank_blocked),
    .issue(issue),
    .issue_slot(issue_slot),
    .issue_key(issue_key),
    .issue_context(issue_context),
    .bank_miss(bank_miss),
    .bank_miss_context(bank_miss_context),
    .hit_drain(hit_drain),
    .token_valid(token_valid),
    .token_entry(token_entry),
    .feed(feed),
    .matched(matched),
    .fill_absent(buffer_absent),
    .fill_leaf(buffer_cell[51]),
    .fill_mask(buffer_cell[50:43]),
    .fill_body(buffer_cell[191:64]),
    .feed_taken(feed_taken),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_open(result_open),
    .result_advance(result_advance),
    .result_record(result_record),
    .result_free(result_free),
    .result_mask(result_mask),
    .new_cell_key(new_cell_key),
    .new_cell_hash(new_cell_hash),
    .new_cell_level(new_cell_level),
    .parked(parked),
    .cell_key(cell_key),
    .cell_level(cell_level),
    .top_key(top_key),
    .top_mask(top_mask),
    .top_done(top_done),
    .top_level(top_level),
    .center(center),
    .reach(reach),
    .group_id(group_id),
    .count(count),
    .miss_credit(miss_credit_port),
    .miss_valid(miss_valid),
    .miss_key(miss_key),
    .idle(scheduler_idle)
  );

  // Parked-walk match and fill buffer
  logic [BANKS-1:0] insert_request;
  logic [SLOT_BITS-1:0] insert_slot;
  logic [KEY_BITS-1:0] insert_key;
  logic [63:0] insert_word;
  logic [BODY_BITS-1:0] insert_body;
  logic [BANKS-1:0] insert_start;
  logic [BANKS-1:0] insert_written;
  logic park_idle;

  twe_park_match u_park_match (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .fill_valid(fill_valid_port),
    .fill_data(fill_data_port),
    .sweeping(sweeping),
    .fill_credit(fill_credit),
    .parked(parked),
    .cell_key(cell_key),
    .feed_taken(feed_taken),
    .feed(feed),
    .matched(matched),
    .buffer_cell(buffer_cell),
    .buffer_absent(buffer_absent),
    .insert_request(insert_request),
    .insert_slot(insert_slot),
    .insert_key(insert_key),
    .insert_word(insert_word),
    .insert_body(insert_body),
    .insert_start(insert_start),
    .insert_written(insert_written),
    .idle(park_idle)
  );

  // Cache banks
  logic [BANKS-1:0] lookup_decide;
  logic [BANKS-1:0] hit;
  hit_entry_t [BANKS-1:0] hit_entry;
  logic [BANKS-1:0] bank_busy;

  twe_cache_bank u_bank_0 (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue(issue[0]),
    .issue_slot(issue_slot),
    .issue_key(issue_key),
    .issue_context(issue_context),
    .insert_request(insert_request[0]),
    .insert_slot(insert_slot),
    .insert_key(insert_key),
    .insert_word(insert_word),
    .insert_body(insert_body),
    .insert_start(insert_start[0]),
    .insert_written(insert_written[0]),
    .sweep(sweeping),
    .sweep_slot(sweep_slot),
    .center(center),
    .reach(reach),
    .blocked(bank_blocked[0]),
    .lookup_decide(lookup_decide[0]),
    .hit(hit[0]),
    .hit_entry(hit_entry[0]),
    .miss(bank_miss[0]),
    .miss_context(bank_miss_context[0]),
    .busy(bank_busy[0])
  );

  twe_cache_bank u_bank_1 (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue(issue[1]),
    .issue_slot(issue_slot),
    .issue_key(issue_key),
    .issue_context(issue_context),
    .insert_request(insert_request[1]),
    .insert_slot(insert_slot),
    .insert_key(insert_key),
    .insert_word(insert_word),
    .insert_body(insert_body),
    .insert_start(insert_start[1]),
    .insert_written(insert_written[1]),
    .sweep(sweeping),
    .sweep_slot(sweep_slot),
    .center(center),
    .reach(reach),
    .blocked(bank_blocked[1]),
    .lookup_decide(lookup_decide[1]),
    .hit(hit[1]),
    .hit_entry(hit_entry[1]),
    .miss(bank_miss[1]),
    .miss_context(bank_miss_context[1]),
    .busy(bank_busy[1])
  );

  twe_cache_bank u_bank_2 (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue(issue[2]),
    .issue_slot(issue_slot),
    .issue_key(issue_key),
    .issue_context(issue_context),
    .insert_request(insert_request[2]),
    .insert_slot(insert_slot),
    .insert_key(insert_key),
    .insert_word(insert_word),
    .insert_body(insert_body),
    .insert_start(insert_start[2]),
    .insert_written(insert_written[2]),
    .sweep(sweeping),
    .sweep_slot(sweep_slot),
    .center(center),
    .reach(reach),
    .blocked(bank_blocked[2]),
    .lookup_decide(lookup_decide[2]),
    .hit(hit[2]),
    .hit_entry(hit_entry[2]),
    .miss(bank_miss[2]),
    .miss_context(bank_miss_context[2]),
    .busy(bank_busy[2])
  );

  twe_cache_bank u_bank_3 (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue(issue[3]),
    .issue_slot(issue_slot),
    .issue_key(issue_key),
    .issue_context(issue_context),
    .insert_request(insert_request[3]),
    .insert_slot(insert_slot),
    .insert_key(insert_key),
    .insert_word(insert_word),
    .insert_body(insert_body),
    .insert_start(insert_start[3]),
    .insert_written(insert_written[3]),
    .sweep(sweeping),
    .sweep_slot(sweep_slot),
    .center(center),
    .reach(reach),
    .blocked(bank_blocked[3]),
    .lookup_decide(lookup_decide[3]),
    .hit(hit[3]),
    .hit_entry(hit_entry[3]),
    .miss(bank_miss[3]),
    .miss_context(bank_miss_context[3]),
    .busy(bank_busy[3])
  );

  // Hit queue
  hit_entry_t drain_entry;
  logic interaction_space;
  logic hit_queue_empty;

  twe_hit_queue u_hit_queue (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .allocate({token_valid, lookup_decide}),
    .write({token_valid, hit}),
    .write_entry({token_entry, hit_entry}),
    .drain_enable(interaction_space),
    .drain(hit_drain),
    .drain_entry(drain_entry),
    .empty(hit_queue_empty)
  );

  // Opening test
  logic record_valid;
  logic [RECORD_BITS-1:0] record;
  logic record_release;
  logic record_offer;
  logic test_busy;

  twe_open_test u_open_test (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .take(hit_drain),
    .entry(drain_entry),
    .cell_key(cell_key),
    .cell_level(cell_level),
    .top_key(top_key),
    .top_mask(top_mask),
    .top_done(top_done),
    .top_level(top_level),
    .group_id(group_id),
    .count(count),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_open(result_open),
    .result_advance(result_advance),
    .result_record(result_record),
    .result_free(result_free),
    .result_mask(result_mask),
    .new_cell_key(new_cell_key),
    .new_cell_hash(new_cell_hash),
    .new_cell_level(new_cell_level),
    .record_valid(record_valid),
    .record(record),
    .record_release(record_release),
    .record_offer(record_offer),
    .busy(test_busy)
  );

  // Interaction queue and output register
  logic interaction_empty;

  twe_interaction_queue u_interaction_queue (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .reserve(hit_drain),
    .release_slot(record_release),
    .space(interaction_space),
    .offer(record_offer),
    .write(record_valid),
    .write_record(record),
    .credit(interaction_credit_port),
    .out_valid(interaction_valid),
    .out_data(interaction_data),
    .empty(interaction_empty)
  );

  // Idle status
  always_ff @(posedge core_clk) begin
    if (reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= scheduler_idle && park_idle && bank_busy == '0 && hit_queue_empty && !test_busy && interaction_empty && !sweeping && !walk_valid_port && !fill_valid_port;
    end
  end

endmodule
