// Round-robin arbiter: one-hot grant, the pointer moves past the grant when it is taken
module twe_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper;

  assign above_last = ~((last << 1) - WIDTH'(1));
  assign upper = request & above_last;
  assign grant = (upper != '0) ? (upper & (~upper + WIDTH'(1))) : (request & (~request + WIDTH'(1)));

  always_ff @(posedge clock) begin
    if (reset) begin
      last <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance && grant != '0) begin
      last <= grant;
    end
  end

endmodule
