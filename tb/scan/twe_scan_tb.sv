// Scan shift through every chain of a final netlist, from an unknown power-up state.
// The chain lengths and polarities come from the tracer's include for the level.
`timescale 1ns / 1ps

module twe_scan_tb;

  `include "scan_chains.svh"

  localparam time SHIFT_PERIOD = 10ns;
  // By default the pattern is longer than the longest chain, so that every bit that
  // leaves a chain was shifted in from the bench; +pattern_bits=N shortens it (every
  // flop still carries each of the N bits)
  int pattern_bits = LONGEST_CHAIN + 100;
  int cycles;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // Design under test
  // The functional inputs are left open, so they read as unknown. The resets are
  // held asserted, and test_mode must keep the top's synchronizers released.
  if (DESIGN == "twe_top") begin : g_top
    twe_top dut (
      .core_clk(shift_clock),
      .core_rst_n(1'b0),
      .cfg_clk(shift_clock),
      .cfg_rst_n(1'b0),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_slice
    twe_slice dut (
      .core_clk(shift_clock),
      .rst_n(1'b0),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  logic [CHAINS-1:0] pattern [];
  int seed = 1;
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int known_early [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int source;
    logic expected;
    int failures;

    // Pattern
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    if (pattern_bits < 1) begin
      $fatal(1, "pattern_bits %0d: at least one bit must leave every chain", pattern_bits);
    end
    cycles = LONGEST_CHAIN + pattern_bits;
    pattern = new[cycles];
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom_range(1));
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      known_early[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Shift and compare
    // Bit n of the pattern enters at the edge n + 1 and must leave a chain of
    // length L after the edge n + L, so scan_out is compared half a period later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle + 1 - CHAIN_LENGTH[chain];
        if (source < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            known_early[chain]++;
          end
          continue;
        end
        expected = pattern[source][chain] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
        if (scan_out[chain] !== expected && first_wrong[chain] < 0) begin
          first_wrong[chain] = cycle + 1;
        end
      end
    end

    // Report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || unknown[chain] != 0 || known_early[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
      $display("chain %2d: %5d flops, %s, %5d bits checked, %0d wrong, %0d unknown, %0d known before full%s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               checked[chain], wrong[chain], unknown[chain], known_early[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first fault after edge %0d", first_wrong[chain]));
    end
    $display("%s: %0d chains, %0d shift cycles of %0d ns, %0d pattern bits, seed %0d", DESIGN, CHAINS, cycles,
             SHIFT_PERIOD / 1ns, pattern_bits, seed);
    if (failures == 0 && CHAINS > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
  end

endmodule
