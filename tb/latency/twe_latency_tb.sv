// Directed bench for the two fixed latencies of twe_top. One walk runs with no
// other traffic, and its returned cell or its first record is timed through the
// registers of its path, which the bench reads by hierarchical name.
module twe_latency_tb;

  import twe_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int ACK_CYCLES = 2000;
  localparam int WAKE_STEPS = 7;
  localparam int INTERACTION_STEPS = 4;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_OPENING = 12'h010;
  localparam logic [KEY_BITS-1:0] ROOT_KEY = 43'd1;

  // Run options
  string path = "";
  int limit = -1;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  longint unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic                        walk_valid = 1'b0;
  logic                        walk_ready;
  logic [WALK_BITS-1:0]        walk_data = '0;
  logic                        resp_valid = 1'b0;
  logic                        resp_ready;
  logic [CELL_BITS-1:0]        resp_data = '0;
  logic                        req_valid;
  logic [REQUEST_BITS-1:0]     req_data;
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [11:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic [LANES-1:0]            lane_valid;
  logic [INTERACTION_BITS-1:0] lane_data [LANES];
  logic [SCAN_CHAINS-1:0]      scan_out;

  twe_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_data(walk_data),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .req_valid(req_valid),
    .req_ready(1'b1),
    .req_data(req_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .lane0_valid(lane_valid[0]),
    .lane0_ready(1'b1),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_ready(1'b1),
    .lane1_data(lane_data[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_ready(1'b1),
    .lane2_data(lane_data[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_ready(1'b1),
    .lane3_data(lane_data[3])
  );

  // Failure and the end of the run
  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failures++;
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
  endtask

  always @(posedge core_clk) begin
    if (cycle > longint'(TIMEOUT_CYCLES)) begin
      fail($sformatf("timeout after %0d cycles", cycle));
      finish_run();
    end
  end

  // Register host
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("no reg_ack for address %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
    end
  endtask

  // Walk and response ports, driven at falling edges
  function automatic logic [WALK_BITS-1:0] walk_record(input logic [KEY_BITS-1:0] start_key, input logic [15:0] group);
    logic [31:0] center;
    logic [31:0] radius;
    center = 32'h8000_0000;
    radius = 32'h0100_0000;
    return {5'd0, start_key, group, radius, center, center, center};
  endfunction

  function automatic logic [CELL_BITS-1:0] leaf_cell(input logic [KEY_BITS-1:0] key);
    return {32'h1000_0000, 32'h6000_0000, 32'h5000_0000, 32'h4000_0000, 11'd0, 1'b0, 1'b1, 8'h00, key};
  endfunction

  task automatic send_walk(input logic [WALK_BITS-1:0] walk);
    @(negedge core_clk);
    walk_valid = 1'b1;
    walk_data = walk;
    while (walk_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    walk_valid = 1'b0;
  endtask

  task automatic send_response(input logic [CELL_BITS-1:0] response);
    @(negedge core_clk);
    resp_valid = 1'b1;
    resp_data = response;
    while (resp_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    resp_valid = 1'b0;
  endtask

  // Requests taken at the port
  int requests = 0;
  logic [KEY_BITS-1:0] requested_key;

  always @(posedge core_clk) begin
    if (core_rst_n && req_valid) begin
      requests <= requests + 1;
      requested_key <= req_data[KEY_BITS-1:0];
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_request(input logic [KEY_BITS-1:0] key);
    while (requests == 0) begin
      @(negedge core_clk);
    end
    if (requests != 1 || requested_key !== key) begin
      fail($sformatf("expected one request for key %h, saw %0d, last %h", key, requests, requested_key));
      finish_run();
    end
  endtask

  // Steps of each path. Every signal is read at the rising edge, so it shows the
  // register contents of the cycle that ends there.
  logic             timing_on = 1'b0;
  logic             step_seen [WAKE_STEPS];
  longint unsigned  step_cycle [WAKE_STEPS];
  string            step_name [WAKE_STEPS];
  int               steps;
  logic [CONTEXTS-1:0] parked_context = '0;
  logic [INTERACTION_BITS-1:0] record = '0;

  function automatic logic ready_for(input int step);
    return timing_on && !step_seen[step] && (step == 0 || step_seen[step-1]);
  endfunction

  task automatic mark(input int step);
    step_seen[step] = 1'b1;
    step_cycle[step] = cycle;
  endtask

  initial begin
    for (int step = 0; step < WAKE_STEPS; step++) begin
      step_seen[step] = 1'b0;
      step_cycle[step] = 0;
    end
  end

  // Returned cell to slice 7 (column 3), through the mid-die fill station
  always @(posedge core_clk) begin
    if (path == "wake") begin
      if (ready_for(0) && u_top.u_response_input.out_valid && u_top.u_response_input.out_data[KEY_BITS-1:0] == ROOT_KEY) begin
        mark(0);
      end
      if (ready_for(1) && u_top.u_coalescer.response_valid && u_top.u_coalescer.response_match != '0
          && u_top.u_coalescer.response_data[KEY_BITS-1:0] == ROOT_KEY) begin
        mark(1);
      end
      if (ready_for(2) && u_top.u_broadcast.bus_valid[7] && u_top.u_broadcast.bus_data[KEY_BITS-1:0] == ROOT_KEY) begin
        mark(2);
      end
      if (ready_for(3) && u_top.u_fill_station.out_valid[3] && u_top.u_fill_station.out_data[KEY_BITS-1:0] == ROOT_KEY) begin
        mark(3);
      end
      if (ready_for(4) && u_top.u_slice_7.fill_valid_port && u_top.u_slice_7.fill_data_port[KEY_BITS-1:0] == ROOT_KEY) begin
        mark(4);
      end
      if (ready_for(5) && (u_top.u_slice_7.u_park_match.matched & parked_context) != '0) begin
        mark(5);
      end
      if (ready_for(6) && u_top.u_slice_7.u_scheduler.token_go
          && (u_top.u_slice_7.u_scheduler.token_grant & parked_context) != '0) begin
        mark(6);
      end
    end
  end

  // Record from slice 0 to lane 0, through the column merge and mid-die stations
  always @(posedge core_clk) begin
    if (path == "interaction") begin
      if (ready_for(0) && u_top.u_slice_0.interaction_valid
          && u_top.u_slice_0.interaction_data[145:144] == KIND_LEAF) begin
        record = u_top.u_slice_0.interaction_data;
        mark(0);
      end
      if (ready_for(1) && u_top.u_merge_0.lane_valid && u_top.u_merge_0.lane_data == record) begin
        mark(1);
      end
      if (ready_for(2) && u_top.u_lane_station_0.out_valid[0] && u_top.u_lane_station_0.out_data == record) begin
        mark(2);
      end
      if (ready_for(3) && lane_valid[0] && lane_data[0] == record) begin
        mark(3);
      end
    end
  end

  // Start, configuration and the idle checks before timing
  task automatic start_design();
    wait_cycles(4);
    cfg_rst_n = 1'b1;
    wait_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int level = 0; level < LEVELS; level++) begin
      register_write(ADDRESS_OPENING + 12'(level), 32'h4000_0000 >> level);
    end
    register_write(ADDRESS_CONTROL, 32'd1);
  endtask

  task automatic check_quiet(input int busy_slice);
    logic [SLICES-1:0] idle;
    idle = u_top.slice_status_idle;
    for (int s = 0; s < SLICES; s++) begin
      if (s != busy_slice && !idle[s]) begin
        fail($sformatf("slice %0d is not idle before the timed step", s));
      end
    end
    if ($countones(u_top.u_coalescer.entry_valid) != 1) begin
      fail($sformatf("coalescer entries %b before the timed step", u_top.u_coalescer.entry_valid));
    end
    if (lane_valid != '0) begin
      fail($sformatf("lane valids %b before the timed step", lane_valid));
    end
  endtask

  // Scenarios
  task automatic run_wake();
    // From reset walk n goes to slice n, so walks 0 to 6 are ended at once by
    // an invalid start key and walk 7 reaches slice 7 with nothing else running.
    for (int walk = 0; walk < SLICES - 1; walk++) begin
      send_walk(walk_record('0, 16'(walk)));
    end
    send_walk(walk_record(ROOT_KEY, 16'h0007));
    wait_request(ROOT_KEY);
    while (u_top.u_slice_7.u_scheduler.parked == '0) begin
      @(negedge core_clk);
    end
    wait_cycles(64);
    parked_context = u_top.u_slice_7.u_scheduler.parked;
    if (!$onehot(parked_context)) begin
      fail($sformatf("slice 7 parked contexts %b, expected one", parked_context));
    end
    check_quiet(7);
    timing_on = 1'b1;
    send_response(leaf_cell(ROOT_KEY));
    wait_cycles(40);
  endtask

  task automatic run_interaction();
    // The first walk after reset goes to slice 0
    send_walk(walk_record(ROOT_KEY, 16'h0100));
    wait_request(ROOT_KEY);
    wait_cycles(32);
    check_quiet(0);
    timing_on = 1'b1;
    send_response(leaf_cell(ROOT_KEY));
    wait_cycles(40);
  endtask

  // Figure
  task automatic report(input string figure);
    longint unsigned latency;
    for (int step = 0; step < steps; step++) begin
      if (step_seen[step]) begin
        $display("step %0d %-40s cycle %0d", step, step_name[step], step_cycle[step] - step_cycle[0]);
      end else begin
        fail($sformatf("step %0d (%s) not seen", step, step_name[step]));
      end
    end
    if (!step_seen[steps-1]) begin
      finish_run();
    end
    latency = step_cycle[steps-1] - step_cycle[0];
    $display("FIGURE %s %0d", figure, latency);
    if (limit < 0) begin
      fail("no +limit given");
    end else if (latency > longint'(limit)) begin
      fail($sformatf("%s %0d is above the limit of %0d", figure, latency, limit));
    end
  endtask

  initial begin
    void'($value$plusargs("path=%s", path));
    void'($value$plusargs("limit=%d", limit));
    if (path == "wake") begin
      steps = WAKE_STEPS;
      step_name[0] = "west input register";
      step_name[1] = "coalescer match register";
      step_name[2] = "broadcast register";
      step_name[3] = "mid-die fill station";
      step_name[4] = "slice 7 fill input register";
      step_name[5] = "parked-key compare register";
      step_name[6] = "woken walk launched";
      start_design();
      run_wake();
      report("wake_latency_cycles");
    end else if (path == "interaction") begin
      steps = INTERACTION_STEPS;
      step_name[0] = "slice 0 output register";
      step_name[1] = "column merge station";
      step_name[2] = "mid-die lane station";
      step_name[3] = "lane 0 east output register";
      start_design();
      run_interaction();
      report("interaction_latency_cycles");
    end else begin
      fail($sformatf("unknown +path=%s (wake or interaction)", path));
    end
    finish_run();
  end

endmodule
