// Learn queue: four places for learns and moves, four reserved for recovery deletes, and the lrn_ register.
module fdb_table_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // NEW REQUESTS, CYCLE T+5
  input  logic        learn_valid,
  input  logic        learn_move,
  input  logic [57:0] learn_key,
  input  logic [8:0]  learn_port,
  input  logic [31:0] learn_index,
  input  logic [7:0]  learn_occ,
  input  logic [1:0]  learn_table,
  input  logic        bucket_delete_valid,
  input  logic [1:0]  bucket_delete_table,
  input  logic [7:0]  bucket_delete_index,
  input  logic        key_delete_valid,
  input  logic [57:0] key_delete_key,
  input  logic [31:0] key_delete_index,

  // SLOT OF CYCLE T+4, FOR THE COMPARES
  input  logic [57:0] ahead_key,
  input  logic [8:0]  ahead_port,
  input  logic [31:0] ahead_index,

  // FRAME RECORD
  input  logic        record_active,
  input  logic [1:0]  record_op,
  input  logic [57:0] record_key,
  input  logic [8:0]  record_dest,
  input  logic [1:0]  record_table,
  input  logic [7:0]  record_index,

  // OCCUPANCY CHANGE OF THE FRAME'S WRITE
  input  logic        update_places,
  input  logic        update_entering,
  input  logic [1:0]  update_kind,
  input  logic        update_bad,
  input  logic [1:0]  update_table,
  input  logic [7:0]  update_index,

  // SPINE
  output logic        lrn_valid,
  output logic [1:0]  lrn_op,
  output logic [47:0] lrn_mac,
  output logic [9:0]  lrn_fid,
  output logic [8:0]  lrn_port,
  output logic [31:0] lrn_index,
  output logic [7:0]  lrn_occ,
  output logic [1:0]  lrn_table,
  input  logic        lrn_ready,
  output logic        recovery,
  output logic        dropped
);

  import fdb_pkg::*;

  localparam logic [1:0] UPDATE_ADD = 2'd1;
  localparam logic [1:0] UPDATE_REMOVE = 2'd2;
  localparam logic [1:0] UPDATE_CLEAR = 2'd3;

  localparam logic [1:0] REQUEST_KEY_DELETE = 2'd2;
  localparam logic [1:0] REQUEST_BUCKET_DELETE = 2'd3;

  function automatic logic [7:0] updated(
    input logic [7:0]  occ,
    input logic [31:0] index,
    input logic [1:0]  kind,
    input logic        bad,
    input logic [1:0]  changed_table,
    input logic [7:0]  changed_index
  );
    updated = occ;
    for (int subtable = 0; subtable < 4; subtable++) begin
      if (changed_table == 2'(subtable) && index[8*subtable +: 8] == changed_index && bad) begin
        updated[2*subtable +: 2] = 2'd2;
      end else if (changed_table == 2'(subtable) && index[8*subtable +: 8] == changed_index) begin
        case (kind)
          UPDATE_ADD: updated[2*subtable +: 2] = (occ[2*subtable +: 2] == 2'd2) ? 2'd2 : occ[2*subtable +: 2] + 2'd1;
          UPDATE_REMOVE: updated[2*subtable +: 2] = (occ[2*subtable +: 2] == 2'd0) ? 2'd0 : occ[2*subtable +: 2] - 2'd1;
          UPDATE_CLEAR: updated[2*subtable +: 2] = 2'd0;
          default: updated[2*subtable +: 2] = occ[2*subtable +: 2];
        endcase
      end
    end
  endfunction

  // PLACES
  logic [3:0]        normal_valid;
  logic [3:0]        normal_move;
  logic [3:0][57:0]  normal_key;
  logic [3:0][8:0]   normal_port;
  logic [3:0][31:0]  normal_index;
  logic [3:0][7:0]   normal_occ;
  logic [3:0][1:0]   normal_table;
  logic [3:0][3:0]   normal_older;     // [i][j]: place i entered before place j

  logic [3:0]        reserve_valid;
  logic [3:0]        reserve_key_delete;
  logic [3:0][57:0]  reserve_key;
  logic [3:0][31:0]  reserve_index;
  logic [3:0][1:0]   reserve_table;
  logic [3:0][3:0]   reserve_older;

  // TAKE SEEN ONE CYCLE LATE
  logic ready_seen;
  logic offered;
  logic taken;
  logic output_free;

  always_ff @(posedge clk) begin
    ready_seen <= lrn_ready;
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= lrn_valid;
    end
  end

  assign taken = offered && ready_seen;
  assign output_free = !lrn_valid || taken;

  // FRAME RECORD CHECKS
  logic       record_inserts;
  logic       record_clears;
  logic [3:0] normal_stale;
  logic [3:0] reserve_stale;
  logic       learn_stale;
  logic       bucket_delete_stale;

  assign record_inserts = record_active && (record_op == OP_INSERT || record_op == OP_INSERT_ANY);
  assign record_clears = record_active && record_op == OP_DELETE_BUCKET;

  for (genvar place = 0; place < 4; place++) begin : g_stale
    assign normal_stale[place] = record_inserts && normal_key[place] == record_key
                                 && (!normal_move[place] || normal_port[place] == record_dest);
    assign reserve_stale[place] = record_clears && !reserve_key_delete[place]
                                  && reserve_table[place] == record_table
                                  && reserve_index[place][7:0] == record_index;
  end

  assign learn_stale = record_inserts && learn_key == record_key && (!learn_move || learn_port == record_dest);
  assign bucket_delete_stale = record_clears && bucket_delete_table == record_table
                               && bucket_delete_index == record_index;

  // LIVE PLACES AND OLDEST
  logic [3:0] normal_live;
  logic [3:0] reserve_live;
  logic [3:0] normal_oldest;
  logic [3:0] reserve_oldest;

  assign normal_live = normal_valid & ~normal_stale;
  assign reserve_live = reserve_valid & ~reserve_stale;

  for (genvar place = 0; place < 4; place++) begin : g_oldest
    logic [3:0] normal_before;
    logic [3:0] reserve_before;

    for (genvar other = 0; other < 4; other++) begin : g_other
      assign normal_before[other] = other != place && normal_live[other] && normal_older[other][place];
      assign reserve_before[other] = other != place && reserve_live[other] && reserve_older[other][place];
    end

    assign normal_oldest[place] = normal_live[place] && !(|normal_before);
    assign reserve_oldest[place] = reserve_live[place] && !(|reserve_before);
  end

  // DUPLICATES AND MERGES
  // The key, port and index compares come from registers loaded a cycle earlier, against the
  // slot of cycle t+4 and what each place holds after that edge.
  logic [3:0]      normal_equal;
  logic [3:0]      reserve_key_equal;
  logic [3:0][3:0] reserve_index_equal;   // [place][sub-table]
  logic            output_equal;
  logic [3:0] learn_same;
  logic [3:0] bucket_delete_same;
  logic [3:0] key_delete_same;
  logic       learn_duplicate;
  logic       bucket_delete_merged;
  logic       key_delete_merged;
  logic [57:0] output_key;

  assign output_key = {lrn_fid, lrn_mac};

  for (genvar place = 0; place < 4; place++) begin : g_same
    assign learn_same[place] = normal_live[place] && normal_move[place] == learn_move && normal_equal[place];
    assign bucket_delete_same[place] = reserve_live[place] && !reserve_key_delete[place]
                                       && reserve_table[place] == bucket_delete_table
                                       && reserve_index_equal[place][bucket_delete_table];
    assign key_delete_same[place] = reserve_live[place] && reserve_key_delete[place] && reserve_key_equal[place];
  end

  assign learn_duplicate = (|learn_same) || (lrn_valid && lrn_op == {1'b0, learn_move} && output_equal);
  // A recovery delete never merges with the request at the pins, which the spine may be taking,
  // so that sts_recovery stays high until the spine has the new one.
  assign bucket_delete_merged = |bucket_delete_same;
  assign key_delete_merged = |key_delete_same;

  // OUTPUT SELECTION
  logic       pop_reserve;
  logic       pop_normal;
  logic       learn_accept;
  logic       learn_bypass;
  logic [3:0] normal_pop;
  logic [3:0] reserve_pop;

  assign pop_reserve = output_free && (|reserve_live);
  assign pop_normal = output_free && !(|reserve_live) && (|normal_live);
  assign normal_pop = pop_normal ? normal_oldest : 4'd0;
  assign reserve_pop = pop_reserve ? reserve_oldest : 4'd0;
  assign learn_accept = learn_valid && !learn_stale && !learn_duplicate;
  assign learn_bypass = learn_accept && output_free && !(|reserve_live) && !(|normal_live);

  // ALLOCATION
  logic [3:0] normal_free;
  logic [3:0] reserve_free;
  logic [3:0] normal_alloc;
  logic [3:0] bucket_delete_alloc;
  logic [3:0] key_delete_alloc;
  logic [3:0] reserve_alloc;
  logic       learn_store;
  logic       bucket_delete_store;
  logic       key_delete_store;
  logic       learn_dropped;
  logic       recovery_dropped;

  assign normal_free = ~normal_live | normal_pop;
  assign reserve_free = ~reserve_live | reserve_pop;
  assign learn_store = learn_accept && !learn_bypass;
  assign bucket_delete_store = bucket_delete_valid && !bucket_delete_stale && !bucket_delete_merged;
  assign key_delete_store = key_delete_valid && !key_delete_merged;

  always_comb begin
    normal_alloc = 4'd0;
    for (int place = 3; place >= 0; place--) begin
      if (normal_free[place]) begin
        normal_alloc = 4'd1 << place;
      end
    end
    if (!learn_store) begin
      normal_alloc = 4'd0;
    end
  end

  always_comb begin
    bucket_delete_alloc = 4'd0;
    for (int place = 3; place >= 0; place--) begin
      if (reserve_free[place]) begin
        bucket_delete_alloc = 4'd1 << place;
      end
    end
    if (!bucket_delete_store) begin
      bucket_delete_alloc = 4'd0;
    end
    key_delete_alloc = 4'd0;
    for (int place = 3; place >= 0; place--) begin
      if (reserve_free[place] && !bucket_delete_alloc[place]) begin
        key_delete_alloc = 4'd1 << place;
      end
    end
    if (!key_delete_store) begin
      key_delete_alloc = 4'd0;
    end
  end

  assign reserve_alloc = bucket_delete_alloc | key_delete_alloc;
  assign learn_dropped = learn_store && normal_alloc == 4'd0;
  assign recovery_dropped = (bucket_delete_store && bucket_delete_alloc == 4'd0)
                            || (key_delete_store && key_delete_alloc == 4'd0);
  assign dropped = learn_dropped || recovery_dropped;

  // ENTERING OCCUPANCY
  logic [7:0] entering_occ;

  assign entering_occ = update_entering ? updated(learn_occ, learn_index, update_kind, update_bad, update_table, update_index) : learn_occ;

  // NORMAL PLACES
  for (genvar place = 0; place < 4; place++) begin : g_normal
    logic data_clk;
    logic occ_clk;

    fdb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (normal_alloc[place]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    fdb_clock_gate u_occ_gate (
      .clk         (clk),
      .enable      (normal_alloc[place] || update_places),
      .test_enable (scan_en),
      .gated_clk   (occ_clk)
    );

    logic        move_stored;
    logic [57:0] key_stored;
    logic [8:0]  port_stored;
    logic [31:0] index_stored;
    logic [1:0]  table_stored;
    logic [7:0]  occ_stored;

    always_ff @(posedge data_clk) begin
      move_stored <= learn_move;
      key_stored <= learn_key;
      port_stored <= learn_port;
      index_stored <= learn_index;
      table_stored <= learn_table;
    end

    always_ff @(posedge occ_clk) begin
      if (normal_alloc[place]) begin
        occ_stored <= entering_occ;
      end else begin
        occ_stored <= updated(occ_stored, index_stored, update_kind, update_bad, update_table, update_index);
      end
    end

    assign normal_move[place] = move_stored;
    assign normal_key[place] = key_stored;
    assign normal_port[place] = port_stored;
    assign normal_index[place] = index_stored;
    assign normal_table[place] = table_stored;
    assign normal_occ[place] = occ_stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        normal_valid[place] <= 1'b0;
      end else begin
        normal_valid[place] <= normal_alloc[place] || (normal_live[place] && !normal_pop[place]);
      end
    end
  end

  // RESERVED PLACES
  for (genvar place = 0; place < 4; place++) begin : g_reserve
    logic data_clk;

    fdb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (reserve_alloc[place]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic        key_delete_stored;
    logic [57:0] key_stored;
    logic [31:0] index_stored;
    logic [1:0]  table_stored;

    always_ff @(posedge data_clk) begin
      key_delete_stored <= key_delete_alloc[place];
      key_stored <= key_delete_alloc[place] ? key_delete_key : 58'd0;
      index_stored <= key_delete_alloc[place] ? key_delete_index : {4{bucket_delete_index}};
      table_stored <= key_delete_alloc[place] ? 2'd0 : bucket_delete_table;
    end

    assign reserve_key_delete[place] = key_delete_stored;
    assign reserve_key[place] = key_stored;
    assign reserve_index[place] = index_stored;
    assign reserve_table[place] = table_stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve_valid[place] <= 1'b0;
      end else begin
        reserve_valid[place] <= reserve_alloc[place] || (reserve_live[place] && !reserve_pop[place]);
      end
    end
  end

  // AGE ORDER
  // Of two recovery deletes that enter together, the DELETE_BUCKET counts as the older.
  always_ff @(posedge clk) begin
    for (int place = 0; place < 4; place++) begin
      for (int other = 0; other < 4; other++) begin
        if (normal_alloc[other] && !normal_alloc[place]) begin
          normal_older[place][other] <= 1'b1;
        end else if (normal_alloc[place]) begin
          normal_older[place][other] <= 1'b0;
        end
        if (reserve_alloc[other] && !reserve_alloc[place]) begin
          reserve_older[place][other] <= 1'b1;
        end else if (reserve_alloc[place] && reserve_alloc[other]) begin
          reserve_older[place][other] <= bucket_delete_alloc[place];
        end else if (reserve_alloc[place]) begin
          reserve_older[place][other] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic        output_load;
  logic        output_clk;
  logic [1:0]  next_op;
  logic [57:0] next_key;
  logic [8:0]  next_port;
  logic [31:0] next_index;
  logic [7:0]  next_occ;
  logic [1:0]  next_table;

  assign output_load = pop_reserve || pop_normal || learn_bypass;

  always_comb begin
    next_op = {1'b0, learn_move};
    next_key = learn_key;
    next_port = learn_port;
    next_index = learn_index;
    next_occ = entering_occ;
    next_table = learn_table;
    for (int place = 0; place < 4; place++) begin
      if (normal_pop[place]) begin
        next_op = {1'b0, normal_move[place]};
        next_key = normal_key[place];
        next_port = normal_port[place];
        next_index = normal_index[place];
        next_occ = update_places ? updated(normal_occ[place], normal_index[place], update_kind, update_bad, update_table, update_index) : normal_occ[place];
        next_table = normal_table[place];
      end
    end
    for (int place = 0; place < 4; place++) begin
      if (reserve_pop[place]) begin
        next_op = reserve_key_delete[place] ? REQUEST_KEY_DELETE : REQUEST_BUCKET_DELETE;
        next_key = reserve_key[place];
        next_port = 9'd0;
        next_index = reserve_index[place];
        next_occ = 8'd0;
        next_table = reserve_table[place];
      end
    end
  end

  fdb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || update_places || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      lrn_op <= 2'd0;
      {lrn_fid, lrn_mac} <= 58'd0;
      lrn_port <= 9'd0;
      lrn_index <= 32'd0;
      lrn_occ <= 8'd0;
      lrn_table <= 2'd0;
    end else if (output_load) begin
      lrn_op <= next_op;
      {lrn_fid, lrn_mac} <= next_key;
      lrn_port <= next_port;
      lrn_index <= next_index;
      lrn_occ <= next_occ;
      lrn_table <= next_table;
    end else if (!lrn_op[1]) begin
      lrn_occ <= updated(lrn_occ, lrn_index, update_kind, update_bad, update_table, update_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrn_valid <= 1'b0;
      recovery <= 1'b0;
    end else begin
      lrn_valid <= output_load || (lrn_valid && !taken);
      recovery <= (|reserve_valid) || (lrn_valid && lrn_op[1]);
    end
  end

  // COMPARES FOR THE SLOT AHEAD
  logic       slot_repeats;
  logic       slot_key_repeats;
  logic [3:0] normal_ahead_equal;
  logic [3:0] reserve_ahead_key_equal;
  logic       popped_equal;

  assign slot_key_repeats = learn_key == ahead_key;
  assign slot_repeats = slot_key_repeats && learn_port == ahead_port;

  for (genvar place = 0; place < 4; place++) begin : g_next
    assign normal_ahead_equal[place] = normal_key[place] == ahead_key && normal_port[place] == ahead_port;
    assign reserve_ahead_key_equal[place] = reserve_key[place] == ahead_key;

    always_ff @(posedge clk) begin
      normal_equal[place] <= normal_alloc[place] ? slot_repeats : normal_ahead_equal[place];
      if (key_delete_alloc[place]) begin
        reserve_key_equal[place] <= slot_key_repeats;
      end else if (bucket_delete_alloc[place]) begin
        reserve_key_equal[place] <= ahead_key == 58'd0;
      end else begin
        reserve_key_equal[place] <= reserve_ahead_key_equal[place];
      end
      for (int subtable = 0; subtable < 4; subtable++) begin
        if (key_delete_alloc[place]) begin
          reserve_index_equal[place][subtable] <= key_delete_index[7:0] == ahead_index[8*subtable +: 8];
        end else if (bucket_delete_alloc[place]) begin
          reserve_index_equal[place][subtable] <= bucket_delete_index == ahead_index[8*subtable +: 8];
        end else begin
          reserve_index_equal[place][subtable] <= reserve_index[place][7:0] == ahead_index[8*subtable +: 8];
        end
      end
    end
  end

  always_comb begin
    popped_equal = slot_repeats;
    for (int place = 0; place < 4; place++) begin
      if (normal_pop[place]) begin
        popped_equal = normal_ahead_equal[place];
      end
    end
    for (int place = 0; place < 4; place++) begin
      if (reserve_pop[place]) begin
        popped_equal = reserve_ahead_key_equal[place] && ahead_port == 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_equal <= ahead_key == 58'd0 && ahead_port == 9'd0;
    end else if (output_load) begin
      output_equal <= popped_equal;
    end else begin
      output_equal <= output_key == ahead_key && lrn_port == ahead_port;
    end
  end

endmodule
