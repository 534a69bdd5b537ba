// Four H3 bucket indexes of a key.
module fdb_spine_hash (
  input  logic [57:0]     key,
  output logic [3:0][7:0] index
);

  import fdb_code_pkg::*;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      index[0][b] = ^(key & HASH0_MASK[b]);
      index[1][b] = ^(key & HASH1_MASK[b]);
      index[2][b] = ^(key & HASH2_MASK[b]);
      index[3][b] = ^(key & HASH3_MASK[b]);
    end
  end

endmodule
