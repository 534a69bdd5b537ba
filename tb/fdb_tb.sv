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
  string then_name = "";                  // a second test in the same run, after the first
  int seed = 1;
  bench_report report = new();
  random_source rng;
  fdb_model model;

  function automatic void fail(string message);
    report.fail(message, cycle);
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
  bit       mix_strict = 0;               // errors only on keys beside a planted one
  bit       spoiled [4][256];
  int       learn_results = 0;

  function automatic bit touches_spoiled(key_t key);
    for (int s = 0; s < 4; s++) if (spoiled[s][bucket_of(key, s)]) return 1;
    return 0;
  endfunction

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

    if (item.learn) learn_results++;
    if (mix_strict && item.error && !touches_spoiled(item.key))
      fail($sformatf("pipe %0d lookup of %s accepted in cycle %0d shows an error away from every planted one",
                     item.pipe, key_text(item.key), item.cycle));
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

  // One handshake; starts at a falling edge of clk_mgmt when immediate is set.
  task automatic mgmt_handshake(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit completed,
                                input bit immediate);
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

  // STEP LANES
  // Timed work runs in two long-lived processes, one per port group, and
  // callers only queue a step and wait for its reply. The simulator then
  // builds each handshake and probe once instead of once per call.
  localparam int LANE_MGMT = 0;
  localparam int LANE_LOOKUP = 1;

  localparam int STEP_ACCESS = 0;
  localparam int STEP_COMMAND = 1;
  localparam int STEP_PROBE = 2;
  localparam int STEP_SEEN = 3;
  localparam int STEP_LANDING = 4;

  typedef struct {
    int          kind;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          immediate;
    int          operation;
    key_t        key;
    entry_t      entry;
    bit          load_key;
    int          limit;
  } step_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          completed;
    int          value;
  } reply_t;

  step_t  lane_steps [2][$];
  string  lane_what [2][$];
  int     lane_issued [2] = '{0, 0};
  int     lane_finished [2] = '{0, 0};
  reply_t mgmt_reply [int];
  reply_t lookup_reply [int];
  outcome_t probe_items [4];
  event   step_issued;
  event   step_done;

  function automatic step_t make_step(int kind);
    step_t item;
    item.kind = kind;
    item.write = 0;
    item.address = '0;
    item.data = '0;
    item.immediate = 0;
    item.operation = 0;
    item.key = '0;
    item.entry = ABSENT;
    item.load_key = 0;
    item.limit = 0;
    return item;
  endfunction

  task automatic run_step(input int lane, input step_t item, input string what, output reply_t reply);
    int id;
    id = ++lane_issued[lane];
    lane_steps[lane].push_back(item);
    lane_what[lane].push_back(what);
    -> step_issued;
    while (lane_finished[lane] < id) @(step_done);
    if (lane == LANE_MGMT) begin
      reply = mgmt_reply[id];
      mgmt_reply.delete(id);
    end else begin
      reply = lookup_reply[id];
      lookup_reply.delete(id);
    end
  endtask

  // A command returns its STATUS result in value, or -1 when its access failed.
  task automatic command_sequence(input step_t item, output reply_t reply);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] data;
    bit error;
    bit completed;
    int command;
    int acknowledged;
    entry_t effect;
    reply.value = -1;
    reply.completed = 0;
    reply.error = 0;
    reply.data = '0;
    if (item.load_key) begin
      addresses = '{REG_KEY_LOW, REG_KEY_HIGH};
      values = '{item.key[31:0], {6'd0, item.key[57:48], item.key[47:32]}};
      if (item.operation == COMMAND_INSERT) begin
        addresses.push_back(REG_ENTRY);
        values.push_back({15'd0, item.entry.is_static, 7'd0, item.entry.dest});
      end
    end
    addresses.push_back(REG_COMMAND);
    values.push_back(32'(item.operation));
    command = 0;
    effect = item.operation == COMMAND_INSERT ?
             entry_t'{present: 1'b1, dest: item.entry.dest, is_static: item.entry.is_static} : ABSENT;
    foreach (addresses[i]) begin
      if (addresses[i] == REG_COMMAND) begin
        command = ++command_count;
        hold_cycle = cycle;
        push_event(cycle, EVENT_COMMAND, item.key, effect, command);
      end
      mgmt_handshake(1'b1, addresses[i], values[i], data, error, completed, 1'b0);
      if (addresses[i] == REG_COMMAND) break;
      if (completed && error) fail($sformatf("write of register %04h ended with mgmt_error", addresses[i]));
    end
    reply.completed = completed;
    reply.error = error;
    if (!completed) begin
      hold_cycle = MAX_CYCLE;
      return;
    end
    acknowledged = ack_cycle;
    if (!error) begin
      mgmt_handshake(1'b0, REG_STATUS, '0, data, error, completed, 1'b0);
      if (completed && error) fail("read of STATUS ended with mgmt_error");
      reply.value = int'(data[3:2]);
      if (data[1] !== 1'b0) fail("STATUS shows a command busy after its acknowledge");
      if (reply.value == RESULT_DONE) push_event(acknowledged + 1, EVENT_COMMIT, item.key, effect, command);
      else if (reply.value == RESULT_FULL) push_event(acknowledged + 1, EVENT_CANCEL, item.key, effect, command);
      else push_event(acknowledged + 1, EVENT_TOLERANT, item.key, effect, command);
    end else begin
      push_event(acknowledged + 1, EVENT_CANCEL, item.key, effect, command);
    end
    hold_cycle = MAX_CYCLE;
  endtask

  initial begin : mgmt_lane
    forever begin
      step_t item;
      reply_t reply;
      string what;
      int id;
      while (lane_steps[LANE_MGMT].size() == 0) @(step_issued);
      item = lane_steps[LANE_MGMT].pop_front();
      what = lane_what[LANE_MGMT].pop_front();
      reply.value = 0;
      if (item.kind == STEP_ACCESS)
        mgmt_handshake(item.write, item.address, item.data, reply.data, reply.error, reply.completed, item.immediate);
      else
        command_sequence(item, reply);
      id = lane_finished[LANE_MGMT] + 1;
      mgmt_reply[id] = reply;
      lane_finished[LANE_MGMT] = id;
      -> step_done;
    end
  end

  task automatic mgmt_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output bit completed,
                             input bit immediate = 0);
    step_t item;
    reply_t reply;
    item = make_step(STEP_ACCESS);
    item.write = write;
    item.address = address;
    item.data = data;
    item.immediate = immediate;
    run_step(LANE_MGMT, item, "", reply);
    read_data = reply.data;
    error = reply.error;
    completed = reply.completed;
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

  task automatic control(input int operation, input key_t key, input entry_t entry, output int result,
                         input bit load_key = 1);
    step_t item;
    reply_t reply;
    item = make_step(STEP_COMMAND);
    item.operation = operation;
    item.key = key;
    item.entry = entry;
    item.load_key = load_key;
    run_step(LANE_MGMT, item, "", reply);
    result = reply.value;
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

  function automatic bit lookups_busy();
    for (int p = 0; p < 4; p++) if (waiting[p].size() > 0 || in_flight[p].size() > 0) return 1;
    return 0;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    while (lookups_busy() && cycle - start <= 20000) @(posedge clk);
    if (lookups_busy()) fail("lookups still waiting after 20000 cycles");
  endtask

  task automatic wait_tag(input int tag);
    int start;
    start = cycle;
    while (!result_of.exists(tag) && cycle - start <= 5000) @(posedge clk);
    if (!result_of.exists(tag)) fail($sformatf("no result for lookup tag %0d", tag));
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

  function automatic entry_t seen_entry(outcome_t item);
    if (!item.hit) return ABSENT;
    return '{present: 1'b1, dest: item.dest, is_static: item.is_static};
  endfunction

  // The four lookups leave together from empty queues and share lkp_ready,
  // so they are accepted in one cycle.
  task automatic probe_four(input key_t key);
    int tags [4];
    int start;
    bit all;
    wait_idle();
    @(posedge clk);
    for (int p = 0; p < 4; p++) tags[p] = submit(p, key, 1'b0, 9'd0);
    start = cycle;
    all = 0;
    while (!all && cycle - start <= 5000) begin
      @(posedge clk);
      all = 1;
      for (int p = 0; p < 4; p++) if (!result_of.exists(tags[p])) all = 0;
    end
    for (int p = 0; p < 4; p++) begin
      if (!result_of.exists(tags[p])) abort($sformatf("no result for the probe of %s in pipe %0d", key_text(key), p));
      probe_items[p] = result_of[tags[p]];
    end
    for (int p = 1; p < 4; p++)
      if (probe_items[p].cycle != probe_items[0].cycle) fail("probes of one key not accepted in one cycle");
  endtask

  // Probes until every pipe reads the entry; returns the cycles taken.
  task automatic seen_sequence(input step_t item, input string what, output int taken);
    int start;
    bit all;
    start = cycle;
    forever begin
      probe_four(item.key);
      all = 1;
      for (int p = 0; p < 4; p++) if (seen_entry(probe_items[p]) != item.entry) all = 0;
      taken = cycle - start;
      if (all) break;
      if (taken > item.limit) begin
        fail($sformatf("%s: %s not %s in every pipe within %0d cycles", what, key_text(item.key),
                       entry_text(item.entry), item.limit));
        break;
      end
    end
  endtask

  // Probes one key in all four pipes in every accepted cycle and returns
  // the cycle in which the entry landed, or -1. A write landing in cycle w
  // is seen from the lookups presented in w-2 on.
  task automatic landing_sequence(input step_t item, input string what, output int landed);
    int first [4];
    probe_key = item.key;
    probe_log.delete();
    fill_mode = FILL_PROBE;
    wait_cycles(item.limit);
    fill_mode = FILL_IDLE;
    wait_idle();
    for (int p = 0; p < 4; p++) first[p] = -1;
    foreach (probe_log[i]) begin
      outcome_t seen;
      seen = probe_log[i];
      if (seen_entry(seen) == item.entry) begin
        if (first[seen.pipe] < 0) first[seen.pipe] = seen.cycle;
      end else if (first[seen.pipe] >= 0) begin
        fail($sformatf("%s: pipe %0d read %s again in cycle %0d after reading %s in cycle %0d", what, seen.pipe,
                       entry_text(seen_entry(seen)), seen.cycle, entry_text(item.entry), first[seen.pipe]));
      end
    end
    for (int p = 1; p < 4; p++)
      if (first[p] != first[0])
        fail($sformatf("%s: the write landed for pipe 0 at lookup cycle %0d and for pipe %0d at %0d", what, first[0],
                       p, first[p]));
    landed = first[0] < 0 ? -1 : first[0] + 2;
  endtask

  initial begin : lookup_lane
    forever begin
      step_t item;
      reply_t reply;
      string what;
      int id;
      while (lane_steps[LANE_LOOKUP].size() == 0) @(step_issued);
      item = lane_steps[LANE_LOOKUP].pop_front();
      what = lane_what[LANE_LOOKUP].pop_front();
      reply.value = 0;
      case (item.kind)
        STEP_SEEN: seen_sequence(item, what, reply.value);
        STEP_LANDING: landing_sequence(item, what, reply.value);
        default: probe_four(item.key);
      endcase
      id = lane_finished[LANE_LOOKUP] + 1;
      lookup_reply[id] = reply;
      lane_finished[LANE_LOOKUP] = id;
      -> step_done;
    end
  end

  task automatic probe_all(input key_t key, output outcome_t items [4]);
    step_t item;
    reply_t reply;
    item = make_step(STEP_PROBE);
    item.key = key;
    run_step(LANE_LOOKUP, item, "", reply);
    items = probe_items;
  endtask

  function automatic void check_all(outcome_t items [4], key_t key, entry_t expected, string what);
    for (int p = 0; p < 4; p++)
      if (seen_entry(items[p]) != expected || items[p].error)
        fail($sformatf("%s: pipe %0d reads %s%s for %s, expected %s", what, p, entry_text(seen_entry(items[p])),
                       pick(items[p].error, " with error", ""), key_text(key), entry_text(expected)));
  endfunction

  task automatic expect_all(input key_t key, input entry_t expected, input string what);
    outcome_t items [4];
    probe_all(key, items);
    check_all(items, key, expected, what);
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

  task automatic wait_seen(input key_t key, input entry_t expected, input int limit, input string what,
                           output int taken);
    step_t item;
    reply_t reply;
    item = make_step(STEP_SEEN);
    item.key = key;
    item.entry = expected;
    item.limit = limit;
    run_step(LANE_LOOKUP, item, what, reply);
    taken = reply.value;
  endtask

  task automatic probe_landing(input key_t key, input entry_t expected, input int span, input string what,
                               output int landed);
    step_t item;
    reply_t reply;
    item = make_step(STEP_LANDING);
    item.key = key;
    item.entry = expected;
    item.limit = span;
    run_step(LANE_LOOKUP, item, what, reply);
    landed = reply.value;
  endtask

  task automatic learn_key(input key_t key, input int p, input logic [8:0] port, input string what);
    outcome_t item;
    int taken;
    lookup(p, key, 1'b1, port, item);
    wait_seen(key, '{present: 1'b1, dest: port, is_static: 1'b0}, 400, what, taken);
  endtask

  // KEYS
  key_source keys_made;

  function automatic void mark_buckets(key_t key);
    keys_made.mark(key);
  endfunction

  // A new key whose four buckets no earlier key of this run touches.
  function automatic key_t fresh_key();
    return keys_made.fresh();
  endfunction

  // A new key that shares the base key's buckets in the chosen sub-tables
  // and touches no used bucket in the others.
  function automatic key_t related_key(key_t base, logic [3:0] tables);
    return keys_made.related(base, tables);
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
  `include "fdb_tb_survivors.svh"
  `include "fdb_tb_rules.svh"
  `include "fdb_tb_recovery.svh"
  `include "fdb_tb_guard.svh"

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
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    model = new();
    keys_made = new(rng, model);

    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    start_up();
    if (!(test_name inside {"workload", "learn_latency", "registers", "learning", "capacity", "errors", "resets",
                            "model_cases", "mix", "placement", "codes", "plants", "survivors", "reset_rule",
                            "occupancy", "recovery_window"} || is_guard(test_name))) begin
      fail($sformatf("unknown test %s", test_name));
      test_state = TEST_DONE;
    end else if (!(then_name inside {"", "survivors", "reset_rule", "occupancy", "recovery_window"})) begin
      fail($sformatf("test %s cannot follow another", then_name));
      test_state = TEST_DONE;
    end else begin
      test_state = TEST_RUNNING;
    end
    wait (test_state == TEST_DONE);
    if (then_name != "" && report.errors == 0) begin
      test_state = TEST_THEN;
      wait (test_state == TEST_DONE);
    end
    run_guards();
    finish_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("cycles %0d, errors %0d", cycle, report.errors);
    if (report.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

  // TESTS
  // Each test runs in a process of its own. The simulator inlines a test's
  // tasks into its process, and one process for all of them made a single
  // function that took the C++ compiler minutes on its own.
  // The survivors, reset_rule, occupancy and recovery_window tests can also follow another
  // test in its run (+then=NAME), which keeps the sign-off's list within twelve runs.
  localparam int TEST_WAITING = 0;
  localparam int TEST_RUNNING = 1;
  localparam int TEST_DONE = 2;
  localparam int TEST_THEN = 3;
  int test_state = TEST_WAITING;

  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "workload") begin
      test_workload();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "learn_latency") begin
      test_learn_latency();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "registers") begin
      test_registers();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "learning") begin
      test_learning();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "capacity") begin
      test_capacity();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "errors") begin
      test_errors();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "resets") begin
      test_resets();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "model_cases") begin
      test_model_cases();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "mix") begin
      test_mix();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "placement") begin
      test_placement();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "codes") begin
      test_codes();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "plants") begin
      test_plants();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "survivors") begin
      test_survivors();
      test_state = TEST_DONE;
    end else if (then_name == "survivors") begin
      wait (test_state == TEST_THEN);
      test_survivors();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "reset_rule") begin
      test_reset_rule();
      test_state = TEST_DONE;
    end else if (then_name == "reset_rule") begin
      wait (test_state == TEST_THEN);
      test_reset_rule();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "occupancy") begin
      test_occupancy();
      test_state = TEST_DONE;
    end else if (then_name == "occupancy") begin
      wait (test_state == TEST_THEN);
      test_occupancy();
      test_state = TEST_DONE;
    end
  end

  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "recovery_window") begin
      test_recovery_window();
      test_state = TEST_DONE;
    end else if (then_name == "recovery_window") begin
      wait (test_state == TEST_THEN);
      test_recovery_window();
      test_state = TEST_DONE;
    end
  end

  // MANAGEMENT CLOCK PHASE OF THE PLANTS
  // With +plant_phase, the first pipe 0 lookup accepted after each planted
  // error prints where the last rising edge of clk_mgmt lies before the core
  // edge of its request's cycle, six cycles after acceptance. The monitor
  // only reads, and it runs only under the plusarg.
  localparam real MGMT_RISE_NS = 6.7;     // first rising edge of clk_mgmt

  initial begin : plant_phase_monitor
    realtime core_period;
    realtime first_edge;
    realtime request_edge;
    realtime phase;
    int accepted;
    int events;
    bit armed;
    if ($test$plusargs("plant_phase")) begin
      @(posedge clk);
      first_edge = $realtime;
      @(posedge clk);
      core_period = $realtime - first_edge;
      armed = 0;
      events = 0;
      forever begin
        @(negedge clk);
        #(period_ns / 4.0);
        if (armed && accepted_count[0] != accepted) begin
          events++;
          request_edge = first_edge + (cycle + 6 - 1) * core_period;
          phase = request_edge - MGMT_RISE_NS - MGMT_PERIOD_NS * $floor((request_edge - MGMT_RISE_NS) / MGMT_PERIOD_NS);
          $display("PLANT PHASE %0d lookup %0d request %0d core %.3f ns clk_mgmt rise %.3f ns before, %.3f core periods",
                   events, cycle, cycle + 6, core_period, phase, phase / core_period);
          armed = 0;
        end
        if (!armed && fdb_tb_plant_pkg::flips.size() != 0) begin
          armed = 1;
          accepted = accepted_count[0];
        end
      end
    end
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
