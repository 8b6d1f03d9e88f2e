// Crossbill-TWE shared constants and record fields
package twe_pkg;

  // Sizing
  localparam int CONTEXTS = 5;
  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int PROBE_LIMIT = 8;
  localparam int STACK_LEVELS = 16;
  localparam int LEVELS = 15;
  localparam int COALESCER_ENTRIES = 16;

  // Record widths
  localparam int KEY_BITS = 43;
  localparam int WALK_BITS = 192;
  localparam int CELL_BITS = 192;
  localparam int REQUEST_BITS = 64;
  localparam int INTERACTION_BITS = 160;
  localparam int LEVEL_BITS = 64;

  // Spine link receiver depths, which are also the senders' initial credits
  localparam int MISS_FIFO_DEPTH = 4;
  localparam int FILL_FIFO_DEPTH = 4;
  localparam int INTERACTION_FIFO_DEPTH = 4;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int SCAN_CHAINS = 21;

  // Interaction kinds
  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Configuration bus addresses (0 to 14 are the opening distances)
  localparam logic [3:0] CONFIG_FLUSH = 4'd15;

  typedef logic [KEY_BITS-1:0] key_t;

endpackage
