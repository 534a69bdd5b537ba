// Control command engine: hash, issue, result check and one replay.
module fdb_spine_command
  import fdb_pkg::*;
  import fdb_spine_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // FROM THE REGISTERS
  input  logic        start,
  input  logic        start_insert,       // else delete
  input  logic [57:0] key,
  input  logic [8:0]  dest,
  input  logic        static_entry,
  input  logic [1:0]  inject_kind,
  input  logic [1:0]  inject_pipe,
  input  logic        inject_armed,

  // LEARN PATH
  output logic        control_issue,
  output request_t    control_request,
  input  logic        granted_control,
  output logic        inject_used,

  // PARTITION STATUS, REGISTERED
  input  logic [3:0]  applied,
  input  logic [3:0]  recovery,
  input  logic        recovery_pending,   // recovery delete in the spine or granted and not landed

  // RESULT
  output logic        busy,
  output logic        done,
  output logic [1:0]  result              // 0 done, 1 table full, 2 failed
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_GRANT,
    STATE_STATUS
  } state_t;

  state_t state;
  logic insert;
  logic replay;
  logic [3:0] countdown;
  logic [3:0][7:0] index;

  fdb_spine_hash u_hash (
    .key   (key),
    .index (index)
  );

  // CONTROL REQUEST
  // The key and entry registers stay put while a command runs, so the request is built from them.
  always_comb begin
    control_request = '0;
    control_request.kind = insert ? KIND_INSERT_ANY : KIND_DELETE_KEY;
    control_request.key = key;
    control_request.dest = dest;
    control_request.static_entry = static_entry;
    control_request.index = index;
    for (int p = 0; p < 4; p++) begin
      if (!replay && inject_armed && (inject_pipe == 2'(p))) begin
        control_request.inject[p] = inject_kind;
      end
    end
  end

  // RESULT OF THE BROADCAST IN f+10
  // A recovery delete still to land could undo the command's write, so the command ends done or
  // full only when none waits or is on its way anywhere, and is replayed otherwise.
  logic settled;
  logic all_applied;
  logic dropped_full;

  assign settled = !(|recovery) && !recovery_pending;
  assign all_applied = settled && (&applied);
  assign dropped_full = settled && insert && !(|applied);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      insert <= 1'b0;
      replay <= 1'b0;
      countdown <= '0;
      control_issue <= 1'b0;
      inject_used <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else begin
      control_issue <= 1'b0;
      inject_used <= 1'b0;
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            insert <= start_insert;
            replay <= 1'b0;
            control_issue <= 1'b1;
            state <= STATE_GRANT;
          end
        end
        STATE_GRANT: begin
          if (granted_control) begin
            inject_used <= !replay && inject_armed;
            countdown <= 4'd9;
            state <= STATE_STATUS;
          end
        end
        STATE_STATUS: begin
          countdown <= countdown - 4'd1;
          if (countdown == 4'd0) begin
            if (all_applied) begin
              result <= 2'd0;
              done <= 1'b1;
              state <= STATE_IDLE;
            end else if (dropped_full) begin
              result <= 2'd1;
              done <= 1'b1;
              state <= STATE_IDLE;
            end else if (!replay) begin
              replay <= 1'b1;
              control_issue <= 1'b1;
              state <= STATE_GRANT;
            end else begin
              result <= 2'd2;
              done <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE);

endmodule
