  // PARTITION PINS
  logic        pin_rst_n [4];
  logic        pin_lrn_valid [4];
  logic [1:0]  pin_lrn_op [4];
  key_t        pin_lrn_key [4];
  logic [8:0]  pin_lrn_port [4];
  logic [7:0]  pin_lrn_occ [4];
  logic        pin_lrn_ready [4];
  logic        pin_wb_valid [4];
  logic        pin_wb_frame [4];
  logic [1:0]  pin_wb_op [4];
  key_t        pin_wb_key [4];
  logic [1:0]  pin_wb_table [4];
  logic [7:0]  pin_wb_index [4];
  logic [1:0]  pin_wb_inject [4];
  logic [8:0]  pin_wb_dest [4];
  logic        pin_sts_applied [4];

  assign pin_rst_n = fdb_tb_pins_pkg::rst_n;
  assign pin_lrn_valid = fdb_tb_pins_pkg::lrn_valid;
  assign pin_lrn_op = fdb_tb_pins_pkg::lrn_op;
  assign pin_lrn_key = fdb_tb_pins_pkg::lrn_key;
  assign pin_lrn_port = fdb_tb_pins_pkg::lrn_port;
  assign pin_lrn_occ = fdb_tb_pins_pkg::lrn_occ;
  assign pin_lrn_ready = fdb_tb_pins_pkg::lrn_ready;
  assign pin_wb_valid = fdb_tb_pins_pkg::wb_valid;
  assign pin_wb_frame = fdb_tb_pins_pkg::wb_frame;
  assign pin_wb_op = fdb_tb_pins_pkg::wb_op;
  assign pin_wb_key = fdb_tb_pins_pkg::wb_key;
  assign pin_wb_table = fdb_tb_pins_pkg::wb_table;
  assign pin_wb_index = fdb_tb_pins_pkg::wb_index;
  assign pin_wb_inject = fdb_tb_pins_pkg::wb_inject;
  assign pin_wb_dest = fdb_tb_pins_pkg::wb_dest;
  assign pin_sts_applied = fdb_tb_pins_pkg::sts_applied;

  // The pins reach the bench only through the bound monitor, which the
  // sign-off's build leaves out. A test then makes its checks at the block's
  // own ports alone and names the rest once in its log.
  bit pins_bound = 0;

  function automatic bit pins_present(string left_out);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) count += int'(fdb_tb_pins_pkg::bound[p]);
    if (count == 4) return 1;
    if (count != 0) fail($sformatf("partition pins bound in %0d of the 4 pipes", count));
    $display("NOTE partition pins not bound: %s were not made in this build; make sim makes them", left_out);
    return 0;
  endfunction

  // broadcast operations at the partition pins
  localparam logic [1:0] WB_INSERT = 2'd0;
  localparam logic [1:0] WB_INSERT_ANY = 2'd1;
  localparam logic [1:0] WB_DELETE_KEY = 2'd2;
  localparam logic [1:0] WB_DELETE_BUCKET = 2'd3;

  // Both rules sample late in each cycle, after the lookup driver has set the
  // inputs that the next rising edge takes.
  bit rule_watch = 0;
  bit occupancy_watch = 0;

  initial begin : rule_sampler
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (rule_watch) rule_sample();
      if (occupancy_watch) occupancy_sample();
    end
  end

  // RESET RULE
  // Every rst_n pulse is listed before it falls. Cycle 0 of a pulse is the
  // first cycle with the partitions' rst_n low, and P counts the rising
  // edges at which the top's rst_n is low.
  typedef struct {
    int zero;
    int length;
    int phase;
  } pulse_t;

  pulse_t     rule_pulses [$];
  int         rule_base = 0;              // frame phase 0 before the first pulse
  int         rule_start = 0;
  int         rule_next_zero = -1;
  bit         rule_traffic = 0;
  key_t       rule_stations [$];
  logic [8:0] rule_station_port [key_t];
  int         rule_forbidden [string];    // key and port of each source lookup in cycles -6 to 0
  bit         rule_ring_accepted [4][16];
  key_t       rule_ring_key [4][16];
  bit         rule_ring_source [4][16];
  int         rule_fault_count [string];
  string      rule_fault_pulses [string];
  string      rule_fault_last [string];
  bit         rule_learn_seen [string];
  int         rule_learn_from [string];
  int         rule_learn_taken = 0;
  int         rule_cut_results = 0;
  int         rule_cut_present = 0;
  int         rule_cut_source = 0;
  int         rule_edge_results = 0;

  function automatic bit rule_pattern(int at, int base);
    int phase;
    phase = ((at - base) % 8 + 8) % 8;
    return !(phase == 0 || phase == 5);
  endfunction

  // latest pulse whose cycle 0 lies before the cycle, or -1
  function automatic int rule_pulse_before(int at);
    for (int k = rule_pulses.size() - 1; k >= 0; k--)
      if (rule_pulses[k].zero < at) return k;
    return -1;
  endfunction

  function automatic int rule_frame_base(int at);
    int k;
    k = rule_pulse_before(at);
    if (k < 0) return rule_base;
    return rule_pulses[k].zero + rule_pulses[k].length + 265;
  endfunction

  function automatic bit rule_ready_expected(int at);
    int k;
    k = rule_pulse_before(at);
    if (k >= 0 && at - rule_pulses[k].zero <= rule_pulses[k].length + 260) return 0;
    return rule_pattern(at, rule_frame_base(at));
  endfunction

  // the pulse that cuts off a lookup accepted in this cycle, or -1
  function automatic int rule_cutting_pulse(int accepted);
    foreach (rule_pulses[k])
      if (accepted >= rule_pulses[k].zero - 6 && accepted <= rule_pulses[k].zero) return k;
    return -1;
  endfunction

  function automatic bit rule_rst_expected(int at);
    foreach (rule_pulses[k])
      if (at >= rule_pulses[k].zero && at <= rule_pulses[k].zero + rule_pulses[k].length + 1) return 0;
    return 1;
  endfunction

  function automatic bit rule_learn_quiet(int at);
    foreach (rule_pulses[k])
      if (at >= rule_pulses[k].zero + 2 && at <= rule_pulses[k].zero + rule_pulses[k].length + 261) return 1;
    return 0;
  endfunction

  // The next pulse is listed long before it falls, so messages place a
  // cycle in the latest pulse that begins at most 16 cycles after it.
  function automatic int rule_nearest(int at);
    for (int k = rule_pulses.size() - 1; k >= 0; k--)
      if (rule_pulses[k].zero - 16 <= at) return k;
    return -1;
  endfunction

  function automatic string rule_label(int k);
    if (k < 0) return "none";
    if (rule_pulses[k].phase < 0) return $sformatf("%0d/clear", rule_pulses[k].length);
    return $sformatf("%0d/%0d", rule_pulses[k].length, rule_pulses[k].phase);
  endfunction

  function automatic string rule_where(int at);
    int k;
    k = rule_nearest(at);
    if (k < 0) return "before the pulses";
    return $sformatf("pulse P/phase %s, cycle %0d of it", rule_label(k), at - rule_pulses[k].zero);
  endfunction

  // The first fault of each kind is reported as it happens and the rest at
  // the end, so that one fault repeated at every pulse leaves room for others.
  function automatic void rule_fault(string kind, string message);
    string pulse;
    pulse = {" ", rule_label(rule_nearest(cycle))};
    if (!rule_fault_count.exists(kind)) begin
      rule_fault_count[kind] = 0;
      rule_fault_pulses[kind] = "";
      rule_fault_last[kind] = "";
      fail(message);
    end
    rule_fault_count[kind]++;
    if (rule_fault_last[kind] != pulse) rule_fault_pulses[kind] = {rule_fault_pulses[kind], pulse};
    rule_fault_last[kind] = pulse;
  endfunction

  function automatic void rule_sample();
    int slot;
    int back;
    int cut;
    slot = cycle % 16;
    back = (cycle - 8) % 16;
    for (int p = 0; p < 4; p++) begin
      bit accepted;
      if (rule_traffic && lkp_valid[p] !== 1'b1)
        rule_fault("presented", $sformatf("reset rule, pipe %0d, %s: no lookup presented", p, rule_where(cycle)));
      if (lkp_ready[p] !== rule_ready_expected(cycle))
        rule_fault("lkp_ready", $sformatf("reset rule, pipe %0d, %s: lkp_ready %b, expected %0d", p, rule_where(cycle), lkp_ready[p],
                       rule_ready_expected(cycle)));
      if (pins_bound && pin_rst_n[p] !== rule_rst_expected(cycle))
        rule_fault("rst_n", $sformatf("reset rule, pipe %0d, %s: partition rst_n %b, expected %0d", p, rule_where(cycle), pin_rst_n[p],
                       rule_rst_expected(cycle)));

      // results eight cycles after acceptance, misses where a reset cut them off
      if (cycle - 8 >= rule_start) begin
        if (res_valid[p] !== rule_ring_accepted[p][back])
          rule_fault("res_valid", $sformatf("reset rule, pipe %0d, %s: res_valid %b, expected %0d for cycle %0d", p, rule_where(cycle),
                         res_valid[p], rule_ring_accepted[p][back], cycle - 8));
        cut = rule_cutting_pulse(cycle - 8);
        if (res_valid[p] === 1'b1 && cut >= 0) begin
          rule_cut_results++;
          if (model.record(rule_ring_key[p][back]).value.present) rule_cut_present++;
          if (rule_ring_source[p][back]) rule_cut_source++;
          if ({res_hit[p], res_dest[p], res_static[p], res_move[p], res_learn[p], res_error[p]} !== '0)
            rule_fault("fields", $sformatf("reset rule, pipe %0d, %s: result of the lookup of %s accepted in cycle %0d is hit %b dest %0d static %b move %b learn %b error %b, expected a miss with all fields 0",
                           p, rule_where(cycle), key_text(rule_ring_key[p][back]), cycle - 8, res_hit[p], res_dest[p],
                           res_static[p], res_move[p], res_learn[p], res_error[p]));
        end
        if (res_valid[p] === 1'b1 && rule_cutting_pulse(cycle - 7) >= 0 && cut < 0) rule_edge_results++;
      end
      accepted = lkp_valid[p] === 1'b1 && lkp_ready[p] === 1'b1;
      rule_ring_accepted[p][slot] = accepted;
      rule_ring_key[p][slot] = {lkp_fid[p], lkp_mac[p]};
      rule_ring_source[p][slot] = lkp_learn[p];

      // Learn requests of cut-off lookups at the partition pins. Those accepted
      // in cycles -6 to -4 were decided before the reset and can still show in
      // cycles 0 and 1, where the spine is in reset and discards them.
      if (pins_bound && pin_lrn_valid[p] === 1'b1 && !pin_lrn_op[p][1]) begin
        string pair;
        pair = $sformatf("%s %0d", key_text(pin_lrn_key[p]), pin_lrn_port[p]);
        if (rule_forbidden.exists(pair)) begin
          int pulse;
          int zero;
          int accepted_in;
          int shown_in;
          pulse = rule_cutting_pulse(rule_forbidden[pair]);
          zero = pulse >= 0 ? rule_pulses[pulse].zero : rule_forbidden[pair];
          accepted_in = rule_forbidden[pair] - zero;
          shown_in = cycle - zero;
          if (!rule_learn_seen.exists(pair)) begin
            rule_learn_seen[pair] = 1'b1;
            rule_learn_from[$sformatf("accepted in cycle %0d, at the pins from cycle %0d", accepted_in, shown_in)]++;
          end
          if (pin_lrn_ready[p] === 1'b1) rule_learn_taken++;
          if (accepted_in > -4)
            rule_fault("learn", $sformatf("reset rule, pipe %0d, %s: learn request of %s port %0d%s at the partition pins, raised by the lookup accepted in cycle %0d, which the reset cut off before its decision",
                                          p, rule_where(cycle), key_text(pin_lrn_key[p]), pin_lrn_port[p],
                                          pick(pin_lrn_ready[p] === 1'b1, ", with lrn_ready", ""), accepted_in));
          else if (shown_in < 0 || shown_in > 1)
            rule_fault("learn cycle", $sformatf("reset rule, pipe %0d, %s: learn request of %s port %0d%s at the partition pins in cycle %0d, raised by the lookup accepted in cycle %0d, expected in cycles 0 and 1 only",
                                                p, rule_where(cycle), key_text(pin_lrn_key[p]), pin_lrn_port[p],
                                                pick(pin_lrn_ready[p] === 1'b1, ", with lrn_ready", ""), shown_in, accepted_in));
        end
      end

      // no broadcast of them, and no request in reset or clear
      if (pins_bound && pin_wb_valid[p] === 1'b1 && pin_wb_frame[p] === 1'b1 && pin_wb_op[p] == WB_INSERT &&
          rule_forbidden.exists($sformatf("%s %0d", key_text(pin_wb_key[p]), pin_wb_dest[p])))
        rule_fault("written", $sformatf("reset rule, pipe %0d, %s: write broadcast of %s port %0d from a lookup that the reset cut off",
                                        p, rule_where(cycle), key_text(pin_wb_key[p]), pin_wb_dest[p]));
      if (pins_bound && rule_learn_quiet(cycle) && pin_lrn_valid[p] !== 1'b0)
        rule_fault("quiet", $sformatf("reset rule, pipe %0d, %s: lrn_valid %b in reset or clear", p, rule_where(cycle),
                                      pin_lrn_valid[p]));
    end
  endfunction

  // Source lookups in cycles -6 to 0 carry keys or ports that no other lookup
  // uses, so that any learn request of theirs is known at the pins.
  function automatic lookup_t rule_lookup();
    int draw;
    key_t station;
    key_t key;
    logic [8:0] port;
    draw = rng.below(100);
    station = rule_stations[rng.below(rule_stations.size())];
    if (rule_next_zero >= 0 && cycle >= rule_next_zero - 6 && cycle <= rule_next_zero) begin
      if (draw < 30) begin
        key = rng.key();
        port = random_port();
        rule_forbidden[$sformatf("%s %0d", key_text(key), port)] = cycle;
        return make_lookup(key, 1'b1, port, 0);
      end
      if (draw < 50) begin
        port = 9'(256 + rng.below(256));
        rule_forbidden[$sformatf("%s %0d", key_text(station), port)] = cycle;
        return make_lookup(station, 1'b1, port, 0);
      end
      if (draw < 85) return make_lookup(station, 1'b0, 9'd0, 0);
      return make_lookup(rng.key(), 1'b0, 9'd0, 0);
    end
    if (draw < 40) return make_lookup(station, 1'b0, 9'd0, 0);
    if (draw < 70) return make_lookup(station, 1'b1, rule_station_port[station], 0);
    if (draw < 95 || (rule_next_zero >= 0 && cycle > rule_next_zero - 120)) return make_lookup(rng.key(), 1'b0, 9'd0, 0);
    return make_lookup(rng.key(), 1'b1, random_port(), 0);
  endfunction

  initial begin : rule_traffic_source
    forever begin
      @(posedge clk);
      if (rule_traffic)
        for (int p = 0; p < 4; p++) if (waiting[p].size() == 0) waiting[p].push_back(rule_lookup());
    end
  end

  // Lookups accepted from cycle -6 on are answered as misses and stay out of
  // the reference model, which the clear empties at cycle 0.
  task automatic rule_pulse_at(input int zero, input int length, input int phase);
    rule_pulses.push_back('{zero: zero, length: length, phase: phase});
    rule_next_zero = zero;
    while (cycle < zero - 1) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_state = CORE_RESET;
    reset_cycle = cycle;
    push_event(zero, EVENT_CLEAR, '0, ABSENT, 0);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < in_flight[p].size(); i++)
        if (in_flight[p][i].cycle >= zero - 6) in_flight[p][i].optional = 1'b1;
    while (cycle < zero + length - 1) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // cycle 0 at the chosen frame phase, at least lead cycles on
  task automatic rule_pulse(input int length, input int phase, input int lead);
    int zero;
    zero = cycle + lead;
    if (rule_pulses.size() > 0 && zero < rule_pulses[$].zero + rule_pulses[$].length + 261 + lead)
      zero = rule_pulses[$].zero + rule_pulses[$].length + 261 + lead;
    while (((zero - rule_frame_base(zero)) % 8 + 8) % 8 != phase) zero++;
    rule_pulse_at(zero, length, phase);
  endtask

  task automatic test_reset_rule();
    int lengths [5] = '{1, 2, 3, 4, 300};
    pulse_t last;
    pins_bound = pins_present({"the reset rule's checks of the partitions' rst_n, of learn requests and write broadcasts ",
                               "from cut-off lookups, and of lrn_valid in reset or clear"});
    for (int i = 0; i < 12; i++) begin
      rule_stations.push_back(fresh_key());
      rule_station_port[rule_stations[i]] = 9'(rng.below(256));
    end
    rule_base = frame_base;
    rule_start = cycle + 1;
    rule_traffic = 1'b1;
    fill_mode = FILL_ALWAYS;
    rule_watch = 1'b1;
    wait_cycles(300);

    foreach (lengths[i])
      for (int phase = 0; phase < 8; phase++) rule_pulse(lengths[i], phase, 300);

    // a second pulse in the clear of the first
    rule_pulse(2, 3, 300);
    last = rule_pulses[$];
    while (cycle < last.zero + last.length + 120) @(posedge clk);
    rule_pulse_at(cycle + 2, 3, -1);
    last = rule_pulses[$];
    rule_next_zero = -1;
    while (cycle < last.zero + last.length + 400) @(posedge clk);

    rule_traffic = 1'b0;
    fill_mode = FILL_IDLE;
    wait_idle();
    wait_cycles(16);
    rule_watch = 1'b0;
    foreach (rule_fault_count[kind])
      if (rule_fault_count[kind] > 1)
        fail($sformatf("reset rule: %0d more faults of the kind %s, in the pulses (P/phase)%s", rule_fault_count[kind] - 1,
                       kind, rule_fault_pulses[kind]));
    $display("reset rule: %0d pulses, %0d results cut off (%0d of present keys, %0d of source lookups), %0d results of cycle -7 as read",
             rule_pulses.size(), rule_cut_results, rule_cut_present, rule_cut_source, rule_edge_results);
    foreach (rule_learn_from[text])
      $display("reset rule: %0d learn requests of cut-off lookups, %s", rule_learn_from[text], text);
    if (rule_learn_seen.num() > 0)
      $display("reset rule: %0d of their cycles at the pins with lrn_ready high", rule_learn_taken);
    if (rule_cut_results == 0 || rule_cut_present == 0 || rule_cut_source == 0 || rule_edge_results == 0)
      fail("reset rule: the pulses cut off no lookup of a present key, no source lookup, or none at cycle -7");
  endtask

  // OCCUPANCY RULE
  // The learner's buckets hold 0, 1, 1 and 1 entries. A control insert with
  // INJECT lands an unreadable word in its empty bucket of sub-table 0 in one
  // pipe. Counted as 2 there, the bucket leaves sub-table 1 as the least
  // loaded; counted as the insert, it stays the leftmost of four ties.
  typedef struct {
    int         cycle;
    logic [7:0] occ;
    bit         ready;
  } offer_t;

  typedef struct {
    int         cycle;
    logic [1:0] op;
    key_t       key;
    logic [1:0] subtable;
    logic [7:0] index;
    logic [7:0] inject;                   // two bits per pipe
  } broadcast_t;

  int         occupancy_pipe = 0;
  key_t       occupancy_learner;
  offer_t     occupancy_offers [$];
  broadcast_t occupancy_broadcasts [$];
  logic [3:0] occupancy_applied [int];
  int         occupancy_shown [key_t];    // first cycle of each request of the pipe at the pins
  int         occupancy_taken [key_t];

  function automatic void occupancy_sample();
    int p;
    p = occupancy_pipe;
    if (pin_lrn_valid[p] === 1'b1 && pin_lrn_key[p] == occupancy_learner && pin_lrn_op[p] == 2'd0)
      occupancy_offers.push_back('{cycle: cycle, occ: pin_lrn_occ[p], ready: pin_lrn_ready[p] === 1'b1});
    if (pin_lrn_valid[p] === 1'b1 && !occupancy_shown.exists(pin_lrn_key[p])) occupancy_shown[pin_lrn_key[p]] = cycle;
    if (pin_lrn_valid[p] === 1'b1 && pin_lrn_ready[p] === 1'b1 && !occupancy_taken.exists(pin_lrn_key[p]))
      occupancy_taken[pin_lrn_key[p]] = cycle;
    if (pin_wb_valid[0] === 1'b1 && pin_wb_frame[0] === 1'b1) begin
      broadcast_t item;
      item.cycle = cycle;
      item.op = pin_wb_op[0];
      item.key = pin_wb_key[0];
      item.subtable = pin_wb_table[0];
      item.index = pin_wb_index[0];
      for (int r = 0; r < 4; r++) item.inject[2 * r +: 2] = pin_wb_inject[r];
      occupancy_broadcasts.push_back(item);
    end
    if (pin_sts_applied[0] === 1'b1 || pin_sts_applied[1] === 1'b1 || pin_sts_applied[2] === 1'b1 ||
        pin_sts_applied[3] === 1'b1)
      occupancy_applied[cycle] = {pin_sts_applied[3] === 1'b1, pin_sts_applied[2] === 1'b1,
                                  pin_sts_applied[1] === 1'b1, pin_sts_applied[0] === 1'b1};
  endfunction

  function automatic void occupancy_start(int p, key_t learner);
    occupancy_pipe = p;
    occupancy_learner = learner;
    occupancy_offers.delete();
    occupancy_broadcasts.delete();
    occupancy_applied.delete();
    occupancy_shown.delete();
    occupancy_taken.delete();
    occupancy_watch = pins_bound;
  endfunction

  function automatic logic [7:0] occupancy_word(int first);
    return {2'd1, 2'd1, 2'd1, 2'(first)};
  endfunction

  function automatic string occupancy_text(logic [7:0] occ);
    return $sformatf("%0d %0d %0d %0d", occ[1:0], occ[3:2], occ[5:4], occ[7:6]);
  endfunction

  // first broadcast of an operation on a key from a cycle on, or -1
  function automatic int occupancy_find(logic [1:0] op, key_t key, int from);
    foreach (occupancy_broadcasts[i])
      if (occupancy_broadcasts[i].cycle >= from && occupancy_broadcasts[i].op == op && occupancy_broadcasts[i].key == key)
        return i;
    return -1;
  endfunction

  function automatic int occupancy_find_bucket(int s, logic [7:0] index, int from);
    foreach (occupancy_broadcasts[i])
      if (occupancy_broadcasts[i].cycle >= from && occupancy_broadcasts[i].op == WB_DELETE_BUCKET &&
          occupancy_broadcasts[i].subtable == 2'(s) && occupancy_broadcasts[i].index == index)
        return i;
    return -1;
  endfunction

  function automatic int occupancy_take();
    foreach (occupancy_offers[i]) if (occupancy_offers[i].ready) return occupancy_offers[i].cycle;
    return -1;
  endfunction

  // lrn_occ in every cycle of the offer up to the take: counts 0 1 1 1, and
  // 2 for sub-table 0 once a write has made it unreadable (bad_from, else never)
  function automatic void occupancy_check_offers(int take, int bad_from, string what);
    foreach (occupancy_offers[i]) begin
      logic [7:0] expected;
      if (occupancy_offers[i].cycle > take) break;
      expected = occupancy_word(bad_from >= 0 && bad_from < occupancy_offers[i].cycle ? 2 : 0);
      if (occupancy_offers[i].occ !== expected)
        fail($sformatf("%s: lrn_occ %s in cycle %0d (bucket made unreadable %s, taken in %0d), expected %s", what,
                       occupancy_text(occupancy_offers[i].occ), occupancy_offers[i].cycle,
                       pick(bad_from >= 0, $sformatf("in %0d", bad_from), "by no write"), take, occupancy_text(expected)));
    end
  endfunction

  // The learner's place in its pipe's queue, replayed from the cycle in which
  // each request entered (its lookup's cycle plus 5) and the cycle in which
  // the spine took it. The requests are given in order, the learner last, and
  // the queue is empty before the first. Returns -1 for the output register,
  // 0 to 3 for a normal place, 4 for a drop.
  function automatic int occupancy_place(int entered [$], key_t keys [$]);
    int shown;
    int held [4];
    int last;
    shown = -1;
    held = '{-1, -1, -1, -1};
    last = entered.size() - 1;
    for (int c = entered[0]; c <= entered[last]; c++) begin
      bit taken;
      bit free;
      int oldest;
      int arriving;
      int chosen;
      taken = shown >= 0 && occupancy_taken.exists(keys[shown]) && occupancy_taken[keys[shown]] == c - 1;
      free = shown < 0 || taken;
      oldest = -1;
      for (int q = 0; q < 4; q++) if (held[q] >= 0 && (oldest < 0 || held[q] < held[oldest])) oldest = q;
      arriving = -1;
      foreach (entered[k]) if (entered[k] == c) arriving = k;
      if (arriving >= 0 && free && oldest < 0) begin
        if (arriving == last) return -1;
        shown = arriving;
        continue;
      end
      chosen = 4;
      if (arriving >= 0)
        for (int q = 3; q >= 0; q--) if (held[q] < 0 || (free && q == oldest)) chosen = q;
      if (arriving == last) return chosen;
      if (free && oldest >= 0) begin
        shown = held[oldest];
        held[oldest] = -1;
      end else if (taken) begin
        shown = -1;
      end
      if (arriving >= 0 && chosen < 4) held[chosen] = arriving;
    end
    return 4;
  endfunction

  // The learn's write into the unreadable bucket: not applied in pipe p
  // alone, and DELETE_KEY of the learner after it.
  function automatic void occupancy_check_unapplied(int write, int p, string what);
    logic [3:0] applied;
    int frame;
    frame = occupancy_broadcasts[write].cycle;
    applied = occupancy_applied.exists(frame + 9) ? occupancy_applied[frame + 9] : 4'd0;
    if (applied != ~(4'b0001 << p))
      fail($sformatf("%s: sts_applied %b (pipes 3 to 0) for the learn broadcast in cycle %0d, expected %b", what, applied,
                     frame, ~(4'b0001 << p)));
    if (occupancy_find(WB_DELETE_KEY, occupancy_learner, frame) < 0)
      fail($sformatf("%s: no DELETE_KEY of the learner after its broadcast in cycle %0d", what, frame));
  endfunction

  task automatic occupancy_setup(input string what, output logic [7:0] own [4], output key_t learner,
                                 output key_t fillers [3]);
    int placed;
    for (int t = 0; t < 4; t++) own[t] = keys_made.unused_index(4'b0001 << t);
    learner = keys_made.at(index_word(own));
    for (int t = 1; t < 4; t++) begin
      fillers[t - 1] = observer_key(t, own[t]);
      learn_placed(fillers[t - 1], 3, what, placed);
      if (placed != t) fail($sformatf("%s: filler placed in sub-table %0d, expected %0d", what, placed, t));
    end
    port_of[learner] = random_port();
    model.make_tolerant(learner);
  endtask

  task automatic occupancy_counts(output int deletes, output int bad [4]);
    count_read(REG_DELETE_COUNT, deletes);
    read_pipe_counts(COUNT_UNCORRECTABLE, bad);
  endtask

  // Recovery: the bucket cleared in every copy and counted, the uncorrectable
  // word counted in pipe p alone, the fillers kept, and the learner back at
  // its next source lookup, in its empty bucket of sub-table 0.
  task automatic occupancy_recovery(input int p, input logic [7:0] own [4], input key_t learner, input key_t fillers [3],
                                    input bit learner_deleted, input int least, input int from, input int deletes_first,
                                    input int bad_first [4], input string what);
    entry_t common;
    outcome_t item;
    int deletes_last;
    int bad_last [4];
    int taken;
    int relearn;
    occupancy_counts(deletes_last, bad_last);
    if (deletes_last - deletes_first < least)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected at least %0d", what, deletes_last - deletes_first, least));
    for (int r = 0; r < 4; r++)
      if ((bad_last[r] != bad_first[r]) != (r == p))
        fail($sformatf("%s: pipe %0d counted %0d uncorrectable words", what, r, bad_last[r] - bad_first[r]));
    if (pins_bound && occupancy_find_bucket(0, own[0], from) < 0)
      fail($sformatf("%s: no DELETE_BUCKET of sub-table 0 bucket %02h", what, own[0]));
    foreach (fillers[i]) expect_all(fillers[i], learned(port_of[fillers[i]]), what);
    expect_equal(learner, what, common);
    if (learner_deleted && common != ABSENT)
      fail($sformatf("%s: %s reads %s after the recovery, expected absent", what, key_text(learner), entry_text(common)));
    if (common == ABSENT) begin
      from = cycle;
      port_of[learner] = random_port();
      lookup((p + 1) % 4, learner, 1'b1, port_of[learner], item);
      wait_seen(learner, learned(port_of[learner]), 300, what, taken);
      relearn = occupancy_find(WB_INSERT, learner, from);
      if (pins_bound && (relearn < 0 || occupancy_broadcasts[relearn].subtable != 2'd0))
        fail($sformatf("%s: the learn at the next source lookup %s, expected sub-table 0 (counts 0 1 1 1)", what,
                       pick(relearn < 0, "was not broadcast",
                            $sformatf("went to sub-table %0d", relearn < 0 ? 0 : occupancy_broadcasts[relearn].subtable))));
    end
    $display("%s: learner %s after the recovery", what, entry_text(common));
  endtask

  // kind: 0 held in the queue, 1 taken by the spine, 2 taken before the
  // insert's broadcast, 3 read after the insert landed. The other pipes each
  // learn busy keys alongside, and held gives where a learner of kind 0 was
  // as the insert landed: 0 in the output register, 3 in normal place 3,
  // else -1.
  task automatic occupancy_case(input int p, input int ahead, input int offset, input int inject, input int busy,
                                output int kind, output int held);
    logic [7:0] own [4];
    key_t learner;
    key_t control_key;
    key_t fillers [3];
    key_t burst [$];
    key_t crowd [$];
    int crowd_pipe [$];
    int tags [$];
    int entered [$];
    int place;
    int tag;
    int result;
    int take;
    int insert;
    int landed;
    int write;
    int from;
    int deletes_first;
    int bad_first [4];
    int cleared;
    int again;
    string what;
    entry_t common;
    outcome_t item;
    outcome_t probes [4];
    what = $sformatf("occupancy, INJECT kind %0d, pipe %0d, %0d ahead, offset %0d%s", inject, p, ahead, offset,
                     pick(busy > 0, $sformatf(", %0d learns in each other pipe", busy), ""));
    kind = -1;
    held = -1;
    occupancy_setup(what, own, learner, fillers);
    control_key = observer_key(0, own[0]);
    model.make_tolerant(control_key);
    for (int i = 0; i < ahead; i++) begin
      burst.push_back(lone_key());
      port_of[burst[i]] = random_port();
    end
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < busy && q != p; i++) begin
        crowd.push_back(lone_key());
        crowd_pipe.push_back(q);
        port_of[crowd[$]] = random_port();
      end
    wait_idle();
    wait_cycles(40);
    occupancy_counts(deletes_first, bad_first);
    load_key(control_key, learned(9'd400));
    arm_inject(inject, p);
    from = cycle;
    occupancy_start(p, learner);
    fork
      control(COMMAND_INSERT, control_key, learned(9'd400), result, 1'b0);
      begin
        wait_command_clk();
        wait_cycles(offset);
        foreach (crowd[i]) void'(submit(crowd_pipe[i], crowd[i], 1'b1, port_of[crowd[i]]));
        foreach (burst[i]) tags.push_back(submit(p, burst[i], 1'b1, port_of[burst[i]]));
        tag = submit(p, learner, 1'b1, port_of[learner]);
      end
    join
    wait_idle();
    wait_cycles(300 + 40 * busy);

    // where the requests met
    item = result_of[tag];
    if (pins_bound) begin
      take = occupancy_take();
      insert = occupancy_find(WB_INSERT_ANY, control_key, from);
      write = occupancy_find(WB_INSERT, learner, from);
      if (insert < 0 || occupancy_broadcasts[insert].inject != 8'(inject << (2 * p))) begin
        fail($sformatf("%s: no control insert broadcast with wb_inject %0d for pipe %0d alone", what, inject, p));
        occupancy_watch = 1'b0;
        return;
      end
      landed = occupancy_broadcasts[insert].cycle + 8;
      if (item.cycle + 2 >= landed) kind = 3;
      else if (take < 0 || write < 0) kind = -1;
      else if (take > landed) kind = 0;
      else if (take >= occupancy_broadcasts[insert].cycle) kind = 1;
      else kind = 2;
      $display("%s: lookup in cycle %0d, insert broadcast in %0d and landed in %0d, learn taken in %0d, broadcast in %0d to sub-table %0d, case %0d",
               what, item.cycle, occupancy_broadcasts[insert].cycle, landed, take,
               write < 0 ? -1 : occupancy_broadcasts[write].cycle, write < 0 ? -1 : occupancy_broadcasts[write].subtable, kind);
      if (kind != 3 && (item.hit || !item.learn || item.error || take < 0 || write < 0))
        fail($sformatf("%s: the learner's lookup gave hit %0d learn %0d error %0d, and its learn was %s", what, item.hit,
                       item.learn, item.error, pick(take < 0, "never taken", pick(write < 0, "never broadcast", "broadcast"))));

      // lrn_occ in every cycle of the offer, and the bucket that the learn takes
      if (kind == 0 || kind == 1) begin
        occupancy_check_offers(take, landed, what);
        if (occupancy_broadcasts[write].subtable != 2'(kind == 0 ? 1 : 0))
          fail($sformatf("%s: the learn went to sub-table %0d, expected %0d", what, occupancy_broadcasts[write].subtable,
                         kind == 0 ? 1 : 0));
        if (kind == 1) occupancy_check_unapplied(write, p, what);
      end

      // where the learner waited as the insert landed
      if (busy > 0 && kind == 0) begin
        foreach (tags[i]) entered.push_back(result_of[tags[i]].cycle + 5);
        entered.push_back(item.cycle + 5);
        burst.push_back(learner);
        if (ahead > 0 && (!occupancy_shown.exists(burst[0]) || occupancy_shown[burst[0]] != entered[0] + 1))
          fail($sformatf("%s: the first request at the pins in cycle %0d, expected %0d after its lookup in %0d", what,
                         occupancy_shown.exists(burst[0]) ? occupancy_shown[burst[0]] : -1, entered[0] + 1,
                         entered[0] - 5));
        place = occupancy_place(entered, burst);
        if (occupancy_offers[0].cycle <= landed) held = 0;
        else if (place == 3 && entered[$] < landed && occupancy_offers[0].cycle > landed + 1) held = 3;
        $display("%s: learner entered in %0d to %s, first at the pins in %0d, %s as the insert landed", what, entered[$],
                 pick(place < 0, "the output register", pick(place < 4, $sformatf("place %0d", place), "no place")),
                 occupancy_offers[0].cycle,
                 pick(held == 0, "in the output register", pick(held == 3, "in place 3", "elsewhere")));
      end
    end

    // The bad bucket is read once more in case nothing has read it yet. The
    // insert comes back only if the command was repeated after the clear.
    probe_all(control_key, probes);
    wait_cycles(300);
    if (pins_bound) begin
      cleared = occupancy_find_bucket(0, own[0], from);
      again = cleared >= 0 ? occupancy_find(WB_INSERT_ANY, control_key, occupancy_broadcasts[cleared].cycle + 1) : -1;
      expect_all(control_key, again >= 0 ? learned(9'd400) : ABSENT, what);
    end else begin
      expect_equal(control_key, what, common);
      if (common != ABSENT && common != learned(9'd400))
        fail($sformatf("%s: %s reads %s, expected absent or dest 400", what, key_text(control_key), entry_text(common)));
    end
    occupancy_recovery(p, own, learner, fillers, kind == 1, kind == 1 ? 2 : 1, from, deletes_first, bad_first, what);
    occupancy_watch = 1'b0;
  endtask

  // A word of the learner's empty bucket decays in pipe p while the request
  // waits in the queue (after_take 0) or in the spine (1). Nothing counts it,
  // so the learn goes to that bucket and pipe p does not apply it.
  task automatic decay_case(input int p, input int ahead, input bit after_take, output bit made);
    logic [7:0] own [4];
    key_t learner;
    key_t fillers [3];
    key_t burst [$];
    int tag;
    int take;
    int write;
    int from;
    int planted;
    int waited;
    int deletes_first;
    int bad_first [4];
    string what;
    what = $sformatf("decay %s, pipe %0d, %0d ahead", pick(after_take, "in the spine", "in the queue"), p, ahead);
    made = 0;
    occupancy_setup(what, own, learner, fillers);
    for (int i = 0; i < ahead; i++) begin
      burst.push_back(lone_key());
      port_of[burst[i]] = random_port();
    end
    wait_idle();
    wait_cycles(40);
    occupancy_counts(deletes_first, bad_first);
    from = cycle;
    occupancy_start(p, learner);
    foreach (burst[i]) void'(submit(p, burst[i], 1'b1, port_of[burst[i]]));
    tag = submit(p, learner, 1'b1, port_of[learner]);
    if (after_take) begin
      waited = 0;
      while (occupancy_take() < 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
    end else begin
      wait_tag(tag);
    end
    @(negedge clk);
    fdb_tb_plant_pkg::flip(p, 1'b0, 0, own[0], bits_of(0, 1));
    planted = cycle;
    wait_idle();
    wait_cycles(300);

    // The plant lands at the next edge, after the lookup's read and before the write's.
    take = occupancy_take();
    write = occupancy_find(WB_INSERT, learner, from);
    made = take >= 0 && write >= 0 && (after_take ? take <= planted : take > planted) &&
           planted + 1 < occupancy_broadcasts[write].cycle + 3 && result_of[tag].cycle + 3 < planted;
    $display("%s: lookup in cycle %0d, planted in %0d, learn taken in %0d, broadcast in %0d to sub-table %0d%s", what,
             result_of[tag].cycle, planted, take, write < 0 ? -1 : occupancy_broadcasts[write].cycle,
             write < 0 ? -1 : occupancy_broadcasts[write].subtable,
             pick(made, "", pick(pins_bound, ", not the case sought", ", not known without the pins")));
    if (made) begin
      occupancy_check_offers(take, -1, what);
      if (occupancy_broadcasts[write].subtable != 2'd0)
        fail($sformatf("%s: the learn went to sub-table %0d, expected 0", what, occupancy_broadcasts[write].subtable));
      occupancy_check_unapplied(write, p, what);
      occupancy_recovery(p, own, learner, fillers, 1'b1, 2, from, deletes_first, bad_first, what);
    end
    occupancy_watch = 1'b0;
  endtask

  task automatic test_occupancy();
    int made [4] = '{0, 0, 0, 0};
    int decays [2] = '{0, 0};
    int held_output;
    int held_place;
    int trial;
    int kind;
    int held;
    bit decayed;
    pins_bound = pins_present({"the occupancy checks of lrn_occ, the learn's sub-table, sts_applied, the control insert's ",
                               "wb_inject, the DELETE_KEY and DELETE_BUCKET broadcasts, the learner's result and deletion, ",
                               "the control key's exact entry, and of every case being made (the decay cases, the ",
                               "output register and place 3 included)"});
    errors_allowed = 1;
    build_full_set();
    trial = 0;
    for (int ahead = 0; ahead <= 2; ahead++)
      for (int offset = 6 + 4 * (2 - ahead); offset <= 26; offset += 2) begin
        occupancy_case(trial % 4, ahead, offset, 2 + trial / 4 % 2, 0, kind, held);
        if (kind >= 0) made[kind]++;
        trial++;
      end

    // other pipes busy, learner held in the output register or in place 3
    held_output = 0;
    held_place = 0;
    for (int ahead = 1; ahead <= 5; ahead += 4)
      for (int offset = 0; offset <= 36; offset += 3) begin
        occupancy_case(trial % 4, ahead, offset, 2 + trial / 4 % 2, 5, kind, held);
        if (kind >= 0) made[kind]++;
        if (held == 0) held_output++;
        if (held == 3) held_place++;
        trial++;
      end
    for (int p = 0; p < 4; p++)
      for (int after_take = 0; after_take < 2; after_take++) begin
        decay_case(p, after_take ? 0 : 3, after_take[0], decayed);
        if (decayed) decays[after_take]++;
      end
    if (pins_bound) begin
      $display("occupancy: %0d held in the queue, %0d taken by the spine, %0d taken before the insert, %0d read after it; decay %0d in the queue, %0d in the spine",
               made[0], made[1], made[2], made[3], decays[0], decays[1]);
      $display("occupancy: %0d held in the output register and %0d in place 3 as the insert landed", held_output,
               held_place);
      if (made[0] == 0 || made[1] == 0 || decays[0] == 0 || decays[1] == 0)
        fail("occupancy: a case was never made");
      if (held_output == 0 || held_place == 0)
        fail("occupancy: the output register or place 3 case was never made");
    end
  endtask
