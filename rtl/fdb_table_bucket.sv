// Read, correct and compare path of one sub-table's bucket, with the maintenance hold copy.
module fdb_table_bucket (
  input  logic                clk,
  input  logic                scan_en,

  // SRAM OUTPUTS, CYCLE T+3
  input  logic [127:0]        key_word,
  input  logic [31:0]         dest_word,

  // SLOT OF CYCLE T+4
  input  logic [57:0]         key,
  input  logic [8:0]          port,
  input  logic                hold_load,

  // CYCLE T+5
  output logic [1:0]          match,
  output logic [1:0]          valid,
  output logic                bad,
  output logic                corrected,
  output logic [1:0][9:0]     entry_dest,      // {static, destination}
  output logic [1:0]          move_ok,         // learned entry with another destination than port

  // MAINTENANCE HOLD, FROM T+5 OF THE MAINTENANCE SLOT
  output logic [117:0]        hold_key_data,
  output logic [7:0]          hold_key_syndrome,
  output logic [1:0][7:0]     hold_key_partial,
  output logic [19:0]         hold_dest_data,
  output logic [5:0]          hold_dest_syndrome,
  output logic [1:0][5:0]     hold_dest_partial
);

  // CHECK PARTIALS AND SYNDROMES AFTER THE SRAM
  localparam logic [117:0] KEY_ENTRY0 = {59'd0, {59{1'b1}}};
  localparam logic [19:0] DEST_ENTRY0 = {10'd0, {10{1'b1}}};

  logic [1:0][7:0] key_partial_next;
  logic [1:0][5:0] dest_partial_next;

  fdb_ecc_check #(.DATA_BITS(118), .CHECK_BITS(8)) u_key_check0 (
    .data  (key_word[117:0] & KEY_ENTRY0),
    .check (key_partial_next[0])
  );

  fdb_ecc_check #(.DATA_BITS(118), .CHECK_BITS(8)) u_key_check1 (
    .data  (key_word[117:0] & ~KEY_ENTRY0),
    .check (key_partial_next[1])
  );

  fdb_ecc_check #(.DATA_BITS(20), .CHECK_BITS(6)) u_dest_check0 (
    .data  (dest_word[19:0] & DEST_ENTRY0),
    .check (dest_partial_next[0])
  );

  fdb_ecc_check #(.DATA_BITS(20), .CHECK_BITS(6)) u_dest_check1 (
    .data  (dest_word[19:0] & ~DEST_ENTRY0),
    .check (dest_partial_next[1])
  );

  // RAW REGISTER, T+4
  logic [117:0]    key_data;
  logic [7:0]      key_syndrome;
  logic [1:0][7:0] key_partial;
  logic [19:0]     dest_data;
  logic [5:0]      dest_syndrome;
  logic [1:0][5:0] dest_partial;

  always_ff @(posedge clk) begin
    key_data <= key_word[117:0];
    key_syndrome <= key_partial_next[0] ^ key_partial_next[1] ^ key_word[125:118];
    key_partial <= key_partial_next;
    dest_data <= dest_word[19:0];
    dest_syndrome <= dest_partial_next[0] ^ dest_partial_next[1] ^ dest_word[25:20];
    dest_partial <= dest_partial_next;
  end

  // CORRECTION
  logic [117:0] key_fixed;
  logic         key_corrected;
  logic         key_uncorrectable;
  logic [1:0]   key_entry_error;
  logic [19:0]  dest_fixed;
  logic         dest_corrected;
  logic         dest_uncorrectable;
  logic [1:0]   dest_entry_error;

  fdb_ecc_decode #(.DATA_BITS(118), .CHECK_BITS(8)) u_key_decode (
    .data           (key_data),
    .syndrome       (key_syndrome),
    .corrected_data (key_fixed),
    .corrected      (key_corrected),
    .uncorrectable  (key_uncorrectable),
    .entry_error    (key_entry_error)
  );

  fdb_ecc_decode #(.DATA_BITS(20), .CHECK_BITS(6)) u_dest_decode (
    .data           (dest_data),
    .syndrome       (dest_syndrome),
    .corrected_data (dest_fixed),
    .corrected      (dest_corrected),
    .uncorrectable  (dest_uncorrectable),
    .entry_error    (dest_entry_error)
  );

  // KEY COMPARES AND STATUS, T+5
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      match[entry] <= key_fixed[59*entry+58] && (key_fixed[59*entry +: 58] == key);
      valid[entry] <= key_fixed[59*entry+58];
      entry_dest[entry] <= dest_fixed[10*entry +: 10];
      move_ok[entry] <= !dest_fixed[10*entry+9] && (dest_fixed[10*entry +: 9] != port);
    end
    bad <= key_uncorrectable | dest_uncorrectable;
    corrected <= key_corrected | dest_corrected;
  end

  // MAINTENANCE HOLD
  // The partial of an entry that held the flipped bit is corrected here, so the merge
  // can form new check bits by XOR without a full encoder.
  logic hold_clk;

  fdb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_key_data <= key_data;
    hold_key_syndrome <= key_syndrome;
    hold_dest_data <= dest_data;
    hold_dest_syndrome <= dest_syndrome;
    for (int entry = 0; entry < 2; entry++) begin
      hold_key_partial[entry] <= key_partial[entry] ^ (key_entry_error[entry] ? key_syndrome : 8'd0);
      hold_dest_partial[entry] <= dest_partial[entry] ^ (dest_entry_error[entry] ? dest_syndrome : 6'd0);
    end
  end

endmodule
