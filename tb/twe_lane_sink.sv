`timescale 1ns/1ps
// Force-pipeline end of one lane
module twe_lane_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic         stalls,
  input  logic         hold,
  input  logic [31:0]  seed,
  input  logic         valid,
  input  logic [159:0] data,
  output logic         ready
);

  logic [31:0] random_state = '0;
  int stall_left = 0;

  initial
    ready = 1'b1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Ready held low in stretches of up to 40 cycles
  always @(posedge core_clk) begin
    if (random_state == '0)
      random_state = seed | 32'd1;
    if (hold) begin
      ready <= 1'b0;
    end else if (!stalls) begin
      ready <= 1'b1;
      stall_left = 0;
    end else if (stall_left == 0) begin
      ready <= !ready;
      stall_left = ready ? 1 + next_random() % 40 : 1 + next_random() % 12;
    end else begin
      stall_left--;
    end
  end

  // Hold until taken
  lane_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    valid && !ready |=> valid && $stable(data))
    else $error("lane output dropped or changed a record before it was taken");

  lane_zero_bits: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    valid |-> data[159:146] == '0)
    else $error("lane record with nonzero bits [159:146]");

endmodule
