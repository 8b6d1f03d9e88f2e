// Tree level of a key; a key whose leading 1 is not at bit 3L is malformed
module twe_key_level
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic [KEY_BITS-1:0]         key,
  output logic                        valid,
  output logic [LEVEL_INDEX_BITS-1:0] level
);

  always_comb begin
    valid = 1'b0;
    level = '0;
    for (int candidate = 0; candidate < LEVELS; candidate++) begin
      if (key[3*candidate] && (key >> (3*candidate + 1)) == '0) begin
        valid = 1'b1;
        level = LEVEL_INDEX_BITS'(candidate);
      end
    end
  end

endmodule
