// Core side of the management crossing and the register file.
module fdb_mgmt_core (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // FROM THE MANAGEMENT SIDE
  input  logic             request_sync,
  input  logic             management_up_sync,
  input  logic             field_write,     // held by the management side, sampled after request_sync
  input  logic [15:0]      field_address,
  input  logic [31:0]      field_data,

  // TO THE MANAGEMENT SIDE
  output logic             acknowledge,
  output logic             busy,
  output logic [31:0]      response_data,
  output logic             response_error,

  // TABLE STATE AND COUNTERS
  input  logic             table_ready,
  output logic [4:0]       counter_select,
  input  logic [31:0]      counter_value,

  // COMMAND ENGINE
  output logic             command_start,
  output logic             command_insert,
  output logic [57:0]      key,
  output logic [8:0]       entry_dest,
  output logic             entry_static,
  output logic [1:0]       inject_kind,
  output logic [1:0]       inject_pipe,
  output logic             inject_armed,
  input  logic             inject_used,
  input  logic             command_busy,
  input  logic             command_done,
  input  logic [1:0]       command_result
);

  localparam logic [31:0] ID_VALUE = 32'h4644_4201;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_KEY_LOW = 16'h0002;
  localparam logic [15:0] ADDRESS_KEY_HIGH = 16'h0003;
  localparam logic [15:0] ADDRESS_ENTRY = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0005;
  localparam logic [15:0] ADDRESS_INJECT = 16'h0006;

  typedef enum logic [2:0] {
    STATE_FLUSH,
    STATE_IDLE,
    STATE_ACCESS,
    STATE_COMMAND,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_active;
  logic cut_off;
  logic [4:0] flush_count;
  logic flush_over;

  assign request_active = request_sync && management_up_sync;

  // CAPTURED ACCESS
  logic capture;
  logic capture_clk;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  assign capture = (state == STATE_IDLE) && request_active;

  fdb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= field_write;
    access_address <= field_address;
    access_data <= field_data;
  end

  // ADDRESS DECODE
  logic is_counter;
  logic is_writable;
  logic is_mapped;

  always_comb begin
    is_counter = (access_address[15:4] == 12'h001) || (access_address[15:2] == 14'h0008);
    is_writable = (access_address >= ADDRESS_KEY_LOW) && (access_address <= ADDRESS_INJECT);
    is_mapped = is_counter || (access_address <= ADDRESS_INJECT);
    counter_select = access_address[5] ? {3'b100, access_address[1:0]} : {1'b0, access_address[3:0]};
  end

  // READ MULTIPLEXER
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_counter) begin
      read_data = counter_value;
    end else begin
      case (access_address)
        ADDRESS_ID: read_data = ID_VALUE;
        ADDRESS_STATUS: read_data = {28'd0, command_result, command_busy, table_ready};
        ADDRESS_KEY_LOW: read_data = key[31:0];
        ADDRESS_KEY_HIGH: read_data = {6'd0, key[57:48], key[47:32]};
        ADDRESS_ENTRY: read_data = {15'd0, entry_static, 7'd0, entry_dest};
        ADDRESS_INJECT: read_data = {23'd0, inject_armed, 2'd0, inject_pipe, 2'd0, inject_kind};
        default: read_data = '0;
      endcase
    end
  end

  // ACCESS RESULT
  logic perform_write;
  logic command_value;
  logic access_error;

  always_comb begin
    command_value = (access_data == 32'd1) || (access_data == 32'd2);
    if (!access_write) begin
      access_error = !is_mapped;
    end else if (access_address == ADDRESS_COMMAND) begin
      access_error = !command_value;
    end else begin
      access_error = !is_writable;
    end
    perform_write = (state == STATE_ACCESS) && access_write && is_writable && !access_error;
  end

  assign command_start = perform_write && (access_address == ADDRESS_COMMAND);
  assign command_insert = (access_data == 32'd1);

  // CONTROL REGISTERS
  logic registers_clk;
  logic registers_load;

  assign registers_load = perform_write || inject_used || !reset_n;

  fdb_clock_gate u_registers_gate (
    .clk         (clk),
    .enable      (registers_load),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
  );

  always_ff @(posedge registers_clk) begin
    if (!reset_n) begin
      key <= '0;
      entry_dest <= '0;
      entry_static <= 1'b0;
      inject_kind <= '0;
      inject_pipe <= '0;
      inject_armed <= 1'b0;
    end else begin
      if (inject_used) begin
        inject_armed <= 1'b0;
      end
      if (perform_write) begin
        case (access_address)
          ADDRESS_KEY_LOW: key[31:0] <= access_data;
          ADDRESS_KEY_HIGH: begin
            key[47:32] <= access_data[15:0];
            key[57:48] <= access_data[25:16];
          end
          ADDRESS_ENTRY: begin
            entry_dest <= access_data[8:0];
            entry_static <= access_data[16];
          end
          ADDRESS_INJECT: begin
            inject_kind <= access_data[1:0];
            inject_pipe <= access_data[5:4];
            inject_armed <= access_data[8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // HANDSHAKE
  // The acknowledge rises only while the request is still up, and falls only once it is down.
  logic load_response;
  logic clear_response;
  logic [31:0] next_data;
  logic next_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_FLUSH;
      acknowledge <= 1'b0;
      cut_off <= 1'b0;
      flush_count <= '0;
    end else begin
      case (state)
        STATE_FLUSH: begin
          // A request still up now was raised before or during the reset.
          flush_count <= flush_count + 5'd1;
          if (flush_over && request_active) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end else if (flush_over) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_active) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          cut_off <= 1'b0;
          if (command_start) begin
            state <= STATE_COMMAND;
          end else if (request_active) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_COMMAND: begin
          if (!request_active) begin
            cut_off <= 1'b1;
          end
          if (command_done) begin
            if (request_active && !cut_off) begin
              acknowledge <= 1'b1;
              state <= STATE_ACKNOWLEDGE;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_ACKNOWLEDGE: begin
          if (!request_active) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BUSY LEVEL
  // Taken from a register, because it crosses to the management side and a decode of the state
  // could pass through idle while the state changes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b1;
    end else begin
      busy <= (state != STATE_IDLE);
    end
  end

  // The response stays put for 32 cycles after a core reset, longer than the management
  // side needs to see the acknowledge fall, so a copy in progress is never mixed.
  assign flush_over = (flush_count == 5'd31);

  // RESPONSE REGISTER
  // No reset: a core reset must not change data that the management side may be copying.
  always_comb begin
    load_response = 1'b0;
    clear_response = 1'b0;
    next_data = '0;
    next_error = 1'b0;
    case (state)
      STATE_FLUSH: begin
        load_response = flush_over && request_active;
        next_error = 1'b1;
      end
      STATE_ACCESS: begin
        load_response = !command_start;
        next_data = access_write ? 32'd0 : read_data;
        next_error = access_error;
      end
      STATE_COMMAND: begin
        load_response = command_done;
      end
      STATE_ACKNOWLEDGE: begin
        clear_response = !request_active;
      end
      default: begin
      end
    endcase
  end

  logic response_clk;

  fdb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((load_response || clear_response) && reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= next_data;
    response_error <= next_error;
  end

endmodule
