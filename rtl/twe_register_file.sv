// Core side of the register port, the register map, the configuration bus and
// the flush sequence. An access starts when the synchronized request is seen
// high, runs once, and is acknowledged unless the request fell meanwhile (a
// cfg reset), in which case it ends without an acknowledge. A flush is sent
// on the configuration bus only after the whole walk and fill path has been
// quiet for QUIET_CYCLES cycles, and ends when every slice has been seen
// sweeping and then ready again.
module twe_register_file
  import twe_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,

  input  logic              request,
  input  logic              write,
  input  logic [11:0]       address,
  input  logic [31:0]       write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  input  logic [SLICES-1:0] status_ready,
  input  logic [SLICES-1:0] status_idle,
  input  logic              dispatch_idle,
  input  logic              coalescer_empty,
  input  logic              broadcast_idle,
  input  logic [LANES-1:0]  lane_idle,
  input  logic [SLICES-1:0] miss_arrived,
  input  logic [SLICES-1:0] interaction_counted,
  input  logic [SLICES-1:0] error_end,
  input  logic              response_dropped,

  output logic              started,
  output logic              walk_enable,
  output logic              config_valid,
  output logic [3:0]        config_addr,
  output logic [31:0]       config_data
);

  localparam int QUIET_CYCLES = 8;
  localparam int FORWARD_CYCLES = 2;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_CONTEXTS = 12'h002;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h003;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h004;

  // Status inputs, registered at the edge of the west region
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] idle_q;
  logic              dispatch_idle_q;
  logic              coalescer_empty_q;
  logic              broadcast_idle_q;
  logic [LANES-1:0]  lane_idle_q;
  logic [SLICES-1:0] miss_q;
  logic [SLICES-1:0] counted_q;
  logic              error_end_q;
  logic              dropped_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= '0;
      idle_q <= '0;
      dispatch_idle_q <= 1'b0;
      coalescer_empty_q <= 1'b0;
      broadcast_idle_q <= 1'b0;
      lane_idle_q <= '0;
      miss_q <= '0;
      counted_q <= '0;
      error_end_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      ready_q <= status_ready;
      idle_q <= status_idle;
      dispatch_idle_q <= dispatch_idle;
      coalescer_empty_q <= coalescer_empty;
      broadcast_idle_q <= broadcast_idle;
      lane_idle_q <= lane_idle;
      miss_q <= miss_arrived;
      counted_q <= interaction_counted;
      error_end_q <= |error_end;
      dropped_q <= response_dropped;
    end
  end

  logic all_ready;
  logic all_idle;
  logic design_idle;

  assign all_ready = &ready_q;
  assign all_idle = &idle_q;
  assign design_idle = dispatch_idle_q & coalescer_empty_q & broadcast_idle_q & all_idle & (&lane_idle_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (all_ready) begin
      started <= 1'b1;
    end
  end

  // Access sequence
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_FORWARD,
    ACCESS_SETTLE,
    ACCESS_FINISH,
    ACCESS_ACK
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          request_fell;
  logic          access_write;
  logic [11:0]   access_address;
  logic [31:0]   access_data;
  logic [1:0]    settle_count;
  logic          forward_send;
  logic          flush_send;

  twe_sync u_request_sync (
    .clock(clock),
    .data_in(request),
    .data_out(request_sync)
  );

  logic opening_access;
  logic [3:0] opening_level;

  assign opening_access = (access_address[11:4] == 8'h01) & (access_address[3:0] != 4'hF);
  assign opening_level = access_address[3:0];
  assign forward_send = (state == ACCESS_FORWARD) & ~flush_send;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      request_fell <= 1'b0;
      settle_count <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          request_fell <= 1'b0;
          if (request_sync && started) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (access_write && opening_access) begin
            state <= ACCESS_FORWARD;
          end else begin
            state <= ACCESS_FINISH;
          end
        end
        ACCESS_FORWARD: begin
          if (forward_send) begin
            settle_count <= 2'(FORWARD_CYCLES);
            state <= ACCESS_SETTLE;
          end
        end
        ACCESS_SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == 2'd1) begin
            state <= ACCESS_FINISH;
          end
        end
        ACCESS_FINISH: begin
          if (request_fell || !request_sync) begin
            state <= ACCESS_IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
      if (state != ACCESS_IDLE && state != ACCESS_ACK && !request_sync) begin
        request_fell <= 1'b1;
      end
    end
  end

  // Access fields are stable in the cfg domain while the request is high
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (state == ACCESS_IDLE && request_sync && started) begin
      access_write <= write;
      access_address <= address;
      access_data <= write_data;
    end
  end

  // Registers
  logic        enable;
  logic        flush_pending;
  logic [1:0]  errors;
  logic [31:0] dropped_count;
  logic [31:0] opening [LEVELS];
  logic [31:0] misses [SLICES];
  logic [31:0] interactions [SLICES];
  logic        write_now;
  logic        flush_request;

  assign write_now = (state == ACCESS_DECODE) & access_write;
  assign flush_request = write_now & (access_address == ADDRESS_CONTROL) & access_data[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable <= 1'b0;
      errors <= '0;
    end else begin
      if (write_now && access_address == ADDRESS_CONTROL) begin
        enable <= access_data[0];
      end
      for (int b = 0; b < 2; b++) begin
        if (write_now && access_address == ADDRESS_ERRORS && access_data[b]) begin
          errors[b] <= 1'b0;
        end
      end
      if (dropped_q) begin
        errors[0] <= 1'b1;
      end
      if (error_end_q) begin
        errors[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int level = 0; level < LEVELS; level++) begin
      if (!reset_n) begin
        opening[level] <= '0;
      end else if (write_now && opening_access && opening_level == 4'(level)) begin
        opening[level] <= access_data;
      end
    end
  end

  // Counters
  twe_event_counter u_dropped (
    .clock(clock),
    .reset_n(reset_n),
    .count(dropped_q),
    .value(dropped_count)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_count
    twe_event_counter u_misses (
      .clock(clock),
      .reset_n(reset_n),
      .count(miss_q[s]),
      .value(misses[s])
    );

    twe_event_counter u_interactions (
      .clock(clock),
      .reset_n(reset_n),
      .count(counted_q[s]),
      .value(interactions[s])
    );
  end

  // Read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_CONTROL: read_value = {30'd0, flush_pending, enable};
      ADDRESS_STATUS: read_value = {30'd0, design_idle, all_ready};
      ADDRESS_CONTEXTS: read_value = 32'(CONTEXTS);
      ADDRESS_ERRORS: read_value = {30'd0, errors};
      ADDRESS_DROPPED: read_value = dropped_count;
      default: read_value = '0;
    endcase
    for (int level = 0; level < LEVELS; level++) begin
      if (opening_access && opening_level == 4'(level)) begin
        read_value = opening[level];
      end
    end
    if (access_address[11:4] == 8'h02) begin
      if (access_address[3]) begin
        read_value = interactions[access_address[2:0]];
      end else begin
        read_value = misses[access_address[2:0]];
      end
    end
  end

  // Read data has no reset. The port may still capture it for up to two
  // cfg_clk cycles after a core reset has cleared the acknowledge, so the
  // word is held until the next read.
  always_ff @(posedge clock) begin
    if (reset_n && state == ACCESS_DECODE && !access_write) begin
      read_data <= read_value;
    end
  end

  // Flush
  typedef enum logic [1:0] {
    FLUSH_NONE,
    FLUSH_WAIT,
    FLUSH_SWEEP
  } flush_state_t;

  flush_state_t      flush_state;
  logic [3:0]        quiet_count;
  logic              quiet;
  logic [SLICES-1:0] seen_sweeping;

  assign quiet = dispatch_idle_q & coalescer_empty_q & broadcast_idle_q & all_idle & all_ready;
  assign flush_send = (flush_state == FLUSH_WAIT) & (quiet_count == 4'(QUIET_CYCLES));
  assign flush_pending = (flush_state != FLUSH_NONE);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush_state <= FLUSH_NONE;
      quiet_count <= '0;
      seen_sweeping <= '0;
    end else begin
      case (flush_state)
        FLUSH_NONE: begin
          quiet_count <= '0;
          if (flush_request) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!quiet) begin
            quiet_count <= '0;
          end else if (quiet_count != 4'(QUIET_CYCLES)) begin
            quiet_count <= quiet_count + 1'b1;
          end
          seen_sweeping <= '0;
          if (flush_send) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          seen_sweeping <= seen_sweeping | ~ready_q;
          if ((&seen_sweeping) && all_ready) begin
            flush_state <= FLUSH_NONE;
          end
        end
        default: begin
          flush_state <= FLUSH_NONE;
        end
      endcase
    end
  end

  assign walk_enable = enable & started & ~flush_pending;

  // Configuration bus
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
      config_addr <= '0;
      config_data <= '0;
    end else begin
      config_valid <= flush_send | forward_send;
      if (flush_send) begin
        config_addr <= CONFIG_FLUSH;
        config_data <= '0;
      end else if (forward_send) begin
        config_addr <= opening_level;
        config_data <= access_data;
      end
    end
  end

endmodule
