// Hsiao check bits of a key or destination data word.
module fdb_ecc_check #(
  parameter int DATA_BITS = 118,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    if (DATA_BITS == fdb_pkg::KEY_DATA_BITS) begin : g_key
      assign check[row] = ^(data & fdb_code_pkg::KEY_CHECK_MASK[row]);
    end else begin : g_dest
      assign check[row] = ^(data & fdb_code_pkg::DEST_CHECK_MASK[row]);
    end
  end

endmodule
