`timescale 1ns/1ps
// Top-level testbench of twe_top
module twe_tb;
  import twe_pkg::*;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] CONTEXTS_REGISTER = 12'h002;
  localparam logic [11:0] ERRORS = 12'h003;
  localparam logic [11:0] DROPPED = 12'h004;
  localparam logic [11:0] OPENING = 12'h010;
  localparam logic [11:0] MISSES = 12'h020;
  localparam logic [11:0] INTERACTIONS = 12'h028;

  localparam longint unsigned WATCHDOG_CYCLES = 600000;
  localparam longint unsigned STALL_CYCLES = 20000;
  localparam int ACK_CYCLES = 32;
  localparam int ACK_CYCLES_AFTER_RESET = 200;
  localparam longint unsigned RESET_GRACE = 4;
  localparam real CFG_PERIOD_NS = 5.0;

  // Clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts off phase so that its edges wander against core_clk
  initial begin
    #1.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Design ports
  logic         walk_valid = 1'b0;
  logic         walk_ready;
  logic [191:0] walk_data = '0;
  logic         resp_valid;
  logic         resp_ready;
  logic [191:0] resp_data;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_ready;
  logic [159:0] lane_data [4];
  logic [20:0]  scan_out;

  // Port checks start once the reset has acted. The design's own assertions are
  // off from power-up until then too: from a random start state they would judge
  // registers that the pipelined resets have not reached yet.
  logic checks_on = 1'b0;
  initial $assertoff;
  logic lane_stalls = 1'b0;
  logic lane_hold = 1'b0;

  twe_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .walk_valid  (walk_valid),
    .walk_ready  (walk_ready),
    .walk_data   (walk_data),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_data   (resp_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .lane0_valid (lane_valid[0]),
    .lane0_ready (lane_ready[0]),
    .lane0_data  (lane_data[0]),
    .lane1_valid (lane_valid[1]),
    .lane1_ready (lane_ready[1]),
    .lane1_data  (lane_data[1]),
    .lane2_valid (lane_valid[2]),
    .lane2_ready (lane_ready[2]),
    .lane2_data  (lane_data[2]),
    .lane3_valid (lane_valid[3]),
    .lane3_ready (lane_ready[3]),
    .lane3_data  (lane_data[3]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  // Tree memory and force pipelines
  twe_tree_memory u_memory (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .active     (checks_on),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .resp_valid (resp_valid),
    .resp_ready (resp_ready),
    .resp_data  (resp_data)
  );

  twe_lane_sink u_lane_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .stalls     (lane_stalls),
    .hold       (lane_hold),
    .seed       (32'h1f2e3d4c),
    .valid      (lane_valid[0]),
    .data       (lane_data[0]),
    .ready      (lane_ready[0])
  );

  twe_lane_sink u_lane_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .stalls     (lane_stalls),
    .hold       (lane_hold),
    .seed       (32'h5a6b7c8d),
    .valid      (lane_valid[1]),
    .data       (lane_data[1]),
    .ready      (lane_ready[1])
  );

  twe_lane_sink u_lane_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .stalls     (lane_stalls),
    .hold       (lane_hold),
    .seed       (32'h0badf00d),
    .valid      (lane_valid[2]),
    .data       (lane_data[2]),
    .ready      (lane_ready[2])
  );

  twe_lane_sink u_lane_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .stalls     (lane_stalls),
    .hold       (lane_hold),
    .seed       (32'h600dcafe),
    .valid      (lane_valid[3]),
    .data       (lane_data[3]),
    .ready      (lane_ready[3])
  );

  // Long lane holds, each followed by a short gap
  bit long_holds = 1'b0;
  int hold_left = 0;
  int hold_round = 0;

  always @(posedge core_clk) begin
    if (!long_holds) begin
      lane_hold <= 1'b0;
      hold_left = 0;
    end else if (hold_left == 0) begin
      lane_hold <= !lane_hold;
      hold_round++;
      hold_left = lane_hold ? 2 + hold_round % 7 : 120 + (hold_round * 37) % 160;
    end else begin
      hold_left--;
    end
  end

  // Scoreboard state
  string test_name;
  longint unsigned cycle = 0;
  int errors = 0;
  logic [159:0] expect_all [int][$];
  logic [159:0] expected [int][$];
  int group_source [int];
  int group_lane [int];
  int required_lane [int];
  bit dropped [int];
  int open_walks = 0;
  int peak_open_walks = 0;
  int walks_taken = 0;
  int records = 0;
  int error_ends = 0;
  longint unsigned last_end_cycle = 0;
  longint unsigned last_take_cycle = 0;

  // Walk source
  logic [191:0] walk_queue [$];

  // Measured pass
  bit measuring = 1'b0;
  bit measure_started = 1'b0;
  longint unsigned measure_start = 0;
  int measured_walks = 0;
  int lane_walks [4];
  string lane_log [$];

  // Kind 0 and 1 records by lane, and by slice for walks whose slice the dispatch rule fixes
  int lane_counted [4];
  int group_slice [int];
  int slice_counted [8];

  // Take and record cycles by group
  longint unsigned taken_at [int];
  longint unsigned first_record_at [int];
  longint unsigned last_record_at [int];

  // Spine traffic of the workload, by phase
  int lane_records [4];
  int lane_ends [4];
  int opening_writes = 0;

  // What the register port has told us about the core
  bit enable_known_zero = 1'b1;
  bit ready_while_disabled = 1'b0;
  bit flush_watch = 1'b0;
  longint unsigned first_take_in_flush = 0;
  longint unsigned first_ready_in_flush = 0;

  // Flush under walk traffic
  bit traffic_flush = 1'b0;
  bit stream_switch = 1'b0;
  logic [191:0] stream_after [$];
  longint unsigned flush_ack_cycle = 0;
  longint unsigned flush_pending_cycle = 0;
  longint unsigned first_take_after_ack = 0;
  int offer_gaps = 0;

  // Core resets
  longint unsigned reset_cycle = 0;
  bit reset_handled = 1'b1;

  // Case contents
  logic [191:0] walks [$];
  logic [191:0] warm_walks [$];
  logic [31:0] distances [15];
  logic [31:0] warm_distances [15];
  bit has_warm_distances = 1'b0;
  bit has_tree_after = 1'b0;
  longint unsigned tests_count = 0;
  bit has_tests = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + u_memory.errors;
    $display("walks taken %0d, records %0d, requests %0d, responses %0d", walks_taken, records,
             u_memory.requests, u_memory.responses);
    if (total == 0 && open_walks == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("%0d errors, %0d walks open", total, open_walks);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Walk and record bookkeeping
  function automatic void arm(logic [191:0] walk);
    int group;
    int source;
    logic [159:0] records_of_walk [$];
    group = int'(walk[143:128]);
    source = group_source.exists(group) ? group_source[group] : group;
    walks_taken++;
    last_take_cycle = cycle;
    taken_at[group] = cycle;
    first_record_at.delete(group);
    if (measuring && !measure_started) begin
      measure_started = 1'b1;
      measure_start = cycle;
    end
    if (enable_known_zero)
      fail($sformatf("walk of group %h taken while CONTROL.enable is 0", group));
    if (flush_watch && first_take_in_flush == 0)
      first_take_in_flush = cycle;
    if (traffic_flush && flush_ack_cycle != 0 && first_take_after_ack == 0) begin
      first_take_after_ack = cycle;
      u_memory.use_after = !u_memory.use_after;
    end
    if (!expect_all.exists(source)) begin
      fail($sformatf("walk of group %h has no records in expect.mem", source));
      return;
    end
    if (expected.exists(group) && expected[group].size() != 0) begin
      fail($sformatf("walk of group %h taken while a walk of that group is open", group));
      return;
    end
    records_of_walk = expect_all[source];
    foreach (records_of_walk[i])
      records_of_walk[i][143:128] = 16'(group);
    expected[group] = records_of_walk;
    group_lane.delete(group);
    dropped.delete(group);
    open_walks++;
    if (open_walks > peak_open_walks)
      peak_open_walks = open_walks;
  endfunction

  function automatic void take_record(int lane, logic [159:0] record);
    int group;
    logic [1:0] kind;
    logic [159:0] wanted;
    group = int'(record[143:128]);
    kind = record[145:144];
    records++;
    lane_records[lane]++;
    if (kind == KIND_END || kind == KIND_ERROR)
      lane_ends[lane]++;
    if (dropped.exists(group)) begin
      fail($sformatf("lane %0d: record %h of group %h, whose walk the core reset dropped", lane, record, group));
      return;
    end
    if (!expected.exists(group) || expected[group].size() == 0) begin
      fail($sformatf("lane %0d: record %h of group %h, which has no open walk", lane, record, group));
      return;
    end
    if (!group_lane.exists(group)) begin
      group_lane[group] = lane;
      if (required_lane.exists(group) && required_lane[group] != lane)
        fail($sformatf("walk of group %h came out on lane %0d, dispatch puts it on lane %0d",
                       group, lane, required_lane[group]));
    end else if (group_lane[group] != lane) begin
      fail($sformatf("walk of group %h moved from lane %0d to lane %0d", group, group_lane[group], lane));
    end
    wanted = expected[group].pop_front();
    if (record != wanted)
      fail($sformatf("lane %0d group %h: got %h, expected %h", lane, group, record, wanted));
    if (!first_record_at.exists(group))
      first_record_at[group] = cycle;
    last_record_at[group] = cycle;
    if (kind == KIND_CELL || kind == KIND_LEAF) begin
      lane_counted[lane]++;
      if (group_slice.exists(group))
        slice_counted[group_slice[group]]++;
    end
    if (kind == KIND_ERROR)
      error_ends++;
    if (expected[group].size() == 0) begin
      open_walks--;
      last_end_cycle = cycle;
      expected.delete(group);
      if (measuring) begin
        measured_walks++;
        lane_walks[lane]++;
        lane_log.push_back($sformatf("measured walk %h on lane %0d", group, lane));
      end
    end else if (kind == KIND_END || kind == KIND_ERROR) begin
      fail($sformatf("lane %0d group %h: end record with %0d records still expected", lane, group,
                     expected[group].size()));
    end
  endfunction

  // A walk taken before dispatch entered reset is lost, and so are its remaining records
  function automatic void drop_open_walks();
    int groups [$];
    foreach (expected[group])
      groups.push_back(group);
    foreach (groups[i]) begin
      dropped[groups[i]] = 1'b1;
      expected.delete(groups[i]);
      open_walks--;
    end
    enable_known_zero = 1'b1;
    u_memory.new_epoch();
    $display("core reset at cycle %0d dropped %0d open walks", reset_cycle, groups.size());
  endfunction

  // Core clock side: walk source, lane records, port rules
  always @(posedge core_clk) begin
    logic offering;

    cycle <= cycle + 1;

    if (!reset_handled && cycle >= reset_cycle + RESET_GRACE) begin
      reset_handled = 1'b1;
      drop_open_walks();
    end

    offering = walk_valid;
    if (walk_valid && walk_ready) begin
      arm(walk_data);
      offering = 1'b0;
    end
    if (traffic_flush && flush_ack_cycle != 0 && first_take_after_ack == 0 && !walk_valid)
      offer_gaps++;
    if (stream_switch) begin
      stream_switch = 1'b0;
      walk_queue = stream_after;
      if (offering)
        walk_data <= walk_queue.pop_front();
    end
    if (!offering && walk_queue.size() != 0) begin
      walk_valid <= 1'b1;
      walk_data <= walk_queue.pop_front();
    end else if (!offering) begin
      walk_valid <= 1'b0;
    end

    for (int lane = 0; lane < 4; lane++)
      if (checks_on && lane_valid[lane] === 1'b1 && lane_ready[lane])
        take_record(lane, lane_data[lane]);

    if (checks_on) begin
      if ($isunknown({walk_ready, resp_ready, req_valid, lane_valid}))
        fail($sformatf("control output unknown: walk_ready %b resp_ready %b req_valid %b lane_valid %b",
                       walk_ready, resp_ready, req_valid, lane_valid));
      if (req_valid === 1'b1 && $isunknown(req_data))
        fail("req_data unknown while req_valid is high");
      for (int lane = 0; lane < 4; lane++)
        if (lane_valid[lane] === 1'b1 && $isunknown(lane_data[lane]))
          fail($sformatf("lane%0d_data unknown while its valid is high", lane));
      if (measuring && req_valid === 1'b1)
        fail($sformatf("req_valid high in the measured pass (key %h)", req_data[42:0]));
      if (enable_known_zero && reset_handled && walk_ready === 1'b1 && !ready_while_disabled)
        fail("walk_ready high while CONTROL.enable is 0");
      ready_while_disabled = enable_known_zero && walk_ready === 1'b1;
      if (flush_watch && walk_ready === 1'b1 && first_ready_in_flush == 0)
        first_ready_in_flush = cycle;
    end

    if (!core_rst_n && reset_handled && checks_on)
      if (walk_ready !== 1'b0 || resp_ready !== 1'b0 || req_valid !== 1'b0 || lane_valid !== 4'b0)
        fail($sformatf("port active in core reset: walk_ready %b resp_ready %b req_valid %b lane_valid %b",
                       walk_ready, resp_ready, req_valid, lane_valid));

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // Request port holds its offer
  request_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    req_valid && !req_ready |=> req_valid && $stable(req_data))
    else $error("req_valid or req_data changed before the request was taken");

  // Register port rules, on cfg_clk
  acknowledge_rises_on_request: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on)
    $rose(reg_ack) |-> reg_req)
    else $error("reg_ack rose without reg_req");

  acknowledge_falls_after_request: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on)
    $fell(reg_ack) |-> !reg_req)
    else $error("reg_ack fell while reg_req was high");

  read_data_idle: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !checks_on)
    !reg_ack |-> reg_rdata == '0)
    else $error("reg_rdata nonzero while reg_ack is low");

  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (checks_on && !cfg_rst_n && cfg_reset_edges >= 1 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b, reg_rdata %h in a cfg reset", reg_ack, reg_rdata));
  end

  always @(posedge cfg_clk)
    if (checks_on && cfg_rst_n) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown during an acknowledge");
    end

  // Register host. Inputs change at falling edges, away from the edges that sample them.
  int ack_limit = ACK_CYCLES;
  bit access_now = 1'b0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    longint unsigned request_cycle;
    value = '0;
    if (!access_now)
      @(negedge cfg_clk);
    access_now = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles (address %h)", ack_limit, address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
    if (write && address >= OPENING && address < OPENING + 12'd15)
      opening_writes++;
    if (address == CONTROL && write && !data[0])
      enable_known_zero = 1'b1;
    if (address == CONTROL && write && data[1]) begin
      flush_watch = 1'b1;
      first_take_in_flush = 0;
      first_ready_in_flush = 0;
      if (traffic_flush) begin
        flush_ack_cycle = cycle;
        stream_switch = 1'b1;
      end
    end
    if (address == CONTROL && !write && traffic_flush && value[1])
      flush_pending_cycle = request_cycle;
    if (address == CONTROL && !write && flush_watch) begin
      if (value[1]) begin
        if (first_take_in_flush != 0 && first_take_in_flush <= request_cycle) begin
          fail($sformatf("walk taken at cycle %0d while the flush was pending", first_take_in_flush));
          flush_watch = 1'b0;
        end
        if (first_ready_in_flush != 0 && first_ready_in_flush <= request_cycle) begin
          fail($sformatf("walk_ready high at cycle %0d while the flush was pending", first_ready_in_flush));
          flush_watch = 1'b0;
        end
      end else begin
        flush_watch = 1'b0;
      end
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell", ACK_CYCLES));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    if (address == CONTROL && data[0])
      enable_known_zero = 1'b0;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== wanted)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, wanted));
  endtask

  // Case files
  function automatic int read_walk_file(string path, bit warm);
    int fd;
    logic [191:0] walk;
    if (warm)
      warm_walks.delete();
    else
      walks.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fscanf(fd, "%h\n", walk) == 1)
      if (warm)
        warm_walks.push_back(walk);
      else
        walks.push_back(walk);
    $fclose(fd);
    return warm ? warm_walks.size() : walks.size();
  endfunction

  function automatic int read_distance_file(string path, bit warm);
    int fd;
    int count;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (count < 15 && $fscanf(fd, "%h\n", value) == 1) begin
      if (warm)
        warm_distances[count] = value;
      else
        distances[count] = value;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit case_exists(string name);
    int fd;
    fd = $fopen({"tests/cases/", name, "/walks.mem"}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int fd;
    int count;
    int group;
    logic [159:0] record;
    folder = {"tests/cases/", name, "/"};

    if (u_memory.load({folder, "tree.mem"}, 1'b0) < 0) begin
      fail({"cannot read ", folder, "tree.mem"});
      return 1'b0;
    end
    has_tree_after = u_memory.load({folder, "tree_after.mem"}, 1'b1) >= 0;
    u_memory.use_after = 1'b0;
    void'(u_memory.load_allowed({folder, "requests.mem"}));

    if (read_distance_file({folder, "distances.mem"}, 1'b0) != 15) begin
      fail({"cannot read 15 distances from ", folder, "distances.mem"});
      return 1'b0;
    end
    count = read_distance_file({folder, "warm_distances.mem"}, 1'b1);
    has_warm_distances = count == 15;
    if (count >= 0 && count != 15)
      fail({"cannot read 15 distances from ", folder, "warm_distances.mem"});

    if (read_walk_file({folder, "walks.mem"}, 1'b0) <= 0) begin
      fail({"cannot read ", folder, "walks.mem"});
      return 1'b0;
    end
    void'(read_walk_file({folder, "warm_walks.mem"}, 1'b1));

    expect_all.delete();
    group_source.delete();
    fd = $fopen({folder, "expect.mem"}, "r");
    if (fd == 0) begin
      fail({"cannot read ", folder, "expect.mem"});
      return 1'b0;
    end
    count = 0;
    while ($fscanf(fd, "%h %h\n", group, record) == 2) begin
      if (int'(record[143:128]) != group)
        fail($sformatf("expect.mem line %0d: record of group %h filed under group %h", count + 1,
                       record[143:128], group));
      expect_all[group].push_back(record);
      count++;
    end
    $fclose(fd);

    has_tests = 1'b0;
    fd = $fopen({folder, "tests.mem"}, "r");
    if (fd != 0) begin
      has_tests = $fscanf(fd, "%h\n", tests_count) == 1;
      $fclose(fd);
    end

    $display("case %s: %0d cells, %0d warm-up walks, %0d walks, %0d expected records", name,
             u_memory.tree.size(), warm_walks.size(), walks.size(), count);
    return 1'b1;
  endfunction

  // Sequences
  task automatic startup();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    checks_on = 1'b1;
    $asserton;
    ack_limit = ACK_CYCLES_AFTER_RESET;
    register_check(STATUS, 32'h3, "STATUS after reset");
    ack_limit = ACK_CYCLES;
  endtask

  task automatic write_openings(input bit warm);
    for (int level = 0; level < 15; level++)
      register_write(OPENING + 12'(level), warm && has_warm_distances ? warm_distances[level] : distances[level]);
  endtask

  function automatic logic [191:0] relabel(logic [191:0] walk, int flip);
    int source;
    logic [191:0] renamed;
    source = int'(walk[143:128]);
    renamed = walk;
    renamed[143:128] = walk[143:128] ^ 16'(flip);
    group_source[int'(renamed[143:128])] = source;
    return renamed;
  endfunction

  task automatic offer_walks(input bit warm, input int flip);
    if (warm)
      foreach (warm_walks[i])
        walk_queue.push_back(relabel(warm_walks[i], flip));
    else
      foreach (walks[i])
        walk_queue.push_back(relabel(walks[i], flip));
  endtask

  task automatic wait_walks(input string phase);
    int last_count;
    longint unsigned progress_cycle;
    last_count = records + walks_taken;
    progress_cycle = cycle;
    while (walk_queue.size() != 0 || walk_valid || open_walks != 0) begin
      @(posedge core_clk);
      if (records + walks_taken != last_count) begin
        last_count = records + walks_taken;
        progress_cycle = cycle;
      end
      if (cycle > progress_cycle + STALL_CYCLES) begin
        fail($sformatf("%s: no record for %0d cycles with %0d walks open and %0d waiting", phase,
                       STALL_CYCLES, open_walks, walk_queue.size() + (walk_valid ? 1 : 0)));
        foreach (expected[group])
          if (expected[group].size() != 0)
            $display("  open walk %h waits for %h", group, expected[group][0]);
        finish_run();
      end
    end
    @(posedge core_clk);
  endtask

  // As wait_walks, while walks parked on purpose stay open
  task automatic wait_open_walks(input int left, input string phase);
    int last_count;
    longint unsigned progress_cycle;
    last_count = records + walks_taken;
    progress_cycle = cycle;
    while (walk_queue.size() != 0 || walk_valid || open_walks > left) begin
      @(posedge core_clk);
      if (records + walks_taken != last_count) begin
        last_count = records + walks_taken;
        progress_cycle = cycle;
      end
      if (cycle > progress_cycle + STALL_CYCLES) begin
        fail($sformatf("%s: no record for %0d cycles with %0d walks open and %0d waiting", phase,
                       STALL_CYCLES, open_walks, walk_queue.size() + (walk_valid ? 1 : 0)));
        finish_run();
      end
    end
    @(posedge core_clk);
  endtask

  task automatic wait_idle(input string phase);
    logic [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      register_read(STATUS, value);
      if (value == 32'h3)
        return;
    end
    fail($sformatf("%s: STATUS reads %h, never ready and idle", phase, value));
  endtask

  task automatic flush_tables();
    logic [31:0] value;
    register_write(CONTROL, 32'h3);
    for (int poll = 0; poll < 400; poll++) begin
      register_read(CONTROL, value);
      if (!value[1])
        return;
    end
    fail("CONTROL.flush never returned to 0");
    finish_run();
  endtask

  task automatic play_case(input string name, input int flip);
    if (!load_case(name))
      finish_run();
    if (warm_walks.size() != 0) begin
      write_openings(1'b1);
      offer_walks(1'b1, flip);
      wait_walks({name, " warm-up"});
    end
    write_openings(1'b0);
    offer_walks(1'b0, flip);
    wait_walks(name);
  endtask

  task automatic sum_counters(input logic [11:0] base, output int unsigned values [8]);
    for (int slice = 0; slice < 8; slice++)
      register_read(base + 12'(slice), values[slice]);
  endtask

  // Transfers on each spine link in one phase of the workload: walks from dispatch and records
  // to the east edge by column, requests by slice from the miss counters, and what crossed the
  // west edge and the configuration bus
  int requests_at_start;
  int responses_at_start;
  longint unsigned phase_start;

  task automatic start_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      lane_records[lane] = 0;
      lane_ends[lane] = 0;
    end
    opening_writes = 0;
    requests_at_start = u_memory.requests;
    responses_at_start = u_memory.responses;
    phase_start = cycle;
  endtask

  task automatic print_traffic(input string phase, input int unsigned misses_from [8], input int unsigned misses_to [8],
                               input int unsigned interactions_from [8], input int unsigned interactions_to [8]);
    $display("traffic %s cycles %0d", phase, cycle - phase_start);
    for (int column = 0; column < 4; column++)
      $display("traffic %s walk column %0d %0d", phase, column, lane_ends[column]);
    for (int column = 0; column < 4; column++)
      $display("traffic %s record column %0d %0d", phase, column, lane_records[column]);
    for (int slice = 0; slice < 8; slice++)
      $display("traffic %s interaction slice %0d %0d", phase, slice, interactions_to[slice] - interactions_from[slice]);
    for (int slice = 0; slice < 8; slice++)
      $display("traffic %s miss slice %0d %0d", phase, slice, misses_to[slice] - misses_from[slice]);
    $display("traffic %s request west %0d", phase, u_memory.requests - requests_at_start);
    $display("traffic %s response west %0d", phase, u_memory.responses - responses_at_start);
    $display("traffic %s opening config %0d", phase, opening_writes);
  endtask

  // Sustained all-local workload and the throughput figure
  task automatic run_workload();
    int unsigned misses_start [8];
    int unsigned misses_before [8];
    int unsigned misses_after [8];
    int unsigned interactions_start [8];
    int unsigned interactions_before [8];
    int unsigned interactions_after [8];
    longint unsigned cycles;
    longint unsigned figure;

    if (!load_case("workload"))
      finish_run();
    if (!has_tests)
      fail("workload case has no tests.mem");
    if (warm_walks.size() != 8)
      fail($sformatf("workload case has %0d warm-up walks, one per slice needs 8", warm_walks.size()));
    startup();
    u_memory.latency = 12;

    // Warm-up, one walk per slice from reset
    sum_counters(MISSES, misses_start);
    sum_counters(INTERACTIONS, interactions_start);
    start_traffic();
    write_openings(1'b1);
    register_write(CONTROL, 32'h1);
    foreach (warm_walks[i])
      required_lane[int'(warm_walks[i][143:128])] = i / 2;
    offer_walks(1'b1, 0);
    wait_walks("workload warm-up");
    required_lane.delete();
    sum_counters(MISSES, misses_before);
    sum_counters(INTERACTIONS, interactions_before);
    print_traffic("warm-up", misses_start, misses_before, interactions_start, interactions_before);

    // Measured pass
    start_traffic();
    write_openings(1'b0);
    for (int lane = 0; lane < 4; lane++)
      lane_walks[lane] = 0;
    measuring = 1'b1;
    offer_walks(1'b0, 0);
    wait_walks("workload");
    measuring = 1'b0;
    sum_counters(MISSES, misses_after);
    sum_counters(INTERACTIONS, interactions_after);
    print_traffic("measured", misses_before, misses_after, interactions_before, interactions_after);

    cycles = last_end_cycle - measure_start;
    figure = cycles == 0 ? 0 : (1000 * tests_count) / cycles;
    foreach (lane_log[i])
      $display("%s", lane_log[i]);
    for (int lane = 0; lane < 4; lane++)
      $display("lane %0d (slices %0d and %0d): %0d measured walks", lane, 2 * lane, 2 * lane + 1, lane_walks[lane]);
    for (int slice = 0; slice < 8; slice++) begin
      $display("slice %0d: %0d interactions, %0d misses in the measured pass", slice,
               interactions_after[slice] - interactions_before[slice], misses_after[slice] - misses_before[slice]);
      if (misses_after[slice] != misses_before[slice])
        fail($sformatf("slice %0d missed in the measured pass", slice));
    end
    $display("measured %0d walks, %0d tests in %0d cycles", measured_walks, tests_count, cycles);
    $display("FIGURE tests_per_kcycle %0d", figure);
    wait_idle("workload");
  endtask

  // Register map
  task automatic run_registers();
    logic [31:0] value;
    logic [191:0] leaf_cell;
    logic [191:0] walk;
    logic [11:0] unlisted [$];
    logic [31:0] pattern;
    int unsigned counts [8];
    int unsigned misses_after [8];
    logic [191:0] deep_cell;
    logic [191:0] tree_cell;
    logic [42:0] spread_keys [16];
    int requests_before;
    int walk_group;
    longint unsigned latency;
    longint unsigned miss_latency [int];

    startup();

    // Reset values
    register_check(CONTROL, 32'h0, "CONTROL");
    register_check(STATUS, 32'h3, "STATUS");
    register_check(CONTEXTS_REGISTER, 32'(CONTEXTS), "CONTEXTS");
    register_check(ERRORS, 32'h0, "ERRORS");
    register_check(DROPPED, 32'h0, "DROPPED");
    for (int level = 0; level < 15; level++)
      register_check(OPENING + 12'(level), 32'h0, $sformatf("OPENING_%0d", level));
    for (int slice = 0; slice < 8; slice++) begin
      register_check(MISSES + 12'(slice), 32'h0, $sformatf("MISSES_%0d", slice));
      register_check(INTERACTIONS + 12'(slice), 32'h0, $sformatf("INTERACTIONS_%0d", slice));
    end

    // Read and write
    for (int level = 0; level < 15; level++) begin
      pattern = 32'ha5c3_0f96 ^ (32'h0101_0101 * level) ^ (32'h8000_0000 >> level);
      register_write(OPENING + 12'(level), pattern);
    end
    for (int level = 0; level < 15; level++) begin
      pattern = 32'ha5c3_0f96 ^ (32'h0101_0101 * level) ^ (32'h8000_0000 >> level);
      register_check(OPENING + 12'(level), pattern, $sformatf("OPENING_%0d", level));
    end
    register_write(OPENING + 12'd7, 32'hffff_ffff);
    register_check(OPENING + 12'd7, 32'hffff_ffff, "OPENING_7");
    register_write(OPENING + 12'd7, 32'h0);
    register_check(OPENING + 12'd7, 32'h0, "OPENING_7");
    register_write(CONTROL, 32'hffff_fffc);
    register_check(CONTROL, 32'h0, "CONTROL after writing only unused bits");
    register_write(CONTROL, 32'h1);
    register_check(CONTROL, 32'h1, "CONTROL enabled");
    register_write(CONTROL, 32'h0);
    register_check(CONTROL, 32'h0, "CONTROL disabled");

    // Flush bit reads 1 until the sweep ends, and writing 0 to it does nothing
    register_write(CONTROL, 32'h3);
    register_read(CONTROL, value);
    if (value[0] !== 1'b1)
      fail($sformatf("CONTROL reads %h during a flush, enable lost", value));
    register_write(CONTROL, 32'h1);
    for (int poll = 0; poll < 200 && value[1]; poll++)
      register_read(CONTROL, value);
    if (value !== 32'h1)
      fail($sformatf("CONTROL reads %h after the flush", value));
    register_check(STATUS, 32'h3, "STATUS after the flush");

    // Read-only registers ignore writes
    register_write(STATUS, 32'hffff_ffff);
    register_write(CONTEXTS_REGISTER, 32'hffff_ffff);
    register_write(DROPPED, 32'hffff_ffff);
    for (int slice = 0; slice < 8; slice++) begin
      register_write(MISSES + 12'(slice), 32'hffff_ffff);
      register_write(INTERACTIONS + 12'(slice), 32'hffff_ffff);
    end
    register_check(STATUS, 32'h3, "STATUS after a write");
    register_check(CONTEXTS_REGISTER, 32'(CONTEXTS), "CONTEXTS after a write");
    register_check(DROPPED, 32'h0, "DROPPED after a write");
    for (int slice = 0; slice < 8; slice++) begin
      register_check(MISSES + 12'(slice), 32'h0, $sformatf("MISSES_%0d after a write", slice));
      register_check(INTERACTIONS + 12'(slice), 32'h0, $sformatf("INTERACTIONS_%0d after a write", slice));
    end

    // Counters: three walks over a tree of one leaf go to slices 0, 1 and 2
    leaf_cell = '0;
    leaf_cell[42:0] = 43'd1;
    leaf_cell[51] = 1'b1;
    leaf_cell[191:64] = 128'h3000_0000_6000_0000_5000_0000_4000_0000;
    u_memory.tree.delete();
    u_memory.tree[43'd1] = leaf_cell;
    u_memory.latency = 6;
    expect_all.delete();
    for (int group = 32'h100; group < 32'h103; group++) begin
      expect_all[group].push_back({14'd0, KIND_LEAF, 16'(group), leaf_cell[191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd1});
    end
    for (int group = 32'h110; group < 32'h112; group++)
      expect_all[group].push_back({14'd0, KIND_ERROR, 16'(group), 128'd0});
    for (int group = 32'h100; group < 32'h103; group++) begin
      walk = '0;
      walk[95:0] = 96'h4000_0000_4000_0000_4000_0000;
      walk[127:96] = 32'h0100_0000;
      walk[143:128] = 16'(group);
      walk[186:144] = 43'd1;
      required_lane[group] = (group - 32'h100) / 2;
      walk_queue.push_back(walk);
      wait_walks("registers");
    end
    required_lane.delete();
    register_check(MISSES + 12'd0, 32'h1, "MISSES_0");
    register_check(MISSES + 12'd1, 32'h1, "MISSES_1");
    register_check(MISSES + 12'd2, 32'h1, "MISSES_2");
    register_check(MISSES + 12'd3, 32'h0, "MISSES_3");
    register_check(INTERACTIONS + 12'd0, 32'h1, "INTERACTIONS_0");
    register_check(INTERACTIONS + 12'd1, 32'h1, "INTERACTIONS_1");
    register_check(INTERACTIONS + 12'd2, 32'h1, "INTERACTIONS_2");
    register_check(INTERACTIONS + 12'd3, 32'h0, "INTERACTIONS_3");
    register_check(ERRORS, 32'h0, "ERRORS after good walks");

    // Error flags: start keys 0 and 2, then a response that nobody asked for
    walk[186:144] = 43'd0;
    walk[143:128] = 16'h110;
    walk_queue.push_back(walk);
    walk[186:144] = 43'd2;
    walk[143:128] = 16'h111;
    walk_queue.push_back(walk);
    wait_walks("registers, bad start keys");
    register_check(ERRORS, 32'h2, "ERRORS after kind 3 ends");

    // An absent start key, one walk at a time, so that the round robin gives every slice two of
    // them. A slice that kept the absent answer would not request the key for the second one.
    sum_counters(MISSES, counts);
    if (counts.sum() != 3)
      fail($sformatf("%0d requests after the bad start keys, expected the 3 of the good walks", counts.sum()));
    walk[186:144] = 43'd8;
    for (int group = 32'h120; group < 32'h130; group++) begin
      expect_all[group].push_back({14'd0, KIND_ERROR, 16'(group), 128'd0});
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
      wait_walks("registers, absent start key");
    end
    sum_counters(MISSES, misses_after);
    for (int slice = 0; slice < 8; slice++)
      if (misses_after[slice] - counts[slice] != 2)
        fail($sformatf("slice %0d sent %0d requests for the absent start key, expected 2", slice,
                       misses_after[slice] - counts[slice]));

    // A start cell at level 8, one walk per slice. With s_8 = 0 the cell is accepted, where the
    // level-0 distance would open it, so the start level must reach the opening test intact.
    register_write(OPENING + 12'd8, 32'h0);
    deep_cell = '0;
    deep_cell[42:0] = 43'h100_0000;
    deep_cell[191:64] = 128'h0100_0000_8000_0000_8000_0000_8000_0000;
    u_memory.tree[43'h100_0000] = deep_cell;
    walk[95:0] = 96'h8000_0000_8000_0000_b333_3333;
    walk[186:144] = 43'h100_0000;
    for (int group = 32'h130; group < 32'h138; group++) begin
      expect_all[group].push_back({14'd0, KIND_CELL, 16'(group), deep_cell[191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd1});
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
      wait_walks("registers, level 8 start key");
    end
    u_memory.inject(43'h4000_0000_123);
    repeat (20)
      @(posedge core_clk);
    register_check(DROPPED, 32'h1, "DROPPED after an unmatched response");
    register_check(ERRORS, 32'h3, "ERRORS after an unmatched response");
    register_write(ERRORS, 32'h1);
    register_check(ERRORS, 32'h2, "ERRORS after clearing bit 0");
    register_write(ERRORS, 32'h0);
    register_check(ERRORS, 32'h2, "ERRORS after writing 0");
    register_write(ERRORS, 32'hffff_fffe);
    register_check(ERRORS, 32'h0, "ERRORS after clearing bit 1");
    register_check(DROPPED, 32'h1, "DROPPED after clearing ERRORS");

    // Unlisted addresses read 0 and ignore writes
    sum_counters(MISSES, counts);
    unlisted = '{12'h005, 12'h00f, 12'h01f, 12'h030, 12'h03f, 12'h040, 12'h100, 12'h410, 12'h420,
                 12'h428, 12'h7ff, 12'h800, 12'h810, 12'hfff};
    register_write(OPENING + 12'd3, 32'h1234_5678);
    foreach (unlisted[i]) begin
      register_write(unlisted[i], 32'hffff_ffff);
      register_check(unlisted[i], 32'h0, "unlisted address");
    end
    register_check(CONTROL, 32'h1, "CONTROL after writes to unlisted addresses");
    register_check(OPENING + 12'd3, 32'h1234_5678, "OPENING_3 after writes to unlisted addresses");
    register_check(OPENING + 12'd0, 32'ha5c3_0f96 ^ 32'h8000_0000, "OPENING_0 after writes to unlisted addresses");
    register_check(ERRORS, 32'h0, "ERRORS after writes to unlisted addresses");
    register_check(DROPPED, 32'h1, "DROPPED after writes to unlisted addresses");
    sum_counters(MISSES, misses_after);
    if (misses_after != counts)
      fail("MISSES changed after writes to unlisted addresses");

    // A leaf at level 14 is an ordinary kind 1 record, on every slice
    leaf_cell = '0;
    leaf_cell[42:0] = 43'h400_0000_0123;
    leaf_cell[51] = 1'b1;
    leaf_cell[191:64] = 128'h2000_0000_7000_0000_1000_0000_3000_0000;
    u_memory.tree[leaf_cell[42:0]] = leaf_cell;
    walk[95:0] = 96'h1000_0000_2000_0000_3000_0000;
    walk[186:144] = leaf_cell[42:0];
    for (int group = 32'h138; group < 32'h140; group++) begin
      expect_all[group].push_back({14'd0, KIND_LEAF, 16'(group), leaf_cell[191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd1});
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
      wait_walks("registers, level 14 leaf");
    end

    // Sixteen leaf start keys in flight at once take every coalescer entry, two walks per slice.
    // A returned cell must reach only the slices that asked for it, so when each key is then
    // walked once on every slice, each slice misses on the 14 keys that it did not ask for.
    // Those walks run alone, each after a short varied wait, and a lone miss must reach req at
    // one fixed latency per lane, so a slice whose miss credits have gone wrong shows up late.
    u_memory.latency = 200;
    for (int index = 0; index < 16; index++) begin
      spread_keys[index] = 43'h1000 | 43'(index * 32'h105);
      tree_cell = '0;
      tree_cell[42:0] = spread_keys[index];
      tree_cell[51] = 1'b1;
      tree_cell[191:64] = {32'h0100_0000 + 32'(index), 32'h4000_0000 ^ 32'(index << 20), 32'h2222_2222, 32'h5555_0000};
      u_memory.tree[spread_keys[index]] = tree_cell;
      for (int copy = 0; copy < 9; copy++) begin
        walk_group = 32'h200 + 16 * index + copy;
        expect_all[walk_group].push_back({14'd0, KIND_LEAF, 16'(walk_group), tree_cell[191:64]});
        expect_all[walk_group].push_back({14'd0, KIND_END, 16'(walk_group), 96'd0, 32'd1});
      end
      walk[143:128] = 16'(32'h200 + 16 * index);
      walk[186:144] = spread_keys[index];
      walk_queue.push_back(walk);
    end
    wait_walks("registers, sixteen keys in flight");
    u_memory.latency = 6;
    sum_counters(MISSES, counts);
    for (int index = 0; index < 16; index++)
      for (int copy = 1; copy < 9; copy++) begin
        walk_group = 32'h200 + 16 * index + copy;
        walk[143:128] = 16'(walk_group);
        walk[186:144] = spread_keys[index];
        requests_before = u_memory.requests;
        repeat ((index * 3 + copy) % 8)
          @(posedge core_clk);
        walk_queue.push_back(walk);
        wait_walks("registers, each key on every slice");
        if (u_memory.requests == requests_before + 1) begin
          latency = u_memory.last_request_cycle - last_take_cycle;
          if (!miss_latency.exists(group_lane[walk_group]))
            miss_latency[group_lane[walk_group]] = latency;
          else if (latency != miss_latency[group_lane[walk_group]])
            fail($sformatf("walk %h on lane %0d made its request %0d cycles after it was taken, other lone walks on that lane %0d",
                           walk_group, group_lane[walk_group], latency, miss_latency[group_lane[walk_group]]));
        end
      end
    if (miss_latency.size() != 4)
      fail($sformatf("lone misses seen on %0d lanes, expected 4", miss_latency.size()));
    sum_counters(MISSES, misses_after);
    for (int slice = 0; slice < 8; slice++)
      if (misses_after[slice] - counts[slice] != 14)
        fail($sformatf("slice %0d missed on %0d of the keys that it did not ask for, expected 14", slice,
                       misses_after[slice] - counts[slice]));

    // Walks that end on an absent cell with a level on the key stack, on every context of every
    // slice. The next walk on each context must not pop that level.
    for (int level = 0; level < 15; level++)
      register_write(OPENING + 12'(level), 32'hffff_ffff);
    u_memory.latency = 120;
    tree_cell = '0;
    tree_cell[42:0] = 43'o10;
    tree_cell[50:43] = 8'b0000_0011;
    tree_cell[191:64] = 128'h0100_0000_1000_0000_1000_0000_1000_0000;
    u_memory.tree[43'o10] = tree_cell;
    tree_cell[42:0] = 43'o100;
    tree_cell[50:43] = 8'b0000_0001;
    u_memory.tree[43'o100] = tree_cell;
    tree_cell[42:0] = 43'o101;
    tree_cell[50:43] = 8'd0;
    tree_cell[51] = 1'b1;
    u_memory.tree[43'o101] = tree_cell;
    tree_cell[42:0] = 43'o11;
    tree_cell[50:43] = 8'b0000_0011;
    tree_cell[51] = 1'b0;
    u_memory.tree[43'o11] = tree_cell;
    tree_cell[50:43] = 8'd0;
    tree_cell[51] = 1'b1;
    for (int octant = 0; octant < 2; octant++) begin
      tree_cell[42:0] = 43'o110 + 43'(octant);
      tree_cell[191:64] = {32'h0080_0000 + 32'(octant), 32'h6000_0000, 32'h6100_0000, 32'h6200_0000};
      u_memory.tree[tree_cell[42:0]] = tree_cell;
    end
    walk[186:144] = 43'o10;
    for (int group = 32'h300; group < 32'h320; group++) begin
      expect_all[group].push_back({14'd0, KIND_ERROR, 16'(group), 128'd0});
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
    end
    wait_walks("registers, absent cell below a pushed level");
    walk[186:144] = 43'o11;
    for (int group = 32'h320; group < 32'h340; group++) begin
      for (int octant = 0; octant < 2; octant++)
        expect_all[group].push_back({14'd0, KIND_LEAF, 16'(group), u_memory.tree[43'o110 + 43'(octant)][191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd2});
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
    end
    wait_walks("registers, walks after error ends");
    register_check(ERRORS, 32'h2, "ERRORS after absent cells below a pushed level");
    register_write(ERRORS, 32'h2);

    // Each slice keeps every opening distance apart. All are written 0 and OPENING_14 last at its
    // maximum, so a start cell at level L (0 to 13) is accepted on every slice. A slice that took
    // s_L from the last write on the configuration bus would open it.
    flush_tables();
    u_memory.latency = 6;
    for (int level = 0; level < 14; level++)
      register_write(OPENING + 12'(level), 32'h0);
    register_write(OPENING + 12'd14, 32'hffff_ffff);
    for (int level = 0; level < 14; level++) begin
      deep_cell[42:0] = (43'd1 << (3 * level)) | (43'o52525252525252 & ((43'd1 << (3 * level)) - 43'd1));
      deep_cell[191:64] = {32'h0100_0000 + 32'(level), 32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
      u_memory.tree[deep_cell[42:0]] = deep_cell;
      walk[186:144] = deep_cell[42:0];
      for (int copy = 0; copy < 8; copy++) begin
        walk_group = 32'h400 + 8 * level + copy;
        expect_all[walk_group].push_back({14'd0, KIND_CELL, 16'(walk_group), deep_cell[191:64]});
        expect_all[walk_group].push_back({14'd0, KIND_END, 16'(walk_group), 96'd0, 32'd1});
        walk[143:128] = 16'(walk_group);
        walk_queue.push_back(walk);
        wait_walks("registers, opening distances apart");
      end
    end
    wait_idle("registers");
  endtask

  // The corner walks of a theta case (ids below 0x10 in their low byte) once on every slice.
  // Offered one at a time, eight copies in a row go to eight different slices.
  task automatic corner_walks_on_every_slice(input string name);
    int corners;
    corners = 0;
    foreach (walks[i])
      if (walks[i][135:132] == 4'h0) begin
        corners++;
        for (int copy = 1; copy < 9; copy++) begin
          walk_queue.push_back(relabel(walks[i], copy << 12));
          wait_walks({name, ", corner walks on every slice"});
        end
      end
    if (corners == 0)
      fail({name, " has no corner walks"});
  endtask

  // Opening-distance corners, one case per theta
  task automatic run_theta();
    string name;
    startup();
    u_memory.latency = 10;
    register_write(CONTROL, 32'h1);
    play_case("theta", 0);
    corner_walks_on_every_slice("theta");
    for (int part = 2; part < 10; part++) begin
      name = $sformatf("theta_%0d", part);
      if (!case_exists(name))
        break;
      flush_tables();
      play_case(name, 0);
      corner_walks_on_every_slice(name);
    end
    returns_on_every_context();
    wait_idle("theta");
  endtask

  // The walk of the returns case on every context of every slice, from cold and then from warm
  // tables. Copies offered back to back from idle fill the slices evenly, so all of them must be
  // open at once for every context to have taken one.
  task automatic returns_on_every_context();
    logic [31:0] contexts;
    register_read(CONTEXTS_REGISTER, contexts);
    flush_tables();
    if (!load_case("returns"))
      finish_run();
    write_openings(1'b0);
    for (int pass = 0; pass < 2; pass++) begin
      peak_open_walks = open_walks;
      for (int copy = 0; copy < 8 * contexts; copy++)
        walk_queue.push_back(relabel(walks[0], pass << 14 | copy << 8));
      wait_walks(pass == 0 ? "returns, cold tables" : "returns, warm tables");
      $display("returns: %0d of %0d walks open at once", peak_open_walks, 8 * contexts);
      if (peak_open_walks != 8 * contexts)
        fail($sformatf("returns: %0d of %0d walks open at once, so some context took none",
                       peak_open_walks, 8 * contexts));
    end
  endtask


  // Cold caches, answers out of order, requests merged across slices
  task automatic run_cold();
    int unsigned misses [8];
    longint unsigned total;
    startup();
    u_memory.latency = 24;
    u_memory.jitter = 16;
    register_write(CONTROL, 32'h1);
    play_case("cold", 0);
    sum_counters(MISSES, misses);
    total = 0;
    foreach (misses[slice])
      total += misses[slice];
    $display("cold: %0d misses in the slices, %0d requests at the port", total, u_memory.requests);
    if (total <= longint'(u_memory.requests))
      fail("no miss was merged with another slice's request");
    wait_idle("cold");
  endtask

  // Lane ready and request ready low in stretches, gaps between answers
  task automatic run_backpressure();
    startup();
    u_memory.latency = 16;
    u_memory.jitter = 8;
    u_memory.request_stalls = 1'b1;
    u_memory.response_gaps = 1'b1;
    lane_stalls = 1'b1;
    register_write(CONTROL, 32'h1);
    play_case("cold", 0);

    // Again with warm tables, so that the lanes carry most of the load
    offer_walks(1'b0, 32'h8000);
    wait_walks("backpressure, warm tables");
    lane_stalls = 1'b0;
    u_memory.request_stalls = 1'b0;

    // Long holds on every lane, so that every context's cell waits in the hit queue behind the
    // opening test. Warm tables first, then empty ones, so that answers wake walks into full queues.
    long_holds = 1'b1;
    offer_walks(1'b0, 32'h4000);
    wait_walks("backpressure, long holds");
    flush_tables();
    offer_walks(1'b0, 32'hc000);
    wait_walks("backpressure, long holds after a flush");
    long_holds = 1'b0;
    wait_idle("backpressure");
  endtask

  // Contention in the slices. The answer latency steps one cycle a pass, so that wakes land at
  // every offset against second probes and first-probe hits.
  task automatic run_contention();
    if (!load_case("contention"))
      finish_run();
    startup();
    register_write(CONTROL, 32'h1);
    for (int pass = 0; pass < 6; pass++) begin
      if (pass != 0)
        flush_tables();
      u_memory.latency = 3 + pass;
      write_openings(1'b1);
      offer_walks(1'b1, 0);
      wait_walks("contention warm-up");
      write_openings(1'b0);
      offer_walks(1'b0, 0);
      wait_walks($sformatf("contention, latency %0d", u_memory.latency));
    end
    wait_idle("contention");
  endtask

  // Resets
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_cycle = cycle;
    reset_handled = 1'b0;
    repeat (length)
      @(negedge core_clk);
  endtask

  task automatic cfg_reset_in_access(input bit acknowledged, input logic [11:0] address);
    int waited;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    if (acknowledged)
      while (reg_ack !== 1'b1 && waited < ACK_CYCLES) begin
        @(posedge cfg_clk);
        waited++;
      end
    else
      repeat (2)
        @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // The access in the first cycle after the reset waits for the core side to finish the old one
    access_now = 1'b1;
    ack_limit = ACK_CYCLES + 16;
    register_check(CONTEXTS_REGISTER, 32'(CONTEXTS), "CONTEXTS read in the first cycle after a cfg reset");
    ack_limit = ACK_CYCLES;
    register_check(OPENING + 12'd1, distances[1], "OPENING_1 after a cfg reset");
  endtask

  // Sixteen leaf keys requested, a core reset with all sixteen answers on their way, a changed
  // tree, and the same keys walked again. The tree memory holds its new answers until all
  // sixteen new requests are out, so an old answer that was not dropped would meet one.
  task automatic reset_with_changed_tree();
    logic [191:0] walk;
    logic [191:0] leaf_cell;
    logic [42:0] keys [16];
    int group;
    int requests_before;
    int drops_before;
    longint unsigned limit;

    expect_all.delete();
    group_source.delete();
    u_memory.tree.delete();
    u_memory.use_after = 1'b0;
    u_memory.check_requests = 1'b0;
    u_memory.latency = 300;
    walk = '0;
    walk[95:0] = 96'h4000_0000_4000_0000_4000_0000;
    walk[127:96] = 32'h0100_0000;
    for (int index = 0; index < 16; index++) begin
      keys[index] = 43'h1000 | 43'(index * 32'h0f7 + 32'h3);
      leaf_cell = '0;
      leaf_cell[42:0] = keys[index];
      leaf_cell[51] = 1'b1;
      leaf_cell[191:64] = {32'h0200_0000 + 32'(index), 32'h3000_0000, 32'h5000_0000 ^ 32'(index << 16), 32'h7000_0000};
      u_memory.tree[keys[index]] = leaf_cell;
      group = 32'h500 + index;
      expect_all[group].push_back({14'd0, KIND_LEAF, 16'(group), leaf_cell[191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd1});
      walk[143:128] = 16'(group);
      walk[186:144] = keys[index];
      walk_queue.push_back(walk);
    end
    requests_before = u_memory.requests;
    limit = cycle + STALL_CYCLES;
    while (u_memory.requests < requests_before + 16 && cycle < limit)
      @(posedge core_clk);
    if (u_memory.requests != requests_before + 16)
      fail($sformatf("resets: %0d of the 16 leaf keys requested", u_memory.requests - requests_before));

    drops_before = u_memory.reset_drops;
    core_reset(12);
    core_rst_n = 1'b1;
    u_memory.hold = 1'b1;
    $display("resets: the tree memory dropped %0d answers to leaf keys in the core reset",
             u_memory.reset_drops - drops_before);
    if (u_memory.reset_drops - drops_before != 16)
      fail($sformatf("resets: %0d answers on their way at the core reset, expected 16",
                     u_memory.reset_drops - drops_before));

    // Every body changes, and the same keys are walked under new group ids
    u_memory.latency = 6;
    foreach (keys[index]) begin
      leaf_cell = u_memory.tree[keys[index]];
      leaf_cell[191:64] = leaf_cell[191:64] ^ 128'h0000_0101_0000_0202_0000_0303_0000_0404;
      u_memory.tree[keys[index]] = leaf_cell;
      group = 32'h510 + index;
      expect_all[group].push_back({14'd0, KIND_LEAF, 16'(group), leaf_cell[191:64]});
      expect_all[group].push_back({14'd0, KIND_END, 16'(group), 96'd0, 32'd1});
      walk[143:128] = 16'(group);
      walk[186:144] = keys[index];
      walk_queue.push_back(walk);
    end
    requests_before = u_memory.requests;
    ack_limit = ACK_CYCLES_AFTER_RESET;
    register_write(CONTROL, 32'h1);
    ack_limit = ACK_CYCLES;
    limit = cycle + STALL_CYCLES;
    while (u_memory.requests < requests_before + 16 && cycle < limit)
      @(posedge core_clk);
    u_memory.hold = 1'b0;
    wait_walks("resets, changed tree");
    register_check(DROPPED, 32'h0, "DROPPED after the changed tree");
    register_check(ERRORS, 32'h0, "ERRORS after the changed tree");
  endtask

  task automatic run_resets();
    int drops_before;
    longint unsigned limit;

    if (!load_case("cold"))
      finish_run();
    startup();
    u_memory.latency = 60;
    write_openings(1'b0);
    register_write(CONTROL, 32'h1);
    offer_walks(1'b0, 0);

    // Mid-traffic, with answers on their way, which the tree memory drops in the reset
    limit = cycle + STALL_CYCLES;
    while ((records < 200 || u_memory.waiting() < 8) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail("resets: traffic never built up");
    $display("resets: core reset with %0d walks open, %0d records out, %0d answers on their way", open_walks,
             records, u_memory.waiting());
    drops_before = u_memory.reset_drops;
    core_reset(12);
    core_rst_n = 1'b1;
    $display("resets: the tree memory dropped %0d answers in the core reset", u_memory.reset_drops - drops_before);

    // First cycle after the reset: a register access, with a walk still offered
    ack_limit = ACK_CYCLES_AFTER_RESET;
    register_check(CONTROL, 32'h0, "CONTROL read in the first cycle after a core reset");
    ack_limit = ACK_CYCLES;
    register_check(OPENING + 12'd4, 32'h0, "OPENING_4 after a core reset");
    register_check(DROPPED, 32'h0, "DROPPED after a core reset");
    register_check(ERRORS, 32'h0, "ERRORS after a core reset");
    for (int slice = 0; slice < 8; slice++) begin
      register_check(MISSES + 12'(slice), 32'h0, $sformatf("MISSES_%0d after a core reset", slice));
      register_check(INTERACTIONS + 12'(slice), 32'h0, $sformatf("INTERACTIONS_%0d after a core reset", slice));
    end

    // The rest of the case, then the whole case again under new group ids
    write_openings(1'b0);
    register_write(CONTROL, 32'h1);
    offer_walks(1'b0, 32'h8000);
    limit = cycle + STALL_CYCLES;
    while (records < 900 && cycle < limit)
      @(posedge core_clk);
    cfg_reset_in_access(1'b0, DROPPED);
    cfg_reset_in_access(1'b1, DROPPED);
    wait_walks("resets");
    register_check(DROPPED, 32'h0, "DROPPED after the walks");
    register_check(ERRORS, 32'h0, "ERRORS after the walks");

    reset_with_changed_tree();
    if (u_memory.stale_taken != 0)
      fail($sformatf("resets: %0d answers to requests from before a core reset were taken", u_memory.stale_taken));
    wait_idle("resets");
    sweep_read_in_reset();
  endtask

  // Flush with cells on their way (first order) and right after the last end record (second)
  task automatic run_flush();
    int requests_before;
    longint unsigned limit;

    if (!load_case("flush"))
      finish_run();
    if (!has_tree_after || warm_walks.size() == 0)
      fail("flush case needs tree_after.mem and warm_walks.mem");
    startup();
    u_memory.latency = 60;
    register_write(CONTROL, 32'h1);

    write_openings(1'b1);
    offer_walks(1'b1, 0);
    limit = cycle + STALL_CYCLES;
    while ((walk_queue.size() != 0 || walk_valid || u_memory.waiting() == 0) && cycle < limit)
      @(posedge core_clk);
    flush_tables();
    wait_walks("flush, first tree");

    u_memory.use_after = 1'b1;
    requests_before = u_memory.requests;
    write_openings(1'b0);
    offer_walks(1'b0, 0);
    wait_walks("flush, second tree");
    if (u_memory.requests == requests_before)
      fail("no request after the first flush");

    flush_tables();
    u_memory.use_after = 1'b0;
    requests_before = u_memory.requests;
    write_openings(1'b1);
    offer_walks(1'b1, 32'h4000);
    wait_walks("flush, first tree again");
    if (u_memory.requests == requests_before)
      fail("no request after the second flush");

    flush_under_traffic();
    wait_idle("flush");
  endtask

  // Flush under continuous walk traffic. walk_valid stays high from before the flush write until
  // walks are taken again. At the write's acknowledge the offered walks change from the current
  // tree's to the other tree's, and the tree memory changes over at the first walk taken after
  // it. No walk may be taken from the acknowledge until the sweep has ended.
  task automatic flush_under_traffic();
    int taken_before;
    longint unsigned limit;

    if (has_warm_distances && warm_distances != distances)
      fail("flush case: the two trees' walks need the same opening distances");
    stream_after.delete();
    walk_queue.delete();
    for (int copy = 1; copy < 5; copy++) begin
      foreach (warm_walks[i])
        walk_queue.push_back(relabel(u_memory.use_after ? walks[i] : warm_walks[i], copy << 12));
      foreach (walks[i])
        stream_after.push_back(relabel(u_memory.use_after ? warm_walks[i] : walks[i], copy << 12));
    end
    traffic_flush = 1'b1;
    flush_ack_cycle = 0;
    flush_pending_cycle = 0;
    first_take_after_ack = 0;
    offer_gaps = 0;
    taken_before = walks_taken;
    limit = cycle + STALL_CYCLES;
    while (walks_taken < taken_before + 24 && cycle < limit)
      @(posedge core_clk);

    flush_tables();
    $display("flush under traffic: acknowledged at cycle %0d, last seen pending at cycle %0d, first walk after it taken at cycle %0d, %0d walks still offered",
             flush_ack_cycle, flush_pending_cycle, first_take_after_ack, walk_queue.size() + (walk_valid ? 1 : 0));
    if (flush_ack_cycle == 0 || flush_pending_cycle <= flush_ack_cycle)
      fail("flush under traffic: no read of CONTROL found the flush pending after its acknowledge");
    if (first_take_after_ack != 0 && first_take_after_ack <= flush_pending_cycle)
      fail($sformatf("flush under traffic: walk taken at cycle %0d, while the flush was pending at cycle %0d",
                     first_take_after_ack, flush_pending_cycle));
    if (offer_gaps != 0)
      fail($sformatf("flush under traffic: walk_valid low in %0d cycles after the acknowledge", offer_gaps));
    wait_walks("flush under traffic");
    if (first_take_after_ack == 0)
      fail("flush under traffic: no walk taken after the flush");
    traffic_flush = 1'b0;
  endtask

  // Absent cells, bad start keys and answers that match nothing
  task automatic run_absent();
    int absent_before [logic [42:0]];
    longint unsigned limit;
    logic [42:0] stray;

    if (!load_case("absent"))
      finish_run();
    stray = 43'h7ff_ffff_ffff;
    if (u_memory.in_tree(stray) || u_memory.allowed.exists(stray))
      fail("the stray key is part of the absent case");
    startup();
    u_memory.latency = 10;
    write_openings(1'b0);
    u_memory.inject(43'd0);
    u_memory.inject(stray);
    repeat (20)
      @(posedge core_clk);
    register_write(CONTROL, 32'h1);
    offer_walks(1'b0, 0);
    limit = cycle + STALL_CYCLES;
    while (records < 100 && cycle < limit)
      @(posedge core_clk);
    u_memory.inject(stray ^ 43'h1);
    wait_walks("absent");
    if (error_ends == 0)
      fail("absent case ended no walk with kind 3");
    if (u_memory.absent_answers.size() == 0)
      fail("absent case made no request for an absent cell");
    register_check(DROPPED, 32'(u_memory.injected_taken), "DROPPED after stray answers");
    register_check(ERRORS, 32'h3, "ERRORS after kind 3 ends and stray answers");
    wait_idle("absent");

    // Absent cells are never stored, so the same walks request them again
    register_write(ERRORS, 32'h3);
    register_check(ERRORS, 32'h0, "ERRORS after clearing");
    absent_before = u_memory.absent_answers;
    offer_walks(1'b0, 32'h8000);
    wait_walks("absent, again");
    foreach (absent_before[key])
      if (u_memory.absent_answers[key] == absent_before[key])
        fail($sformatf("absent key %h was not requested again", key));
    register_check(ERRORS, 32'h2, "ERRORS after the second pass");
    wait_idle("absent, again");
    errors_on_last_context();
  endtask

  // Walks whose slice the dispatch rule fixes. Each walk parked on the held key keeps one
  // context of its slice taken until the key is released.
  localparam logic [42:0] HELD_KEY = 43'o1777;
  localparam int BLOCKER_SOURCE = 32'hf02;
  localparam int BLOCKER_ORDER [7] = '{6, 7, 0, 1, 2, 3, 4};

  function automatic logic [191:0] make_cell(logic [42:0] key, logic [7:0] mask, bit leaf, logic [127:0] body);
    logic [191:0] word;
    word = '0;
    word[42:0] = key;
    word[50:43] = mask;
    word[51] = leaf;
    word[191:64] = body;
    return word;
  endfunction

  function automatic void expect_leaf_walk(int source, logic [42:0] key);
    expect_all[source].delete();
    expect_all[source].push_back({14'd0, KIND_LEAF, 16'(source), u_memory.tree[key][191:64]});
    expect_all[source].push_back({14'd0, KIND_END, 16'(source), 96'd0, 32'd1});
  endfunction

  function automatic void queue_walk(int group, int source, logic [42:0] start, int slice);
    logic [191:0] walk;
    walk = '0;
    walk[95:0] = 96'he000_0000_e000_0000_e000_0000;
    walk[127:96] = 32'h0100_0000;
    walk[143:128] = 16'(group);
    walk[186:144] = start;
    group_source[group] = source;
    required_lane[group] = slice / 2;
    group_slice[group] = slice;
    walk_queue.push_back(walk);
  endfunction

  function automatic void queue_blocker(inout int count, input int slice);
    queue_walk(32'h800 + count, BLOCKER_SOURCE, HELD_KEY, slice);
    count++;
  endfunction

  // Counters against the records seen at the lanes, after every parked walk has ended
  task automatic check_slice_counters(input string phase, input int unsigned misses_wanted [8]);
    int unsigned interactions [8];
    int unsigned misses [8];
    sum_counters(INTERACTIONS, interactions);
    sum_counters(MISSES, misses);
    for (int slice = 0; slice < 8; slice++) begin
      if (interactions[slice] != slice_counted[slice])
        fail($sformatf("%s: INTERACTIONS_%0d reads %h, slice %0d put out %h kind 0 and 1 records", phase, slice,
                       interactions[slice], slice, slice_counted[slice]));
      if (misses[slice] != misses_wanted[slice])
        fail($sformatf("%s: MISSES_%0d reads %0d, expected %0d", phase, slice, misses[slice], misses_wanted[slice]));
    end
    for (int lane = 0; lane < 4; lane++)
      if (lane_counted[lane] != slice_counted[2 * lane] + slice_counted[2 * lane + 1])
        fail($sformatf("%s: lane %0d carried %0d kind 0 and 1 records, its slices %0d", phase, lane,
                       lane_counted[lane], slice_counted[2 * lane] + slice_counted[2 * lane + 1]));
    register_check(DROPPED, 32'h0, {phase, ": DROPPED"});
    register_check(ERRORS, 32'h0, {phase, ": ERRORS"});
  endtask

  // Error ends on the last context of every slice. Blockers park on the held key in all other
  // contexts, and intake takes the lowest idle context, so each round of eight error walks puts
  // one walk on context CONTEXTS - 1 of each slice: bad start keys, then a non-leaf at level 14,
  // then a start key that the tree does not hold.
  task automatic errors_on_last_context();
    localparam logic [42:0] DEEP_KEY = 43'h400_0000_0765;
    localparam logic [42:0] ABSENT_KEY = 43'o12345;
    logic [42:0] bad_keys [8] = '{43'h0, 43'h2, 43'h4, 43'h17, 43'h20, 43'h180, 43'h600, 43'h3ff_ffff_ffff};
    logic [42:0] start;
    logic [191:0] walk;
    int unsigned misses_before [8];
    int unsigned misses_after [8];
    int blockers;
    int group;
    longint unsigned limit;
    longint unsigned phase_cycle;

    if (u_memory.in_tree(HELD_KEY) || u_memory.in_tree(DEEP_KEY) || u_memory.in_tree(ABSENT_KEY))
      fail("last context: a key of the error rounds is part of the absent case");
    u_memory.tree[HELD_KEY] = make_cell(HELD_KEY, 8'h00, 1'b1, 128'h0200_0000_7000_0000_7100_0000_7200_0000);
    u_memory.tree[DEEP_KEY] = make_cell(DEEP_KEY, 8'h81, 1'b0, 128'h0100_0000_5000_0000_5100_0000_5200_0000);
    u_memory.allowed[HELD_KEY] = 1'b1;
    u_memory.allowed[DEEP_KEY] = 1'b1;
    u_memory.allowed[ABSENT_KEY] = 1'b1;
    u_memory.held[HELD_KEY] = 1'b1;
    expect_leaf_walk(BLOCKER_SOURCE, HELD_KEY);
    register_write(ERRORS, 32'h3);
    register_check(ERRORS, 32'h0, "last context: ERRORS before the blockers");

    // All slices tie from idle, so every eight blockers go to eight different slices
    phase_cycle = cycle;
    blockers = 8 * (CONTEXTS - 1);
    sum_counters(MISSES, misses_before);
    walk = '0;
    walk[95:0] = 96'h3000_0000_3000_0000_3000_0000;
    walk[127:96] = 32'h0100_0000;
    walk[186:144] = HELD_KEY;
    for (int index = 0; index < blockers; index++) begin
      group = 32'h6000 + index;
      group_source[group] = BLOCKER_SOURCE;
      walk[143:128] = 16'(group);
      walk_queue.push_back(walk);
    end
    limit = cycle + STALL_CYCLES;
    do begin
      sum_counters(MISSES, misses_after);
    end while (misses_after.sum() - misses_before.sum() < blockers && cycle < limit);
    for (int slice = 0; slice < 8; slice++)
      if (misses_after[slice] - misses_before[slice] != CONTEXTS - 1)
        fail($sformatf("last context: slice %0d parked %0d blockers, expected %0d", slice,
                       misses_after[slice] - misses_before[slice], CONTEXTS - 1));

    // Each slice now has one free context, so a round of eight reaches every slice once
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < 8; slot++) begin
        group = 32'h6100 + 16 * round + slot;
        start = round == 0 ? bad_keys[slot] : round == 1 ? DEEP_KEY : ABSENT_KEY;
        expect_all[group].delete();
        expect_all[group].push_back({14'd0, KIND_ERROR, 16'(group), 128'd0});
        walk[143:128] = 16'(group);
        walk[186:144] = start;
        walk_queue.push_back(walk);
      end
      wait_open_walks(blockers, $sformatf("last context, error round %0d", round));
      register_check(ERRORS, 32'h2, $sformatf("last context: ERRORS after error round %0d", round));
      register_write(ERRORS, 32'h2);
      repeat (32)
        @(posedge core_clk);
    end

    // Release the blockers, which end without an error
    u_memory.held.delete(HELD_KEY);
    wait_walks("last context, blockers");
    register_check(ERRORS, 32'h0, "last context: ERRORS after the blockers");
    $display("last context: %0d blockers and 24 error walks in %0d cycles", blockers, cycle - phase_cycle);
    wait_idle("last context");
  endtask

  // INTERACTIONS_5 through the carry into its upper half. Every other slice has all its
  // contexts parked on the held key, so every later walk goes to slice 5, which walks a cached
  // tree of 64 records a walk at about one record per two cycles.
  task automatic run_counter_carry();
    localparam int DENSE_SOURCE = 32'hf00;
    localparam int SINGLE_SOURCE = 32'hf01;
    localparam int DENSE_WALKS = 1023;
    localparam logic [42:0] SINGLE_KEY = 43'd64;
    logic [127:0] body;
    logic [42:0] key;
    int unsigned misses_wanted [8];
    int blockers;
    int singles;

    // Root and level 1 open, level 2 alternates leaves and accepted cells
    u_memory.tree.delete();
    expect_all.delete();
    group_source.delete();
    u_memory.tree[43'd1] = make_cell(43'd1, 8'hff, 1'b0, 128'h0100_0000_4000_0000_4000_0000_4000_0000);
    for (int first = 0; first < 8; first++) begin
      key = 43'd8 + 43'(first);
      body = {32'h0080_0000, 32'h3000_0000 + 32'(first << 24), 32'h3800_0000, 32'h2000_0000};
      u_memory.tree[key] = make_cell(key, 8'hff, 1'b0, body);
      for (int second = 0; second < 8; second++) begin
        key = 43'd64 + 43'(8 * first + second);
        body = {32'h0001_0000 + 32'(key), 32'h0800_0000 + 32'(key << 20), 32'h1000_0000 ^ 32'(key << 16),
                32'h2000_0000 + 32'(key << 18)};
        u_memory.tree[key] = make_cell(key, 8'(second % 2), second % 2 == 0, body);
        expect_all[DENSE_SOURCE].push_back({14'd0, second % 2 == 1 ? KIND_CELL : KIND_LEAF, 16'(DENSE_SOURCE), body});
      end
    end
    expect_all[DENSE_SOURCE].push_back({14'd0, KIND_END, 16'(DENSE_SOURCE), 96'd0, 32'd64});
    u_memory.tree[HELD_KEY] = make_cell(HELD_KEY, 8'h00, 1'b1, 128'h0200_0000_7000_0000_7100_0000_7200_0000);
    expect_leaf_walk(BLOCKER_SOURCE, HELD_KEY);
    expect_leaf_walk(SINGLE_SOURCE, SINGLE_KEY);

    startup();
    u_memory.latency = 6;
    u_memory.held[HELD_KEY] = 1'b1;
    for (int level = 0; level < 15; level++)
      register_write(OPENING + 12'(level), level < 2 ? 32'hffff_ffff : 32'h0);
    register_write(CONTROL, 32'h1);

    // From reset walks 0 to 7 go to slices 0 to 7. Slice 5 walks the tree alone and requests
    // each of its 73 cells once.
    blockers = 0;
    for (int slice = 0; slice < 8; slice++)
      if (slice == 5)
        queue_walk(32'h1000, DENSE_SOURCE, 43'd1, 5);
      else
        queue_blocker(blockers, slice);
    wait_open_walks(7, "counter carry, first walk");
    repeat (32)
      @(posedge core_clk);

    // Slice 5 now has the most free contexts, and then ties from the pointer at slice 6, so
    // dense walks and rounds of seven blockers alternate until every context is taken
    for (int round = 0; round < CONTEXTS; round++) begin
      queue_walk(32'h1001 + round, DENSE_SOURCE, 43'd1, 5);
      if (round < CONTEXTS - 1)
        foreach (BLOCKER_ORDER[i])
          queue_blocker(blockers, BLOCKER_ORDER[i]);
    end
    for (int walk = CONTEXTS + 1; walk < DENSE_WALKS; walk++)
      queue_walk(32'h1000 + walk % 256, DENSE_SOURCE, 43'd1, 5);
    wait_open_walks(7 * CONTEXTS, "counter carry, dense walks");
    $display("counter carry: %0d records from slice 5 by cycle %0d", slice_counted[5], cycle);
    if (slice_counted[5] != 64 * DENSE_WALKS)
      fail($sformatf("counter carry: slice 5 put out %0d records in its dense walks, expected %0d", slice_counted[5],
                     64 * DENSE_WALKS));

    // Single records with idle cycles around each, so the carry flag is judged at 0xFFFE and
    // 0xFFFF without a count
    singles = 0;
    while (slice_counted[5] < 32'hffff) begin
      queue_walk(32'h1400 + singles % 64, SINGLE_SOURCE, SINGLE_KEY, 5);
      singles++;
      wait_open_walks(7 * CONTEXTS, "counter carry, single records");
    end
    register_check(INTERACTIONS + 12'd5, 32'(slice_counted[5]), "INTERACTIONS_5 at 65,535 records");
    queue_walk(32'h1400 + singles % 64, SINGLE_SOURCE, SINGLE_KEY, 5);
    wait_open_walks(7 * CONTEXTS, "counter carry, single records");
    register_check(INTERACTIONS + 12'd5, 32'(slice_counted[5]), "INTERACTIONS_5 at 65,536 records");
    if (slice_counted[5] != 32'h1_0000)
      fail($sformatf("counter carry: slice 5 put out %0d records, expected 65,536", slice_counted[5]));
    for (int slice = 0; slice < 8; slice++)
      if (slice != 5)
        register_check(INTERACTIONS + 12'(slice), 32'h0, $sformatf("INTERACTIONS_%0d with its walks parked", slice));

    // Release the parked walks
    u_memory.held.delete(HELD_KEY);
    wait_walks("counter carry, parked walks");
    $display("counter carry: %0d blockers, %0d single records, %0d requests", blockers, singles + 1, u_memory.requests);
    for (int slice = 0; slice < 8; slice++)
      misses_wanted[slice] = slice == 5 ? 73 : CONTEXTS;
    check_slice_counters("counter carry", misses_wanted);
    if (u_memory.requests != 74)
      fail($sformatf("counter carry: %0d requests, expected the 73 cells and the held key", u_memory.requests));
    wait_idle("counter carry");
  endtask

  // Round-robin issue in slice 5. A long walk (the runner) issues every seven cycles on one
  // context while a one-cell walk (the probe) arrives on another context at each phase of that
  // loop. Whenever the two are ready in the same cycle, the runner was granted last, so
  // round-robin gives the probe the slot, and the probe's record must follow its take by the
  // same number of cycles at every phase.
  task automatic run_issue_turns();
    localparam int RUNNER_SOURCE = 32'hf20;
    localparam int PROBE_SOURCE = 32'hf21;
    localparam int RUNNER_GROUP = 32'hf32;
    localparam logic [42:0] PROBE_KEY = 43'o13;
    localparam int PHASES = 14;
    int octants [6] = '{0, 1, 2, 4, 5, 6};
    logic [7:0] mask;
    logic [127:0] body;
    logic [42:0] first_key;
    logic [42:0] second_key;
    logic [42:0] key;
    longint unsigned delay [PHASES];
    longint unsigned seen;
    longint unsigned limit;
    int unsigned misses_wanted [8];
    int blockers;
    int group;
    int leaves;

    // Every key is below 1024, so its hash is the key itself, and no octant ends in binary 11.
    // The runner's tree then fills banks 0 to 2 and the probe's cell sits alone in bank 3, so
    // no probe of the runner can hold the probe's bank.
    u_memory.tree.delete();
    expect_all.delete();
    group_source.delete();
    mask = 8'b0111_0111;
    leaves = 0;
    u_memory.tree[43'd1] = make_cell(43'd1, mask, 1'b0, 128'h0100_0000_4000_0000_4000_0000_4000_0000);
    foreach (octants[first]) begin
      first_key = 43'o10 + 43'(octants[first]);
      u_memory.tree[first_key] = make_cell(first_key, mask, 1'b0, 128'h0080_0000_3000_0000_3000_0000_3000_0000);
      foreach (octants[second]) begin
        second_key = {first_key[39:0], 3'(octants[second])};
        u_memory.tree[second_key] = make_cell(second_key, mask, 1'b0, 128'h0040_0000_2000_0000_2000_0000_2000_0000);
        foreach (octants[third]) begin
          key = {second_key[39:0], 3'(octants[third])};
          body = {32'h0002_0000 + 32'(key), 32'h1000_0000 + 32'(key << 16), 32'h2000_0000 ^ 32'(key << 12),
                  32'h3000_0000 + 32'(key << 8)};
          u_memory.tree[key] = make_cell(key, 8'h00, 1'b1, body);
          expect_all[RUNNER_SOURCE].push_back({14'd0, KIND_LEAF, 16'(RUNNER_SOURCE), body});
          leaves++;
        end
      end
    end
    expect_all[RUNNER_SOURCE].push_back({14'd0, KIND_END, 16'(RUNNER_SOURCE), 96'd0, 32'(leaves)});
    u_memory.tree[PROBE_KEY] = make_cell(PROBE_KEY, 8'h00, 1'b1, 128'h0300_0000_6000_0000_6100_0000_6200_0000);
    u_memory.tree[HELD_KEY] = make_cell(HELD_KEY, 8'h00, 1'b1, 128'h0200_0000_7000_0000_7100_0000_7200_0000);
    expect_leaf_walk(PROBE_SOURCE, PROBE_KEY);
    expect_leaf_walk(BLOCKER_SOURCE, HELD_KEY);

    startup();
    u_memory.latency = 4;
    u_memory.held[HELD_KEY] = 1'b1;
    for (int level = 0; level < 15; level++)
      register_write(OPENING + 12'(level), level < 3 ? 32'hffff_ffff : 32'h0);
    register_write(CONTROL, 32'h1);

    // Blockers on every other slice, and both trees into the table of slice 5
    blockers = 0;
    for (int slice = 0; slice < 8; slice++)
      if (slice == 5)
        queue_walk(32'hf30, RUNNER_SOURCE, 43'd1, 5);
      else
        queue_blocker(blockers, slice);
    wait_open_walks(7, "issue turns, runner's tree");
    repeat (32)
      @(posedge core_clk);
    queue_walk(32'hf31, PROBE_SOURCE, PROBE_KEY, 5);
    wait_open_walks(7, "issue turns, probe's cell");
    repeat (32)
      @(posedge core_clk);

    // The runner, then seven blockers, which leaves slice 5 the only slice with the most free contexts
    queue_walk(RUNNER_GROUP, RUNNER_SOURCE, 43'd1, 5);
    foreach (BLOCKER_ORDER[i])
      queue_blocker(blockers, BLOCKER_ORDER[i]);
    wait_open_walks(15, "issue turns, runner");

    // One probe per phase, offered a set number of cycles after a record of the runner
    for (int phase = 0; phase < PHASES; phase++) begin
      if (!expected.exists(RUNNER_GROUP)) begin
        fail($sformatf("issue turns: the runner ended before phase %0d", phase));
        break;
      end
      seen = last_record_at.exists(RUNNER_GROUP) ? last_record_at[RUNNER_GROUP] : 0;
      limit = cycle + 200;
      while ((!last_record_at.exists(RUNNER_GROUP) || last_record_at[RUNNER_GROUP] == seen) && cycle < limit)
        @(posedge core_clk);
      if (cycle >= limit) begin
        fail($sformatf("issue turns: no record of the runner for 200 cycles before phase %0d", phase));
        break;
      end
      repeat (phase)
        @(posedge core_clk);
      group = 32'hf40 + phase;
      queue_walk(group, PROBE_SOURCE, PROBE_KEY, 5);
      limit = cycle + 400;
      while ((walk_queue.size() != 0 || walk_valid || expected.exists(group)) && cycle < limit)
        @(posedge core_clk);
      if (!first_record_at.exists(group) || expected.exists(group)) begin
        fail($sformatf("issue turns: probe of phase %0d did not end", phase));
        break;
      end
      delay[phase] = first_record_at[group] - taken_at[group];
      $display("issue turns: phase %0d, probe taken at cycle %0d, its record %0d cycles later", phase,
               taken_at[group], delay[phase]);
      if (delay[phase] != delay[0])
        fail($sformatf("issue turns: the probe of phase %0d took %0d cycles to its record, the first probe %0d",
                       phase, delay[phase], delay[0]));
      repeat (16)
        @(posedge core_clk);
    end

    // Release the parked walks
    wait_open_walks(14, "issue turns, end of the runner");
    u_memory.held.delete(HELD_KEY);
    wait_walks("issue turns, parked walks");
    for (int slice = 0; slice < 8; slice++)
      misses_wanted[slice] = slice == 5 ? u_memory.tree.size() - 1 : 2;
    check_slice_counters("issue turns", misses_wanted);
    wait_idle("issue turns");
  endtask

  // Answers that come before their requests were taken. req_ready stays low while five leaf
  // misses wait in the coalescer, and an answer for each key is sent unasked. Each must be
  // dropped and counted with every walk still waiting, and once req_ready rises each key is
  // requested once and its own answer wakes its walk.
  task automatic run_early_response();
    logic [42:0] keys [5] = '{43'h4c9f51923d0, 43'h73f232f6d0e, 43'h59e993abe6a, 43'h567bfcc8b54, 43'h71a8fccd697};
    int order [5] = '{2, 1, 0, 3, 4};
    int gaps [5] = '{3, 5, 3, 4, 0};
    logic [127:0] body;
    int unsigned misses [8];
    longint unsigned limit;
    int records_before;

    u_memory.tree.delete();
    expect_all.delete();
    group_source.delete();
    foreach (keys[index]) begin
      body = {32'h0100_0000 + 32'(index), 32'h2400_0000 ^ 32'(keys[index][31:0]), 32'h5100_0000, 32'h6a00_0000 + 32'(index << 20)};
      u_memory.tree[keys[index]] = make_cell(keys[index], 8'h00, 1'b1, body);
      expect_leaf_walk(index + 1, keys[index]);
    end

    u_memory.refuse_requests = 1'b1;
    startup();
    u_memory.latency = 8;
    for (int level = 0; level < 15; level++)
      register_write(OPENING + 12'(level), 32'hffff_ffff);
    register_write(CONTROL, 32'h1);

    // From reset the five walks go to slices 0 to 4, and each misses
    foreach (keys[index])
      queue_walk(index + 1, index + 1, keys[index], index);
    limit = cycle + STALL_CYCLES;
    do begin
      sum_counters(MISSES, misses);
    end while (misses.sum() < 5 && cycle < limit);
    if (misses.sum() != 5)
      fail($sformatf("early response: %0d misses in the slices, expected 5", misses.sum()));
    repeat (64)
      @(posedge core_clk);
    if (req_valid !== 1'b1)
      fail("early response: req_valid low with five misses waiting");

    // One answer per key while req_ready is low
    foreach (order[step]) begin
      u_memory.inject(keys[order[step]]);
      repeat (gaps[step])
        @(posedge core_clk);
    end
    limit = cycle + 200;
    while (u_memory.injected_taken < 5 && cycle < limit)
      @(posedge core_clk);
    if (u_memory.injected_taken != 5)
      fail($sformatf("early response: %0d of the 5 early answers taken", u_memory.injected_taken));
    repeat (64)
      @(posedge core_clk);
    register_check(DROPPED, 32'h5, "DROPPED after the early answers");
    register_check(ERRORS, 32'h1, "ERRORS after the early answers");
    if (records != 0)
      fail($sformatf("early response: %0d records before req_ready rose", records));
    if (open_walks != 5)
      fail($sformatf("early response: %0d walks waiting before req_ready rose, expected 5", open_walks));

    // Each key once, answered by the tree memory
    records_before = records;
    u_memory.refuse_requests = 1'b0;
    wait_walks("early response");
    foreach (keys[index])
      if (u_memory.requested[keys[index]] != 1)
        fail($sformatf("early response: key %h requested %0d times, expected once", keys[index],
                       u_memory.requested[keys[index]]));
    if (u_memory.requests != 5)
      fail($sformatf("early response: %0d requests, expected 5", u_memory.requests));
    register_check(DROPPED, 32'h5, "DROPPED after the walks");
    register_check(ERRORS, 32'h1, "ERRORS after the walks");
    $display("early response: %0d records before req_ready rose, %0d after, %0d requests", records_before,
             records - records_before, u_memory.requests);
    wait_idle("early response");
  endtask

  // Register read with a core reset at one point of the access. Times are from reg_req rising,
  // and sweep end is where resp_ready rises again after the reset.
  task automatic read_across_reset(input logic [11:0] address, input bit with_reset, input realtime offset,
                                   output logic [31:0] value, output realtime acknowledged, output realtime finished,
                                   output realtime fell, output realtime swept);
    realtime start;
    int reset_edges;
    int access_edges;
    value = '0;
    fell = 0.0;
    swept = 0.0;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    start = $realtime;
    fork
      if (with_reset) begin
        #(offset);
        core_rst_n = 1'b0;
        fell = $realtime - start;
        reset_cycle = cycle;
        reset_handled = 1'b0;
        repeat (3)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_edges = 0;
        while (resp_ready !== 1'b0 && reset_edges < 8) begin
          @(posedge core_clk);
          reset_edges++;
        end
        reset_edges = 0;
        do begin
          @(posedge core_clk);
          reset_edges++;
        end while (resp_ready !== 1'b1 && reset_edges <= 402);
        swept = $realtime - start;
        if (reset_edges > 402)
          fail($sformatf("read in reset: no sweep end within 400 core_clk cycles of core_rst_n rising (offset %0.3f ns)",
                         offset));
      end
      begin
        access_edges = 0;
        do begin
          @(posedge cfg_clk);
          access_edges++;
          if (access_edges > ACK_CYCLES_AFTER_RESET) begin
            fail($sformatf("read in reset: no reg_ack within %0d cfg_clk cycles (address %h, offset %0.3f ns)",
                           ACK_CYCLES_AFTER_RESET, address, offset));
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        value = reg_rdata;
        acknowledged = $realtime - start;
        @(negedge cfg_clk);
        reg_req = 1'b0;
        access_edges = 0;
        do begin
          @(posedge cfg_clk);
          access_edges++;
          if (reg_ack === 1'b1 && reg_rdata !== value)
            fail($sformatf("read in reset: reg_rdata changed from %h to %h while reg_ack was high (offset %0.3f ns)",
                           value, reg_rdata, offset));
          if (access_edges > ACK_CYCLES_AFTER_RESET) begin
            fail($sformatf("read in reset: reg_ack still high %0d cfg_clk cycles after reg_req fell (offset %0.3f ns)",
                           ACK_CYCLES_AFTER_RESET, offset));
            finish_run();
          end
        end while (reg_ack !== 1'b0);
        finished = $realtime - start;
      end
    join
  endtask

  // Reads of CONTEXTS and of an OPENING_L written just before, in turn, with a core reset of three
  // core_clk edges moved over the whole access in quarter core_clk steps. The acknowledge may come
  // before the reset, be let through before sweep end with the word read before the reset, or come
  // after sweep end from the reset registers. Each read is judged by when its acknowledge came.
  localparam int LET_THROUGH_EDGES = 3;

  task automatic sweep_read_in_reset();
    realtime step;
    realtime span;
    realtime acknowledged;
    realtime finished;
    realtime fell;
    realtime swept;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] wanted;
    logic [11:0] address;
    int points;
    int level;
    int before_reset;
    int let_through;
    int after_sweep;
    int late_edges;
    int latest_edges;

    step = period_ns / 4.0;
    latest_edges = 0;

    // Undisturbed reads give the span of an access
    span = 0.0;
    register_write(OPENING + 12'd5, 32'h3c5a_9617);
    for (int index = 0; index < 2; index++) begin
      address = index == 0 ? CONTEXTS_REGISTER : OPENING + 12'd5;
      read_across_reset(address, 1'b0, 0.0, value, acknowledged, finished, fell, swept);
      wanted = index == 0 ? 32'(CONTEXTS) : 32'h3c5a_9617;
      if (value !== wanted)
        fail($sformatf("read in reset: %h reads %h without a reset, expected %h", address, value, wanted));
      if (finished > span)
        span = finished;
    end
    points = int'(span / step) + 1;
    $display("read in reset: an access spans %0.3f ns, %0d reset points %0.3f ns apart", span, points, step);

    before_reset = 0;
    let_through = 0;
    after_sweep = 0;
    for (int point = 0; point < points; point++) begin
      level = point % 15;
      written = 32'h8000_0001 ^ (32'h0107_0301 * 32'(point));
      if (point % 2 == 0) begin
        address = CONTEXTS_REGISTER;
        wanted = 32'(CONTEXTS);
      end else begin
        address = OPENING + 12'(level);
        register_write(address, written);
        wanted = written;
      end
      read_across_reset(address, 1'b1, step * point, value, acknowledged, finished, fell, swept);

      if (acknowledged < swept) begin
        if (acknowledged < fell) begin
          before_reset++;
        end else begin
          let_through++;
          // The run sees reg_ack at the cfg_clk edge after the one that raised it
          late_edges = $ceil((acknowledged - fell) / CFG_PERIOD_NS - 0.001);
          if (late_edges > latest_edges)
            latest_edges = late_edges;
          if (late_edges > LET_THROUGH_EDGES + 1)
            fail($sformatf("read in reset: %h let through at the %0d. cfg_clk edge after core_rst_n fell, later than the %0d.",
                           address, late_edges - 1, LET_THROUGH_EDGES));
        end
        if (acknowledged > ACK_CYCLES * CFG_PERIOD_NS)
          fail($sformatf("read in reset: %h acknowledged before sweep end but %0.3f ns after reg_req, later than %0d cfg_clk cycles",
                         address, acknowledged, ACK_CYCLES));
      end else begin
        after_sweep++;
        if (address != CONTEXTS_REGISTER)
          wanted = '0;
        if (acknowledged - swept > ACK_CYCLES * CFG_PERIOD_NS)
          fail($sformatf("read in reset: %h acknowledged %0.3f ns after sweep end, later than %0d cfg_clk cycles",
                         address, acknowledged - swept, ACK_CYCLES));
      end
      if (value !== wanted)
        fail($sformatf("read in reset: %h reads %h, expected %h (reset %0.3f ns, reg_ack %0.3f ns, sweep end %0.3f ns after reg_req)",
                       address, value, wanted, fell, acknowledged, swept));
    end
    $display("read in reset: %0d reads acknowledged before the reset, %0d let through before sweep end, %0d after sweep end",
             before_reset, let_through, after_sweep);
    $display("read in reset: the latest let through at the %0d. cfg_clk edge after core_rst_n fell", latest_edges - 1);
    wait_idle("read in reset");
  endtask

  task automatic run_read_in_reset();
    startup();
    sweep_read_in_reset();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":
        run_workload();
      "registers":
        run_registers();
      "theta":
        run_theta();
      "cold":
        run_cold();
      "backpressure":
        run_backpressure();
      "contention":
        run_contention();
      "resets":
        run_resets();
      "flush":
        run_flush();
      "absent":
        run_absent();
      "counter_carry":
        run_counter_carry();
      "issue_turns":
        run_issue_turns();
      "early_response":
        run_early_response();
      "read_in_reset":
        run_read_in_reset();
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
