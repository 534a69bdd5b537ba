// Hit select, learn and move decision, occupancy, and the maintenance decision of a frame.
module fdb_table_decide #(
  parameter int SUBTABLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SLOT IN CYCLE T+5
  input  logic                 slot_lookup,
  input  logic                 slot_maint,
  input  logic                 slot_learn,
  input  logic [31:0]          slot_index,
  input  logic [3:0]           slot_read,
  input  logic [3:0][1:0]      match,
  input  logic [3:0][1:0]      valid,
  input  logic [3:0]           bad,
  input  logic [3:0]           corrected,
  input  logic [3:0][1:0][9:0] entry_dest,
  input  logic [3:0][1:0]      move_ok,

  // FRAME RECORD
  input  logic                 record_active,
  input  logic                 record_scrub,
  input  logic [1:0]           record_op,
  input  logic [1:0]           record_table,
  input  logic [1:0]           record_inject,

  // LOOKUP RESULT
  output logic                 result_hit,
  output logic [8:0]           result_dest,
  output logic                 result_static,
  output logic                 result_move,
  output logic                 result_learn,
  output logic                 result_error,
  output logic                 read_corrected,
  output logic                 read_uncorrectable,

  // REQUESTS
  output logic                 learn_valid,
  output logic                 learn_move,
  output logic [1:0]           learn_table,
  output logic [7:0]           learn_occ,
  output logic                 bucket_delete_valid,
  output logic [1:0]           bucket_delete_table,
  output logic [7:0]           bucket_delete_index,
  output logic                 key_delete_valid,
  output logic                 full_drop,

  // MAINTENANCE DECISION, FROM T+6
  output logic                 write,
  output logic [1:0]           write_table,
  output logic [7:0]           write_index,
  output logic                 write_entry,
  output logic [1:0]           write_mode,
  output logic [1:0]           write_inject,
  output logic                 applied,
  output logic [1:0]           update_kind
);

  import fdb_pkg::*;

  localparam logic [1:0] MODE_SCRUB = 2'd0;
  localparam logic [1:0] MODE_CLEAR = 2'd1;
  localparam logic [1:0] MODE_INSERT = 2'd2;
  localparam logic [1:0] MODE_DELETE = 2'd3;

  localparam logic [1:0] UPDATE_NONE = 2'd0;
  localparam logic [1:0] UPDATE_ADD = 2'd1;
  localparam logic [1:0] UPDATE_REMOVE = 2'd2;
  localparam logic [1:0] UPDATE_CLEAR = 2'd3;

  // BUCKET STATE
  logic [3:0]      present;
  logic [3:0]      unreadable;
  logic [3:0][1:0] hit;
  logic [3:0][1:0] occ;

  for (genvar subtable = 0; subtable < 4; subtable++) begin : g_table
    assign present[subtable] = subtable < SUBTABLES;
    assign unreadable[subtable] = present[subtable] && slot_read[subtable] && bad[subtable];
    assign hit[subtable][0] = present[subtable] && slot_read[subtable] && !bad[subtable] && match[subtable][0];
    assign hit[subtable][1] = present[subtable] && slot_read[subtable] && !bad[subtable] && match[subtable][1];
    assign occ[subtable] = (!present[subtable] || bad[subtable]) ? 2'd2 : {1'b0, valid[subtable][0]} + {1'b0, valid[subtable][1]};
  end

  logic any_bad;

  assign any_bad = |unreadable;

  // LEFTMOST HIT
  logic       found;
  logic [1:0] found_table;
  logic       found_entry;
  logic [9:0] found_dest;
  logic       found_move;

  always_comb begin
    found = 1'b0;
    found_table = 2'd0;
    found_entry = 1'b0;
    found_dest = 10'd0;
    found_move = 1'b0;
    for (int subtable = 3; subtable >= 0; subtable--) begin
      for (int entry = 1; entry >= 0; entry--) begin
        if (hit[subtable][entry]) begin
          found = 1'b1;
          found_table = 2'(subtable);
          found_entry = 1'(entry);
          found_dest = entry_dest[subtable][entry];
          found_move = move_ok[subtable][entry];
        end
      end
    end
  end

  // LEFTMOST BAD BUCKET
  logic [1:0] bad_table;

  always_comb begin
    bad_table = 2'd0;
    for (int subtable = 3; subtable >= 0; subtable--) begin
      if (unreadable[subtable]) begin
        bad_table = 2'(subtable);
      end
    end
  end

  // LOOKUP RESULT
  assign result_hit = found;
  assign result_dest = found_dest[8:0];
  assign result_static = found_dest[9];
  // The destination compare is made a cycle early in each bucket, against the slot's port.
  assign result_move = slot_learn && found && found_move;
  assign result_learn = slot_learn && (!found || result_move);
  assign result_error = any_bad;
  assign read_corrected = (slot_lookup || slot_maint) && |(corrected & slot_read & present);
  assign read_uncorrectable = (slot_lookup || slot_maint) && any_bad;

  assign learn_valid = slot_lookup && result_learn;
  assign learn_move = result_move;
  assign learn_table = result_move ? found_table : 2'd0;
  assign learn_occ = occ;

  // LEAST-LOADED BUCKET, LEFTMOST ON TIES
  logic       room;
  logic [1:0] least_table;

  always_comb begin
    least_table = 2'd0;
    for (int subtable = 3; subtable >= 0; subtable--) begin
      if (occ[subtable] == 2'd1) begin
        least_table = 2'(subtable);
      end
    end
    for (int subtable = 3; subtable >= 0; subtable--) begin
      if (occ[subtable] == 2'd0) begin
        least_table = 2'(subtable);
      end
    end
  end

  assign room = occ != {4{2'd2}};

  // MAINTENANCE DECISION
  logic       op_insert;
  logic       op_delete_key;
  logic       op_delete_bucket;
  logic       preferred_room;
  logic [1:0] target_table;
  logic       decide_write;
  logic [1:0] decide_table;
  logic       decide_entry;
  logic [1:0] decide_mode;
  logic       decide_applied;
  logic [1:0] decide_update;
  logic       decide_full_drop;

  assign op_insert = record_active && (record_op == OP_INSERT || record_op == OP_INSERT_ANY);
  assign op_delete_key = record_active && record_op == OP_DELETE_KEY;
  assign op_delete_bucket = record_active && record_op == OP_DELETE_BUCKET;
  assign preferred_room = record_op == OP_INSERT && occ[record_table] != 2'd2;
  assign target_table = preferred_room ? record_table : least_table;

  always_comb begin
    decide_write = 1'b0;
    decide_table = found_table;
    decide_entry = found_entry;
    decide_mode = MODE_SCRUB;
    decide_applied = 1'b0;
    decide_update = UPDATE_NONE;
    decide_full_drop = 1'b0;
    if (op_delete_bucket) begin
      decide_write = 1'b1;
      decide_table = record_table;
      decide_mode = MODE_CLEAR;
      decide_applied = 1'b1;
      decide_update = UPDATE_CLEAR;
    end else if (record_scrub) begin
      // Only a corrected word is written back. A clean word is left as read, so that an error
      // arriving between the read and the write is not overwritten with the word read before it.
      decide_write = !unreadable[record_table] && corrected[record_table];
      decide_table = record_table;
    end else if (op_insert && found) begin
      decide_write = !(record_op == OP_INSERT && found_dest[9]);
      decide_mode = MODE_INSERT;
      decide_applied = 1'b1;
    end else if (op_insert && any_bad) begin
      // Only the spine's preferred bucket is written, which every other copy then writes too.
      // A fallback here could pick another bucket than the copies that read clean.
      decide_write = preferred_room;
      decide_table = record_table;
      decide_entry = valid[record_table][0];
      decide_mode = MODE_INSERT;
      decide_update = preferred_room ? UPDATE_ADD : UPDATE_NONE;
    end else if (op_insert && room) begin
      decide_write = 1'b1;
      decide_table = target_table;
      decide_entry = valid[target_table][0];
      decide_mode = MODE_INSERT;
      decide_applied = 1'b1;
      decide_update = UPDATE_ADD;
    end else if (op_insert) begin
      decide_full_drop = record_op == OP_INSERT;
    end else if (op_delete_key && found) begin
      decide_write = 1'b1;
      decide_mode = MODE_DELETE;
      decide_applied = 1'b1;
      decide_update = UPDATE_REMOVE;
    end else if (op_delete_key) begin
      decide_applied = !any_bad;
    end
  end

  // WRITE BEHIND A FAILED ONE
  // The spine grants one more write before it sees the recovery of a broadcast that this pipe could
  // not apply. If that write places a new entry here, the copies may have placed it differently,
  // so its key is deleted too.
  logic failed;
  logic suspect;

  assign failed = record_active && any_bad && !decide_applied;

  // An insert that finds no key beside an unreadable bucket, or that places a new entry behind a
  // failed write. Written flat from the read because the queue's allocation hangs on it.
  assign key_delete_valid = slot_maint && op_insert && !found && (any_bad || (suspect && room));
  assign full_drop = slot_maint && decide_full_drop;

  // RECOVERY DELETE OF THE LEFTMOST UNREADABLE BUCKET
  assign bucket_delete_valid = (slot_lookup || (slot_maint && !op_delete_bucket)) && any_bad;
  assign bucket_delete_table = bad_table;
  assign bucket_delete_index = slot_index[8*bad_table +: 8];

  // DECISION REGISTER
  logic decision_clk;

  fdb_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (slot_maint || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      applied <= 1'b0;
      update_kind <= UPDATE_NONE;
      suspect <= 1'b0;
    end else begin
      write <= decide_write;
      applied <= decide_applied;
      update_kind <= decide_update;
      suspect <= failed;
    end
  end

  always_ff @(posedge decision_clk) begin
    write_table <= decide_table;
    write_index <= slot_index[8*decide_table +: 8];
    write_entry <= decide_entry;
    write_mode <= decide_mode;
    write_inject <= record_inject;
  end

endmodule
