// Random lockstep of the learn queue against release 1.1's, output by output, every cycle.
`timescale 1ns/1ps

module queue_lockstep_tb;

  import fdb_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  int   cycles = 200000;
  int   seed = 1;
  int   mismatches = 0;
  int   loads = 0;
  int   duplicates = 0;
  int   merges = 0;

  always #0.4 clk = ~clk;

  // STIMULUS
  // Keys, ports and index bytes come from small pools, so that compares hit often.
  logic        learn_valid, learn_move, bucket_delete_valid, key_delete_valid;
  logic [57:0] ahead_key, learn_key;
  logic [8:0]  ahead_port, learn_port;
  logic [31:0] ahead_index, learn_index;
  logic [7:0]  learn_occ;
  logic [1:0]  learn_table, bucket_delete_table;
  logic [7:0]  bucket_delete_index;
  logic        record_active;
  logic [1:0]  record_op, record_table;
  logic [57:0] record_key;
  logic [8:0]  record_dest;
  logic [7:0]  record_index;
  logic        update_places, update_entering, update_bad;
  logic [1:0]  update_kind, update_table;
  logic [7:0]  update_index;
  logic        lrn_ready;

  function automatic logic [57:0] pool_key();
    return {56'(1), 2'($urandom_range(0, 3))};
  endfunction

  function automatic logic [7:0] pool_byte();
    return 8'($urandom_range(0, 2));
  endfunction

  always_ff @(posedge clk) begin
    learn_key <= ahead_key;
    learn_port <= ahead_port;
    learn_index <= ahead_index;
  end

  task automatic drive();
    ahead_key = pool_key();
    ahead_port = 9'($urandom_range(0, 1));
    ahead_index = {pool_byte(), pool_byte(), pool_byte(), pool_byte()};
    learn_valid = $urandom_range(0, 2) == 0;
    learn_move = $urandom_range(0, 3) == 0;
    learn_occ = 8'($urandom);
    learn_table = 2'($urandom);
    bucket_delete_valid = $urandom_range(0, 5) == 0;
    bucket_delete_table = 2'($urandom);
    bucket_delete_index = learn_index[8*bucket_delete_table +: 8];
    key_delete_valid = $urandom_range(0, 7) == 0;
    record_active = $urandom_range(0, 3) == 0;
    record_op = 2'($urandom);
    record_table = 2'($urandom);
    record_key = pool_key();
    record_dest = 9'($urandom_range(0, 1));
    record_index = pool_byte();
    update_places = $urandom_range(0, 3) == 0;
    update_entering = $urandom_range(0, 3) == 0;
    update_bad = $urandom_range(0, 7) == 0;
    update_kind = 2'($urandom);
    update_table = 2'($urandom);
    update_index = pool_byte();
    lrn_ready = $urandom_range(0, 2) != 0;
  endtask

  // QUEUES
  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [47:0] mac;
    logic [9:0]  fid;
    logic [8:0]  port;
    logic [31:0] index;
    logic [7:0]  occ;
    logic [1:0]  table_id;
    logic        recovery;
    logic        dropped;
  } outputs_t;

  outputs_t current, released;

  fdb_table_queue u_current (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .learn_valid(learn_valid), .learn_move(learn_move), .learn_key(learn_key), .learn_port(learn_port),
    .learn_index(learn_index), .learn_occ(learn_occ), .learn_table(learn_table),
    .bucket_delete_valid(bucket_delete_valid), .bucket_delete_table(bucket_delete_table),
    .bucket_delete_index(bucket_delete_index), .key_delete_valid(key_delete_valid),
    .key_delete_key(learn_key), .key_delete_index(learn_index),
    .ahead_key(ahead_key), .ahead_port(ahead_port), .ahead_index(ahead_index),
    .record_active(record_active), .record_op(record_op), .record_key(record_key), .record_dest(record_dest),
    .record_table(record_table), .record_index(record_index),
    .update_places(update_places), .update_entering(update_entering), .update_kind(update_kind),
    .update_bad(update_bad), .update_table(update_table), .update_index(update_index),
    .lrn_valid(current.valid), .lrn_op(current.op), .lrn_mac(current.mac), .lrn_fid(current.fid), .lrn_port(current.port),
    .lrn_index(current.index), .lrn_occ(current.occ), .lrn_table(current.table_id), .lrn_ready(lrn_ready),
    .recovery(current.recovery), .dropped(current.dropped)
  );

  fdb_table_queue_r11 u_released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .learn_valid(learn_valid), .learn_move(learn_move), .learn_key(learn_key), .learn_port(learn_port),
    .learn_index(learn_index), .learn_occ(learn_occ), .learn_table(learn_table),
    .bucket_delete_valid(bucket_delete_valid), .bucket_delete_table(bucket_delete_table),
    .bucket_delete_index(bucket_delete_index), .key_delete_valid(key_delete_valid),
    .key_delete_key(learn_key), .key_delete_index(learn_index),
    .record_active(record_active), .record_op(record_op), .record_key(record_key), .record_dest(record_dest),
    .record_table(record_table), .record_index(record_index),
    .update_places(update_places), .update_entering(update_entering), .update_kind(update_kind),
    .update_bad(update_bad), .update_table(update_table), .update_index(update_index),
    .lrn_valid(released.valid), .lrn_op(released.op), .lrn_mac(released.mac), .lrn_fid(released.fid),
    .lrn_port(released.port), .lrn_index(released.index), .lrn_occ(released.occ), .lrn_table(released.table_id),
    .lrn_ready(lrn_ready), .recovery(released.recovery), .dropped(released.dropped)
  );

  // RUN
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    drive();
    repeat (4) @(negedge clk) drive();
    // Outputs are compared shortly before the rising edge, once the inputs of the cycle have settled.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rst_n = $urandom_range(0, 499) != 0;
      drive();
      #0.3;
      if (current !== released) begin
        mismatches++;
        if (mismatches <= 5)
          $display("ERROR cycle %0d: queue outputs %h, release 1.1's %h", cycle, current, released);
      end
      if (released.valid && lrn_ready) loads++;
      if (learn_valid && u_released.learn_duplicate) duplicates++;
      if ((bucket_delete_valid && u_released.bucket_delete_merged) || (key_delete_valid && u_released.key_delete_merged))
        merges++;
    end
    $display("queue lockstep: %0d cycles, seed %0d, %0d requests taken, %0d duplicate learns, %0d merged deletes, %0d mismatches",
             cycles, seed, loads, duplicates, merges, mismatches);
    if (mismatches == 0 && loads > cycles / 20 && duplicates > cycles / 100 && merges > cycles / 100) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
    $finish;
  end

endmodule
