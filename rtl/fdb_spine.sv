// Learning spine: request arbitration, write broadcast, counters and the management port.
module fdb_spine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clk_mgmt,
  input  logic            rst_mgmt_n,
  input  logic            scan_en,

  // PARTITION RESETS
  output logic [3:0]      partition_rst_n,

  // LEARN REQUESTS FROM THE PARTITIONS
  input  logic [3:0]      lrn_valid,
  input  logic [3:0][1:0] lrn_op,
  input  logic [3:0][47:0] lrn_mac,
  input  logic [3:0][9:0] lrn_fid,
  input  logic [3:0][8:0] lrn_port,
  input  logic [3:0][31:0] lrn_index,
  input  logic [3:0][7:0] lrn_occ,
  input  logic [3:0][1:0] lrn_table,
  output logic [3:0]      lrn_ready,

  // WRITE BROADCAST TO THE PARTITIONS
  output logic [3:0]      wb_valid,
  output logic [3:0][1:0] wb_op,
  output logic [3:0][47:0] wb_mac,
  output logic [3:0][9:0] wb_fid,
  output logic [3:0][8:0] wb_dest,
  output logic [3:0]      wb_static,
  output logic [3:0][1:0] wb_table,
  output logic [3:0][7:0] wb_index,
  output logic [3:0]      wb_frame,
  output logic [3:0][1:0] wb_inject,

  // STATUS FROM THE PARTITIONS
  input  logic [3:0]      sts_ready,
  input  logic [3:0]      sts_applied,
  input  logic [3:0]      sts_recovery,
  input  logic [3:0]      sts_corrected,
  input  logic [3:0]      sts_uncorrectable,
  input  logic [3:0]      sts_lookup_dropped,
  input  logic [3:0]      sts_learn_dropped,

  // MANAGEMENT PORT
  input  logic            mgmt_req,
  input  logic            mgmt_write,
  input  logic [15:0]     mgmt_addr,
  input  logic [31:0]     mgmt_wdata,
  output logic            mgmt_ack,
  output logic [31:0]     mgmt_rdata,
  output logic            mgmt_error
);

  import fdb_spine_pkg::*;

  // RESET
  logic core_reset_n;
  logic reset_n;

  fdb_spine_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_reset_n      (core_reset_n),
    .partition_reset_n (partition_rst_n),
    .spine_reset_n     (reset_n)
  );

  // PARTITION STATUS
  logic all_ready;
  logic any_recovery;
  logic [3:0] applied;
  logic [3:0] recovery;
  logic [3:0][3:0] events;

  fdb_spine_status u_status (
    .clk                (clk),
    .reset_n            (reset_n),
    .sts_ready          (sts_ready),
    .sts_applied        (sts_applied),
    .sts_recovery       (sts_recovery),
    .sts_corrected      (sts_corrected),
    .sts_uncorrectable  (sts_uncorrectable),
    .sts_lookup_dropped (sts_lookup_dropped),
    .sts_learn_dropped  (sts_learn_dropped),
    .all_ready          (all_ready),
    .any_recovery       (any_recovery),
    .applied            (applied),
    .recovery           (recovery),
    .events             (events)
  );

  // LEARN PATH
  logic control_issue;
  request_t control_request;
  logic [REQUESTERS-1:0] input_valid;
  request_t [REQUESTERS-1:0] input_request;
  logic [REQUESTERS-1:0] input_stale;
  logic [REQUESTERS-1:0] check_valid;
  request_t [REQUESTERS-1:0] check_request;
  logic [REQUESTERS-1:0] check_valid_next;
  logic [REQUESTERS-1:0] blocked;
  logic recovery_flight;
  logic learn_landed;
  logic recovery_hold;
  logic recovery_waiting;
  logic [2:0] duplicate_drops;
  logic [3:0] held_drops;
  logic [2:0] phase;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] winner;
  grant_t history_a;
  grant_t history_b;
  logic granted_learn;
  logic granted_delete;
  logic granted_control;

  fdb_spine_intake u_intake (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lrn_valid        (lrn_valid),
    .lrn_op           (lrn_op),
    .lrn_mac          (lrn_mac),
    .lrn_fid          (lrn_fid),
    .lrn_port         (lrn_port),
    .lrn_index        (lrn_index),
    .lrn_occ          (lrn_occ),
    .lrn_table        (lrn_table),
    .lrn_ready        (lrn_ready),
    .control_issue    (control_issue),
    .control_request  (control_request),
    .phase            (phase),
    .history_b        (history_b),
    .check_valid_next (check_valid_next[3:0]),
    .input_valid      (input_valid),
    .input_request    (input_request),
    .input_stale      (input_stale)
  );

  fdb_spine_check u_check (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .input_valid      (input_valid),
    .input_request    (input_request),
    .grant            (grant),
    .winner           (winner),
    .history_a        (history_a),
    .history_b        (history_b),
    .input_stale      (input_stale),
    .hold             (recovery_hold),
    .recovery         (recovery),
    .check_valid      (check_valid),
    .check_request    (check_request),
    .check_valid_next (check_valid_next),
    .blocked          (blocked),
    .recovery_waiting (recovery_waiting),
    .duplicate_drops  (duplicate_drops),
    .held_drops       (held_drops)
  );

  // RECOVERY HOLD
  // Registered to keep the check entries' kinds out of the grant path. The hold then
  // lags by a cycle, which leaves it continuous from sts_recovery to the delete's grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recovery_hold <= 1'b1;
    end else begin
      recovery_hold <= recovery_waiting || any_recovery;
    end
  end

  // RECOVERY NOT YET LANDED
  logic recovery_pending;

  assign recovery_pending = recovery_waiting || recovery_flight;

  fdb_spine_grant u_grant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .check_valid     (check_valid),
    .check_request   (check_request),
    .blocked         (blocked),
    .all_ready       (all_ready),
    .phase           (phase),
    .grant           (grant),
    .winner          (winner),
    .history_a       (history_a),
    .history_b       (history_b),
    .recovery_flight (recovery_flight),
    .learn_landed    (learn_landed),
    .granted_learn   (granted_learn),
    .granted_delete  (granted_delete),
    .granted_control (granted_control),
    .wb_valid        (wb_valid),
    .wb_op           (wb_op),
    .wb_mac          (wb_mac),
    .wb_fid          (wb_fid),
    .wb_dest         (wb_dest),
    .wb_static       (wb_static),
    .wb_table        (wb_table),
    .wb_index        (wb_index),
    .wb_frame        (wb_frame),
    .wb_inject       (wb_inject)
  );

  // FULL DROPS REPORTED BY THE PARTITIONS
  // In phase 2 applied and recovery hold the partitions' status of the write broadcast ten cycles
  // before. A partition that did not apply a learn and raised no recovery found all four buckets full.
  logic full_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_drop <= 1'b0;
    end else begin
      full_drop <= (phase == 3'd2) && learn_landed && |(~applied & ~recovery);
    end
  end

  // EVENT COUNTERS
  // 4N+k: pipe N's event k; then learns, deletes, duplicates and full drops.
  logic [19:0][2:0] increment;
  logic [19:0][31:0] counter;
  logic [4:0] counter_select;
  logic [31:0] counter_value;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        increment[4 * p + k] = 3'(events[p][k]);
      end
      increment[4 * p + 3] = 3'(events[p][3]) + 3'(held_drops[p]);
    end
    increment[16] = 3'(granted_learn);
    increment[17] = 3'(granted_delete);
    increment[18] = duplicate_drops;
    increment[19] = 3'(full_drop);
  end

  for (genvar c = 0; c < 20; c++) begin : g_counter
    fdb_spine_counter u_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .increment (increment[c]),
      .value     (counter[c])
    );
  end

  assign counter_value = (counter_select < 5'd20) ? counter[counter_select] : 32'd0;

  // CONTROL COMMANDS
  logic command_start;
  logic command_insert;
  logic [57:0] key;
  logic [8:0] entry_dest;
  logic entry_static;
  logic [1:0] inject_kind;
  logic [1:0] inject_pipe;
  logic inject_armed;
  logic inject_used;
  logic command_busy;
  logic command_done;
  logic [1:0] command_result;

  fdb_spine_command u_command (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (command_start),
    .start_insert     (command_insert),
    .key              (key),
    .dest             (entry_dest),
    .static_entry     (entry_static),
    .inject_kind      (inject_kind),
    .inject_pipe      (inject_pipe),
    .inject_armed     (inject_armed),
    .control_issue    (control_issue),
    .control_request  (control_request),
    .granted_control  (granted_control),
    .inject_used      (inject_used),
    .applied          (applied),
    .recovery         (recovery),
    .recovery_pending (recovery_pending),
    .busy             (command_busy),
    .done             (command_done),
    .result           (command_result)
  );

  // MANAGEMENT CROSSING
  logic management_reset_n;
  logic management_up_sync;
  logic request;
  logic request_sync;
  logic field_write;
  logic [15:0] field_address;
  logic [31:0] field_data;
  logic acknowledge;
  logic busy;
  logic [31:0] response_data;
  logic response_error;

  fdb_mgmt_port u_mgmt_port (
    .clk_mgmt           (clk_mgmt),
    .rst_mgmt_n         (rst_mgmt_n),
    .scan_en            (scan_en),
    .mgmt_req           (mgmt_req),
    .mgmt_write         (mgmt_write),
    .mgmt_addr          (mgmt_addr),
    .mgmt_wdata         (mgmt_wdata),
    .mgmt_ack           (mgmt_ack),
    .mgmt_rdata         (mgmt_rdata),
    .mgmt_error         (mgmt_error),
    .management_reset_n (management_reset_n),
    .request            (request),
    .field_write        (field_write),
    .field_address      (field_address),
    .field_data         (field_data),
    .core_reset_n       (core_reset_n),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  fdb_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  fdb_sync u_management_up_sync (
    .clk      (clk),
    .data_in  (management_reset_n),
    .data_out (management_up_sync)
  );

  fdb_mgmt_core u_mgmt_core (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .request_sync       (request_sync),
    .management_up_sync (management_up_sync),
    .field_write        (field_write),
    .field_address      (field_address),
    .field_data         (field_data),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .response_data      (response_data),
    .response_error     (response_error),
    .table_ready        (all_ready),
    .counter_select     (counter_select),
    .counter_value      (counter_value),
    .command_start      (command_start),
    .command_insert     (command_insert),
    .key                (key),
    .entry_dest         (entry_dest),
    .entry_static       (entry_static),
    .inject_kind        (inject_kind),
    .inject_pipe        (inject_pipe),
    .inject_armed       (inject_armed),
    .inject_used        (inject_used),
    .command_busy       (command_busy),
    .command_done       (command_done),
    .command_result     (command_result)
  );

endmodule
