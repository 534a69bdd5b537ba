// Four H3 bucket indexes of one key.
module fdb_hash #(
  parameter int SUBTABLES = 4
) (
  input  logic [57:0] key,
  output logic [31:0] index
);

  function automatic logic [57:0] hash_mask(logic [1:0] subtable, logic [2:0] position);
    case (subtable)
      0: hash_mask = fdb_code_pkg::HASH0_MASK[position];
      1: hash_mask = fdb_code_pkg::HASH1_MASK[position];
      2: hash_mask = fdb_code_pkg::HASH2_MASK[position];
      default: hash_mask = fdb_code_pkg::HASH3_MASK[position];
    endcase
  endfunction

  for (genvar subtable = 0; subtable < 4; subtable++) begin : g_table
    for (genvar position = 0; position < 8; position++) begin : g_bit
      if (subtable < SUBTABLES) begin : g_used
        assign index[8*subtable+position] = ^(key & hash_mask(2'(subtable), 3'(position)));
      end else begin : g_absent
        assign index[8*subtable+position] = 1'b0;
      end
    end
  end

endmodule
