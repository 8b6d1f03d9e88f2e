// One walk context: group, the cell in flight, the top stack level and the walk state.
// The top level lives here and the levels below it in the key stack, whose occupied levels
// are marked in pending. A level that has no children left is never pushed, so popping
// always lands on a level with a child to test, and the parent is read ahead while the
// last child of the top is in flight. The registers are gated in groups, so that the
// opening test's decision reaches only gate enables and a few state bits.
module twe_context
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        test_enable,

  // Walk intake
  input  logic                        intake,
  input  logic [186:0]                intake_walk,
  input  logic [HASH_BITS-1:0]        intake_hash,
  input  logic [LEVEL_INDEX_BITS-1:0] intake_level,
  input  logic                        intake_malformed,

  // Scheduler events
  input  logic                        issue,
  input  logic                        launch,
  input  logic                        reach_load,
  input  logic [REACH_BITS-1:0]       reach_value,
  input  logic                        parent_load,
  input  logic [58:0]                 parent_word,
  input  logic [LEVEL_INDEX_BITS-1:0] parent_level,
  input  logic                        request_sent,
  input  logic                        miss,
  input  logic                        match,

  // Opening test result
  input  logic                        result,
  input  logic                        result_open,
  input  logic                        result_advance,
  input  logic                        result_record,
  input  logic                        result_free,
  input  logic [7:0]                  result_mask,
  input  logic [KEY_BITS-1:0]         new_cell_key,
  input  logic [HASH_BITS-1:0]        new_cell_hash,
  input  logic [LEVEL_INDEX_BITS-1:0] new_cell_level,

  // State
  output logic                        idle,
  output logic                        ready,
  output logic                        parked,
  output logic                        ending,
  output logic                        end_error,
  output logic                        request,
  output logic                        needs_parent,
  output logic [LEVEL_INDEX_BITS-1:0] highest_pending,
  output logic                        push_on_open,
  output logic [KEY_BITS-1:0]         cell_key,
  output logic [HASH_BITS-1:0]        cell_hash,
  output logic [LEVEL_INDEX_BITS-1:0] cell_level,
  output logic [KEY_BITS-1:0]         top_key,
  output logic [7:0]                  top_mask,
  output logic [7:0]                  top_done,
  output logic [LEVEL_INDEX_BITS-1:0] top_level,
  output logic [95:0]                 center,
  output logic [31:0]                 radius,
  output logic [15:0]                 group_id,
  output logic [REACH_BITS-1:0]       reach,
  output logic [31:0]                 count
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READY,
    STATE_WAIT,
    STATE_PARKED,
    STATE_ENDING
  } state_t;

  state_t state;
  logic has_top;
  logic popped;
  logic [LEVELS-1:0] pending;
  logic [7:0] remaining;
  logic [7:0] issued_octant;

  assign idle = (state == STATE_IDLE);
  assign ready = (state == STATE_READY);
  assign parked = (state == STATE_PARKED);
  assign ending = (state == STATE_ENDING);

  // Children still to test under the top level (the one in flight is already marked done)
  assign remaining = top_mask & ~top_done;
  assign issued_octant = 8'd1 << cell_key[2:0];
  assign needs_parent = has_top && (remaining & ~issued_octant) == '0 && pending != '0;
  assign push_on_open = has_top && remaining != '0 && !popped;

  always_comb begin
    highest_pending = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (pending[level]) begin
        highest_pending = LEVEL_INDEX_BITS'(level);
      end
    end
  end

  // Walk state
  logic control_clock;
  logic control_update;

  assign control_update = intake || issue || launch || parent_load || request_sent || miss || match || result;

  twe_clock_gate u_control_gate (
    .clock(clock),
    .enable(control_update || reset),
    .test_enable(test_enable),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      end_error <= 1'b0;
      request <= 1'b0;
      has_top <= 1'b0;
      popped <= 1'b0;
      pending <= '0;
    end else begin
      if (intake) begin
        state <= intake_malformed ? STATE_ENDING : STATE_READY;
        end_error <= intake_malformed;
        request <= 1'b0;
        has_top <= 1'b0;
        popped <= 1'b0;
        pending <= '0;
      end

      if (issue || launch) begin
        state <= STATE_WAIT;
      end

      if (miss) begin
        state <= STATE_PARKED;
        request <= 1'b1;
      end

      if (match || request_sent) begin
        request <= 1'b0;
      end

      if (parent_load) begin
        popped <= 1'b1;
      end

      if (result && result_open) begin
        state <= STATE_READY;
        has_top <= 1'b1;
        popped <= 1'b0;
        if (push_on_open) begin
          pending[top_level] <= 1'b1;
        end
      end

      if (result && result_advance) begin
        popped <= 1'b0;
        if (has_top && remaining != '0) begin
          state <= STATE_READY;
          if (popped) begin
            pending[top_level] <= 1'b0;
          end
        end else begin
          state <= STATE_ENDING;
          end_error <= 1'b0;
        end
      end

      if (result && result_free) begin
        state <= STATE_IDLE;
      end
    end
  end

  // Group
  logic group_clock;

  twe_clock_gate u_group_gate (
    .clock(clock),
    .enable(intake || reset),
    .test_enable(test_enable),
    .gated_clock(group_clock)
  );

  always_ff @(posedge group_clock) begin
    center <= intake_walk[95:0];
    radius <= intake_walk[127:96];
    group_id <= intake_walk[143:128];
  end

  // Reach of the cell in flight
  logic reach_clock;

  twe_clock_gate u_reach_gate (
    .clock(clock),
    .enable(reach_load || reset),
    .test_enable(test_enable),
    .gated_clock(reach_clock)
  );

  always_ff @(posedge reach_clock) begin
    reach <= reach_value;
  end

  // Cell to test: loaded on every result, since a freed or ending walk never reads it
  logic cell_clock;

  twe_clock_gate u_cell_gate (
    .clock(clock),
    .enable(intake || result || reset),
    .test_enable(test_enable),
    .gated_clock(cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    if (intake) begin
      cell_key <= intake_walk[186:144];
      cell_hash <= intake_hash;
      cell_level <= intake_level;
    end else begin
      cell_key <= new_cell_key;
      cell_hash <= new_cell_hash;
      cell_level <= new_cell_level;
    end
  end

  // Top level
  logic top_clock;

  twe_clock_gate u_top_gate (
    .clock(clock),
    .enable(issue || parent_load || (result && result_open) || reset),
    .test_enable(test_enable),
    .gated_clock(top_clock)
  );

  always_ff @(posedge top_clock) begin
    if (parent_load) begin
      top_key <= parent_word[42:0];
      top_mask <= parent_word[50:43];
      top_done <= parent_word[58:51];
      top_level <= parent_level;
    end else if (issue) begin
      top_done <= top_done | issued_octant;
    end else begin
      top_key <= cell_key;
      top_mask <= result_mask;
      top_done <= '0;
      top_level <= cell_level;
    end
  end

  // Interaction count
  logic count_clock;

  twe_clock_gate u_count_gate (
    .clock(clock),
    .enable(intake || (result && result_record) || reset),
    .test_enable(test_enable),
    .gated_clock(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset || intake) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
