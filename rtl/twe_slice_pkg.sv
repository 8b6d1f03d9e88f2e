// Walk slice internal sizes and the hit queue entry
package twe_slice_pkg;

  import twe_pkg::*;

  // Sizes
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int HASH_BITS = 10;
  localparam int SLOT_BITS = 8;
  localparam int LEVEL_INDEX_BITS = 4;
  localparam int REACH_BITS = 35;
  localparam int BODY_BITS = 128;
  localparam int DIFFERENCE_BITS = 33;
  localparam int HIT_QUEUE_DEPTH = BANKS + 1;
  localparam int INTERACTION_QUEUE_DEPTH = 4;
  localparam int RECORD_BITS = BODY_BITS + 16 + 2;
  localparam int DEEPEST_LEVEL = LEVELS - 1;

  // Tokens that pass through the opening test
  typedef enum logic [1:0] {
    TOKEN_TEST = 2'd0,
    TOKEN_END = 2'd1,
    TOKEN_ERROR = 2'd2
  } token_t;

  typedef struct packed {
    token_t kind;
    logic [CONTEXT_BITS-1:0] context_index;
    logic leaf;
    logic [7:0] mask;
    logic [REACH_BITS-1:0] reach;
    logic [DIFFERENCE_BITS-1:0] difference_z;
    logic [DIFFERENCE_BITS-1:0] difference_y;
    logic [DIFFERENCE_BITS-1:0] difference_x;
    logic [BODY_BITS-1:0] body;
  } hit_entry_t;

endpackage
