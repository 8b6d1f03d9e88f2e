`timescale 1ns/1ps
// Tree memory for the testbench
module twe_tree_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         active,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [191:0] resp_data
);

  localparam int MAX_OUTSTANDING = 16;

  typedef struct packed {
    logic [42:0] key;
    logic [191:0] answer;
    logic [63:0] due;
    logic [31:0] epoch;
    logic        injected;
  } response_t;

  // Settings, written by the bench between phases
  int unsigned latency = 8;
  int unsigned jitter = 0;
  bit request_stalls = 0;
  bit refuse_requests = 0;
  bit response_gaps = 0;
  bit hold = 0;
  bit use_after = 0;
  int unsigned epoch = 0;
  bit check_requests = 0;
  bit held [logic [42:0]];

  // Contents
  logic [191:0] tree [logic [42:0]];
  logic [191:0] tree_after [logic [42:0]];
  bit allowed [logic [42:0]];

  // State and counters
  response_t pending [$];
  int outstanding [logic [42:0]];
  int requested [logic [42:0]];
  int absent_answers [logic [42:0]];
  int outstanding_count = 0;
  longint unsigned cycle = 0;
  int requests = 0;
  longint unsigned last_request_cycle = 0;
  int responses = 0;
  int stale_taken = 0;
  int injected_taken = 0;
  int reset_drops = 0;
  int errors = 0;
  logic [31:0] presenting_epoch = '0;
  bit presenting_injected = 0;
  logic [42:0] presenting_key = '0;
  logic [31:0] random_state = 32'h2545f491;
  int stall_left = 0;

  initial begin
    req_ready = 1'b0;
    resp_valid = 1'b0;
    resp_data = '0;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR tree memory, cycle %0d: %s", cycle, message);
  endfunction

  // File loading
  function automatic int load(string path, bit after);
    int fd;
    int count;
    logic [42:0] key;
    logic [191:0] cell_record;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    if (after)
      tree_after.delete();
    else
      tree.delete();
    count = 0;
    while ($fscanf(fd, "%h %h\n", key, cell_record) == 2) begin
      if (after)
        tree_after[key] = cell_record;
      else
        tree[key] = cell_record;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int load_allowed(string path);
    int fd;
    int count;
    logic [42:0] key;
    allowed.delete();
    check_requests = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fscanf(fd, "%h\n", key) == 1) begin
      allowed[key] = 1'b1;
      count++;
    end
    $fclose(fd);
    check_requests = 1;
    return count;
  endfunction

  function automatic bit in_tree(logic [42:0] key);
    return use_after ? tree_after.exists(key) : tree.exists(key);
  endfunction

  function automatic logic [191:0] lookup(logic [42:0] key);
    if (use_after && tree_after.exists(key))
      return tree_after[key];
    if (!use_after && tree.exists(key))
      return tree[key];
    return (192'd1 << 52) | 192'(key);
  endfunction

  // Bench controls
  function automatic void inject(logic [42:0] key);
    response_t entry;
    entry.key = key;
    entry.answer = lookup(key);
    entry.due = cycle;
    entry.epoch = epoch;
    entry.injected = 1'b1;
    pending.push_back(entry);
  endfunction

  function automatic int waiting();
    return pending.size() + (resp_valid ? 1 : 0);
  endfunction

  // Request and response ports
  always @(posedge core_clk) begin
    logic [42:0] key;
    logic presenting;
    int pick;

    cycle <= cycle + 1;
    presenting = resp_valid;

    if (resp_valid && resp_ready) begin
      responses++;
      presenting = 1'b0;
      if (resp_data[52] && !presenting_injected)
        absent_answers[presenting_key]++;
      if (presenting_injected) begin
        injected_taken++;
      end else if (presenting_epoch != epoch) begin
        stale_taken++;
        if (outstanding.exists(presenting_key) && outstanding[presenting_key] == int'(presenting_epoch))
          outstanding.delete(presenting_key);
      end else begin
        outstanding.delete(presenting_key);
        outstanding_count--;
      end
    end

    if (active && req_valid && req_ready) begin
      key = req_data[42:0];
      requests++;
      requested[key]++;
      last_request_cycle = cycle;
      if (req_data[63:43] != '0)
        report($sformatf("request %h has nonzero bits [63:43]", req_data));
      if (key == '0)
        report("request for key 0");
      if (check_requests && !allowed.exists(key))
        report($sformatf("request for key %h, which is not in the case's request set", key));
      if (outstanding.exists(key) && outstanding[key] == int'(epoch))
        report($sformatf("key %h requested again before its response was taken", key));
      if (outstanding_count >= MAX_OUTSTANDING)
        report($sformatf("request for key %h with %0d requests outstanding", key, outstanding_count));
      if (!(outstanding.exists(key) && outstanding[key] == int'(epoch)))
        outstanding_count++;
      outstanding[key] = epoch;
      begin
        response_t entry;
        entry.key = key;
        // Read when the request is taken, so an answer that outlives a change of tree carries the old cell
        entry.answer = lookup(key);
        entry.due = cycle + 64'(latency) + (jitter != 0 ? 64'(next_random() % (jitter + 1)) : 64'd0);
        entry.epoch = epoch;
        entry.injected = 1'b0;
        pending.push_back(entry);
      end
    end

    // Integration rule: every answer still to come is dropped before core_rst_n rises
    if (!core_rst_n) begin
      reset_drops += pending.size() + (presenting ? 1 : 0);
      pending.delete();
      presenting = 1'b0;
    end

    if (!presenting) begin
      pick = -1;
      if (core_rst_n && !hold && !(response_gaps && next_random() % 4 == 0))
        foreach (pending[i])
          if (pending[i].due <= cycle && !held.exists(pending[i].key) &&
              (pick < 0 || pending[i].due < pending[pick].due))
            pick = i;
      if (pick >= 0) begin
        resp_valid <= 1'b1;
        resp_data <= pending[pick].answer;
        presenting_key = pending[pick].key;
        presenting_epoch = pending[pick].epoch;
        presenting_injected = pending[pick].injected;
        pending.delete(pick);
      end else begin
        resp_valid <= 1'b0;
      end
    end

    if (!active || refuse_requests) begin
      req_ready <= 1'b0;
    end else if (request_stalls) begin
      if (stall_left == 0) begin
        req_ready <= !req_ready;
        stall_left = 1 + next_random() % 24;
      end else begin
        stall_left--;
      end
    end else begin
      req_ready <= 1'b1;
    end
  end

  // Outstanding counts are per epoch, so a core reset starts them again
  function automatic void new_epoch();
    epoch++;
    outstanding_count = 0;
  endfunction

endmodule
