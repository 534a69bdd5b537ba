// One pipe's copy of the learned-address table.
module fdb_table #(
  parameter int SUBTABLES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUPS FROM THE PARSER
  input  logic        lkp_valid,
  input  logic        lkp_learn,
  input  logic [47:0] lkp_mac,
  input  logic [9:0]  lkp_fid,
  input  logic [8:0]  lkp_port,
  output logic        lkp_ready,

  // RESULTS TO THE FORWARDING STAGE
  output logic        res_valid,
  output logic        res_hit,
  output logic [8:0]  res_dest,
  output logic        res_static,
  output logic        res_move,
  output logic        res_learn,
  output logic        res_error,

  // LEARN REQUESTS TO THE SPINE
  output logic        lrn_valid,
  output logic [1:0]  lrn_op,
  output logic [47:0] lrn_mac,
  output logic [9:0]  lrn_fid,
  output logic [8:0]  lrn_port,
  output logic [31:0] lrn_index,
  output logic [7:0]  lrn_occ,
  output logic [1:0]  lrn_table,
  input  logic        lrn_ready,

  // WRITE BROADCAST FROM THE SPINE
  input  logic        wb_valid,
  input  logic [1:0]  wb_op,
  input  logic [47:0] wb_mac,
  input  logic [9:0]  wb_fid,
  input  logic [8:0]  wb_dest,
  input  logic        wb_static,
  input  logic [1:0]  wb_table,
  input  logic [7:0]  wb_index,
  input  logic        wb_frame,
  input  logic [1:0]  wb_inject,

  // STATUS TO THE SPINE
  output logic        sts_ready,
  output logic        sts_applied,
  output logic        sts_recovery,
  output logic        sts_corrected,
  output logic        sts_uncorrectable,
  output logic        sts_lookup_dropped,
  output logic        sts_learn_dropped,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);


  import fdb_pkg::*;

  localparam logic [1:0] UPDATE_NONE = 2'd0;

  // RESET REGISTER
  // The distributed reset arrives across the top like the other spine-edge inputs, so it
  // too goes into a register first, one cycle later in every partition alike.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [3:0] present;

  for (genvar subtable = 0; subtable < 4; subtable++) begin : g_present
    assign present[subtable] = subtable < SUBTABLES;
  end

  // INPUT REGISTERS
  logic        lookup_valid;
  logic        lookup_learn;
  logic [57:0] lookup_key;
  logic [8:0]  lookup_port;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      lookup_valid <= lkp_valid;
      ready_seen <= lkp_ready;
    end
    lookup_learn <= lkp_learn;
    lookup_key <= {lkp_fid, lkp_mac};
    lookup_port <= lkp_port;
  end

  logic        frame_marker;
  logic        broadcast_valid;
  logic [1:0]  broadcast_op;
  logic [57:0] broadcast_key;
  logic [8:0]  broadcast_dest;
  logic        broadcast_static;
  logic [1:0]  broadcast_table;
  logic [7:0]  broadcast_index;
  logic [1:0]  broadcast_inject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_marker <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      frame_marker <= wb_frame;
      broadcast_valid <= wb_valid;
    end
    broadcast_op <= wb_op;
    broadcast_key <= {wb_fid, wb_mac};
    broadcast_dest <= wb_dest;
    broadcast_static <= wb_static;
    broadcast_table <= wb_table;
    broadcast_index <= wb_index;
    broadcast_inject <= wb_inject;
  end

  // FRAME COUNTER
  logic [2:0] frame_cycle;
  logic       locked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_cycle <= 3'd0;
      locked <= 1'b0;
    end else begin
      frame_cycle <= frame_marker ? 3'd2 : frame_cycle + 3'd1;
      locked <= locked || frame_marker;
    end
  end

  // TABLE CLEAR
  logic [8:0] clear_count;
  logic       clearing;
  logic       table_ready;

  assign clearing = !clear_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_count <= 9'd0;
      table_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 9'd1;
      end
      table_ready <= !clearing && locked;
    end
  end

  // Low from the first cycle in which the reset register is low, so that no lookup is accepted
  // once the partition is in reset: rst_n itself is a term, one cycle ahead of reset_n.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= table_ready && frame_cycle != 3'd7 && frame_cycle != 3'd4;
    end
  end

  // SCRUB POINTER
  logic       maint_slot;
  logic       scrub_step;
  logic [1:0] scrub_table;
  logic [7:0] scrub_index;
  logic       scrub_clk;

  assign maint_slot = frame_marker && table_ready;
  assign scrub_step = maint_slot && !broadcast_valid;

  fdb_clock_gate u_scrub_gate (
    .clk         (clk),
    .enable      (scrub_step || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    if (!reset_n) begin
      scrub_table <= 2'd0;
      scrub_index <= 8'd0;
    end else begin
      scrub_index <= scrub_index + 8'd1;
      if (scrub_index == 8'd255) begin
        scrub_table <= (scrub_table == 2'(SUBTABLES - 1)) ? 2'd0 : scrub_table + 2'd1;
      end
    end
  end

  // FRAME RECORD
  logic            record_active;
  logic            record_scrub;
  logic [1:0]      record_op;
  logic [57:0]     record_key;
  logic [8:0]      record_dest;
  logic            record_static;
  logic [1:0]      record_table;
  logic [7:0]      record_index;
  logic [1:0]      record_inject;
  logic [1:0][7:0] record_key_partial;
  logic [1:0][5:0] record_dest_partial;
  logic [1:0][7:0] entry_key_partial;
  logic [1:0][5:0] entry_dest_partial;
  logic            record_clk;

  fdb_ecc_check #(.DATA_BITS(118), .CHECK_BITS(8)) u_entry0_key_check (
    .data  ({59'd0, 1'b1, broadcast_key}),
    .check (entry_key_partial[0])
  );

  fdb_ecc_check #(.DATA_BITS(118), .CHECK_BITS(8)) u_entry1_key_check (
    .data  ({1'b1, broadcast_key, 59'd0}),
    .check (entry_key_partial[1])
  );

  fdb_ecc_check #(.DATA_BITS(20), .CHECK_BITS(6)) u_entry0_dest_check (
    .data  ({10'd0, broadcast_static, broadcast_dest}),
    .check (entry_dest_partial[0])
  );

  fdb_ecc_check #(.DATA_BITS(20), .CHECK_BITS(6)) u_entry1_dest_check (
    .data  ({broadcast_static, broadcast_dest, 10'd0}),
    .check (entry_dest_partial[1])
  );

  fdb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (frame_marker || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!reset_n) begin
      record_active <= 1'b0;
      record_scrub <= 1'b0;
    end else begin
      record_active <= maint_slot && broadcast_valid;
      record_scrub <= scrub_step;
    end
  end

  always_ff @(posedge record_clk) begin
    record_op <= broadcast_op;
    record_key <= broadcast_key;
    record_dest <= broadcast_dest;
    record_static <= broadcast_static;
    record_table <= broadcast_valid ? broadcast_table : scrub_table;
    record_index <= broadcast_valid ? broadcast_index : scrub_index;
    record_inject <= broadcast_valid ? broadcast_inject : INJECT_NONE;
    record_key_partial <= entry_key_partial;
    record_dest_partial <= entry_dest_partial;
  end

  // HASH AND SLOT
  logic [57:0] hash_key;
  logic [31:0] hash_index;
  logic        bucket_slot;
  logic        slot_lookup_next;
  logic [31:0] slot_index_next;
  logic [3:0]  slot_read_next;

  assign hash_key = frame_marker ? broadcast_key : lookup_key;

  fdb_hash #(.SUBTABLES(SUBTABLES)) u_hash (
    .key   (hash_key),
    .index (hash_index)
  );

  assign bucket_slot = !broadcast_valid || broadcast_op == OP_DELETE_BUCKET;
  assign slot_lookup_next = lookup_valid && ready_seen;

  always_comb begin
    slot_index_next = hash_index;
    slot_read_next = slot_lookup_next ? present : 4'd0;
    if (maint_slot && bucket_slot) begin
      slot_index_next = broadcast_valid ? {4{broadcast_index}} : {4{scrub_index}};
      slot_read_next = broadcast_valid ? 4'd0 : 4'd1 << scrub_table;
    end else if (maint_slot) begin
      slot_read_next = present;
    end
  end

  // SLOT PIPELINE, T+2 TO T+5
  logic [5:2]        slot_lookup;
  logic [5:2]        slot_accepted;    // every accepted lookup, kept through a reset for its result
  logic [5:2]        slot_maint;
  logic [5:2]        slot_learn;
  logic [5:2][57:0]  slot_key;
  logic [5:2][8:0]   slot_port;
  logic [5:2][31:0]  slot_index;
  logic [5:2][3:0]   slot_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_lookup <= '0;
      slot_maint <= '0;
    end else begin
      slot_lookup <= {slot_lookup[4:2], slot_lookup_next};
      slot_maint <= {slot_maint[4:2], maint_slot};
    end
    slot_accepted <= {slot_accepted[4:2], slot_lookup_next};
    slot_learn <= {slot_learn[4:2], lookup_learn && slot_lookup_next};
    slot_key <= {slot_key[4:2], hash_key};
    slot_port <= {slot_port[4:2], lookup_port};
    slot_index <= {slot_index[4:2], slot_index_next};
    slot_read <= {slot_read[4:2], slot_read_next};
  end

  // DECISION OF THE FRAME
  logic       write;
  logic [1:0] write_table;
  logic [7:0] write_index;
  logic       write_entry;
  logic [1:0] write_mode;
  logic [1:0] write_inject;
  logic       applied;
  logic [1:0] update_kind;
  logic       write_slot;

  assign write_slot = table_ready && frame_cycle == 3'd6;

  // SRAM CONTROL REGISTERS
  logic [3:0][7:0] sram_address;
  logic [3:0]      sram_enable;
  logic [3:0]      sram_write;

  always_ff @(posedge clk) begin
    for (int subtable = 0; subtable < 4; subtable++) begin
      if (clearing) begin
        sram_address[subtable] <= clear_count[7:0];
      end else if (write_slot) begin
        sram_address[subtable] <= write_index;
      end else begin
        sram_address[subtable] <= slot_index_next[8*subtable +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int subtable = 0; subtable < 4; subtable++) begin
      if (!reset_n) begin
        sram_enable[subtable] <= 1'b0;
        sram_write[subtable] <= 1'b0;
      end else if (clearing) begin
        sram_enable[subtable] <= present[subtable];
        sram_write[subtable] <= present[subtable];
      end else if (write_slot) begin
        sram_enable[subtable] <= write && write_table == 2'(subtable) && present[subtable];
        sram_write[subtable] <= write && write_table == 2'(subtable) && present[subtable];
      end else begin
        sram_enable[subtable] <= slot_read_next[subtable];
        sram_write[subtable] <= 1'b0;
      end
    end
  end

  // SUB-TABLES
  logic [1:0][127:0]     pair_key_word;
  logic [1:0][31:0]      pair_dest_word;
  logic [3:0][1:0]       match;
  logic [3:0][1:0]       valid;
  logic [3:0]            bad;
  logic [3:0]            corrected;
  logic [3:0][1:0][9:0]  entry_dest;
  logic [3:0][1:0]       move_ok;
  logic [3:0][117:0]     hold_key_data;
  logic [3:0][7:0]       hold_key_syndrome;
  logic [3:0][1:0][7:0]  hold_key_partial;
  logic [3:0][19:0]      hold_dest_data;
  logic [3:0][5:0]       hold_dest_syndrome;
  logic [3:0][1:0][5:0]  hold_dest_partial;

  for (genvar subtable = 0; subtable < 4; subtable++) begin : g_table
    if (subtable < SUBTABLES) begin : g_used
      logic [127:0] key_word;
      logic [31:0]  dest_word;

      fdb_sram_key u_key_sram (
        .clk        (clk),
        .enable     (sram_enable[subtable]),
        .write      (sram_write[subtable]),
        .address    (sram_address[subtable]),
        .write_data (pair_key_word[subtable/2]),
        .read_data  (key_word)
      );

      fdb_sram_dest u_dest_sram (
        .clk        (clk),
        .enable     (sram_enable[subtable]),
        .write      (sram_write[subtable]),
        .address    (sram_address[subtable]),
        .write_data (pair_dest_word[subtable/2]),
        .read_data  (dest_word)
      );

      fdb_table_bucket u_bucket (
        .clk                (clk),
        .scan_en            (scan_en),
        .key_word           (key_word),
        .dest_word          (dest_word),
        .key                (slot_key[4]),
        .port               (slot_port[4]),
        .hold_load          (slot_maint[4]),
        .match              (match[subtable]),
        .valid              (valid[subtable]),
        .bad                (bad[subtable]),
        .corrected          (corrected[subtable]),
        .entry_dest         (entry_dest[subtable]),
        .move_ok            (move_ok[subtable]),
        .hold_key_data      (hold_key_data[subtable]),
        .hold_key_syndrome  (hold_key_syndrome[subtable]),
        .hold_key_partial   (hold_key_partial[subtable]),
        .hold_dest_data     (hold_dest_data[subtable]),
        .hold_dest_syndrome (hold_dest_syndrome[subtable]),
        .hold_dest_partial  (hold_dest_partial[subtable])
      );
    end else begin : g_absent
      assign match[subtable] = '0;
      assign valid[subtable] = '0;
      assign bad[subtable] = 1'b0;
      assign corrected[subtable] = 1'b0;
      assign entry_dest[subtable] = '0;
      assign move_ok[subtable] = '0;
      assign hold_key_data[subtable] = '0;
      assign hold_key_syndrome[subtable] = '0;
      assign hold_key_partial[subtable] = '0;
      assign hold_dest_data[subtable] = '0;
      assign hold_dest_syndrome[subtable] = '0;
      assign hold_dest_partial[subtable] = '0;
    end
  end

  // HIT, LEARN AND MAINTENANCE DECISION
  logic       result_hit;
  logic [8:0] result_dest;
  logic       result_static;
  logic       result_move;
  logic       result_learn;
  logic       result_error;
  logic       read_corrected;
  logic       read_uncorrectable;
  logic       learn_valid;
  logic       learn_move;
  logic [1:0] learn_table;
  logic [7:0] learn_occ;
  logic       bucket_delete_valid;
  logic [1:0] bucket_delete_table;
  logic [7:0] bucket_delete_index;
  logic       key_delete_valid;
  logic       full_drop;

  fdb_table_decide #(.SUBTABLES(SUBTABLES)) u_decide (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .slot_lookup         (slot_lookup[5]),
    .slot_maint          (slot_maint[5]),
    .slot_learn          (slot_learn[5]),
    .slot_index          (slot_index[5]),
    .slot_read           (slot_read[5]),
    .match               (match),
    .valid               (valid),
    .bad                 (bad),
    .corrected           (corrected),
    .entry_dest          (entry_dest),
    .move_ok             (move_ok),
    .record_active       (record_active),
    .record_scrub        (record_scrub),
    .record_op           (record_op),
    .record_table        (record_table),
    .record_inject       (record_inject),
    .result_hit          (result_hit),
    .result_dest         (result_dest),
    .result_static       (result_static),
    .result_move         (result_move),
    .result_learn        (result_learn),
    .result_error        (result_error),
    .read_corrected      (read_corrected),
    .read_uncorrectable  (read_uncorrectable),
    .learn_valid         (learn_valid),
    .learn_move          (learn_move),
    .learn_table         (learn_table),
    .learn_occ           (learn_occ),
    .bucket_delete_valid (bucket_delete_valid),
    .bucket_delete_table (bucket_delete_table),
    .bucket_delete_index (bucket_delete_index),
    .key_delete_valid    (key_delete_valid),
    .full_drop           (full_drop),
    .write               (write),
    .write_table         (write_table),
    .write_index         (write_index),
    .write_entry         (write_entry),
    .write_mode          (write_mode),
    .write_inject        (write_inject),
    .applied             (applied),
    .update_kind         (update_kind)
  );

  // MERGE, ONE WRITE BUS PER PAIR
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    fdb_table_merge u_merge (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .clearing           (clearing),
      .hold_key_data      (hold_key_data[2*pair +: 2]),
      .hold_key_syndrome  (hold_key_syndrome[2*pair +: 2]),
      .hold_key_partial   (hold_key_partial[2*pair +: 2]),
      .hold_dest_data     (hold_dest_data[2*pair +: 2]),
      .hold_dest_syndrome (hold_dest_syndrome[2*pair +: 2]),
      .hold_dest_partial  (hold_dest_partial[2*pair +: 2]),
      .load               (write_slot && write && write_table[1] == 1'(pair)),
      .second             (write_table[0]),
      .entry              (write_entry),
      .mode               (write_mode),
      .inject             (write_inject),
      .key                (record_key),
      .dest_entry         ({record_static, record_dest}),
      .key_partial        (record_key_partial),
      .dest_partial       (record_dest_partial),
      .key_word           (pair_key_word[pair]),
      .dest_word          (pair_dest_word[pair])
    );
  end

  // LEARN QUEUE
  logic update_bad;
  logic update_places;
  logic update_entering;
  logic queue_dropped;

  // A write that planted a double-bit error has left its bucket unreadable: waiting requests
  // count that bucket as 2, as the read of a lookup would.
  assign update_bad = write && (write_inject == INJECT_KEY_DOUBLE || write_inject == INJECT_DEST_DOUBLE);
  assign update_places = table_ready && frame_cycle == 3'd0 && (update_kind != UPDATE_NONE || update_bad);
  assign update_entering = table_ready && (frame_cycle == 3'd0 || frame_cycle == 3'd1)
                           && (update_kind != UPDATE_NONE || update_bad);

  fdb_table_queue u_queue (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .learn_valid         (learn_valid),
    .learn_move          (learn_move),
    .learn_key           (slot_key[5]),
    .learn_port          (slot_port[5]),
    .learn_index         (slot_index[5]),
    .ahead_key           (slot_key[4]),
    .ahead_port          (slot_port[4]),
    .ahead_index         (slot_index[4]),
    .learn_occ           (learn_occ),
    .learn_table         (learn_table),
    .bucket_delete_valid (bucket_delete_valid),
    .bucket_delete_table (bucket_delete_table),
    .bucket_delete_index (bucket_delete_index),
    .key_delete_valid    (key_delete_valid),
    .key_delete_key      (slot_key[5]),
    .key_delete_index    (slot_index[5]),
    .record_active       (record_active),
    .record_op           (record_op),
    .record_key          (record_key),
    .record_dest         (record_dest),
    .record_table        (record_table),
    .record_index        (record_index),
    .update_places       (update_places),
    .update_entering     (update_entering),
    .update_kind         (update_kind),
    .update_bad          (update_bad),
    .update_table        (write_table),
    .update_index        (write_index),
    .lrn_valid           (lrn_valid),
    .lrn_op              (lrn_op),
    .lrn_mac             (lrn_mac),
    .lrn_fid             (lrn_fid),
    .lrn_port            (lrn_port),
    .lrn_index           (lrn_index),
    .lrn_occ             (lrn_occ),
    .lrn_table           (lrn_table),
    .lrn_ready           (lrn_ready),
    .recovery            (sts_recovery),
    .dropped             (queue_dropped)
  );

  // RESULT, T+6 TO T+8
  // The valid bits follow the accepted lookups and take no reset, so that every accepted lookup
  // gets res_valid eight cycles later; a reset clears the result fields and slot_lookup, so a
  // lookup caught by it is answered as a miss that raised no learn.
  logic [8:6]       result_valid;
  logic [8:6]       result_hit_stage;
  logic [8:6][8:0]  result_dest_stage;
  logic [8:6]       result_static_stage;
  logic [8:6]       result_move_stage;
  logic [8:6]       result_learn_stage;
  logic [8:6]       result_error_stage;

  always_ff @(posedge clk) begin
    result_valid <= {result_valid[7:6], slot_accepted[5]};
    if (!reset_n) begin
      result_hit_stage <= '0;
      result_dest_stage <= '0;
      result_static_stage <= '0;
      result_move_stage <= '0;
      result_learn_stage <= '0;
      result_error_stage <= '0;
    end else begin
      result_hit_stage <= {result_hit_stage[7:6], slot_lookup[5] && result_hit};
      result_dest_stage <= {result_dest_stage[7:6], slot_lookup[5] ? result_dest : 9'd0};
      result_static_stage <= {result_static_stage[7:6], slot_lookup[5] && result_static};
      result_move_stage <= {result_move_stage[7:6], slot_lookup[5] && result_move};
      result_learn_stage <= {result_learn_stage[7:6], slot_lookup[5] && result_learn};
      result_error_stage <= {result_error_stage[7:6], slot_lookup[5] && result_error};
    end
  end

  assign res_valid = result_valid[8];
  assign res_hit = result_hit_stage[8];
  assign res_dest = result_dest_stage[8];
  assign res_static = result_static_stage[8];
  assign res_move = result_move_stage[8];
  assign res_learn = result_learn_stage[8];
  assign res_error = result_error_stage[8];

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_applied <= 1'b0;
      sts_corrected <= 1'b0;
      sts_uncorrectable <= 1'b0;
      sts_lookup_dropped <= 1'b0;
      sts_learn_dropped <= 1'b0;
    end else begin
      sts_applied <= table_ready && frame_cycle == 3'd0 && applied;
      sts_corrected <= read_corrected;
      sts_uncorrectable <= read_uncorrectable;
      sts_lookup_dropped <= lookup_valid && !ready_seen;
      sts_learn_dropped <= queue_dropped || full_drop;
    end
  end

  assign sts_ready = table_ready;

  // SCAN
  assign scan_out = 4'd0;

endmodule
