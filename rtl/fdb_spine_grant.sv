// Frame counter, round-robin grant, least-loaded pick and the four broadcast copies.
module fdb_spine_grant
  import fdb_pkg::*;
  import fdb_spine_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // CHECK STAGE
  input  logic [REQUESTERS-1:0]      check_valid,
  input  request_t [REQUESTERS-1:0]  check_request,
  input  logic [REQUESTERS-1:0]      blocked,
  input  logic                       all_ready,

  output logic [2:0]                 phase,
  output logic [REQUESTERS-1:0]      grant,
  output logic [REQUESTERS-1:0]      winner,
  output grant_t                     history_a,
  output grant_t                     history_b,
  output logic                       recovery_flight, // the latest grant is a recovery delete, not landed
  output logic                       learn_landed,    // the grant before it is a learn or move
  output logic                       granted_learn,   // one cycle, in phase 0
  output logic                       granted_delete,
  output logic                       granted_control,

  // WRITE BROADCAST, ONE COPY PER PARTITION
  output logic [3:0]                 wb_valid,
  output logic [3:0][1:0]            wb_op,
  output logic [3:0][47:0]           wb_mac,
  output logic [3:0][9:0]            wb_fid,
  output logic [3:0][8:0]            wb_dest,
  output logic [3:0]                 wb_static,
  output logic [3:0][1:0]            wb_table,
  output logic [3:0][7:0]            wb_index,
  output logic [3:0]                 wb_frame,
  output logic [3:0][1:0]            wb_inject
);

  // FRAME COUNTER
  // Resets to 1 so that wb_frame, which follows phase 7, stays equal to phase 0 through reset.
  logic last_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 3'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign last_phase = (phase == 3'd7);

  // PICK FOR EVERY ENTRY
  // Occupancies are 0 to 2: the leftmost empty bucket, else the leftmost with one entry.
  logic [REQUESTERS-1:0][1:0] pick;
  logic [REQUESTERS-1:0][1:0] entry_table;
  logic [REQUESTERS-1:0][3:0] entry_charge;
  logic [REQUESTERS-1:0][1:0] entry_op;
  logic [REQUESTERS-1:0] entry_inserts;
  logic [REQUESTERS-1:0] entry_learn;
  logic [REQUESTERS-1:0] entry_recovery;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic [3:0] empty;
      logic [2:0] single;
      for (int s = 0; s < 4; s++) begin
        empty[s] = (check_request[r].occupancy[s] == 2'd0);
      end
      for (int s = 0; s < 3; s++) begin
        single[s] = (check_request[r].occupancy[s] == 2'd1);
      end
      if (empty[0]) begin
        pick[r] = 2'd0;
      end else if (empty[1]) begin
        pick[r] = 2'd1;
      end else if (empty[2]) begin
        pick[r] = 2'd2;
      end else if (empty[3]) begin
        pick[r] = 2'd3;
      end else if (single[0]) begin
        pick[r] = 2'd0;
      end else if (single[1]) begin
        pick[r] = 2'd1;
      end else if (single[2]) begin
        pick[r] = 2'd2;
      end else begin
        pick[r] = 2'd3;
      end

      entry_table[r] = '0;
      entry_charge[r] = '0;
      entry_op[r] = OP_INSERT;
      entry_inserts[r] = 1'b0;
      entry_learn[r] = 1'b0;
      entry_recovery[r] = 1'b0;
      case (check_request[r].kind)
        KIND_LEARN: begin
          entry_table[r] = pick[r];
          entry_charge[r] = 4'b0001 << pick[r];
          entry_inserts[r] = 1'b1;
          entry_learn[r] = 1'b1;
        end
        KIND_MOVE: begin
          entry_table[r] = check_request[r].subtable;
          entry_inserts[r] = 1'b1;
          entry_learn[r] = 1'b1;
        end
        KIND_DELETE_KEY: begin
          entry_op[r] = OP_DELETE_KEY;
          entry_recovery[r] = (r != CONTROL);
        end
        KIND_DELETE_BUCKET: begin
          entry_table[r] = check_request[r].subtable;
          entry_op[r] = OP_DELETE_BUCKET;
          entry_recovery[r] = 1'b1;
        end
        KIND_INSERT_ANY: begin
          entry_charge[r] = 4'b1111;
          entry_op[r] = OP_INSERT_ANY;
          entry_inserts[r] = 1'b1;
        end
        default: begin
          entry_op[r] = OP_INSERT;
        end
      endcase
    end
  end

  // ROUND-ROBIN
  // Priority starts after the requester granted last. A learn whose buckets all show full is still
  // eligible, because only the partitions' own reads can tell a full table.
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] last_granted;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] chosen;
  logic any_grant;

  always_comb begin
    eligible = check_valid & ~blocked;
    if (!all_ready || !last_phase) begin
      eligible = '0;
    end

    after_last = '0;
    for (int r = 1; r < REQUESTERS; r++) begin
      after_last[r] = after_last[r - 1] | last_granted[r - 1];
    end
    masked = eligible & after_last;

    chosen = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (eligible[r]) begin
        chosen = REQUESTERS'(1) << r;
      end
    end
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (masked[r]) begin
        chosen = REQUESTERS'(1) << r;
      end
    end
  end

  assign grant = chosen;
  assign any_grant = |chosen;

  // WINNER MULTIPLEXER
  request_t selected;
  logic [1:0] selected_table;
  logic [3:0] selected_charge;
  logic [1:0] selected_op;
  logic selected_inserts;
  logic selected_learn;
  logic selected_recovery;

  always_comb begin
    selected = '0;
    selected_table = '0;
    selected_charge = '0;
    selected_op = '0;
    selected_inserts = 1'b0;
    selected_learn = 1'b0;
    selected_recovery = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (chosen[r]) begin
        selected |= check_request[r];
        selected_table |= entry_table[r];
        selected_charge |= entry_charge[r];
        selected_op |= entry_op[r];
        selected_inserts |= entry_inserts[r];
        selected_learn |= entry_learn[r];
        selected_recovery |= entry_recovery[r];
      end
    end
  end

  // GRANT STATE
  logic frame_load;
  logic frame_clk;
  logic learn_granted;

  assign frame_load = last_phase | !reset_n;

  fdb_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      last_granted <= REQUESTERS'(1) << CONTROL;
      winner <= '0;
      history_a <= '0;
      history_b <= '0;
      recovery_flight <= 1'b0;
      learn_granted <= 1'b0;
      learn_landed <= 1'b0;
    end else begin
      if (any_grant) begin
        last_granted <= chosen;
      end
      winner <= chosen;
      history_b <= history_a;
      recovery_flight <= any_grant && selected_recovery;
      learn_granted <= any_grant && selected_learn;
      learn_landed <= learn_granted;
      history_a.valid <= any_grant;
      history_a.inserts <= selected_inserts;
      history_a.kind <= selected.kind;
      history_a.subtable <= selected.subtable;
      history_a.key <= selected.key;
      history_a.index <= selected.index;
      history_a.charge <= selected_charge;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_learn <= 1'b0;
      granted_delete <= 1'b0;
      granted_control <= 1'b0;
    end else begin
      granted_control <= chosen[CONTROL];
      granted_learn <= any_grant && ((selected.kind == KIND_LEARN) || (selected.kind == KIND_MOVE));
      granted_delete <= any_grant && ((selected.kind == KIND_DELETE_KEY) || (selected.kind == KIND_DELETE_BUCKET));
    end
  end

  // BROADCAST COPIES
  // Each copy is one register from the same inputs and drives its partition's pins directly.
  for (genvar p = 0; p < 4; p++) begin : g_copy
    logic copy_clk;
    logic valid;
    logic frame;
    logic [1:0] op;
    logic [57:0] key;
    logic [8:0] dest;
    logic static_entry;
    logic [1:0] subtable;
    logic [7:0] bucket;
    logic [1:0] inject;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((last_phase && any_grant) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
        frame <= 1'b0;
      end else begin
        valid <= any_grant;
        frame <= last_phase;
      end
    end

    always_ff @(posedge copy_clk) begin
      if (!reset_n) begin
        op <= '0;
        key <= '0;
        dest <= '0;
        static_entry <= 1'b0;
        subtable <= '0;
        bucket <= '0;
        inject <= '0;
      end else begin
        op <= selected_op;
        key <= selected.key;
        dest <= selected.dest;
        static_entry <= selected.static_entry;
        subtable <= selected_table;
        bucket <= selected.bucket;
        inject <= selected.inject[p];
      end
    end

    assign wb_valid[p] = valid;
    assign wb_frame[p] = frame;
    assign wb_op[p] = op;
    assign wb_mac[p] = key[47:0];
    assign wb_fid[p] = key[57:48];
    assign wb_dest[p] = dest;
    assign wb_static[p] = static_entry;
    assign wb_table[p] = subtable;
    assign wb_index[p] = bucket;
    assign wb_inject[p] = inject;
  end

endmodule
