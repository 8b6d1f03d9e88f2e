// Table hash of a cell key: the XOR of its 10-bit slices
module twe_child_hash
  import twe_pkg::*;
  import twe_slice_pkg::*;
(
  input  logic [KEY_BITS-1:0]  key,
  output logic [HASH_BITS-1:0] hash
);

  assign hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ {7'd0, key[42:40]};

endmodule
