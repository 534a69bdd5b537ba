// Management side of the register port crossing, on clk_mgmt.
module fdb_mgmt_port (
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        mgmt_error,

  // TO THE CORE SIDE
  output logic        management_reset_n,
  output logic        request,
  output logic        field_write,
  output logic [15:0] field_address,
  output logic [31:0] field_data,

  // FROM THE CORE SIDE
  input  logic        core_reset_n,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t state;

  // RESET AND SYNCHRONIZERS
  logic core_up;
  logic acknowledge_sync;
  logic busy_sync;

  fdb_reset_sync u_reset_sync (
    .clk         (clk_mgmt),
    .reset_in_n  (rst_mgmt_n),
    .reset_out_n (management_reset_n)
  );

  fdb_sync u_core_up_sync (
    .clk      (clk_mgmt),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  fdb_sync u_acknowledge_sync (
    .clk      (clk_mgmt),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  fdb_sync u_busy_sync (
    .clk      (clk_mgmt),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  // CORE IDLE
  // Two samples in a row, because the first after a management reset can predate
  // the core seeing the request that the reset cut off.
  logic core_quiet;
  logic core_quiet_before;
  logic launch;

  assign core_quiet = !acknowledge_sync && !busy_sync;

  always_ff @(posedge clk_mgmt) begin
    if (!management_reset_n) begin
      core_quiet_before <= 1'b0;
    end else begin
      core_quiet_before <= core_quiet;
    end
  end

  assign launch = (state == STATE_IDLE) && mgmt_req && core_up && core_quiet && core_quiet_before;

  // CORE RESET GRACE
  // A request that meets the core in reset is refused only after four cycles, since the
  // core's release reaches this side up to three cycles after rst_n rises.
  logic [2:0] grace;
  logic grace_over;

  assign grace_over = (grace == 3'd4);

  always_ff @(posedge clk_mgmt) begin
    if (!management_reset_n) begin
      grace <= '0;
    end else if ((state != STATE_IDLE) || !mgmt_req || core_up) begin
      grace <= '0;
    end else if (!grace_over) begin
      grace <= grace + 3'd1;
    end
  end

  // FIELD REGISTERS
  // No reset, so that a management reset cannot change fields the core may be sampling.
  logic field_clk;

  fdb_clock_gate u_field_gate (
    .clk         (clk_mgmt),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_write <= mgmt_write;
    field_address <= mgmt_addr;
    field_data <= mgmt_wdata;
  end

  // HANDSHAKE
  logic finish;
  logic finish_error;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      STATE_IDLE: begin
        finish = mgmt_req && !core_up && grace_over;
        finish_error = 1'b1;
      end
      STATE_WAIT: begin
        finish = acknowledge_sync || !core_up;
        finish_error = !acknowledge_sync;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_mgmt) begin
    if (!management_reset_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      mgmt_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (finish) begin
            mgmt_ack <= 1'b1;
            state <= STATE_DONE;
          end else if (launch) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (finish) begin
            request <= 1'b0;
            mgmt_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (!mgmt_req) begin
            mgmt_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // RESPONSE COPY
  // An error from either side returns zero data.
  logic copy_clk;

  fdb_clock_gate u_copy_gate (
    .clk         (clk_mgmt),
    .enable      (finish || !management_reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!management_reset_n) begin
      mgmt_rdata <= '0;
      mgmt_error <= 1'b0;
    end else if (finish_error || response_error) begin
      mgmt_rdata <= '0;
      mgmt_error <= 1'b1;
    end else begin
      mgmt_rdata <= response_data;
      mgmt_error <= 1'b0;
    end
  end

endmodule
