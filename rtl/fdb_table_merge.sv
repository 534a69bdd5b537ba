// Merge and check-bit update of the bucket written by one pair of sub-tables.
module fdb_table_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clearing,

  // HOLD COPIES OF THE PAIR
  input  logic [1:0][117:0]   hold_key_data,
  input  logic [1:0][7:0]     hold_key_syndrome,
  input  logic [1:0][1:0][7:0] hold_key_partial,
  input  logic [1:0][19:0]    hold_dest_data,
  input  logic [1:0][5:0]     hold_dest_syndrome,
  input  logic [1:0][1:0][5:0] hold_dest_partial,

  // DECISION, CYCLE F+6
  input  logic                load,
  input  logic                second,          // target is the pair's second sub-table
  input  logic                entry,
  input  logic [1:0]          mode,
  input  logic [1:0]          inject,

  // NEW ENTRY FROM THE FRAME RECORD
  input  logic [57:0]         key,
  input  logic [9:0]          dest_entry,      // {static, destination}
  input  logic [1:0][7:0]     key_partial,     // check bits of {1, key} in entry 0 or 1
  input  logic [1:0][5:0]     dest_partial,

  // SRAM WRITE DATA, FROM F+7
  output logic [127:0]        key_word,
  output logic [31:0]         dest_word
);

  import fdb_pkg::*;

  localparam logic [1:0] MODE_SCRUB = 2'd0;
  localparam logic [1:0] MODE_CLEAR = 2'd1;
  localparam logic [1:0] MODE_INSERT = 2'd2;

  // TARGET AND CORRECTION
  logic [117:0]    old_key;
  logic [7:0]      old_key_syndrome;
  logic [1:0][7:0] old_key_partial;
  logic [19:0]     old_dest;
  logic [5:0]      old_dest_syndrome;
  logic [1:0][5:0] old_dest_partial;
  logic [117:0]    fixed_key;
  logic [19:0]     fixed_dest;

  assign old_key = hold_key_data[second];
  assign old_key_syndrome = hold_key_syndrome[second];
  assign old_key_partial = hold_key_partial[second];
  assign old_dest = hold_dest_data[second];
  assign old_dest_syndrome = hold_dest_syndrome[second];
  assign old_dest_partial = hold_dest_partial[second];

  fdb_ecc_decode #(.DATA_BITS(118), .CHECK_BITS(8)) u_key_decode (
    .data           (old_key),
    .syndrome       (old_key_syndrome),
    .corrected_data (fixed_key),
    .corrected      (),
    .uncorrectable  (),
    .entry_error    ()
  );

  fdb_ecc_decode #(.DATA_BITS(20), .CHECK_BITS(6)) u_dest_decode (
    .data           (old_dest),
    .syndrome       (old_dest_syndrome),
    .corrected_data (fixed_dest),
    .corrected      (),
    .uncorrectable  (),
    .entry_error    ()
  );

  // MERGE
  // The check bits of the merged word are the corrected partial of the entry that stays
  // XOR the partial of the new entry, since the code is linear.
  logic [58:0]  new_key_entry;
  logic [9:0]   new_dest_entry;
  logic [7:0]   new_key_partial;
  logic [5:0]   new_dest_partial;
  logic [117:0] key_data;
  logic [7:0]   key_check;
  logic [19:0]  dest_data;
  logic [5:0]   dest_check;

  assign new_key_entry = (mode == MODE_INSERT) ? {1'b1, key} : 59'd0;
  assign new_dest_entry = (mode == MODE_INSERT) ? dest_entry : 10'd0;
  assign new_key_partial = (mode == MODE_INSERT) ? key_partial[entry] : 8'd0;
  assign new_dest_partial = (mode == MODE_INSERT) ? dest_partial[entry] : 6'd0;

  always_comb begin
    if (mode == MODE_CLEAR) begin
      key_data = '0;
      key_check = '0;
      dest_data = '0;
      dest_check = '0;
    end else if (mode == MODE_SCRUB) begin
      key_data = fixed_key;
      key_check = old_key_partial[0] ^ old_key_partial[1];
      dest_data = fixed_dest;
      dest_check = old_dest_partial[0] ^ old_dest_partial[1];
    end else if (entry) begin
      key_data = {new_key_entry, fixed_key[58:0]};
      key_check = old_key_partial[0] ^ new_key_partial;
      dest_data = {new_dest_entry, fixed_dest[9:0]};
      dest_check = old_dest_partial[0] ^ new_dest_partial;
    end else begin
      key_data = {fixed_key[117:59], new_key_entry};
      key_check = old_key_partial[1] ^ new_key_partial;
      dest_data = {fixed_dest[19:10], new_dest_entry};
      dest_check = old_dest_partial[1] ^ new_dest_partial;
    end
  end

  // ERROR INJECTION
  logic [1:0] key_flip;
  logic [1:0] dest_flip;

  assign key_flip[0] = inject == INJECT_KEY_SINGLE || inject == INJECT_KEY_DOUBLE;
  assign key_flip[1] = inject == INJECT_KEY_DOUBLE;
  assign dest_flip = {2{inject == INJECT_DEST_DOUBLE}};

  // WRITE DATA REGISTER
  logic write_clk;

  fdb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load || clearing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n || clearing) begin
      key_word <= '0;
      dest_word <= '0;
    end else begin
      key_word <= {2'b00, key_check, key_data[117:2], key_data[1:0] ^ key_flip};
      dest_word <= {6'd0, dest_check, dest_data[19:2], dest_data[1:0] ^ dest_flip};
    end
  end

endmodule
