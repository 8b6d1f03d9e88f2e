// Crossbill-TWE top: walk dispatch, miss coalescer, fill broadcast,
// interaction collector, register port and the spine between eight slices.
// Columns 0 and 1 are reached straight from the west region, while every link
// to columns 2 and 3 and the lanes of columns 0 and 1 cross one mid-die station.
module twe_top
  import twe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  input  logic                        walk_valid,
  output logic                        walk_ready,
  input  logic [WALK_BITS-1:0]        walk_data,

  input  logic                        resp_valid,
  output logic                        resp_ready,
  input  logic [CELL_BITS-1:0]        resp_data,

  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [REQUEST_BITS-1:0]     req_data,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  output logic                        lane0_valid,
  input  logic                        lane0_ready,
  output logic [INTERACTION_BITS-1:0] lane0_data,
  output logic                        lane1_valid,
  input  logic                        lane1_ready,
  output logic [INTERACTION_BITS-1:0] lane1_data,
  output logic                        lane2_valid,
  input  logic                        lane2_ready,
  output logic [INTERACTION_BITS-1:0] lane2_data,
  output logic                        lane3_valid,
  input  logic                        lane3_ready,
  output logic [INTERACTION_BITS-1:0] lane3_data
);

  // Lane credits cover a round trip of five cycles through a mid-die station, three without
  localparam int FAR_LANE_QUEUE_DEPTH = 4;
  localparam int NEAR_LANE_QUEUE_DEPTH = 2;
  localparam int NEAR = SLICES / 2;
  localparam int CONFIG_BITS = 36;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic [LANES-1:0] column_reset_n;
  logic west_reset_n;
  logic spine_reset_n;
  logic east_reset_n;

  // Shift mode holds both synchronizers released so that scan controls every flop
  twe_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n | test_mode),
    .reset_out_n(core_reset_n)
  );

  twe_reset_sync u_cfg_reset_sync (
    .clock(cfg_clk),
    .reset_in_n(cfg_rst_n | test_mode),
    .reset_out_n(cfg_reset_n)
  );

  twe_reset_distribution u_reset_distribution (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .column_reset_n(column_reset_n),
    .west_reset_n(west_reset_n),
    .spine_reset_n(spine_reset_n),
    .east_reset_n(east_reset_n)
  );

  // Slice ports
  logic [SLICES-1:0]           slice_walk_valid;
  logic [WALK_BITS-1:0]        slice_walk_data [SLICES];
  logic [SLICES-1:0]           slice_walk_done;
  logic [SLICES-1:0]           slice_fill_valid;
  logic [CELL_BITS-1:0]        slice_fill_data [SLICES];
  logic [SLICES-1:0]           slice_fill_credit;
  logic [SLICES-1:0]           slice_miss_valid;
  key_t                        slice_miss_key [SLICES];
  logic [SLICES-1:0]           slice_miss_credit;
  logic [SLICES-1:0]           slice_interaction_valid;
  logic [INTERACTION_BITS-1:0] slice_interaction_data [SLICES];
  logic [SLICES-1:0]           slice_interaction_credit;
  logic [SLICES-1:0]           slice_config_valid;
  logic [3:0]                  slice_config_addr [SLICES];
  logic [31:0]                 slice_config_data [SLICES];
  logic [SLICES-1:0]           slice_status_ready;
  logic [SLICES-1:0]           slice_status_idle;
  logic [SLICE_CHAINS-1:0]     column_scan [LANES];

  // Control and configuration from the register file
  logic        started;
  logic        walk_enable;
  logic        config_valid;
  logic [3:0]  config_addr;
  logic [31:0] config_data;

  // Walk input and dispatch
  logic                 walk_in_valid;
  logic                 walk_in_ready;
  logic [WALK_BITS-1:0] walk_in_data;
  logic [SLICES-1:0]    walk_bus_valid;
  logic [WALK_BITS-1:0] walk_bus_data;
  logic [SLICES-1:0]    walk_done;
  logic                 dispatch_idle;

  twe_skid_buffer #(
    .WIDTH(WALK_BITS)
  ) u_walk_input (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .accept(walk_enable),
    .in_valid(walk_valid),
    .in_ready(walk_ready),
    .in_data(walk_data),
    .out_valid(walk_in_valid),
    .out_ready(walk_in_ready),
    .out_data(walk_in_data)
  );

  twe_dispatch u_dispatch (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .in_valid(walk_in_valid),
    .in_ready(walk_in_ready),
    .in_data(walk_in_data),
    .walk_done(walk_done),
    .bus_valid(walk_bus_valid),
    .bus_data(walk_bus_data),
    .idle(dispatch_idle)
  );

  // Walk bus to the far columns
  logic [NEAR-1:0]      walk_far_valid;
  logic [WALK_BITS-1:0] walk_far_data;
  logic [NEAR-1:0]      walk_done_far;

  twe_station #(
    .VALID_WIDTH(NEAR),
    .DATA_WIDTH(WALK_BITS)
  ) u_walk_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(walk_bus_valid[SLICES-1:NEAR]),
    .in_data(walk_bus_data),
    .out_valid(walk_far_valid),
    .out_data(walk_far_data)
  );

  twe_pulse_station #(
    .WIDTH(NEAR)
  ) u_walk_done_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits(slice_walk_done[SLICES-1:NEAR]),
    .out_bits(walk_done_far)
  );

  assign slice_walk_valid = {walk_far_valid, walk_bus_valid[NEAR-1:0]};
  assign walk_done = {walk_done_far, slice_walk_done[NEAR-1:0]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_walk_data[s] = (s < NEAR) ? walk_bus_data : walk_far_data;
    end
  end

  // Miss links
  logic [SLICES-1:0]        miss_arrived;
  key_t                     miss_arrived_key [SLICES];
  logic [SLICES-1:0]        miss_credit;
  logic [NEAR-1:0]          miss_far_valid;
  logic [NEAR*KEY_BITS-1:0] miss_far_keys;
  logic [NEAR*KEY_BITS-1:0] miss_far_keys_in;
  logic [NEAR-1:0]          miss_credit_far;

  always_comb begin
    for (int s = 0; s < NEAR; s++) begin
      miss_far_keys_in[s*KEY_BITS +: KEY_BITS] = slice_miss_key[NEAR+s];
    end
  end

  twe_station #(
    .VALID_WIDTH(NEAR),
    .DATA_WIDTH(NEAR * KEY_BITS),
    .GATE_DATA(1'b0)
  ) u_miss_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(slice_miss_valid[SLICES-1:NEAR]),
    .in_data(miss_far_keys_in),
    .out_valid(miss_far_valid),
    .out_data(miss_far_keys)
  );

  assign miss_arrived = {miss_far_valid, slice_miss_valid[NEAR-1:0]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (s < NEAR) begin
        miss_arrived_key[s] = slice_miss_key[s];
      end else begin
        miss_arrived_key[s] = miss_far_keys[(s-NEAR)*KEY_BITS +: KEY_BITS];
      end
    end
  end

  twe_pulse_station #(
    .WIDTH(NEAR)
  ) u_miss_credit_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits(miss_credit[SLICES-1:NEAR]),
    .out_bits(miss_credit_far)
  );

  assign slice_miss_credit = {miss_credit_far, miss_credit[NEAR-1:0]};

  // Coalescer and cell request port
  logic                 resp_in_valid;
  logic                 resp_in_ready;
  logic [CELL_BITS-1:0] resp_in_data;
  logic [SLICES-1:0]    fill_credit_available;
  logic                 fill_load;
  logic [CELL_BITS-1:0] fill_data;
  logic [SLICES-1:0]    fill_mask;
  logic                 response_dropped;
  logic                 coalescer_empty;

  twe_skid_buffer #(
    .WIDTH(CELL_BITS)
  ) u_response_input (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .accept(started),
    .in_valid(resp_valid),
    .in_ready(resp_ready),
    .in_data(resp_data),
    .out_valid(resp_in_valid),
    .out_ready(resp_in_ready),
    .out_data(resp_in_data)
  );

  twe_coalescer u_coalescer (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .miss_valid(miss_arrived),
    .miss_key(miss_arrived_key),
    .miss_credit(miss_credit),
    .resp_valid(resp_in_valid),
    .resp_ready(resp_in_ready),
    .resp_data(resp_in_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .fill_credit_available(fill_credit_available),
    .fill_load(fill_load),
    .fill_data(fill_data),
    .fill_mask(fill_mask),
    .dropped(response_dropped),
    .empty(coalescer_empty)
  );

  // Fill broadcast
  logic [SLICES-1:0]    fill_bus_valid;
  logic [CELL_BITS-1:0] fill_bus_data;
  logic [SLICES-1:0]    fill_credit;
  logic                 broadcast_idle;
  logic [NEAR-1:0]      fill_far_valid;
  logic [CELL_BITS-1:0] fill_far_data;
  logic [NEAR-1:0]      fill_credit_far;

  twe_broadcast u_broadcast (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .scan_en(scan_en),
    .fill_load(fill_load),
    .fill_data(fill_data),
    .fill_mask(fill_mask),
    .fill_credit(fill_credit),
    .credit_available(fill_credit_available),
    .bus_valid(fill_bus_valid),
    .bus_data(fill_bus_data),
    .idle(broadcast_idle)
  );

  twe_station #(
    .VALID_WIDTH(NEAR),
    .DATA_WIDTH(CELL_BITS)
  ) u_fill_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(fill_bus_valid[SLICES-1:NEAR]),
    .in_data(fill_bus_data),
    .out_valid(fill_far_valid),
    .out_data(fill_far_data)
  );

  twe_pulse_station #(
    .WIDTH(NEAR)
  ) u_fill_credit_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits(slice_fill_credit[SLICES-1:NEAR]),
    .out_bits(fill_credit_far)
  );

  assign slice_fill_valid = {fill_far_valid, fill_bus_valid[NEAR-1:0]};
  assign fill_credit = {fill_credit_far, slice_fill_credit[NEAR-1:0]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_fill_data[s] = (s < NEAR) ? fill_bus_data : fill_far_data;
    end
  end

  // Register port
  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  twe_register_port u_register_port (
    .cfg_clock(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data)
  );

  // Status and counts from the slices and columns
  logic [SLICES-1:0] status_ready;
  logic [SLICES-1:0] status_idle;
  logic [SLICES-1:0] interaction_counted;
  logic [SLICES-1:0] error_end;
  logic [NEAR-1:0]   status_ready_far;
  logic [NEAR-1:0]   status_idle_far;
  logic [NEAR-1:0]   counted_far;
  logic [NEAR-1:0]   error_end_far;
  logic [1:0]        column_counted [LANES];
  logic [1:0]        column_error_end [LANES];
  logic [LANES-1:0]  merge_idle;
  logic [1:0]        merge_idle_far;
  logic [LANES-1:0]  lane_idle;

  twe_pulse_station #(
    .WIDTH(4 * NEAR + 2)
  ) u_status_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits({merge_idle[3:2], column_error_end[3], column_error_end[2], column_counted[3], column_counted[2], slice_status_idle[SLICES-1:NEAR], slice_status_ready[SLICES-1:NEAR]}),
    .out_bits({merge_idle_far, error_end_far, counted_far, status_idle_far, status_ready_far})
  );

  assign status_ready = {status_ready_far, slice_status_ready[NEAR-1:0]};
  assign status_idle = {status_idle_far, slice_status_idle[NEAR-1:0]};
  assign interaction_counted = {counted_far, column_counted[1], column_counted[0]};
  assign error_end = {error_end_far, column_error_end[1], column_error_end[0]};
  assign lane_idle = {merge_idle_far, merge_idle[1:0]};

  twe_register_file u_register_file (
    .clock(core_clk),
    .reset_n(west_reset_n),
    .request(core_request),
    .write(core_write),
    .address(core_address),
    .write_data(core_write_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data),
    .status_ready(status_ready),
    .status_idle(status_idle),
    .dispatch_idle(dispatch_idle),
    .coalescer_empty(coalescer_empty),
    .broadcast_idle(broadcast_idle),
    .lane_idle(lane_idle),
    .miss_arrived(miss_arrived),
    .interaction_counted(interaction_counted),
    .error_end(error_end),
    .response_dropped(response_dropped),
    .started(started),
    .walk_enable(walk_enable),
    .config_valid(config_valid),
    .config_addr(config_addr),
    .config_data(config_data)
  );

  // Configuration bus
  logic                   config_far_valid;
  logic [CONFIG_BITS-1:0] config_far;

  twe_station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH(CONFIG_BITS)
  ) u_config_station (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(config_valid),
    .in_data({config_addr, config_data}),
    .out_valid(config_far_valid),
    .out_data(config_far)
  );

  assign slice_config_valid = {{NEAR{config_far_valid}}, {NEAR{config_valid}}};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (s < NEAR) begin
        slice_config_addr[s] = config_addr;
        slice_config_data[s] = config_data;
      end else begin
        slice_config_addr[s] = config_far[CONFIG_BITS-1:32];
        slice_config_data[s] = config_far[31:0];
      end
    end
  end

  // Interaction collector
  logic [LANES-1:0]            lane_valid;
  logic [INTERACTION_BITS-1:0] lane_data [LANES];
  logic [LANES-1:0]            lane_credit;
  logic [LANES-1:0]            lane_east_valid;
  logic [INTERACTION_BITS-1:0] lane_east_data [LANES];
  logic [LANES-1:0]            lane_east_credit;
  logic [1:0]                  column_valid [LANES];
  logic [INTERACTION_BITS-1:0] column_data [LANES][2];
  logic [1:0]                  column_credit [LANES];

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      column_valid[c] = slice_interaction_valid[2*c+1 -: 2];
      column_data[c][0] = slice_interaction_data[2*c];
      column_data[c][1] = slice_interaction_data[2*c+1];
      slice_interaction_credit[2*c+1 -: 2] = column_credit[c];
    end
  end

  twe_merge_station #(
    .LANE_CREDITS(FAR_LANE_QUEUE_DEPTH + 1)
  ) u_merge_0 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(column_valid[0]),
    .in_data(column_data[0]),
    .in_credit(column_credit[0]),
    .lane_valid(lane_valid[0]),
    .lane_data(lane_data[0]),
    .lane_credit(lane_credit[0]),
    .counted(column_counted[0]),
    .error_end(column_error_end[0]),
    .idle(merge_idle[0])
  );

  twe_merge_station #(
    .LANE_CREDITS(FAR_LANE_QUEUE_DEPTH + 1)
  ) u_merge_1 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(column_valid[1]),
    .in_data(column_data[1]),
    .in_credit(column_credit[1]),
    .lane_valid(lane_valid[1]),
    .lane_data(lane_data[1]),
    .lane_credit(lane_credit[1]),
    .counted(column_counted[1]),
    .error_end(column_error_end[1]),
    .idle(merge_idle[1])
  );

  twe_merge_station #(
    .LANE_CREDITS(NEAR_LANE_QUEUE_DEPTH + 1)
  ) u_merge_2 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(column_valid[2]),
    .in_data(column_data[2]),
    .in_credit(column_credit[2]),
    .lane_valid(lane_valid[2]),
    .lane_data(lane_data[2]),
    .lane_credit(lane_credit[2]),
    .counted(column_counted[2]),
    .error_end(column_error_end[2]),
    .idle(merge_idle[2])
  );

  twe_merge_station #(
    .LANE_CREDITS(NEAR_LANE_QUEUE_DEPTH + 1)
  ) u_merge_3 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(column_valid[3]),
    .in_data(column_data[3]),
    .in_credit(column_credit[3]),
    .lane_valid(lane_valid[3]),
    .lane_data(lane_data[3]),
    .lane_credit(lane_credit[3]),
    .counted(column_counted[3]),
    .error_end(column_error_end[3]),
    .idle(merge_idle[3])
  );

  // Lanes 0 and 1 cross mid-die, and lanes 2 and 3 reach the east edge directly

  twe_station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH(INTERACTION_BITS)
  ) u_lane_station_0 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_valid[0]),
    .in_data(lane_data[0]),
    .out_valid(lane_east_valid[0]),
    .out_data(lane_east_data[0])
  );

  twe_pulse_station #(
    .WIDTH(1)
  ) u_lane_credit_station_0 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits(lane_east_credit[0]),
    .out_bits(lane_credit[0])
  );

  twe_station #(
    .VALID_WIDTH(1),
    .DATA_WIDTH(INTERACTION_BITS)
  ) u_lane_station_1 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_valid[1]),
    .in_data(lane_data[1]),
    .out_valid(lane_east_valid[1]),
    .out_data(lane_east_data[1])
  );

  twe_pulse_station #(
    .WIDTH(1)
  ) u_lane_credit_station_1 (
    .clock(core_clk),
    .reset_n(spine_reset_n),
    .in_bits(lane_east_credit[1]),
    .out_bits(lane_credit[1])
  );

  assign lane_east_valid[3:2] = lane_valid[3:2];
  assign lane_east_data[2] = lane_data[2];
  assign lane_east_data[3] = lane_data[3];
  assign lane_credit[3:2] = lane_east_credit[3:2];

  // East output registers

  twe_lane_output #(
    .DEPTH(FAR_LANE_QUEUE_DEPTH)
  ) u_lane_output_0 (
    .clock(core_clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_east_valid[0]),
    .in_data(lane_east_data[0]),
    .credit(lane_east_credit[0]),
    .out_valid(lane0_valid),
    .out_ready(lane0_ready),
    .out_data(lane0_data)
  );

  twe_lane_output #(
    .DEPTH(FAR_LANE_QUEUE_DEPTH)
  ) u_lane_output_1 (
    .clock(core_clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_east_valid[1]),
    .in_data(lane_east_data[1]),
    .credit(lane_east_credit[1]),
    .out_valid(lane1_valid),
    .out_ready(lane1_ready),
    .out_data(lane1_data)
  );

  twe_lane_output #(
    .DEPTH(NEAR_LANE_QUEUE_DEPTH)
  ) u_lane_output_2 (
    .clock(core_clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_east_valid[2]),
    .in_data(lane_east_data[2]),
    .credit(lane_east_credit[2]),
    .out_valid(lane2_valid),
    .out_ready(lane2_ready),
    .out_data(lane2_data)
  );

  twe_lane_output #(
    .DEPTH(NEAR_LANE_QUEUE_DEPTH)
  ) u_lane_output_3 (
    .clock(core_clk),
    .reset_n(east_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_east_valid[3]),
    .in_data(lane_east_data[3]),
    .credit(lane_east_credit[3]),
    .out_valid(lane3_valid),
    .out_ready(lane3_ready),
    .out_data(lane3_data)
  );

  // Slices, joined by column on the scan chains

  twe_slice u_slice_0 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[0]),
    .walk_valid(slice_walk_valid[0]),
    .walk_data(slice_walk_data[0]),
    .walk_done(slice_walk_done[0]),
    .fill_valid(slice_fill_valid[0]),
    .fill_data(slice_fill_data[0]),
    .fill_credit(slice_fill_credit[0]),
    .miss_valid(slice_miss_valid[0]),
    .miss_key(slice_miss_key[0]),
    .miss_credit(slice_miss_credit[0]),
    .interaction_valid(slice_interaction_valid[0]),
    .interaction_data(slice_interaction_data[0]),
    .interaction_credit(slice_interaction_credit[0]),
    .config_valid(slice_config_valid[0]),
    .config_addr(slice_config_addr[0]),
    .config_data(slice_config_data[0]),
    .status_ready(slice_status_ready[0]),
    .status_idle(slice_status_idle[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(column_scan[0])
  );

  twe_slice u_slice_1 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[0]),
    .walk_valid(slice_walk_valid[1]),
    .walk_data(slice_walk_data[1]),
    .walk_done(slice_walk_done[1]),
    .fill_valid(slice_fill_valid[1]),
    .fill_data(slice_fill_data[1]),
    .fill_credit(slice_fill_credit[1]),
    .miss_valid(slice_miss_valid[1]),
    .miss_key(slice_miss_key[1]),
    .miss_credit(slice_miss_credit[1]),
    .interaction_valid(slice_interaction_valid[1]),
    .interaction_data(slice_interaction_data[1]),
    .interaction_credit(slice_interaction_credit[1]),
    .config_valid(slice_config_valid[1]),
    .config_addr(slice_config_addr[1]),
    .config_data(slice_config_data[1]),
    .status_ready(slice_status_ready[1]),
    .status_idle(slice_status_idle[1]),
    .scan_en(scan_en),
    .scan_in(column_scan[0]),
    .scan_out(scan_out[3:0])
  );

  twe_slice u_slice_2 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[1]),
    .walk_valid(slice_walk_valid[2]),
    .walk_data(slice_walk_data[2]),
    .walk_done(slice_walk_done[2]),
    .fill_valid(slice_fill_valid[2]),
    .fill_data(slice_fill_data[2]),
    .fill_credit(slice_fill_credit[2]),
    .miss_valid(slice_miss_valid[2]),
    .miss_key(slice_miss_key[2]),
    .miss_credit(slice_miss_credit[2]),
    .interaction_valid(slice_interaction_valid[2]),
    .interaction_data(slice_interaction_data[2]),
    .interaction_credit(slice_interaction_credit[2]),
    .config_valid(slice_config_valid[2]),
    .config_addr(slice_config_addr[2]),
    .config_data(slice_config_data[2]),
    .status_ready(slice_status_ready[2]),
    .status_idle(slice_status_idle[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(column_scan[1])
  );

  twe_slice u_slice_3 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[1]),
    .walk_valid(slice_walk_valid[3]),
    .walk_data(slice_walk_data[3]),
    .walk_done(slice_walk_done[3]),
    .fill_valid(slice_fill_valid[3]),
    .fill_data(slice_fill_data[3]),
    .fill_credit(slice_fill_credit[3]),
    .miss_valid(slice_miss_valid[3]),
    .miss_key(slice_miss_key[3]),
    .miss_credit(slice_miss_credit[3]),
    .interaction_valid(slice_interaction_valid[3]),
    .interaction_data(slice_interaction_data[3]),
    .interaction_credit(slice_interaction_credit[3]),
    .config_valid(slice_config_valid[3]),
    .config_addr(slice_config_addr[3]),
    .config_data(slice_config_data[3]),
    .status_ready(slice_status_ready[3]),
    .status_idle(slice_status_idle[3]),
    .scan_en(scan_en),
    .scan_in(column_scan[1]),
    .scan_out(scan_out[7:4])
  );

  twe_slice u_slice_4 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[2]),
    .walk_valid(slice_walk_valid[4]),
    .walk_data(slice_walk_data[4]),
    .walk_done(slice_walk_done[4]),
    .fill_valid(slice_fill_valid[4]),
    .fill_data(slice_fill_data[4]),
    .fill_credit(slice_fill_credit[4]),
    .miss_valid(slice_miss_valid[4]),
    .miss_key(slice_miss_key[4]),
    .miss_credit(slice_miss_credit[4]),
    .interaction_valid(slice_interaction_valid[4]),
    .interaction_data(slice_interaction_data[4]),
    .interaction_credit(slice_interaction_credit[4]),
    .config_valid(slice_config_valid[4]),
    .config_addr(slice_config_addr[4]),
    .config_data(slice_config_data[4]),
    .status_ready(slice_status_ready[4]),
    .status_idle(slice_status_idle[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(column_scan[2])
  );

  twe_slice u_slice_5 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[2]),
    .walk_valid(slice_walk_valid[5]),
    .walk_data(slice_walk_data[5]),
    .walk_done(slice_walk_done[5]),
    .fill_valid(slice_fill_valid[5]),
    .fill_data(slice_fill_data[5]),
    .fill_credit(slice_fill_credit[5]),
    .miss_valid(slice_miss_valid[5]),
    .miss_key(slice_miss_key[5]),
    .miss_credit(slice_miss_credit[5]),
    .interaction_valid(slice_interaction_valid[5]),
    .interaction_data(slice_interaction_data[5]),
    .interaction_credit(slice_interaction_credit[5]),
    .config_valid(slice_config_valid[5]),
    .config_addr(slice_config_addr[5]),
    .config_data(slice_config_data[5]),
    .status_ready(slice_status_ready[5]),
    .status_idle(slice_status_idle[5]),
    .scan_en(scan_en),
    .scan_in(column_scan[2]),
    .scan_out(scan_out[11:8])
  );

  twe_slice u_slice_6 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[3]),
    .walk_valid(slice_walk_valid[6]),
    .walk_data(slice_walk_data[6]),
    .walk_done(slice_walk_done[6]),
    .fill_valid(slice_fill_valid[6]),
    .fill_data(slice_fill_data[6]),
    .fill_credit(slice_fill_credit[6]),
    .miss_valid(slice_miss_valid[6]),
    .miss_key(slice_miss_key[6]),
    .miss_credit(slice_miss_credit[6]),
    .interaction_valid(slice_interaction_valid[6]),
    .interaction_data(slice_interaction_data[6]),
    .interaction_credit(slice_interaction_credit[6]),
    .config_valid(slice_config_valid[6]),
    .config_addr(slice_config_addr[6]),
    .config_data(slice_config_data[6]),
    .status_ready(slice_status_ready[6]),
    .status_idle(slice_status_idle[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(column_scan[3])
  );

  twe_slice u_slice_7 (
    .core_clk(core_clk),
    .rst_n(column_reset_n[3]),
    .walk_valid(slice_walk_valid[7]),
    .walk_data(slice_walk_data[7]),
    .walk_done(slice_walk_done[7]),
    .fill_valid(slice_fill_valid[7]),
    .fill_data(slice_fill_data[7]),
    .fill_credit(slice_fill_credit[7]),
    .miss_valid(slice_miss_valid[7]),
    .miss_key(slice_miss_key[7]),
    .miss_credit(slice_miss_credit[7]),
    .interaction_valid(slice_interaction_valid[7]),
    .interaction_data(slice_interaction_data[7]),
    .interaction_credit(slice_interaction_credit[7]),
    .config_valid(slice_config_valid[7]),
    .config_addr(slice_config_addr[7]),
    .config_data(slice_config_data[7]),
    .status_ready(slice_status_ready[7]),
    .status_idle(slice_status_idle[7]),
    .scan_en(scan_en),
    .scan_in(column_scan[3]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS*LANES] = '0;

endmodule
