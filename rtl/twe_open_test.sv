// Opening test over three stages after the hit queue: squares, sums and compare. Each
// 33-bit square is split into 17-bit and 16-bit halves whose products are formed in the
// first stage and added in the second. The compare stage decides the cell and hands the
// outcome and both possible next cells to the walk context in the same cycle.
module twe_open_test
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                                      clock,
  input  logic                                      reset,
  input  logic                                      test_enable,

  input  logic                                      take,
  input  hit_entry_t                                entry,

  // Context views
  input  logic [CONTEXTS-1:0][KEY_BITS-1:0]         cell_key,
  input  logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0] cell_level,
  input  logic [CONTEXTS-1:0][KEY_BITS-1:0]         top_key,
  input  logic [CONTEXTS-1:0][7:0]                  top_mask,
  input  logic [CONTEXTS-1:0][7:0]                  top_done,
  input  logic [CONTEXTS-1:0][LEVEL_INDEX_BITS-1:0] top_level,
  input  logic [CONTEXTS-1:0][15:0]                 group_id,
  input  logic [CONTEXTS-1:0][31:0]                 count,

  // Outcome
  output logic                                      result_valid,
  output logic [CONTEXT_BITS-1:0]                   result_context,
  output logic                                      result_open,
  output logic                                      result_advance,
  output logic                                      result_record,
  output logic                                      result_free,
  output logic [7:0]                                result_mask,
  output logic [KEY_BITS-1:0]                       new_cell_key,
  output logic [HASH_BITS-1:0]                      new_cell_hash,
  output logic [LEVEL_INDEX_BITS-1:0]               new_cell_level,

  // Interaction record
  output logic                                      record_valid,
  output logic [RECORD_BITS-1:0]                    record,
  output logic                                      record_release,
  output logic                                      record_offer,
  output logic                                      busy
);

  // Squares stage
  logic square_valid;
  logic square_clock;
  token_t square_kind;
  logic [CONTEXT_BITS-1:0] square_context;
  logic square_leaf;
  logic [7:0] square_mask;
  logic [BODY_BITS-1:0] square_body;
  logic square_always_open;
  logic signed [2:0][33:0] square_high;
  logic signed [2:0][33:0] square_cross;
  logic [2:0][31:0] square_low;
  logic [33:0] reach_high;
  logic [32:0] reach_cross;
  logic [31:0] reach_low;

  twe_clock_gate u_square_gate (
    .clock(clock),
    .enable(take || reset),
    .test_enable(test_enable),
    .gated_clock(square_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= take;
    end
  end

  logic [2:0][DIFFERENCE_BITS-1:0] difference;

  assign difference[0] = entry.difference_x;
  assign difference[1] = entry.difference_y;
  assign difference[2] = entry.difference_z;

  always_ff @(posedge square_clock) begin
    square_kind <= entry.kind;
    square_context <= entry.context_index;
    square_leaf <= entry.leaf;
    square_mask <= entry.mask;
    square_body <= entry.body;
    square_always_open <= entry.reach[34:33] != 2'b00;
    for (int axis = 0; axis < 3; axis++) begin
      square_high[axis] <= $signed(difference[axis][32:16]) * $signed(difference[axis][32:16]);
      square_cross[axis] <= $signed(difference[axis][32:16]) * $signed({1'b0, difference[axis][15:0]});
      square_low[axis] <= difference[axis][15:0] * difference[axis][15:0];
    end
    reach_high <= entry.reach[32:16] * entry.reach[32:16];
    reach_cross <= entry.reach[32:16] * entry.reach[15:0];
    reach_low <= entry.reach[15:0] * entry.reach[15:0];
  end

  // Sums stage, and the two candidate next cells of the context
  logic sum_valid;
  logic sum_clock;
  token_t sum_kind;
  logic [CONTEXT_BITS-1:0] sum_context;
  logic sum_leaf;
  logic [7:0] sum_mask;
  logic [BODY_BITS-1:0] sum_body;
  logic sum_always_open;
  logic signed [67:0] sum_distance;
  logic [66:0] sum_reach;
  logic sum_deepest;
  logic [KEY_BITS-1:0] sum_open_key;
  logic [HASH_BITS-1:0] sum_open_hash;
  logic [KEY_BITS-1:0] sum_next_key;
  logic [HASH_BITS-1:0] sum_next_hash;
  logic [LEVEL_INDEX_BITS-1:0] sum_open_level;
  logic [LEVEL_INDEX_BITS-1:0] sum_next_level;

  logic signed [67:0] distance;
  logic [66:0] reach_square;
  logic [2:0] first_octant;
  logic [2:0] next_octant;
  logic [7:0] remaining;
  logic [KEY_BITS-1:0] open_key;
  logic [KEY_BITS-1:0] next_key;
  logic [HASH_BITS-1:0] open_hash;
  logic [HASH_BITS-1:0] next_hash;

  always_comb begin
    distance = '0;
    for (int axis = 0; axis < 3; axis++) begin
      distance = distance + (68'($signed(square_high[axis])) <<< 32) + (68'($signed(square_cross[axis])) <<< 17) + $signed({36'd0, square_low[axis]});
    end
  end

  assign reach_square = (67'(reach_high) << 32) + (67'(reach_cross) << 17) + 67'(reach_low);

  assign remaining = top_mask[square_context] & ~top_done[square_context];

  always_comb begin
    first_octant = '0;
    next_octant = '0;
    for (int octant = 7; octant >= 0; octant--) begin
      if (square_mask[octant]) begin
        first_octant = 3'(octant);
      end
      if (remaining[octant]) begin
        next_octant = 3'(octant);
      end
    end
  end

  assign open_key = {cell_key[square_context][39:0], first_octant};
  assign next_key = {top_key[square_context][39:0], next_octant};

  twe_child_hash u_open_hash (
    .key(open_key),
    .hash(open_hash)
  );

  twe_child_hash u_next_hash (
    .key(next_key),
    .hash(next_hash)
  );

  twe_clock_gate u_sum_gate (
    .clock(clock),
    .enable(square_valid || reset),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_kind <= square_kind;
    sum_context <= square_context;
    sum_leaf <= square_leaf;
    sum_mask <= square_mask;
    sum_body <= square_body;
    sum_always_open <= square_always_open;
    sum_distance <= distance;
    sum_reach <= reach_square;
    sum_deepest <= cell_level[square_context] == LEVEL_INDEX_BITS'(DEEPEST_LEVEL);
    sum_open_key <= open_key;
    sum_open_hash <= open_hash;
    sum_next_key <= next_key;
    sum_next_hash <= next_hash;
    sum_open_level <= cell_level[square_context] + 1'b1;
    sum_next_level <= top_level[square_context] + 1'b1;
  end

  // Compare stage
  logic test;
  logic accept;
  logic opened;
  logic deep_error;
  logic [1:0] record_kind;

  assign test = sum_valid && sum_kind == TOKEN_TEST;
  assign accept = !sum_always_open && sum_distance > $signed({1'b0, sum_reach});
  assign deep_error = test && !sum_leaf && sum_deepest;
  assign opened = test && !deep_error && !sum_leaf && !accept;

  assign result_valid = sum_valid;
  assign result_context = sum_context;
  assign result_record = test && !deep_error && (sum_leaf || accept);
  assign result_open = opened && sum_mask != '0;
  assign result_advance = result_record || (opened && sum_mask == '0);
  assign result_free = (sum_valid && sum_kind != TOKEN_TEST) || deep_error;
  assign result_mask = sum_mask;

  // The next cell for an opened cell is its first child, else the next child of the top level
  assign new_cell_key = result_open ? sum_open_key : sum_next_key;
  assign new_cell_hash = result_open ? sum_open_hash : sum_next_hash;
  assign new_cell_level = result_open ? sum_open_level : sum_next_level;

  always_comb begin
    if (sum_kind == TOKEN_END) begin
      record_kind = KIND_END;
    end else if (sum_kind == TOKEN_ERROR || deep_error) begin
      record_kind = KIND_ERROR;
    end else if (sum_leaf) begin
      record_kind = KIND_LEAF;
    end else begin
      record_kind = KIND_CELL;
    end
  end

  assign record_valid = result_record || result_free;
  assign record_release = sum_valid && !record_valid;
  assign record_offer = sum_valid;
  assign record[BODY_BITS-1:0] = result_free ? {96'd0, count[sum_context]} : sum_body;
  assign record[BODY_BITS+15:BODY_BITS] = group_id[sum_context];
  assign record[RECORD_BITS-1:BODY_BITS+16] = record_kind;

  assign busy = square_valid || sum_valid;

endmodule
