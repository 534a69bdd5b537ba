`timescale 1ns/1ps

module fdb_tb;

  import fdb_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 0.888;
  localparam real MGMT_PERIOD_NS = 10.0;
  logic clk = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  int cycle = 0;

  // The counter moves in the same step as the edge, so a process that wakes
  // on the rising edge already sees the number of the new cycle.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) cycle++;
    end
  end

  initial begin
    #1.7;
    forever #(MGMT_PERIOD_NS / 2.0) clk_mgmt = ~clk_mgmt;
  end

  // PIPE PORTS
  logic        lkp_valid [4];
  logic        lkp_learn [4];
  logic [47:0] lkp_mac [4];
  logic [9:0]  lkp_fid [4];
  logic [8:0]  lkp_port [4];
  logic        lkp_ready [4];
  logic        res_valid [4];
  logic        res_hit [4];
  logic [8:0]  res_dest [4];
  logic        res_static [4];
  logic        res_move [4];
  logic        res_learn [4];
  logic        res_error [4];

  // MANAGEMENT AND SCAN PORTS
  logic        mgmt_req = 1'b0;
  logic        mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [31:0] mgmt_wdata = '0;
  logic        mgmt_ack;
  logic [31:0] mgmt_rdata;
  logic        mgmt_error;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  fdb_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_mgmt         (clk_mgmt),
    .rst_mgmt_n       (rst_mgmt_n),
    .pipe0_lkp_valid  (lkp_valid[0]),
    .pipe0_lkp_learn  (lkp_learn[0]),
    .pipe0_lkp_mac    (lkp_mac[0]),
    .pipe0_lkp_fid    (lkp_fid[0]),
    .pipe0_lkp_port   (lkp_port[0]),
    .pipe0_lkp_ready  (lkp_ready[0]),
    .pipe0_res_valid  (res_valid[0]),
    .pipe0_res_hit    (res_hit[0]),
    .pipe0_res_dest   (res_dest[0]),
    .pipe0_res_static (res_static[0]),
    .pipe0_res_move   (res_move[0]),
    .pipe0_res_learn  (res_learn[0]),
    .pipe0_res_error  (res_error[0]),
    .pipe1_lkp_valid  (lkp_valid[1]),
    .pipe1_lkp_learn  (lkp_learn[1]),
    .pipe1_lkp_mac    (lkp_mac[1]),
    .pipe1_lkp_fid    (lkp_fid[1]),
    .pipe1_lkp_port   (lkp_port[1]),
    .pipe1_lkp_ready  (lkp_ready[1]),
    .pipe1_res_valid  (res_valid[1]),
    .pipe1_res_hit    (res_hit[1]),
    .pipe1_res_dest   (res_dest[1]),
    .pipe1_res_static (res_static[1]),
    .pipe1_res_move   (res_move[1]),
    .pipe1_res_learn  (res_learn[1]),
    .pipe1_res_error  (res_error[1]),
    .pipe2_lkp_valid  (lkp_valid[2]),
    .pipe2_lkp_learn  (lkp_learn[2]),
    .pipe2_lkp_mac    (lkp_mac[2]),
    .pipe2_lkp_fid    (lkp_fid[2]),
    .pipe2_lkp_port   (lkp_port[2]),
    .pipe2_lkp_ready  (lkp_ready[2]),
    .pipe2_res_valid  (res_valid[2]),
    .pipe2_res_hit    (res_hit[2]),
    .pipe2_res_dest   (res_dest[2]),
    .pipe2_res_static (res_static[2]),
    .pipe2_res_move   (res_move[2]),
    .pipe2_res_learn  (res_learn[2]),
    .pipe2_res_error  (res_error[2]),
    .pipe3_lkp_valid  (lkp_valid[3]),
    .pipe3_lkp_learn  (lkp_learn[3]),
    .pipe3_lkp_mac    (lkp_mac[3]),
    .pipe3_lkp_fid    (lkp_fid[3]),
    .pipe3_lkp_port   (lkp_port[3]),
    .pipe3_lkp_ready  (lkp_ready[3]),
    .pipe3_res_valid  (res_valid[3]),
    .pipe3_res_hit    (res_hit[3]),
    .pipe3_res_dest   (res_dest[3]),
    .pipe3_res_static (res_static[3]),
    .pipe3_res_move   (res_move[3]),
    .pipe3_res_learn  (res_learn[3]),
    .pipe3_res_error  (res_error[3]),
    .mgmt_req         (mgmt_req),
    .mgmt_write       (mgmt_write),
    .mgmt_addr        (mgmt_addr),
    .mgmt_wdata       (mgmt_wdata),
    .mgmt_ack         (mgmt_ack),
    .mgmt_rdata       (mgmt_rdata),
    .mgmt_error       (mgmt_error),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  random_source rng;
  fdb_model model;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("ERROR run stopped after 40 errors");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  // A fault that leaves nothing more to test ends the run at once.
  function automatic void abort(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  // LOOKUP RECORDS
  typedef struct {
    key_t       key;
    bit         source;
    logic [8:0] port;
    int         tag;
    bit         unready;                  // present only in a cycle without lkp_ready
  } lookup_t;

  typedef struct {
    int         pipe;
    int         cycle;
    key_t       key;
    bit         source;
    logic [8:0] port;
    int         tag;
    bit         optional;                 // cut off by a core reset
    bit         hit;
    logic [8:0] dest;
    bit         is_static;
    bit         move;
    bit         learn;
    bit         error;
  } outcome_t;

  localparam int TAG_PROBE = -1;
  localparam int FILL_IDLE = 0;
  localparam int FILL_WORKLOAD = 1;
  localparam int FILL_PROBE = 2;
  localparam int FILL_ALWAYS = 3;

  lookup_t  waiting [4][$];
  outcome_t in_flight [4][$];
  outcome_t done_list [$];
  outcome_t result_of [int];
  outcome_t probe_log [$];
  int       next_tag = 1;
  int       fill_mode = FILL_IDLE;
  key_t     probe_key;
  bit       errors_allowed = 0;

  // figures
  int accepted_count [4];
  int unready_presented [4];
  int latency_min = 1000;
  int latency_max = 0;

  // MODEL EVENTS
  localparam int EVENT_COMMAND = 0;
  localparam int EVENT_COMMIT = 1;
  localparam int EVENT_CANCEL = 2;
  localparam int EVENT_CLEAR = 3;
  localparam int EVENT_TOLERANT = 4;
  localparam int MAX_CYCLE = 32'h7fff_ffff;

  typedef struct {
    int     cycle;
    int     kind;
    key_t   key;
    entry_t entry;
    int     command;
  } model_event_t;

  model_event_t events [$];
  int hold_cycle = MAX_CYCLE;
  int agree_cycle = -1;
  outcome_t agree_list [$];

  function automatic void push_event(int at, int kind, key_t key, entry_t entry, int command);
    model_event_t item;
    int position;
    item.cycle = at;
    item.kind = kind;
    item.key = key;
    item.entry = entry;
    item.command = command;
    position = events.size();
    while (position > 0 && events[position - 1].cycle > at) position--;
    events.insert(position, item);
  endfunction

  function automatic void apply_events(int upto);
    while (events.size() > 0 && events[0].cycle <= upto) begin
      model_event_t item;
      item = events.pop_front();
      case (item.kind)
        EVENT_COMMAND: model.add_command(item.key, item.entry, item.command, item.cycle);
        EVENT_COMMIT: model.commit_command(item.key, item.command);
        EVENT_CANCEL: model.cancel_command(item.key, item.command);
        EVENT_CLEAR: model.clear();
        default: model.make_tolerant(item.key);
      endcase
    end
  endfunction

  function automatic void check_outcome(outcome_t item);
    string message;
    key_record entry_record;
    apply_events(item.cycle);

    // same key in one cycle reads the same in every pipe
    if (item.cycle != agree_cycle) begin
      agree_list.delete();
      agree_cycle = item.cycle;
    end
    entry_record = model.record(item.key);
    if (!item.error && !entry_record.tolerant && !model.tolerant_all) begin
      foreach (agree_list[i])
        if (agree_list[i].key == item.key)
          if (agree_list[i].hit != item.hit || agree_list[i].dest != item.dest || agree_list[i].is_static != item.is_static)
            fail($sformatf("lookups of %s in cycle %0d differ: pipe %0d hit %0d dest %0d, pipe %0d hit %0d dest %0d",
                           key_text(item.key), item.cycle, agree_list[i].pipe, agree_list[i].hit, agree_list[i].dest,
                           item.pipe, item.hit, item.dest));
      agree_list.push_back(item);
    end

    message = model.check(item.key, item.source, item.port, item.cycle, item.hit, item.dest, item.is_static,
                          item.move, item.learn, item.error, errors_allowed);
    if (message != "")
      fail($sformatf("pipe %0d %s lookup of %s accepted in cycle %0d: %s", item.pipe,
                     pick(item.source, "source", "destination"), key_text(item.key), item.cycle, message));
  endfunction

  function automatic void process_model(int upto);
    while (done_list.size() > 0) begin
      if (done_list[0].cycle > upto || done_list[0].cycle >= hold_cycle) break;
      check_outcome(done_list.pop_front());
    end
  endfunction

  // CORE STATE AND LKP_READY PATTERN
  localparam int CORE_START = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_CLEAR = 2;
  localparam int CORE_UP = 3;

  int core_state = CORE_START;
  int reset_cycle = 0;
  int release_cycle = 0;
  int ready_cycle = 0;
  int frame_base = -1;
  int first_low = -1;

  function automatic bit ready_expected(int at);
    int phase;
    phase = (at - frame_base) % 8;
    return !(phase == 0 || phase == 5);
  endfunction

  function automatic int frame_phase(int at);
    return (at - frame_base) % 8;
  endfunction

  function automatic void monitor_ready();
    bit ready;
    ready = lkp_ready[0];
    if (core_state != CORE_START && core_state != CORE_RESET)
      for (int p = 0; p < 4; p++)
        if ($isunknown(lkp_ready[p]) || $isunknown(res_valid[p]))
          fail($sformatf("pipe %0d lkp_ready or res_valid unknown", p));
    for (int p = 1; p < 4; p++)
      if (core_state == CORE_UP && lkp_ready[p] !== lkp_ready[0])
        fail($sformatf("lkp_ready of pipe %0d differs from pipe 0", p));

    case (core_state)
      CORE_RESET: begin
        if (cycle > reset_cycle + 4)
          for (int p = 0; p < 4; p++)
            if (lkp_ready[p] === 1'b1) fail($sformatf("pipe %0d lkp_ready high in core reset", p));
        if (rst_n === 1'b1) begin
          core_state = CORE_CLEAR;
          release_cycle = cycle;
        end
      end
      CORE_CLEAR: begin
        if (lkp_ready[0] === 1'b1) begin
          if (cycle - release_cycle < 256)
            fail($sformatf("lkp_ready rose %0d cycles after reset, before the table clear of 256 cycles",
                           cycle - release_cycle));
          core_state = CORE_UP;
          ready_cycle = cycle;
          frame_base = -1;
          first_low = -1;
        end else if (cycle - release_cycle > 1000) begin
          fail("lkp_ready not high 1000 cycles after reset");
          release_cycle = cycle;
        end
      end
      CORE_UP: begin
        if (frame_base < 0) begin
          if (ready !== 1'b1) begin
            if (first_low < 0) first_low = cycle;
            else begin
              if (cycle - first_low == 5) frame_base = first_low;
              else if (cycle - first_low == 3) frame_base = cycle - 8;
              else fail($sformatf("lkp_ready low in cycles %0d and %0d, not five or three apart", first_low, cycle));
              if (frame_base < 0) first_low = cycle;
            end
          end
        end else if (ready !== ready_expected(cycle)) begin
          fail($sformatf("lkp_ready %0d at frame phase %0d, expected low at phases 0 and 5 only", ready,
                         frame_phase(cycle)));
          frame_base = -1;
          first_low = -1;
        end
      end
      default: ;
    endcase
  endfunction

  // RESULT MONITOR
  function automatic void monitor_results();
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] === 1'b1) begin
        if (in_flight[p].size() == 0) begin
          if (core_state != CORE_RESET) fail($sformatf("pipe %0d result without an accepted lookup", p));
        end else begin
          outcome_t item;
          int latency;
          item = in_flight[p].pop_front();
          latency = cycle - item.cycle;
          if (!item.optional) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != 8)
              fail($sformatf("pipe %0d result %0d cycles after acceptance in cycle %0d", p, latency, item.cycle));
            if ($isunknown({res_hit[p], res_dest[p], res_static[p], res_move[p], res_learn[p], res_error[p]}))
              fail($sformatf("pipe %0d result with unknown bits", p));
            item.hit = res_hit[p];
            item.dest = res_dest[p];
            item.is_static = res_static[p];
            item.move = res_move[p];
            item.learn = res_learn[p];
            item.error = res_error[p];
            if (item.tag == TAG_PROBE) probe_log.push_back(item);
            else if (item.tag != 0) result_of[item.tag] = item;
            done_list.push_back(item);
          end
        end
      end
      while (in_flight[p].size() > 0 && in_flight[p][0].cycle < cycle - 8) begin
        outcome_t item;
        item = in_flight[p].pop_front();
        if (!item.optional)
          fail($sformatf("pipe %0d no result for the lookup accepted in cycle %0d", p, item.cycle));
      end
    end
  endfunction

  // LOOKUP DRIVER
  function automatic lookup_t make_lookup(key_t key, bit source, logic [8:0] port, int tag);
    lookup_t item;
    item.key = key;
    item.source = source;
    item.port = port;
    item.tag = tag;
    item.unready = 0;
    return item;
  endfunction

  function automatic void refill(int p);
    case (fill_mode)
      FILL_WORKLOAD: waiting[p].push_back(workload_lookup(p));
      FILL_PROBE: waiting[p].push_back(make_lookup(probe_key, 1'b0, 9'd0, TAG_PROBE));
      FILL_ALWAYS: waiting[p].push_back(make_lookup(rng.key(), 1'b0, 9'd0, 0));
      default: ;
    endcase
  endfunction

  function automatic void drive_lookups();
    for (int p = 0; p < 4; p++) begin
      lookup_t item;
      bit present;
      present = 0;
      if (waiting[p].size() == 0) refill(p);
      if (waiting[p].size() > 0) begin
        item = waiting[p][0];
        if (item.unready) begin
          if (core_state == CORE_UP && frame_base >= 0 && lkp_ready[p] === 1'b0) present = 1;
        end else if (lkp_ready[p] === 1'b1 || fill_mode == FILL_ALWAYS) begin
          present = 1;
        end
        if (present) void'(waiting[p].pop_front());
      end
      if (present) begin
        lkp_valid[p] = 1'b1;
        lkp_learn[p] = item.source;
        lkp_mac[p] = item.key[47:0];
        lkp_fid[p] = item.key[57:48];
        lkp_port[p] = item.port;
        if (lkp_ready[p] === 1'b1) begin
          outcome_t record;
          record = '{pipe: p, cycle: cycle, key: item.key, source: item.source, port: item.port, tag: item.tag,
                     optional: core_state == CORE_RESET, hit: 0, dest: 0, is_static: 0, move: 0, learn: 0, error: 0};
          in_flight[p].push_back(record);
          accepted_count[p]++;
        end else begin
          unready_presented[p]++;
        end
      end else begin
        bit [63:0] noise;
        noise = rng.next();
        lkp_valid[p] = 1'b0;
        lkp_learn[p] = noise[60];
        lkp_mac[p] = noise[47:0];
        lkp_fid[p] = noise[57:48];
        lkp_port[p] = noise[8:0] ^ noise[63:55];
      end
    end
  endfunction

  localparam int MODEL_LAG = 16;

  always @(negedge clk) begin
    monitor_ready();
    monitor_results();
    drive_lookups();
    process_model(cycle - MODEL_LAG);
  end

  // MANAGEMENT PROTOCOL MONITOR
  // Sampled before the edge's updates: values of the cycle that ends here.
  logic        last_ack = 1'b0;
  logic        last_req = 1'b0;
  logic [31:0] last_rdata = '0;
  logic        last_error = 1'b0;
  int          mgmt_quiet = 0;            // cycles since the management reset ended

  always @(posedge clk_mgmt) begin
    if (rst_mgmt_n !== 1'b1) begin
      mgmt_quiet = 0;
    end else begin
      if (mgmt_quiet > 0 && core_state != CORE_START) begin
        if ($isunknown(mgmt_ack)) fail("mgmt_ack unknown");
        if (mgmt_ack === 1'b1 && last_ack !== 1'b1 && last_req !== 1'b1)
          fail("mgmt_ack rose without a request");
        if (mgmt_ack !== 1'b1 && last_ack === 1'b1 && last_req === 1'b1)
          fail("mgmt_ack fell while mgmt_req was high");
        if (mgmt_ack === 1'b1 && last_ack === 1'b1 && (mgmt_rdata !== last_rdata || mgmt_error !== last_error))
          fail("mgmt_rdata or mgmt_error changed while mgmt_ack was high");
      end
      mgmt_quiet++;
    end
    last_ack = mgmt_ack;
    last_req = mgmt_req;
    last_rdata = mgmt_rdata;
    last_error = mgmt_error;
  end

  // MANAGEMENT MASTER
  localparam int MGMT_TIMEOUT = 3000;
  int request_cycle = 0;
  int ack_cycle = 0;
  int command_count = 0;

  // Starts at a falling edge of clk_mgmt when immediate is set.
  task automatic mgmt_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output bit completed,
                             input bit immediate = 0);
    int waited;
    completed = 0;
    read_data = '0;
    error = 0;
    if (!immediate) @(negedge clk_mgmt);
    waited = 0;
    while (mgmt_ack !== 1'b0 && rst_mgmt_n === 1'b1) begin
      @(negedge clk_mgmt);
      if (++waited > MGMT_TIMEOUT) begin
        fail("mgmt_ack not low before a request");
        return;
      end
    end
    if (rst_mgmt_n !== 1'b1) return;
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    mgmt_req = 1'b1;
    request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge clk_mgmt);
      if (rst_mgmt_n !== 1'b1) begin
        mgmt_req = 1'b0;
        return;
      end
      if (mgmt_ack === 1'b1) break;
      if (++waited > MGMT_TIMEOUT) begin
        abort($sformatf("%s of register %04h not acknowledged", pick(write, "write", "read"), address));
        mgmt_req = 1'b0;
        return;
      end
    end
    read_data = mgmt_rdata;
    error = mgmt_error;
    ack_cycle = cycle;
    mgmt_req = 1'b0;
    mgmt_write = 1'b0;
    mgmt_addr = rng.next();
    mgmt_wdata = rng.next();
    waited = 0;
    while (mgmt_ack === 1'b1) begin
      @(negedge clk_mgmt);
      if (rst_mgmt_n !== 1'b1) break;
      if (++waited > MGMT_TIMEOUT) begin
        fail("mgmt_ack stayed high after the request fell");
        break;
      end
    end
    completed = 1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    mgmt_access(1'b0, address, '0, data, error, completed);
    if (completed && error) fail($sformatf("read of register %04h ended with mgmt_error", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit completed;
    mgmt_access(1'b1, address, data, ignored, error, completed);
    if (completed && error) fail($sformatf("write of register %04h ended with mgmt_error", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data,
                     expected, mask));
  endtask

  task automatic count_read(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  function automatic logic [15:0] pipe_count_address(int p, int k);
    return REG_PIPE_COUNT + 16'(4 * p + k);
  endfunction

  // A command returns its STATUS result, or -1 when its access failed.
  task automatic control(input int operation, input key_t key, input entry_t entry, output int result,
                         input bit load_key = 1);
    logic [31:0] data;
    bit error;
    bit completed;
    int command;
    entry_t effect;
    result = -1;
    if (load_key) begin
      reg_write(REG_KEY_LOW, key[31:0]);
      reg_write(REG_KEY_HIGH, {6'd0, key[57:48], key[47:32]});
      if (operation == COMMAND_INSERT) reg_write(REG_ENTRY, {15'd0, entry.is_static, 7'd0, entry.dest});
    end
    command = ++command_count;
    effect = operation == COMMAND_INSERT ? entry_t'{present: 1'b1, dest: entry.dest, is_static: entry.is_static}
                                          : ABSENT;
    hold_cycle = cycle;
    push_event(cycle, EVENT_COMMAND, key, effect, command);
    mgmt_access(1'b1, REG_COMMAND, 32'(operation), data, error, completed);
    if (!completed) begin
      hold_cycle = MAX_CYCLE;
      return;
    end
    if (!error) begin
      int acknowledged;
      acknowledged = ack_cycle;
      reg_read(REG_STATUS, data);
      result = int'(data[3:2]);
      if (data[1] !== 1'b0) fail("STATUS shows a command busy after its acknowledge");
      if (result == RESULT_DONE) push_event(acknowledged + 1, EVENT_COMMIT, key, effect, command);
      else if (result == RESULT_FULL) push_event(acknowledged + 1, EVENT_CANCEL, key, effect, command);
      else push_event(acknowledged + 1, EVENT_TOLERANT, key, effect, command);
    end else begin
      push_event(ack_cycle + 1, EVENT_CANCEL, key, effect, command);
    end
    hold_cycle = MAX_CYCLE;
  endtask

  task automatic control_expect(input int operation, input key_t key, input entry_t entry, input int expected,
                                input string what);
    int result;
    control(operation, key, entry, result);
    if (result != expected)
      fail($sformatf("%s: %s of %s ended with result %0d, expected %0d", what,
                     pick(operation == COMMAND_INSERT, "insert", "delete"), key_text(key), result, expected));
  endtask

  task automatic arm_inject(input int kind, input int p);
    reg_write(REG_INJECT, 32'h100 | 32'(p << 4) | 32'(kind));
  endtask

  // LOOKUP HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 4; p++) if (waiting[p].size() > 0 || in_flight[p].size() > 0) busy = 1;
      if (!busy) break;
      @(posedge clk);
      if (++waited > 20000) begin
        fail("lookups still waiting after 20000 cycles");
        break;
      end
    end
  endtask

  task automatic wait_tag(input int tag);
    int waited;
    waited = 0;
    while (!result_of.exists(tag)) begin
      @(posedge clk);
      if (++waited > 5000) begin
        fail($sformatf("no result for lookup tag %0d", tag));
        return;
      end
    end
  endtask

  function automatic int submit(int p, key_t key, bit source, logic [8:0] port);
    int tag;
    tag = next_tag++;
    waiting[p].push_back(make_lookup(key, source, port, tag));
    return tag;
  endfunction

  task automatic lookup(input int p, input key_t key, input bit source, input logic [8:0] port,
                        output outcome_t item);
    int tag;
    tag = submit(p, key, source, port);
    wait_tag(tag);
    item = result_of[tag];
  endtask

  // The four lookups leave together from empty queues and share lkp_ready,
  // so they are accepted in one cycle.
  task automatic probe_all(input key_t key, output outcome_t items [4]);
    int tags [4];
    wait_idle();
    @(posedge clk);
    for (int p = 0; p < 4; p++) tags[p] = submit(p, key, 1'b0, 9'd0);
    for (int p = 0; p < 4; p++) begin
      wait_tag(tags[p]);
      items[p] = result_of[tags[p]];
    end
    for (int p = 1; p < 4; p++)
      if (items[p].cycle != items[0].cycle) fail("probes of one key not accepted in one cycle");
  endtask

  function automatic entry_t seen_entry(outcome_t item);
    if (!item.hit) return ABSENT;
    return '{present: 1'b1, dest: item.dest, is_static: item.is_static};
  endfunction

  task automatic expect_all(input key_t key, input entry_t expected, input string what);
    outcome_t items [4];
    probe_all(key, items);
    for (int p = 0; p < 4; p++)
      if (seen_entry(items[p]) != expected || items[p].error)
        fail($sformatf("%s: pipe %0d reads %s%s for %s, expected %s", what, p, entry_text(seen_entry(items[p])),
                       pick(items[p].error, " with error", ""), key_text(key), entry_text(expected)));
  endtask

  // Returns the common entry; fails when the copies differ or show an error.
  task automatic expect_equal(input key_t key, input string what, output entry_t common);
    outcome_t items [4];
    probe_all(key, items);
    common = seen_entry(items[0]);
    for (int p = 0; p < 4; p++)
      if (seen_entry(items[p]) != common || items[p].error)
        fail($sformatf("%s: copies of %s differ, pipe 0 %s, pipe %0d %s%s", what, key_text(key),
                       entry_text(common), p, entry_text(seen_entry(items[p])), pick(items[p].error, " with error", "")));
  endtask

  // Probes until every pipe reads the entry; returns the cycles taken.
  task automatic wait_seen(input key_t key, input entry_t expected, input int limit, input string what,
                           output int taken);
    outcome_t items [4];
    int start;
    bit all;
    start = cycle;
    forever begin
      probe_all(key, items);
      all = 1;
      for (int p = 0; p < 4; p++) if (seen_entry(items[p]) != expected) all = 0;
      taken = cycle - start;
      if (all) break;
      if (taken > limit) begin
        fail($sformatf("%s: %s not %s in every pipe within %0d cycles", what, key_text(key), entry_text(expected),
                       limit));
        break;
      end
    end
  endtask

  task automatic learn_key(input key_t key, input int p, input logic [8:0] port, input string what);
    outcome_t item;
    int taken;
    lookup(p, key, 1'b1, port, item);
    wait_seen(key, '{present: 1'b1, dest: port, is_static: 1'b0}, 400, what, taken);
  endtask

  // KEYS
  int bucket_users [4][256];

  function automatic void mark_buckets(key_t key);
    for (int s = 0; s < 4; s++) bucket_users[s][bucket_of(key, s)]++;
  endfunction

  // A new key whose four buckets no earlier key of this run touches.
  function automatic key_t fresh_key();
    key_t key;
    for (int tries = 0; tries < 100000; tries++) begin
      bit clean;
      key = rng.key();
      clean = !model.records.exists(key);
      for (int s = 0; s < 4; s++) if (bucket_users[s][bucket_of(key, s)] != 0) clean = 0;
      if (clean) break;
    end
    mark_buckets(key);
    void'(model.record(key));
    return key;
  endfunction

  // A new key that shares the base key's buckets in the chosen sub-tables
  // and touches no used bucket in the others.
  function automatic key_t related_key(key_t base, logic [3:0] tables);
    key_t basis [$];
    key_t key;
    null_basis(tables, basis);
    for (int tries = 0; tries < 100000; tries++) begin
      bit clean;
      key = base;
      foreach (basis[i]) if (rng.below(2) == 1) key ^= basis[i];
      clean = key != base && !model.records.exists(key);
      for (int s = 0; s < 4; s++)
        if (!tables[s] && bucket_users[s][bucket_of(key, s)] != 0) clean = 0;
      if (clean) break;
    end
    for (int s = 0; s < 4; s++)
      if (bucket_of(key, s) != bucket_of(base, s) && tables[s]) $display("ERROR related key does not share buckets");
    mark_buckets(key);
    void'(model.record(key));
    return key;
  endfunction

  function automatic entry_t learned(logic [8:0] port);
    return '{present: 1'b1, dest: port, is_static: 1'b0};
  endfunction

  function automatic entry_t fixed(logic [8:0] port);
    return '{present: 1'b1, dest: port, is_static: 1'b1};
  endfunction

  function automatic logic [8:0] random_port();
    return 9'(rng.below(512));
  endfunction

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_state = CORE_RESET;
    reset_cycle = cycle;
    push_event(cycle, EVENT_CLEAR, '0, ABSENT, 0);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < in_flight[p].size(); i++) in_flight[p][i].optional = 1'b1;
      waiting[p].delete();
    end
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!(core_state == CORE_UP && frame_base >= 0)) begin
      @(posedge clk);
      if (++waited > 2000) begin
        abort("table not ready 2000 cycles after reset");
        return;
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    rst_mgmt_n = 1'b0;
    core_state = CORE_RESET;
    reset_cycle = cycle;
    repeat (3) @(negedge clk_mgmt);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    wait_core_up();
  endtask

  `include "fdb_tb_tests.svh"

  // RUN
  initial begin
    for (int p = 0; p < 4; p++) begin
      lkp_valid[p] = 1'b0;
      lkp_learn[p] = 1'b0;
      lkp_mac[p] = '0;
      lkp_fid[p] = '0;
      lkp_port[p] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    model = new();

    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "learn_latency": test_learn_latency();
      "registers": test_registers();
      "learning": test_learning();
      "capacity": test_capacity();
      "errors": test_errors();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

  // WATCHDOG
  initial begin
    int limit_cycles;
    limit_cycles = 400000;
    void'($value$plusargs("limit=%d", limit_cycles));
    while (cycle < limit_cycles) @(posedge clk);
    fail($sformatf("watchdog: test still running after %0d cycles", limit_cycles));
    $display("BENCH FAIL");
    $finish(0);
  end

  task automatic finish_checks();
    fill_mode = FILL_IDLE;
    wait_idle();
    wait_cycles(MODEL_LAG + 2);
    hold_cycle = MAX_CYCLE;
    process_model(MAX_CYCLE);
    apply_events(MAX_CYCLE);
  endtask

endmodule
