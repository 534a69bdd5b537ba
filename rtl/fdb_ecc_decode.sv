// Hsiao syndrome decode and single-bit correction of a two-entry word.
module fdb_ecc_decode #(
  parameter int DATA_BITS = 118,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic [DATA_BITS-1:0]  corrected_data,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [1:0]            entry_error     // the flipped bit lies in entry 0 or 1
);

  localparam int ENTRY_BITS = DATA_BITS / 2;

  logic [DATA_BITS-1:0] flip;
  logic                 check_error;

  // DATA COLUMNS
  for (genvar position = 0; position < DATA_BITS; position++) begin : g_flip
    if (DATA_BITS == fdb_pkg::KEY_DATA_BITS) begin : g_key
      assign flip[position] = syndrome == fdb_code_pkg::KEY_COLUMN[position];
    end else begin : g_dest
      assign flip[position] = syndrome == fdb_code_pkg::DEST_COLUMN[position];
    end
  end

  assign corrected_data = data ^ flip;
  assign entry_error[0] = |flip[ENTRY_BITS-1:0];
  assign entry_error[1] = |flip[DATA_BITS-1:ENTRY_BITS];

  // CHECK COLUMNS AND VERDICT
  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);
  assign corrected = (|entry_error) | check_error;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
