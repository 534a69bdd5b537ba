// Check stage: peer compares, in-flight occupancy correction, drops and the recovery hold.
module fdb_spine_check
  import fdb_spine_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [2:0]                 phase,

  // INPUT STAGE
  input  logic [REQUESTERS-1:0]      input_valid,
  input  request_t [REQUESTERS-1:0]  input_request,

  // GRANTS
  input  logic [REQUESTERS-1:0]      grant,           // in phase 7, loads the broadcast at the next edge
  input  logic [REQUESTERS-1:0]      winner,          // grant of the last phase 7, valid in phase 0
  input  grant_t                     history_a,       // grant of the latest phase 0
  input  grant_t                     history_b,       // grant of the phase 0 before
  input  logic [REQUESTERS-1:0]      input_stale,     // taken after a landing that made it stale

  // RECOVERY
  input  logic                       hold,            // recovery waiting somewhere, registered
  input  logic [3:0]                 recovery,        // registered sts_recovery of each pipe

  // CHECK STAGE
  output logic [REQUESTERS-1:0]      check_valid,
  output request_t [REQUESTERS-1:0]  check_request,
  output logic [REQUESTERS-1:0]      check_valid_next,
  output logic [REQUESTERS-1:0]      blocked,
  output logic                       recovery_waiting,

  // DROP EVENTS
  output logic [2:0]                 duplicate_drops,
  output logic [3:0]                 held_drops       // per pipe, two cycles after the drop
);

  function automatic logic [1:0] add_saturated(logic [1:0] occupancy, logic first, logic second);
    logic [2:0] sum;
    sum = 3'(occupancy) + 3'(first) + 3'(second);
    return (sum > 3'd2) ? 2'd2 : sum[1:0];
  endfunction

  function automatic logic is_delete(kind_t kind);
    return (kind == KIND_DELETE_KEY) || (kind == KIND_DELETE_BUCKET);
  endfunction

  function automatic logic is_learn(kind_t kind);
    return (kind == KIND_LEARN) || (kind == KIND_MOVE);
  endfunction

  function automatic logic clears_bucket(grant_t granted, request_t request);
    return granted.valid && (granted.kind == KIND_DELETE_BUCKET) && (granted.subtable == request.subtable)
      && (granted.index[granted.subtable] == request.index[request.subtable]);
  endfunction

  logic phase_zero;
  logic phase_early;                      // B has not landed for a request taken now

  assign phase_zero = (phase == 3'd0);
  assign phase_early = (phase == 3'd0) || (phase == 3'd1);

  // IN-FLIGHT CORRECTION OF ARRIVING REQUESTS
  request_t [REQUESTERS-1:0] corrected;
  logic [REQUESTERS-1:0] drop_learn;
  logic [REQUESTERS-1:0] drop_bucket;
  logic [REQUESTERS-1:0] drop_input;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      corrected[r] = input_request[r];
      for (int s = 0; s < 4; s++) begin
        corrected[r].occupancy[s] = add_saturated(
          input_request[r].occupancy[s],
          history_a.valid && history_a.charge[s] && (history_a.index[s] == input_request[r].index[s]),
          phase_early && history_b.valid && history_b.charge[s] && (history_b.index[s] == input_request[r].index[s]));
      end
      corrected[r].bucket = input_request[r].index[input_request[r].subtable];

      // A learn is also dropped when an insert of its key landed while it waited at the pins.
      drop_learn[r] = input_valid[r] && (input_request[r].kind == KIND_LEARN) && (r != CONTROL)
        && (input_stale[r]
         || (history_a.valid && history_a.inserts && (history_a.key == input_request[r].key))
         || (phase_early && history_b.valid && history_b.inserts && (history_b.key == input_request[r].key)));

      // A recovery delete read before an identical one landed is stale: that delete cleared the bucket.
      drop_bucket[r] = 1'b0;
      if (r != CONTROL) begin
        drop_bucket[r] = input_valid[r] && (input_request[r].kind == KIND_DELETE_BUCKET)
          && (input_stale[r] || clears_bucket(history_a, input_request[r])
           || (phase_early && clears_bucket(history_b, input_request[r])));
      end

      drop_input[r] = drop_learn[r] || drop_bucket[r];
    end
  end

  // PEER COMPARES
  // Each requester's waiting request is its input entry if it has one, else its check entry.
  kind_t [REQUESTERS-1:0] waiting_kind;
  logic [REQUESTERS-1:0][57:0] waiting_key;
  logic [REQUESTERS-1:0][8:0] waiting_dest;
  logic [REQUESTERS-1:0][1:0] waiting_subtable;
  logic [REQUESTERS-1:0][7:0] waiting_bucket;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] same_key_next;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] merge_next;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] same_key;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] merge;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      waiting_kind[r] = input_valid[r] ? corrected[r].kind : check_request[r].kind;
      waiting_key[r] = input_valid[r] ? corrected[r].key : check_request[r].key;
      waiting_dest[r] = input_valid[r] ? corrected[r].dest : check_request[r].dest;
      waiting_subtable[r] = input_valid[r] ? corrected[r].subtable : check_request[r].subtable;
      waiting_bucket[r] = input_valid[r] ? corrected[r].bucket : check_request[r].bucket;
    end

    same_key_next = '0;
    merge_next = '0;
    for (int p = 0; p < REQUESTERS; p++) begin
      for (int q = p + 1; q < REQUESTERS; q++) begin
        logic key_equal;
        logic kind_equal;
        logic identical;
        key_equal = (waiting_key[p] == waiting_key[q]);
        kind_equal = (waiting_kind[p] == waiting_kind[q]);
        if (waiting_kind[p] == KIND_DELETE_BUCKET) begin
          identical = kind_equal && (waiting_subtable[p] == waiting_subtable[q]) && (waiting_bucket[p] == waiting_bucket[q]);
        end else if (waiting_kind[p] == KIND_MOVE) begin
          identical = kind_equal && key_equal && (waiting_dest[p] == waiting_dest[q]) && (waiting_subtable[p] == waiting_subtable[q]);
        end else begin
          identical = kind_equal && key_equal;
        end
        same_key_next[p][q] = key_equal;
        same_key_next[q][p] = key_equal;
        // the control port never merges with a pipe request
        if (q != CONTROL) begin
          merge_next[p][q] = identical;
          merge_next[q][p] = identical;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    same_key <= same_key_next;
    merge <= merge_next;
  end

  // DROPS BY THE LATEST GRANT
  // Done in phase 0 from registered matrices, since the next pick is seven cycles away.
  request_t [REQUESTERS-1:0] fixed;
  logic [REQUESTERS-1:0] drop_check;
  logic [REQUESTERS-1:0] drop_held;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      fixed[r] = check_request[r];
      for (int s = 0; s < 4; s++) begin
        fixed[r].occupancy[s] = add_saturated(
          check_request[r].occupancy[s],
          history_a.valid && history_a.charge[s] && (history_a.index[s] == check_request[r].index[s]),
          1'b0);
      end

      drop_check[r] = 1'b0;
      if (r != CONTROL && phase_zero && check_valid[r]) begin
        if (check_request[r].kind == KIND_LEARN) begin
          drop_check[r] = history_a.inserts && |(winner & same_key[r]);
        end else begin
          drop_check[r] = |(winner & merge[r]);
        end
      end

    end
  end

  // RECOVERY HOLD
  // Learns, moves and control commands wait while a recovery delete waits anywhere. A pipe's own
  // learn or move is dropped instead while that pipe has recovery deletes queued, since the learn
  // holds the pipe's only place in the spine and the deletes could never be taken. It is never
  // granted in that cycle, so the drop and the grant cannot meet.
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      drop_held[r] = 1'b0;
      blocked[r] = 1'b0;
      if (r == CONTROL) begin
        blocked[r] = hold;
      end else if (is_learn(check_request[r].kind)) begin
        drop_held[r] = check_valid[r] && recovery[r];
        blocked[r] = hold || recovery[r];
      end
    end
  end

  // CHECK REGISTERS
  assign check_valid_next = (check_valid & ~grant & ~drop_check & ~drop_held) | (input_valid & ~drop_input);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= check_valid_next;
    end
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_check
    logic gated_clk;
    request_t held;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid[r] | phase_zero),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= input_valid[r] ? corrected[r] : fixed[r];
    end

    assign check_request[r] = held;
  end

  // RECOVERY DELETES IN THE SPINE
  always_comb begin
    recovery_waiting = 1'b0;
    for (int p = 0; p < 4; p++) begin
      recovery_waiting |= input_valid[p] && is_delete(input_request[p].kind) && !drop_bucket[p];
      recovery_waiting |= check_valid[p] && is_delete(check_request[p].kind);
    end
  end

  // DROP COUNTS
  // Counted two cycles late, to keep the compares and the sum out of the counters' adders.
  logic [3:0] duplicate_mask;
  logic [3:0] held_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      duplicate_mask <= '0;
      held_mask <= '0;
      duplicate_drops <= '0;
      held_drops <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        duplicate_mask[p] <= drop_learn[p] || (drop_check[p] && is_learn(check_request[p].kind));
      end
      held_mask <= drop_held[3:0] & ~drop_check[3:0];
      duplicate_drops <= 3'(duplicate_mask[0]) + 3'(duplicate_mask[1]) + 3'(duplicate_mask[2]) + 3'(duplicate_mask[3]);
      held_drops <= held_mask;
    end
  end

endmodule
