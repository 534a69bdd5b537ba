  // WORKLOAD STATIONS
  key_t       station_key [$];
  logic [8:0] station_port [$];
  int         station_moved [$];
  bit         station_locked [$];
  key_t       placed_keys [$];            // every key that may hold a place
  int         fresh_left = 0;

  function automatic void workload_setup(int stations, int fresh);
    station_key.delete();
    station_port.delete();
    station_moved.delete();
    station_locked.delete();
    for (int i = 0; i < stations; i++) begin
      station_key.push_back(rng.key());
      station_port.push_back(random_port());
      station_moved.push_back(-100000);
      station_locked.push_back(1'b0);
      placed_keys.push_back(station_key[i]);
    end
    fresh_left = fresh;
  endfunction

  // Source lookups carry the station's port, so a station's frames in every
  // pipe agree, as in a switch.
  function automatic lookup_t workload_lookup(int p);
    int draw;
    int s;
    key_t key;
    draw = rng.below(100);
    s = rng.below(station_key.size());
    if (draw < 45 && !station_locked[s]) return make_lookup(station_key[s], 1'b1, station_port[s], 0);
    if (draw < 88) return make_lookup(station_key[s], 1'b0, 9'd0, 0);
    key = rng.key();
    if (draw < 97 || fresh_left == 0) return make_lookup(key, 1'b0, 9'd0, 0);
    fresh_left--;
    placed_keys.push_back(key);
    return make_lookup(key, 1'b1, random_port(), 0);
  endfunction

  task automatic move_stations(input int end_cycle, input int interval);
    while (cycle < end_cycle) begin
      wait_cycles(interval);
      for (int tries = 0; tries < 20; tries++) begin
        int s;
        s = rng.below(station_key.size());
        if (!station_locked[s] && cycle - station_moved[s] > 3000) begin
          station_port[s] = station_port[s] + 9'(1 + rng.below(511));
          station_moved[s] = cycle;
          break;
        end
      end
    end
  endtask

  // A station is sure of a place when one of its buckets can be reached by
  // at most one other key.
  function automatic bit station_has_room(key_t key);
    int users [4];
    for (int s = 0; s < 4; s++) users[s] = 0;
    foreach (placed_keys[i])
      for (int s = 0; s < 4; s++)
        if (bucket_of(placed_keys[i], s) == bucket_of(key, s)) users[s]++;
    for (int s = 0; s < 4; s++) if (users[s] <= 2) return 1;
    return 0;
  endfunction

  // Every station learned again, then read in all four pipes at once.
  task automatic check_stations(input string what);
    int tags [4][$];
    int missing;
    for (int round = 0; round < 2; round++) begin
      foreach (station_key[s])
        if (!station_locked[s]) void'(submit(s % 4, station_key[s], 1'b1, station_port[s]));
      wait_idle();
      wait_cycles(1200);
    end
    @(posedge clk);
    foreach (station_key[s])
      for (int p = 0; p < 4; p++) tags[p].push_back(submit(p, station_key[s], 1'b0, 9'd0));
    wait_idle();
    missing = 0;
    foreach (station_key[s]) begin
      outcome_t items [4];
      for (int p = 0; p < 4; p++) items[p] = result_of[tags[p][s]];
      for (int p = 1; p < 4; p++)
        if (items[p].cycle != items[0].cycle || seen_entry(items[p]) != seen_entry(items[0]))
          fail($sformatf("%s: station %s reads differently in pipes 0 and %0d", what, key_text(station_key[s]), p));
      if (seen_entry(items[0]) != learned(station_port[s])) begin
        if (items[0].hit || station_has_room(station_key[s]))
          fail($sformatf("%s: station %s reads %s, expected %s", what, key_text(station_key[s]),
                         entry_text(seen_entry(items[0])), entry_text(learned(station_port[s]))));
        else missing++;
      end
    end
    $display("%s: %0d stations checked, %0d absent for want of room", what, station_key.size(), missing);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int traffic_cycles;
    int window_start;
    int window_end;
    int first_count [4];
    int slowest;
    int learn_first;
    int learn_last;
    int delete_first;
    int delete_last;
    int learn_first_cycle;
    int learn_last_cycle;
    int delete_first_cycle;
    int delete_last_cycle;
    int writes;
    int write_cycles;
    int writes_per_kcycle;
    int lookups_per_kcycle;

    traffic_cycles = 12000;
    void'($value$plusargs("cycles=%d", traffic_cycles));
    workload_setup(256, 120);

    while (frame_phase(cycle) != 0) @(posedge clk);
    window_start = cycle;
    for (int p = 0; p < 4; p++) first_count[p] = accepted_count[p];
    fill_mode = FILL_WORKLOAD;

    fork
      move_stations(window_start + traffic_cycles, 16);
      begin
        // Writes are counted while the first learns of all stations wait.
        wait_cycles(200);
        count_read(REG_LEARN_COUNT, learn_first);
        learn_first_cycle = ack_cycle;
        count_read(REG_DELETE_COUNT, delete_first);
        delete_first_cycle = ack_cycle;
        while (cycle < window_start + 2000) @(posedge clk);
        count_read(REG_LEARN_COUNT, learn_last);
        learn_last_cycle = ack_cycle;
        count_read(REG_DELETE_COUNT, delete_last);
        delete_last_cycle = ack_cycle;

        // control deletes
        while (cycle < window_start + traffic_cycles - 800) begin
          int s;
          int result;
          s = rng.below(station_key.size());
          station_locked[s] = 1'b1;
          control(COMMAND_DELETE, station_key[s], ABSENT, result);
          if (result != RESULT_DONE) fail($sformatf("workload delete ended with result %0d", result));
          station_locked[s] = 1'b0;
          wait_cycles(100);
        end
      end
    join

    while (cycle < window_start + traffic_cycles || frame_phase(cycle) != 0) @(posedge clk);
    window_end = cycle;
    slowest = accepted_count[0] - first_count[0];
    for (int p = 1; p < 4; p++)
      if (accepted_count[p] - first_count[p] < slowest) slowest = accepted_count[p] - first_count[p];
    fill_mode = FILL_IDLE;
    wait_idle();

    lookups_per_kcycle = slowest * 1000 / (window_end - window_start);
    writes = (learn_last - learn_first) + (delete_last - delete_first);
    write_cycles = ((learn_last_cycle - learn_first_cycle) + (delete_last_cycle - delete_first_cycle)) / 2;
    writes_per_kcycle = (writes * 1000 + write_cycles / 2) / write_cycles;
    $display("workload: %0d cycles, %0d lookups in the slowest pipe, %0d writes in %0d cycles",
             window_end - window_start, slowest, writes, write_cycles);
    if (lookups_per_kcycle < 750) fail($sformatf("%0d lookups per 1000 cycles, expected 750", lookups_per_kcycle));
    if (writes_per_kcycle < 120) fail($sformatf("%0d writes per 1000 cycles, expected 125", writes_per_kcycle));

    wait_cycles(1500);
    check_stations("workload end");

    $display("FIGURE lookups_per_kcycle %0d", lookups_per_kcycle);
    $display("FIGURE writes_per_kcycle %0d", writes_per_kcycle);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE lookup_latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  // LEARN LATENCY
  task automatic test_learn_latency();
    int phases [6] = '{1, 2, 3, 4, 6, 7};
    int worst;
    int learns;
    worst = 0;
    learns = 0;
    for (int trial = 0; trial < 12; trial++) begin
      key_t key;
      logic [8:0] port;
      int p;
      int start;
      int landed;
      int tag;
      key = fresh_key();
      port = random_port();
      p = trial % 4;
      wait_idle();
      wait_cycles(48);
      while (frame_phase(cycle) != phases[trial % 6]) @(posedge clk);
      start = cycle;
      tag = submit(p, key, 1'b1, port);
      probe_landing(key, learned(port), 48, "learn latency", landed);
      if (!result_of.exists(tag) || result_of[tag].cycle != start || result_of[tag].learn != 1'b1)
        fail($sformatf("learn latency: source lookup at phase %0d not accepted at once or raised no learn",
                       phases[trial % 6]));
      if (landed < 0) begin
        fail($sformatf("learn latency: lookup at phase %0d in pipe %0d never learned", phases[trial % 6], p));
      end else begin
        $display("learn latency: pipe %0d, lookup at phase %0d in cycle %0d, write landed in cycle %0d (%0d)", p,
                 phases[trial % 6], start, landed, landed - start);
        if (landed - start > worst) worst = landed - start;
        learns++;
      end
    end
    if (worst > 24) fail($sformatf("learn latency %0d cycles, limit 24", worst));
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns), "learn writes");
    $display("FIGURE learn_latency_cycles %0d", worst);
  endtask

  // REGISTERS AND COUNTERS
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit completed;
    logic [15:0] unmapped [8] = '{16'h0007, 16'h0008, 16'h000f, 16'h0024, 16'h0030, 16'h0100, 16'h8000, 16'hffff};
    key_t first_key;
    key_t second_key;
    key_t fixed_key;
    key_t corrected_key;
    outcome_t item;
    int count;

    // identity and status
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after reset");
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) reg_expect(pipe_count_address(p, k), '1, 0, "pipe counter after reset");
    for (int r = 0; r < 4; r++) reg_expect(REG_LEARN_COUNT + 16'(r), '1, 0, "spine counter after reset");

    // read-write registers
    reg_write(REG_KEY_LOW, 32'h89ab_cdef);
    reg_expect(REG_KEY_LOW, '1, 32'h89ab_cdef, "KEY_LOW");
    reg_write(REG_KEY_HIGH, 32'hffff_ffff);
    reg_expect(REG_KEY_HIGH, 32'h03ff_ffff, 32'h03ff_ffff, "KEY_HIGH");
    reg_write(REG_KEY_HIGH, 32'h0155_a5a5);
    reg_expect(REG_KEY_HIGH, 32'h03ff_ffff, 32'h0155_a5a5, "KEY_HIGH");
    reg_write(REG_ENTRY, 32'h0001_01a5);
    reg_expect(REG_ENTRY, 32'h0001_01ff, 32'h0001_01a5, "ENTRY");
    reg_write(REG_ENTRY, 32'h0000_005a);
    reg_expect(REG_ENTRY, 32'h0001_01ff, 32'h0000_005a, "ENTRY");
    reg_write(REG_INJECT, 32'h0000_0032);
    reg_expect(REG_INJECT, 32'h0000_0133, 32'h0000_0032, "INJECT not armed");
    reg_write(REG_INJECT, 32'h0000_0000);

    // unmapped addresses and commands
    foreach (unmapped[i]) begin
      mgmt_access(1'b0, unmapped[i], '0, data, error, completed);
      if (!error) fail($sformatf("read of unmapped register %04h ended without mgmt_error", unmapped[i]));
      mgmt_access(1'b1, unmapped[i], 32'hffff_ffff, data, error, completed);
      if (!error) fail($sformatf("write of unmapped register %04h ended without mgmt_error", unmapped[i]));
    end
    foreach (unmapped[i]) if (i < 3) begin
      logic [31:0] value;
      value = i == 0 ? 32'd0 : (i == 1 ? 32'd3 : 32'd7);
      mgmt_access(1'b1, REG_COMMAND, value, data, error, completed);
      if (!error) fail($sformatf("COMMAND %0d ended without mgmt_error", value));
    end
    foreach (unmapped[i]) if (i < 6) begin
      logic [15:0] address;
      address = i == 0 ? REG_ID : i == 1 ? REG_STATUS : i == 2 ? REG_PIPE_COUNT + 16'd6 :
                i == 3 ? REG_LEARN_COUNT : i == 4 ? REG_DUPLICATE_COUNT : REG_FULL_COUNT;
      mgmt_access(1'b1, address, 32'h0000_0005, data, error, completed);
      if (!error) fail($sformatf("write of read-only register %04h ended without mgmt_error", address));
    end
    mgmt_access(1'b0, REG_COMMAND, '0, data, error, completed);
    if (error || data !== 32'd0) fail($sformatf("read of COMMAND gave %08h, error %0d", data, error));
    reg_expect(REG_ID, '1, ID_VALUE, "ID after refused accesses");
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after refused accesses");
    reg_expect(pipe_count_address(1, COUNT_LOOKUP_DROPPED), '1, 0, "counter after a refused write");
    reg_expect(REG_LEARN_COUNT, '1, 0, "LEARN_COUNT after a refused write");

    // lookups presented without lkp_ready
    for (int p = 0; p < 4; p++)
      for (int i = 0; i <= p; i++) begin
        lookup_t item_dropped;
        item_dropped = make_lookup(rng.key(), 1'b1, 9'd5, 0);
        item_dropped.unready = 1'b1;
        waiting[p].push_back(item_dropped);
      end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (unready_presented[p] != p + 1) fail("bench presented the wrong number of refused lookups");
      reg_expect(pipe_count_address(p, COUNT_LOOKUP_DROPPED), '1, 32'(p + 1), "lookups dropped");
    end

    // a learn, and the same learn from two pipes in one cycle
    first_key = fresh_key();
    learn_key(first_key, 0, 9'd37, "first learn");
    reg_expect(REG_LEARN_COUNT, '1, 1, "LEARN_COUNT after a learn");
    second_key = fresh_key();
    @(posedge clk);
    void'(submit(1, second_key, 1'b1, 9'd300));
    void'(submit(2, second_key, 1'b1, 9'd300));
    wait_idle();
    wait_seen(second_key, learned(9'd300), 200, "two pipes learn one key", count);
    reg_expect(REG_LEARN_COUNT, '1, 2, "LEARN_COUNT after two pipes learn one key");
    reg_expect(REG_DUPLICATE_COUNT, '1, 1, "DUPLICATE_COUNT after two pipes learn one key");

    // two pipes learn one key from different ports
    begin
      key_t contested;
      entry_t common;
      int winner;
      contested = fresh_key();
      @(posedge clk);
      void'(submit(1, contested, 1'b1, 9'd310));
      void'(submit(2, contested, 1'b1, 9'd311));
      wait_idle();
      wait_cycles(200);
      expect_equal(contested, "two ports learn one key", common);
      if (common != learned(9'd310) && common != learned(9'd311))
        fail($sformatf("two ports learn one key: reads %s", entry_text(common)));
      reg_expect(REG_LEARN_COUNT, '1, 3, "LEARN_COUNT after two ports learn one key");
      reg_expect(REG_DUPLICATE_COUNT, '1, 2, "DUPLICATE_COUNT after two ports learn one key");
      winner = common.dest == 9'd310 ? 1 : 2;
      lookup(3 - winner, contested, 1'b1, common.dest == 9'd310 ? 9'd311 : 9'd310, item);
      if (!item.move) fail("two ports learn one key: the other port's next source lookup is no move");
      wait_seen(contested, learned(common.dest == 9'd310 ? 9'd311 : 9'd310), 200, "move after a contested learn", count);
      reg_expect(REG_LEARN_COUNT, '1, 4, "LEARN_COUNT after the move");
    end

    // key fields reach the table whole
    expect_all(first_key ^ 58'h1 << 48, ABSENT, "other FID");
    expect_all(first_key ^ 58'h1 << 47, ABSENT, "other MAC");

    // static entries
    fixed_key = fresh_key();
    control_expect(COMMAND_INSERT, fixed_key, fixed(9'd17), RESULT_DONE, "static insert");
    expect_all(fixed_key, fixed(9'd17), "static insert");
    lookup(3, fixed_key, 1'b1, 9'd99, item);
    if (item.move || item.learn) fail("source lookup of a static entry raised a move");
    wait_cycles(100);
    expect_all(fixed_key, fixed(9'd17), "static entry after a source lookup from another port");
    control_expect(COMMAND_INSERT, fixed_key, learned(9'd23), RESULT_DONE, "update in place");
    expect_all(fixed_key, learned(9'd23), "update in place");
    control_expect(COMMAND_INSERT, first_key, fixed(9'd88), RESULT_DONE, "learned entry made static");
    expect_all(first_key, fixed(9'd88), "learned entry made static");

    // deletes
    control_expect(COMMAND_DELETE, fixed_key, ABSENT, RESULT_DONE, "delete");
    expect_all(fixed_key, ABSENT, "delete");
    reg_expect(REG_DELETE_COUNT, '1, 1, "DELETE_COUNT after a delete");
    control_expect(COMMAND_DELETE, fixed_key, ABSENT, RESULT_DONE, "delete of an absent key");
    learn_key(fixed_key, 2, 9'd61, "learn after delete");
    reg_expect(REG_LEARN_COUNT, '1, 5, "LEARN_COUNT counts learns and moves, no control insert");
    reg_expect(REG_DELETE_COUNT, '1, 2, "DELETE_COUNT counts every control delete");

    // single-bit error planted in one pipe
    corrected_key = fresh_key();
    arm_inject(1, 2);
    reg_expect(REG_INJECT, 32'h0000_0133, 32'h0000_0121, "INJECT armed");
    control_expect(COMMAND_INSERT, corrected_key, learned(9'd44), RESULT_DONE, "insert with a single-bit error");
    reg_expect(REG_INJECT, 32'h0000_0100, 32'h0000_0000, "INJECT armed bit after use");
    expect_all(corrected_key, learned(9'd44), "single-bit error corrected");
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_CORRECTED), count);
      if ((p == 2) != (count > 0)) fail($sformatf("pipe %0d corrected count %0d after a single-bit error in pipe 2",
                                                 p, count));
      reg_expect(pipe_count_address(p, COUNT_UNCORRECTABLE), '1, 0, "uncorrectable count");
    end
    reg_expect(REG_FULL_COUNT, '1, 0, "FULL_COUNT");
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS at the end");
  endtask

  // LEARNING, MOVES AND THE DUPLICATE FILTER
  task automatic test_learning();
    key_t group [9];
    int full_first;
    int count;
    int taken;
    int landed;
    outcome_t item;

    // R1: a move among four full buckets, and the ninth key of the set
    group[0] = fresh_key();
    for (int i = 1; i < 9; i++) group[i] = related_key(group[0], 4'hf);
    for (int i = 0; i < 8; i++) learn_key(group[i], i % 4, 9'(100 + i), "filling four buckets");
    count_read(REG_FULL_COUNT, full_first);
    lookup(1, group[8], 1'b1, 9'd200, item);
    wait_cycles(200);
    expect_all(group[8], ABSENT, "ninth key of one bucket set");
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first + 1), "FULL_COUNT after the ninth key");
    lookup(2, group[3], 1'b1, 9'd300, item);
    if (!item.move) fail("move among full buckets not flagged");
    probe_landing(group[3], learned(9'd300), 40, "move among full buckets", landed);
    if (landed < 0 || landed - item.cycle > 24)
      fail($sformatf("move among full buckets landed in cycle %0d for a lookup in %0d", landed, item.cycle));

    // a freed place goes to a learn served beside a move
    control_expect(COMMAND_DELETE, group[5], ABSENT, RESULT_DONE, "delete in a full set");
    @(posedge clk);
    void'(submit(0, group[3], 1'b1, 9'd301));
    void'(submit(1, group[8], 1'b1, 9'd201));
    wait_idle();
    wait_seen(group[3], learned(9'd301), 200, "move beside a learn", taken);
    wait_seen(group[8], learned(9'd201), 200, "learn beside a move", taken);
    for (int i = 0; i < 8; i++)
      if (i != 3 && i != 5) expect_all(group[i], learned(9'(100 + i)), "rest of the full set");
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first + 1), "FULL_COUNT after the freed place was taken");

    // R2: the preferred bucket filled by a control insert between the read and the write
    for (int trial = 0; trial < 10; trial++) begin
      key_t learner;
      key_t filler;
      key_t others [4];
      int result;
      learner = fresh_key();
      for (int i = 0; i < 4; i++) others[i] = related_key(learner, 4'hf);
      filler = related_key(learner, 4'hf);
      for (int i = 0; i < 4; i++) learn_key(others[i], i, 9'(20 + i), "one entry in each bucket");
      reg_write(REG_KEY_LOW, filler[31:0]);
      reg_write(REG_KEY_HIGH, {6'd0, filler[57:48], filler[47:32]});
      reg_write(REG_ENTRY, {15'd0, 1'b1, 7'd0, 9'(400 + trial)});
      fork
        begin
          control(COMMAND_INSERT, filler, fixed(9'(400 + trial)), result, 1'b0);
          if (result != RESULT_DONE) fail($sformatf("insert racing a learn ended with result %0d", result));
        end
        begin
          while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(posedge clk);
          wait_cycles(8 * trial);
          void'(submit(trial % 4, learner, 1'b1, 9'(410 + trial)));
        end
      join
      wait_idle();
      wait_seen(learner, learned(9'(410 + trial)), 300, "learn whose preferred bucket filled", taken);
      expect_all(filler, fixed(9'(400 + trial)), "insert that filled a preferred bucket");
      for (int i = 0; i < 4; i++) expect_all(others[i], learned(9'(20 + i)), "keys beside a filled bucket");
    end

    // two learns of one bucket set in one cycle
    begin
      key_t set [8];
      set[0] = fresh_key();
      for (int i = 1; i < 8; i++) set[i] = related_key(set[0], 4'hf);
      for (int i = 0; i < 6; i++) learn_key(set[i], i % 4, 9'(60 + i), "six of eight places");
      @(posedge clk);
      void'(submit(0, set[6], 1'b1, 9'd66));
      void'(submit(3, set[7], 1'b1, 9'd67));
      wait_idle();
      wait_seen(set[6], learned(9'd66), 200, "two learns into the last places", taken);
      wait_seen(set[7], learned(9'd67), 200, "two learns into the last places", taken);
    end
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first + 1), "FULL_COUNT with places free");

    // R3: learn, control delete and relearn within eight frames
    begin
      key_t probe;
      int command_landing;
      int result;
      probe = fresh_key();
      reg_write(REG_KEY_LOW, probe[31:0]);
      reg_write(REG_KEY_HIGH, {6'd0, probe[57:48], probe[47:32]});
      reg_write(REG_ENTRY, 32'd77);
      fork
        control(COMMAND_INSERT, probe, learned(9'd77), result, 1'b0);
        begin
          while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(posedge clk);
          command_landing = cycle;
          probe_landing(probe, learned(9'd77), 160, "command landing", landed);
          command_landing = landed - command_landing;
        end
      join
      $display("relearn: a command lands %0d cycles after its request", command_landing);

      for (int trial = 0; trial < 4; trial++) begin
        key_t key;
        int offset;
        int learn_landed;
        int delete_landed;
        int relearn_cycle;
        key = fresh_key();
        offset = command_landing - 36 + 8 * trial;
        if (offset < 0) offset = 0;
        reg_write(REG_KEY_LOW, key[31:0]);
        reg_write(REG_KEY_HIGH, {6'd0, key[57:48], key[47:32]});
        learn_landed = -1;
        delete_landed = -1;
        relearn_cycle = -1;
        fork
          begin
            control(COMMAND_DELETE, key, ABSENT, result, 1'b0);
            if (result != RESULT_DONE) fail("delete racing a learn not done");
          end
          begin
            while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(posedge clk);
            wait_cycles(offset);
            void'(submit(0, key, 1'b1, 9'd90));
            probe_key = key;
            probe_log.delete();
            fill_mode = FILL_PROBE;
            // relearn as soon as the delete is seen
            for (int waited = 0; waited < 400 && (relearn_cycle < 0 || cycle < relearn_cycle + 40); waited++) begin
              @(posedge clk);
              if (relearn_cycle >= 0) continue;
              foreach (probe_log[i]) begin
                if (probe_log[i].pipe == 2 && probe_log[i].hit && learn_landed < 0) learn_landed = probe_log[i].cycle + 2;
                if (probe_log[i].pipe == 2 && !probe_log[i].hit && learn_landed >= 0 && delete_landed < 0 &&
                    probe_log[i].cycle + 2 > learn_landed)
                  delete_landed = probe_log[i].cycle + 2;
              end
              if (delete_landed >= 0) begin
                relearn_cycle = cycle;
                void'(submit(1, key, 1'b1, 9'd91));
              end
            end
            fill_mode = FILL_IDLE;
            wait_idle();
          end
        join
        if (relearn_cycle < 0) begin
          $display("relearn: trial %0d, learn landed in %0d, no delete after it", trial, learn_landed);
          continue;
        end
        $display("relearn: trial %0d, learn landed in %0d, delete in %0d, relearn lookup in %0d", trial,
                 learn_landed, delete_landed, relearn_cycle);
        landed = -1;
        foreach (probe_log[i])
          if (landed < 0 && probe_log[i].cycle > relearn_cycle && seen_entry(probe_log[i]) == learned(9'd91))
            landed = probe_log[i].cycle + 2;
        if (landed < 0 || landed > relearn_cycle + 23)
          fail($sformatf("relearn after a delete: lookup in cycle %0d landed in cycle %0d, limit %0d", relearn_cycle,
                         landed, relearn_cycle + 23));
      end
    end

    // a static insert right after a learn of the same key
    for (int trial = 0; trial < 3; trial++) begin
      key_t key;
      key = fresh_key();
      void'(submit(trial, key, 1'b1, 9'd120));
      wait_cycles(8 * trial);
      control_expect(COMMAND_INSERT, key, fixed(9'(130 + trial)), RESULT_DONE, "static insert after a learn");
      expect_all(key, fixed(9'(130 + trial)), "static insert after a learn");
      wait_cycles(100);
      expect_all(key, fixed(9'(130 + trial)), "static insert after a learn");
    end

    // A move whose lookup read the entry before a move of another pipe
    // landed. Read behind that write, or entering while its frame record
    // holds it, it still writes its own port, and both writes count. A move
    // to the port that the write holds leaves that port. Its count is not
    // checked: the spine's input stage drops learns alone, so such a move
    // that reaches the spine after the grant of the first is written again.
    for (int trial = 0; trial < 20; trial++) begin
      key_t key;
      logic [8:0] insert_port;
      logic [8:0] move_port;
      int learns;
      string what;
      what = $sformatf("move %0d cycles behind a move of the same key", 8 + trial % 16);
      key = fresh_key();
      insert_port = 9'(220 + trial);
      move_port = trial < 16 ? 9'(250 + trial) : insert_port;
      learn_key(key, 0, 9'(200 + trial), what);
      count_read(REG_LEARN_COUNT, learns);
      @(posedge clk);
      void'(submit(1, key, 1'b1, insert_port));
      wait_cycles(8 + trial % 16);
      void'(submit(2, key, 1'b1, move_port));
      wait_idle();
      wait_cycles(60);
      expect_all(key, learned(move_port), what);
      if (move_port != insert_port) reg_expect(REG_LEARN_COUNT, '1, 32'(learns + 2), what);
    end

    // a move right after a learn
    for (int trial = 0; trial < 3; trial++) begin
      key_t key;
      key = fresh_key();
      learn_key(key, trial, 9'd140, "learn before a move");
      lookup(trial + 1, key, 1'b1, 9'd141, item);
      if (!item.move) fail("move after a learn not flagged");
      probe_landing(key, learned(9'd141), 40, "move after a learn", landed);
      if (landed < 0 || landed - item.cycle > 24)
        fail($sformatf("move after a learn: lookup in cycle %0d landed in cycle %0d", item.cycle, landed));
    end
  endtask

  // CAPACITY AND THE LEARN QUEUE
  task automatic count_present(input key_t keys [$], output int present);
    present = 0;
    foreach (keys[i]) begin
      entry_t common;
      expect_equal(keys[i], "learned or dropped", common);
      if (common.present) present++;
    end
  endtask

  task automatic test_capacity();
    key_t group [9];
    key_t keys [$];
    int full_first;
    int dropped_first [4];
    int dropped_last [4];
    int present;
    int dropped;
    outcome_t item;

    // eight control inserts fill a bucket set, the ninth finds it full
    group[0] = fresh_key();
    for (int i = 1; i < 9; i++) group[i] = related_key(group[0], 4'hf);
    for (int i = 0; i < 8; i++)
      control_expect(COMMAND_INSERT, group[i], '{present: 1'b1, dest: 9'(200 + i), is_static: i[0]}, RESULT_DONE,
                     "filling a bucket set");
    control_expect(COMMAND_INSERT, group[8], fixed(9'd208), RESULT_FULL, "insert into a full bucket set");
    expect_all(group[8], ABSENT, "insert into a full bucket set");
    for (int i = 0; i < 8; i++)
      expect_all(group[i], '{present: 1'b1, dest: 9'(200 + i), is_static: i[0]}, "full bucket set");

    // a learn of the ninth key is dropped and counted
    count_read(REG_FULL_COUNT, full_first);
    lookup(2, group[8], 1'b1, 9'd209, item);
    wait_cycles(200);
    expect_all(group[8], ABSENT, "learn into a full bucket set");
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first + 1), "FULL_COUNT after a learn into a full set");

    // a place freed by a delete
    control_expect(COMMAND_DELETE, group[2], ABSENT, RESULT_DONE, "delete in a full set");
    learn_key(group[8], 3, 9'd210, "learn into a freed place");
    control_expect(COMMAND_INSERT, group[2], fixed(9'd211), RESULT_FULL, "insert into a set full again");

    // learn queue overflow from one pipe, then from all four
    for (int round = 0; round < 2; round++) begin
      int per_pipe;
      per_pipe = round == 0 ? 48 : 24;
      for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped_first[p]);
      keys.delete();
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        if (round == 1 || p == 0)
          for (int i = 0; i < per_pipe; i++) begin
            key_t key;
            key = fresh_key();
            keys.push_back(key);
            void'(submit(p, key, 1'b1, 9'(p * 64 + i)));
          end
      wait_idle();
      wait_cycles(1500);
      dropped = 0;
      for (int p = 0; p < 4; p++) begin
        count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped_last[p]);
        dropped += dropped_last[p] - dropped_first[p];
        if (round == 0 && p != 0 && dropped_last[p] != dropped_first[p])
          fail($sformatf("pipe %0d counted learns dropped while idle", p));
      end
      count_present(keys, present);
      $display("learn queue overflow: %0d learns, %0d placed, %0d dropped", keys.size(), present, dropped);
      if (dropped == 0) fail("learn queue overflow: nothing dropped");
      if (present + dropped != keys.size())
        fail($sformatf("learn queue overflow: %0d placed and %0d counted dropped of %0d", present, dropped,
                       keys.size()));
    end
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first + 1), "FULL_COUNT after the overflow");
  endtask

  // ERRORS AND RECOVERY
  task automatic read_uncorrectable(output int counts [4]);
    for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), counts[p]);
  endtask

  // Looks every key up, lets recovery finish, and checks that the copies
  // agree and read clean.
  task automatic settle_equal(input key_t keys [$], input string what, output entry_t states [$]);
    outcome_t items [4];
    wait_cycles(400);
    foreach (keys[i]) probe_all(keys[i], items);
    wait_cycles(600);
    states.delete();
    foreach (keys[i]) begin
      entry_t common;
      expect_equal(keys[i], what, common);
      states.push_back(common);
    end
  endtask

  function automatic void expect_one_of(entry_t state, entry_t first, entry_t second, key_t key, string what);
    if (state != first && state != second)
      fail($sformatf("%s: %s reads %s, expected %s or %s", what, key_text(key), entry_text(state),
                     entry_text(first), entry_text(second)));
  endfunction

  // One broadcast operation with a double-bit error in one pipe, either in
  // the bucket that the operation writes or in another of the key's buckets.
  task automatic error_case(input int operation, input bit in_target, input int p, input int kind);
    string what;
    key_t key;
    key_t blocker;
    key_t fillers [3];
    key_t keys [$];
    entry_t states [$];
    int counts_first [4];
    int counts_last [4];
    int q;
    outcome_t item;
    string operation_names [5] = '{"learn", "move", "control insert", "control delete", "bucket delete"};
    what = $sformatf("%s, error %s, pipe %0d", operation_names[operation],
                     pick(in_target, "in the target", "in another bucket"), p);
    q = (p + 1) % 4;
    read_uncorrectable(counts_first);
    key = fresh_key();
    keys.push_back(key);

    case (operation)
      0, 2: begin
        // The blocker holds the key's sub-table 0 bucket. With a filler in
        // each other bucket, that bucket is also the one to write.
        blocker = related_key(key, 4'b0001);
        keys.push_back(blocker);
        control_expect(COMMAND_INSERT, blocker, learned(9'd1), RESULT_DONE, what);
        if (in_target) begin
          fillers[0] = related_key(key, 4'b0011);
          fillers[1] = related_key(key, 4'b0111);
          fillers[2] = related_key(key, 4'b1111);
          for (int i = 0; i < 3; i++) begin
            keys.push_back(fillers[i]);
            control_expect(COMMAND_INSERT, fillers[i], fixed(9'(2 + i)), RESULT_DONE, what);
          end
        end
        arm_inject(kind, p);
        control_expect(COMMAND_INSERT, blocker, learned(9'd1), RESULT_DONE, what);
        if (operation == 0) begin
          lookup(q, key, 1'b1, 9'd50, item);
        end else begin
          control_expect(COMMAND_INSERT, key, fixed(9'd51), RESULT_DONE, what);
        end
      end
      1, 3: begin
        // In the target case the key's own bucket is spoiled, else the
        // blocker's bucket beside it.
        if (!in_target) begin
          blocker = related_key(key, 4'b0001);
          keys.push_back(blocker);
          control_expect(COMMAND_INSERT, blocker, learned(9'd1), RESULT_DONE, what);
        end
        control_expect(COMMAND_INSERT, key, learned(9'd52), RESULT_DONE, what);
        arm_inject(kind, p);
        if (in_target) control_expect(COMMAND_INSERT, key, learned(9'd52), RESULT_DONE, what);
        else control_expect(COMMAND_INSERT, blocker, learned(9'd1), RESULT_DONE, what);
        if (operation == 1) begin
          lookup(q, key, 1'b1, 9'd53, item);
          if (!item.move) fail($sformatf("%s: no move", what));
        end else begin
          control_expect(COMMAND_DELETE, key, ABSENT, RESULT_DONE, what);
        end
      end
      default: begin
        // The key's bucket is spoiled in pipe p. In the other case the
        // blocker, kept out of sub-table 0 by a helper, holds the key's
        // sub-table 1 bucket, which is then spoiled in pipe q. Neither
        // planting write reads the other's spoiled bucket.
        key_t helper;
        blocker = related_key(key, 4'b0010);
        helper = related_key(blocker, 4'b0001);
        keys.push_back(blocker);
        keys.push_back(helper);
        control_expect(COMMAND_INSERT, key, learned(9'd54), RESULT_DONE, what);
        control_expect(COMMAND_INSERT, helper, learned(9'd57), RESULT_DONE, what);
        control_expect(COMMAND_INSERT, blocker, learned(9'd55), RESULT_DONE, what);
        arm_inject(kind, p);
        control_expect(COMMAND_INSERT, key, learned(9'd54), RESULT_DONE, what);
        if (!in_target) begin
          arm_inject(kind, q);
          control_expect(COMMAND_INSERT, blocker, learned(9'd55), RESULT_DONE, what);
        end
        lookup(p, key, 1'b0, 9'd0, item);
        if (!item.error) $display("%s: the scrub found the error first", what);
      end
    endcase

    settle_equal(keys, what, states);

    // outcomes that the specification fixes
    case (operation)
      0: expect_one_of(states[0], learned(9'd50), ABSENT, key, what);
      1: expect_one_of(states[0], learned(9'd53), ABSENT, key, what);
      2: expect_one_of(states[0], fixed(9'd51), fixed(9'd51), key, what);
      3: expect_one_of(states[0], ABSENT, ABSENT, key, what);
      default: begin
        expect_one_of(states[0], learned(9'd54), ABSENT, key, what);
        expect_one_of(states[2], learned(9'd57), learned(9'd57), keys[2], what);
        if (in_target) expect_one_of(states[1], learned(9'd55), learned(9'd55), blocker, what);
      end
    endcase
    if (operation == 0 || operation == 2) begin
      expect_one_of(states[1], learned(9'd1), ABSENT, blocker, what);
      if (in_target) for (int i = 0; i < 3; i++) expect_one_of(states[2 + i], fixed(9'(2 + i)), fixed(9'(2 + i)),
                                                             fillers[i], what);
    end

    // a learned key comes back at its next source lookup
    if (operation == 0 || operation == 1) begin
      int taken;
      lookup(0, key, 1'b1, 9'd56, item);
      wait_seen(key, learned(9'd56), 300, what, taken);
    end

    read_uncorrectable(counts_last);
    for (int r = 0; r < 4; r++) begin
      bit planted;
      planted = r == p || (operation == 4 && !in_target && r == q);
      if (planted && counts_last[r] == counts_first[r]) fail($sformatf("%s: pipe %0d counted no uncorrectable word", what, r));
      if (!planted && counts_last[r] != counts_first[r])
        fail($sformatf("%s: pipe %0d counted %0d uncorrectable words without an error", what, r, counts_last[r] - counts_first[r]));
    end
    $display("%s: done", what);
  endtask

  task automatic test_errors();
    int p;
    errors_allowed = 1;
    model.tolerant_all = 1;
    p = 0;
    for (int operation = 0; operation < 5; operation++)
      for (int in_target = 1; in_target >= 0; in_target--) begin
        error_case(operation, in_target[0], p, 2 + (p % 2));
        p = (p + 1) % 4;
      end
    review_static_after_bucket_delete(1);
    review_learn_on_unreadable(2);
    review_failover(3);
  endtask

  // A stale DELETE_BUCKET must not erase a static entry acknowledged after the first one.
  task automatic review_static_after_bucket_delete(input int p);
    key_t blocker;
    key_t fixed_key;
    int result;
    string what;
    what = "static insert after repeated bucket deletes";
    blocker = fresh_key();
    fixed_key = related_key(blocker, 4'hf);
    control_expect(COMMAND_INSERT, blocker, learned(9'd70), RESULT_DONE, what);
    arm_inject(2, p);
    control_expect(COMMAND_INSERT, blocker, learned(9'd70), RESULT_DONE, what);
    reg_write(REG_KEY_LOW, fixed_key[31:0]);
    reg_write(REG_KEY_HIGH, {6'd0, fixed_key[57:48], fixed_key[47:32]});
    reg_write(REG_ENTRY, {15'd0, 1'b1, 7'd0, 9'd71});
    probe_key = blocker;
    fork
      begin
        control(COMMAND_INSERT, fixed_key, fixed(9'd71), result, 1'b0);
        if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
      end
      begin
        // the blocker's bucket is read in pipe p in every accepted cycle
        for (int i = 0; i < 400; i++) begin
          @(posedge clk);
          if (waiting[p].size() < 2) void'(submit(p, blocker, 1'b1, 9'd72));
        end
      end
    join
    wait_idle();
    wait_cycles(600);
    expect_all(fixed_key, fixed(9'd71), what);
    wait_cycles(600);
    expect_all(fixed_key, fixed(9'd71), what);
    $display("%s: done", what);
  endtask

  // A learn raised because the key's own bucket is unreadable in one pipe.
  task automatic review_learn_on_unreadable(input int p);
    key_t key;
    key_t keys [$];
    entry_t states [$];
    outcome_t item;
    int taken;
    string what;
    what = "learn raised by an unreadable bucket";
    key = fresh_key();
    keys.push_back(key);
    control_expect(COMMAND_INSERT, key, learned(9'd80), RESULT_DONE, what);
    arm_inject(2, p);
    control_expect(COMMAND_INSERT, key, learned(9'd80), RESULT_DONE, what);
    lookup(p, key, 1'b1, 9'd80, item);
    if (!item.error || item.hit || !item.learn)
      $display("%s: the scrub found the error first", what);
    settle_equal(keys, what, states);
    expect_one_of(states[0], learned(9'd80), ABSENT, key, what);
    lookup(0, key, 1'b1, 9'd81, item);
    wait_seen(key, learned(9'd81), 300, what, taken);
    $display("%s: done", what);
  endtask

  // Many stations move at once while recovery deletes wait; the control
  // port must still finish its commands.
  task automatic review_failover(input int p);
    key_t blocker;
    key_t fixed_key;
    key_t stations [$];
    int start;
    int result;
    int moved;
    string what;
    what = "failover";
    for (int i = 0; i < 48; i++) begin
      stations.push_back(fresh_key());
      void'(submit(i % 4, stations[i], 1'b1, 9'd150));
    end
    wait_idle();
    wait_cycles(1000);
    blocker = fresh_key();
    fixed_key = fresh_key();
    control_expect(COMMAND_INSERT, blocker, learned(9'd151), RESULT_DONE, what);
    arm_inject(3, p);
    control_expect(COMMAND_INSERT, blocker, learned(9'd151), RESULT_DONE, what);

    start = cycle;
    fork
      begin
        // every station seen from its new port in every pipe
        for (int round = 0; round < 12; round++) begin
          for (int i = 0; i < 48; i++)
            for (int r = 0; r < 4; r++) void'(submit(r, stations[(i + 12 * r) % 48], 1'b1, 9'd152));
          void'(submit(p, blocker, 1'b0, 9'd0));
          wait_idle();
        end
      end
      begin
        wait_cycles(20);
        control_expect(COMMAND_INSERT, fixed_key, fixed(9'd153), RESULT_DONE, what);
        $display("%s: insert finished %0d cycles after the moves began", what, cycle - start);
        control_expect(COMMAND_DELETE, stations[5], ABSENT, RESULT_DONE, what);
      end
    join
    wait_cycles(1000);
    moved = 0;
    for (int i = 0; i < 48; i++) begin
      entry_t common;
      expect_equal(stations[i], what, common);
      if (common == learned(9'd152)) moved++;
      else if (i != 5 && common != learned(9'd150) && common != ABSENT)
        fail($sformatf("%s: station %s reads %s", what, key_text(stations[i]), entry_text(common)));
    end
    $display("%s: %0d of 48 stations on the new port after 12 rounds", what, moved);
    if (moved < 40) fail($sformatf("%s: only %0d of 48 stations moved", what, moved));
    expect_all(fixed_key, fixed(9'd153), what);
    $display("%s: done", what);
  endtask

  // RESETS
  task automatic load_key(input key_t key, input entry_t entry);
    reg_write(REG_KEY_LOW, key[31:0]);
    reg_write(REG_KEY_HIGH, {6'd0, key[57:48], key[47:32]});
    reg_write(REG_ENTRY, {15'd0, entry.is_static, 7'd0, entry.dest});
  endtask

  task automatic wait_command_request();
    while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(negedge clk_mgmt);
  endtask

  task automatic test_resets();
    int clear_dropped [4];
    key_t learned_key;
    key_t first_fixed;
    key_t cut_key;
    key_t after_key;
    key_t core_cut_key;
    key_t core_after_key;
    logic [31:0] data;
    bit error;
    bit completed;
    int result;
    int taken;

    learned_key = fresh_key();
    learn_key(learned_key, 0, 9'd7, "before the resets");
    first_fixed = fresh_key();
    control_expect(COMMAND_INSERT, first_fixed, fixed(9'd11), RESULT_DONE, "before the resets");
    workload_setup(32, 0);
    fill_mode = FILL_WORKLOAD;

    // management reset while a command waits, then a command at once
    cut_key = fresh_key();
    after_key = fresh_key();
    load_key(cut_key, fixed(9'd22));
    fork
      control(COMMAND_INSERT, cut_key, fixed(9'd22), result, 1'b0);
      begin
        wait_command_request();
        repeat (2) @(negedge clk_mgmt);
        rst_mgmt_n = 1'b0;
      end
    join
    if (result != -1) fail("command cut by the management reset was acknowledged");
    repeat (3) @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    mgmt_access(1'b1, REG_KEY_LOW, after_key[31:0], data, error, completed, 1'b1);
    if (!completed || error) fail("first access after the management reset not performed");
    reg_write(REG_KEY_HIGH, {6'd0, after_key[57:48], after_key[47:32]});
    reg_write(REG_ENTRY, {15'd0, 1'b1, 7'd0, 9'd33});
    reg_expect(REG_KEY_LOW, '1, after_key[31:0], "KEY_LOW written first after the management reset");
    control(COMMAND_INSERT, after_key, fixed(9'd33), result, 1'b0);
    if (result != RESULT_DONE) fail($sformatf("command after the management reset ended with %0d", result));
    fill_mode = FILL_IDLE;
    expect_all(cut_key, fixed(9'd22), "command cut off by the management reset");
    expect_all(after_key, fixed(9'd33), "command after the management reset");
    fill_mode = FILL_WORKLOAD;

    // management reset during a read, with a quiet gap after it
    fork
      mgmt_access(1'b0, REG_ID, '0, data, error, completed);
      begin
        while (mgmt_req !== 1'b1) @(negedge clk_mgmt);
        @(negedge clk_mgmt);
        rst_mgmt_n = 1'b0;
      end
    join
    repeat (2) @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    repeat (6) @(negedge clk_mgmt);
    reg_expect(REG_KEY_HIGH, 32'h03ff_ffff, {6'd0, after_key[57:48], after_key[47:32]}, "KEY_HIGH kept by the management reset");
    reg_expect(REG_ENTRY, 32'h0001_01ff, 32'h0001_0021, "ENTRY kept by the management reset");
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a management reset");
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after a management reset");

    // core reset while a command waits
    core_cut_key = fresh_key();
    core_after_key = fresh_key();
    load_key(core_cut_key, fixed(9'd44));
    fork
      begin
        control(COMMAND_INSERT, core_cut_key, fixed(9'd44), result, 1'b0);
        if (result != -1) fail("command cut by the core reset ended without mgmt_error");
      end
      begin
        wait_command_request();
        @(negedge clk_mgmt);
        #(period_ns * 0.3);
        core_reset_assert();
      end
    join
    mgmt_access(1'b0, REG_STATUS, '0, data, error, completed);
    if (!error) fail("access during the core reset ended without mgmt_error");
    fill_mode = FILL_ALWAYS;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_mgmt);
    mgmt_access(1'b1, REG_KEY_LOW, core_after_key[31:0], data, error, completed, 1'b1);
    if (!completed || error)
      fail($sformatf("first access after the core reset not performed: request in cycle %0d, %0d cycles after the reset ended, %s",
                     request_cycle, request_cycle - release_cycle, pick(completed, "mgmt_error", "no acknowledge")));
    if (!completed || error) reg_write(REG_KEY_LOW, core_after_key[31:0]);
    reg_write(REG_KEY_HIGH, {6'd0, core_after_key[57:48], core_after_key[47:32]});
    reg_write(REG_ENTRY, {15'd0, 1'b1, 7'd0, 9'd55});
    control(COMMAND_INSERT, core_after_key, fixed(9'd55), result, 1'b0);
    if (result != RESULT_DONE) fail($sformatf("command after the core reset ended with %0d", result));
    wait_core_up();
    fill_mode = FILL_IDLE;
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after the core reset");
    expect_all(core_after_key, fixed(9'd55), "command after the core reset");
    expect_all(learned_key, ABSENT, "table cleared by the core reset");
    expect_all(first_fixed, ABSENT, "table cleared by the core reset");
    expect_all(cut_key, ABSENT, "table cleared by the core reset");
    expect_all(core_cut_key, ABSENT, "command cut by the core reset");
    for (int r = 0; r < 4; r++) reg_expect(REG_LEARN_COUNT + 16'(r), '1, 0, "spine counter after the core reset");

    // core reset in mid-traffic, lookups from the first cycle after it
    reg_write(REG_KEY_LOW, 32'h1234_5678);
    reg_write(REG_KEY_HIGH, 32'h0155_0101);
    reg_write(REG_ENTRY, 32'h0001_0077);
    reg_write(REG_INJECT, 32'h0000_0132);
    fill_mode = FILL_WORKLOAD;
    wait_cycles(1500);
    #(period_ns * 0.3);
    core_reset_assert();
    wait_cycles(40);
    fill_mode = FILL_ALWAYS;
    @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < 4; p++) clear_dropped[p] = unready_presented[p];
    wait_core_up();
    fill_mode = FILL_WORKLOAD;
    @(negedge clk);
    for (int p = 0; p < 4; p++) clear_dropped[p] = unready_presented[p] - clear_dropped[p];
    for (int p = 0; p < 4; p++) begin
      int dropped;
      count_read(pipe_count_address(p, COUNT_LOOKUP_DROPPED), dropped);
      if (dropped > clear_dropped[p] || dropped < clear_dropped[p] - 4)
        fail($sformatf("pipe %0d counted %0d lookups dropped in the table clear, %0d presented without lkp_ready",
                       p, dropped, clear_dropped[p]));
    end
    reg_expect(REG_KEY_LOW, '1, 0, "KEY_LOW after the core reset");
    reg_expect(REG_KEY_HIGH, '1, 0, "KEY_HIGH after the core reset");
    reg_expect(REG_ENTRY, '1, 0, "ENTRY after the core reset");
    reg_expect(REG_INJECT, '1, 0, "INJECT after the core reset");
    wait_cycles(1500);

    // management reset in mid-traffic, with no access open
    @(negedge clk_mgmt);
    rst_mgmt_n = 1'b0;
    repeat (2) @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    mgmt_access(1'b0, REG_ID, '0, data, error, completed, 1'b1);
    if (!completed || error || data !== ID_VALUE) fail("ID read in the first cycle after a management reset");
    wait_cycles(500);
    fill_mode = FILL_IDLE;
    wait_idle();
    check_stations("after the resets");
    wait_seen(core_after_key, ABSENT, 10, "cleared by the second core reset", taken);
  endtask

  // PROTOCOL MODEL CASES
  // Each case of the learn protocol models, planted through INJECT. A
  // lookup or a command is started at an offset from the COMMAND request,
  // and the offsets of one case are swept in a loop.
  task automatic wait_command_clk();
    while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(posedge clk);
  endtask

  // Plants a double-bit key word in pipe p by rewriting a placed key.
  task automatic plant(input int p, input key_t key, input entry_t entry, input string what);
    arm_inject(2, p);
    control_expect(COMMAND_INSERT, key, entry, RESULT_DONE, what);
  endtask

  // A command whose registers are loaded, and a lookup started offset
  // cycles after its COMMAND request.
  task automatic command_beside_lookup(input int operation, input key_t key, input entry_t entry, input int p,
                                       input key_t lookup_key, input logic [8:0] port, input int offset,
                                       output int result);
    load_key(key, entry);
    fork
      control(operation, key, entry, result, 1'b0);
      begin
        wait_command_clk();
        wait_cycles(offset);
        void'(submit(p, lookup_key, 1'b1, port));
      end
    join
    wait_idle();
  endtask

  task automatic delete_count_rose(input int first_count, input int least, input string what);
    int after;
    count_read(REG_DELETE_COUNT, after);
    if (after - first_count < least)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected at least %0d", what, after - first_count, least));
  endtask

  // A static insert beside a learn that pipe 1 fails: the command may end
  // as done only once the learn's recovery deletes have landed.
  task automatic model_static_after_learn_recovery(input int offset);
    key_t key;
    key_t helper;
    key_t planter;
    key_t keys [$];
    entry_t states [$];
    int deletes;
    int result;
    string what;
    what = $sformatf("model case static after learn recovery, offset %0d", offset);
    key = fresh_key();
    planter = related_key(key, 4'b0010);
    helper = related_key(planter, 4'b0001);
    keys = '{key};
    control_expect(COMMAND_INSERT, helper, learned(9'd3), RESULT_DONE, what);
    control_expect(COMMAND_INSERT, planter, learned(9'd4), RESULT_DONE, what);
    plant(1, planter, learned(9'd4), what);
    count_read(REG_DELETE_COUNT, deletes);
    command_beside_lookup(COMMAND_INSERT, key, fixed(9'd90), 0, key, 9'd91, offset, result);
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    settle_equal(keys, what, states);
    expect_one_of(states[0], fixed(9'd90), fixed(9'd90), key, what);
    delete_count_rose(deletes, 1, what);
    $display("%s: done", what);
  endtask

  // Pipe 1 reads a bad bucket in every slot around a static insert into it.
  task automatic model_repeated_bucket_delete(input int offset);
    key_t key;
    key_t planter;
    int deletes;
    int result;
    string what;
    what = $sformatf("model case repeated bucket delete, offset %0d", offset);
    key = fresh_key();
    planter = related_key(key, 4'b0001);
    control_expect(COMMAND_INSERT, planter, learned(9'd5), RESULT_DONE, what);
    plant(1, planter, learned(9'd5), what);
    count_read(REG_DELETE_COUNT, deletes);
    load_key(key, fixed(9'd92));
    fork
      control(COMMAND_INSERT, key, fixed(9'd92), result, 1'b0);
      begin
        wait_command_clk();
        wait_cycles(offset);
        for (int i = 0; i < 200; i++) begin
          @(posedge clk);
          if (waiting[1].size() < 2) void'(submit(1, key, 1'b0, 9'd0));
        end
      end
    join
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    wait_idle();
    wait_cycles(600);
    expect_all(key, fixed(9'd92), what);
    wait_cycles(600);
    expect_all(key, fixed(9'd92), what);
    delete_count_rose(deletes, 1, what);
    $display("%s: done", what);
  endtask

  // A learn of pipe 1 taken by the spine while pipe 1 raises a recovery
  // delete must not keep the control port waiting.
  task automatic model_held_learn(input int offset);
    key_t key;
    key_t planter;
    key_t other;
    outcome_t item;
    int taken;
    int result;
    string what;
    what = $sformatf("model case held learn, offset %0d", offset);
    key = fresh_key();
    planter = fresh_key();
    other = fresh_key();
    control_expect(COMMAND_INSERT, planter, learned(9'd6), RESULT_DONE, what);
    plant(1, planter, learned(9'd6), what);
    load_key(other, fixed(9'd93));
    fork
      control(COMMAND_INSERT, other, fixed(9'd93), result, 1'b0);
      begin
        void'(submit(1, key, 1'b1, 9'd94));
        wait_cycles(offset);
        void'(submit(1, planter, 1'b0, 9'd0));
      end
    join
    if (result != RESULT_DONE) fail($sformatf("%s: command ended with result %0d", what, result));
    wait_idle();
    wait_cycles(400);
    expect_all(other, fixed(9'd93), what);
    lookup(1, key, 1'b1, 9'd94, item);
    wait_seen(key, learned(9'd94), 400, what, taken);
    $display("%s: done", what);
  endtask

  // A learn granted while pipe 1 fails a control insert of a key that
  // shares its buckets; afterwards every copy must place keys alike.
  task automatic model_copies_diverge(input int offset);
    key_t first;
    key_t second;
    key_t fillers [4];
    key_t extra [$];
    key_t keys [$];
    entry_t states [$];
    int dropped_first [4];
    int dropped_last [4];
    int full_first;
    int full_last;
    int present;
    int result;
    string what;
    what = $sformatf("model case copies diverge, offset %0d", offset);
    first = fresh_key();
    second = related_key(first, 4'hf);
    keys = '{first, second};
    for (int i = 0; i < 4; i++) begin
      fillers[i] = related_key(first, 4'hf);
      keys.push_back(fillers[i]);
      control_expect(COMMAND_INSERT, fillers[i], learned(9'(10 + i)), RESULT_DONE, what);
    end
    plant(1, fillers[1], learned(9'd11), what);
    command_beside_lookup(COMMAND_INSERT, second, fixed(9'd95), 0, first, 9'd96, offset, result);
    if (result != RESULT_DONE && result != RESULT_FAILED)
      fail($sformatf("%s: insert ended with result %0d", what, result));
    settle_equal(keys, what, states);

    // fill the set from pipe 0 until learns drop
    for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped_first[p]);
    count_read(REG_FULL_COUNT, full_first);
    for (int i = 0; i < 8; i++) begin
      outcome_t item;
      extra.push_back(related_key(first, 4'hf));
      keys.push_back(extra[i]);
      lookup(0, extra[i], 1'b1, 9'(20 + i), item);
      wait_cycles(60);
    end
    wait_cycles(200);
    count_present(keys, present);
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped_last[p]);
      if (dropped_last[p] - dropped_first[p] != dropped_last[0] - dropped_first[0])
        fail($sformatf("%s: pipe %0d dropped %0d learns, pipe 0 %0d", what, p, dropped_last[p] - dropped_first[p],
                       dropped_last[0] - dropped_first[0]));
    end
    count_read(REG_FULL_COUNT, full_last);
    if (full_last - full_first != dropped_last[0] - dropped_first[0])
      fail($sformatf("%s: FULL_COUNT rose by %0d, pipes dropped %0d", what, full_last - full_first,
                     dropped_last[0] - dropped_first[0]));
    if (present > 8) fail($sformatf("%s: %0d keys of one bucket set present", what, present));
    if (full_last == full_first) fail($sformatf("%s: the set never filled", what));
    $display("%s: %0d keys placed, %0d dropped as full", what, present, full_last - full_first);
  endtask

  // A move granted right behind a control insert that pipe 1 fails places
  // no new entry, so no recovery delete may remove it.
  task automatic model_stale_learn(input int offset);
    key_t failed_key;
    key_t planter;
    key_t moved;
    key_t fixed_key;
    outcome_t item;
    int taken;
    int result;
    string what;
    what = $sformatf("model case write behind a failed insert, offset %0d", offset);
    failed_key = fresh_key();
    planter = related_key(failed_key, 4'b0001);
    fixed_key = fresh_key();
    moved = fresh_key();
    control_expect(COMMAND_INSERT, fixed_key, fixed(9'd97), RESULT_DONE, what);
    learn_key(moved, 0, 9'd30, what);
    control_expect(COMMAND_INSERT, planter, learned(9'd7), RESULT_DONE, what);
    plant(1, planter, learned(9'd7), what);
    command_beside_lookup(COMMAND_INSERT, failed_key, fixed(9'd98), 0, moved, 9'd31, offset, result);
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    lookup(2, fixed_key, 1'b1, 9'd32, item);
    if (item.learn) fail($sformatf("%s: source lookup of a static entry raised a learn", what));
    wait_cycles(800);
    expect_all(failed_key, fixed(9'd98), what);
    expect_all(moved, learned(9'd31), what);
    expect_all(fixed_key, fixed(9'd97), what);
    $display("%s: done", what);
  endtask

  // A learn read before a control insert of a key of the same buckets lands
  // must not be dropped as full while the buckets have room.
  task automatic model_full_drop(input int offset);
    key_t first;
    key_t second;
    key_t fillers [4];
    int full_first;
    int taken;
    int result;
    string what;
    what = $sformatf("model case full drop beside a control insert, offset %0d", offset);
    first = fresh_key();
    second = related_key(first, 4'hf);
    for (int i = 0; i < 4; i++) begin
      fillers[i] = related_key(first, 4'hf);
      control_expect(COMMAND_INSERT, fillers[i], learned(9'(40 + i)), RESULT_DONE, what);
    end
    count_read(REG_FULL_COUNT, full_first);
    command_beside_lookup(COMMAND_INSERT, second, fixed(9'd99), 0, first, 9'd100, offset, result);
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    wait_seen(first, learned(9'd100), 300, what, taken);
    expect_all(second, fixed(9'd99), what);
    for (int i = 0; i < 4; i++) expect_all(fillers[i], learned(9'(40 + i)), what);
    reg_expect(REG_FULL_COUNT, '1, 32'(full_first), what);
    $display("%s: done", what);
  endtask

  task automatic test_model_cases();
    int offsets [4] = '{8, 16, 24, 32};
    errors_allowed = 1;
    model.tolerant_all = 1;
    foreach (offsets[i]) begin
      model_static_after_learn_recovery(offsets[i]);
      model_repeated_bucket_delete(offsets[i] - 8);
      model_held_learn(i);
      model_copies_diverge(offsets[i]);
      model_stale_learn(offsets[i]);
      model_full_drop(offsets[i]);
    end
  endtask

  // RANDOM MIX
  // Lookups, moves, control commands and planted errors at random, with
  // every result checked against the model and the counters held exactly
  // where the mix fixes them.
  task automatic test_mix();
    key_t fixed_keys [$];
    bit   fixed_present [$];
    int   planted [4][4];                 // per pipe, per kind
    int   control_deletes;
    int   double_plants;
    int   end_cycle;
    int   count;
    int   spine_counts [4];
    int   dropped_total;

    mix_strict = 1;
    errors_allowed = 1;
    foreach (planted[p, k]) planted[p][k] = 0;
    control_deletes = 0;
    double_plants = 0;
    workload_setup(0, 0);
    for (int i = 0; i < 96; i++) begin
      station_key.push_back(fresh_key());
      station_port.push_back(random_port());
      station_moved.push_back(-100000);
      station_locked.push_back(1'b0);
      placed_keys.push_back(station_key[i]);
    end
    for (int i = 0; i < 12; i++) begin
      fixed_keys.push_back(fresh_key());
      fixed_present.push_back(1'b0);
    end
    end_cycle = cycle + 36000;
    fill_mode = FILL_WORKLOAD;

    fork
      move_stations(end_cycle, 24);
      begin
        // lookups presented while lkp_ready is low
        while (cycle < end_cycle) begin
          lookup_t item;
          wait_cycles(50 + rng.below(100));
          item = make_lookup(rng.key(), rng.chance(50), random_port(), 0);
          item.unready = 1'b1;
          waiting[rng.below(4)].push_back(item);
        end
      end
      while (cycle < end_cycle - 600) begin
        int action;
        int i;
        int result;
        action = rng.below(10);
        i = rng.below(fixed_keys.size());
        if (action < 4) begin
          control_expect(COMMAND_INSERT, fixed_keys[i], '{present: 1'b1, dest: random_port(), is_static: rng.chance(70)},
                         RESULT_DONE, "mix insert");
          fixed_present[i] = 1'b1;
        end else if (action < 6) begin
          control_expect(COMMAND_DELETE, fixed_keys[i], ABSENT, RESULT_DONE, "mix delete");
          control_deletes++;
          fixed_present[i] = 1'b0;
        end else if (action < 8) begin
          int s;
          s = rng.below(station_key.size());
          station_locked[s] = 1'b1;
          control_expect(COMMAND_DELETE, station_key[s], ABSENT, RESULT_DONE, "mix station delete");
          control_deletes++;
          station_locked[s] = 1'b0;
        end else begin
          key_t victim;
          int kind;
          int p;
          outcome_t item;
          victim = fresh_key();
          kind = 1 + rng.below(3);
          p = rng.below(4);
          if (kind != 1) begin
            model.make_tolerant(victim);
            for (int s = 0; s < 4; s++) spoiled[s][bucket_of(victim, s)] = 1'b1;
            double_plants++;
          end
          control_expect(COMMAND_INSERT, victim, learned(9'd500), RESULT_DONE, "mix victim");
          arm_inject(kind, p);
          control_expect(COMMAND_INSERT, victim, learned(9'd501), RESULT_DONE, "mix planted error");
          planted[p][kind]++;
          lookup(p, victim, 1'b0, 9'd0, item);
          if (kind == 1 && seen_entry(item) != learned(9'd501))
            fail($sformatf("mix: single-bit error in pipe %0d not corrected, read %s", p, entry_text(seen_entry(item))));
          if (kind != 1 && rng.chance(10)) wait_cycles(2500);
          wait_cycles(300);
        end
        wait_cycles(rng.below(200));
      end
    join
    fill_mode = FILL_IDLE;
    wait_idle();
    wait_cycles(1500);

    // counters fixed by the mix
    for (int p = 0; p < 4; p++) begin
      int corrected;
      int uncorrectable;
      reg_expect(pipe_count_address(p, COUNT_LOOKUP_DROPPED), '1, 32'(unready_presented[p]), "mix lookups dropped");
      count_read(pipe_count_address(p, COUNT_CORRECTED), corrected);
      count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), uncorrectable);
      if ((planted[p][1] > 0) != (corrected > 0))
        fail($sformatf("mix: pipe %0d corrected %0d words after %0d single-bit errors", p, corrected, planted[p][1]));
      if ((planted[p][2] + planted[p][3] > 0) != (uncorrectable > 0))
        fail($sformatf("mix: pipe %0d counted %0d uncorrectable words after %0d double-bit errors", p, uncorrectable,
                       planted[p][2] + planted[p][3]));
    end
    for (int r = 0; r < 4; r++) count_read(REG_LEARN_COUNT + 16'(r), spine_counts[r]);
    dropped_total = 0;
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), count);
      dropped_total += count;
    end
    $display("mix: %0d learn results, LEARN_COUNT %0d, DELETE_COUNT %0d, DUPLICATE_COUNT %0d, learns dropped %0d",
             learn_results, spine_counts[0], spine_counts[1], spine_counts[2], dropped_total);
    $display("mix: %0d control deletes, %0d double-bit errors planted", control_deletes, double_plants);
    if (spine_counts[0] < station_key.size() || spine_counts[0] + spine_counts[2] > learn_results)
      fail($sformatf("mix: LEARN_COUNT %0d and DUPLICATE_COUNT %0d against %0d learn results and %0d stations",
                     spine_counts[0], spine_counts[2], learn_results, station_key.size()));
    if (spine_counts[1] < control_deletes + double_plants || spine_counts[1] > control_deletes + 3 * double_plants)
      fail($sformatf("mix: DELETE_COUNT %0d for %0d control deletes and %0d double-bit errors", spine_counts[1],
                     control_deletes, double_plants));
    if (spine_counts[3] != 0) fail($sformatf("mix: FULL_COUNT %0d without a full bucket set", spine_counts[3]));
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after the mix");
    reg_expect(REG_INJECT, 32'h100, 32'h0, "INJECT disarmed after the mix");

    foreach (fixed_keys[i]) begin
      entry_t common;
      expect_equal(fixed_keys[i], "mix control key", common);
      if (common.present != fixed_present[i])
        fail($sformatf("mix: control key %s reads %s", key_text(fixed_keys[i]), entry_text(common)));
    end
    check_stations("mix end");
  endtask

  // BUCKET PLACEMENT
  // The run fills chosen buckets and checks where each learn lands, through
  // observer keys whose other three buckets are full: a bucket holding n
  // entries takes exactly 2 - n observers.
  bucket_model buckets = new();
  logic [7:0]  full_index [4];
  int          expected_learns = 0;
  int          expected_full = 0;
  int          expected_deletes = 0;
  int          held_dropped [4] = '{0, 0, 0, 0};  // learns dropped while their own pipe recovers

  function automatic logic [31:0] index_word(logic [7:0] index [4]);
    return {index[3], index[2], index[1], index[0]};
  endfunction

  // A key of the full set in every sub-table but s, where it has the given bucket.
  function automatic key_t observer_key(int s, logic [7:0] index);
    logic [7:0] chosen [4];
    chosen = full_index;
    chosen[s] = index;
    return keys_made.at(index_word(chosen));
  endfunction

  logic [8:0]  port_of [key_t];

  // Learns a key from pipe p and waits until every copy has it or dropped it.
  task automatic learn_placed(input key_t key, input int p, input string what, output int s);
    logic [8:0] port;
    outcome_t item;
    port = random_port();
    port_of[key] = port;
    lookup(p, key, 1'b1, port, item);
    if (item.hit || !item.learn) fail($sformatf("%s: source lookup of new key %s hit or raised no learn", what,
                                                key_text(key)));
    s = buckets.insert(key);
    expected_learns++;
    if (s < 0) expected_full++;
    wait_cycles(40);
    expect_all(key, s < 0 ? ABSENT : learned(port), what);
  endtask

  task automatic build_full_set();
    int s;
    for (int t = 0; t < 4; t++) full_index[t] = keys_made.unused_index();
    for (int i = 0; i < 8; i++) learn_placed(keys_made.at(index_word(full_index)), 1, "full set", s);
    for (int t = 0; t < 4; t++)
      if (buckets.count(t, full_index[t]) != 2) fail("full set not full in the model");
  endtask

  // Checks the entries of one bucket by filling it with observers.
  task automatic check_bucket(input int s, input logic [7:0] index, input string what);
    int expected;
    int placed;
    expected = buckets.count(s, index);
    for (int n = expected; n <= 2; n++) begin
      key_t key;
      string text;
      key = observer_key(s, index);
      text = $sformatf("%s, sub-table %0d bucket %02h holding %0d", what, s, index, expected);
      learn_placed(key, 2, text, placed);
      if (placed >= 0 && placed != s) fail($sformatf("%s: observer placed in sub-table %0d", text, placed));
    end
  endtask

  task automatic check_counts(input string what);
    reg_expect(REG_LEARN_COUNT, '1, 32'(expected_learns), what);
    reg_expect(REG_FULL_COUNT, '1, 32'(expected_full), what);
    reg_expect(REG_DUPLICATE_COUNT, '1, 0, what);
    reg_expect(REG_DELETE_COUNT, '1, 32'(expected_deletes), what);
    for (int p = 0; p < 4; p++)
      reg_expect(pipe_count_address(p, COUNT_LEARN_DROPPED), '1, 32'(expected_full + held_dropped[p]), what);
  endtask

  // A key that takes an empty bucket of sub-table 0, its others being full.
  function automatic key_t neutral_key();
    return observer_key(0, keys_made.unused_index(4'b0001));
  endfunction

  function automatic key_t pool_key(logic [7:0] first, logic [7:0] second);
    logic [7:0] chosen [4];
    for (int s = 0; s < 4; s++) chosen[s] = rng.chance(50) ? first : second;
    return keys_made.at(index_word(chosen));
  endfunction

  // Pipe 0 raises six learns, and maybe a move and its repeat, in one burst.
  // Each learn waits in the queue while the writes ahead of it land in
  // buckets that it shares, so the spine's choice rests on the corrected
  // occupancy. Two indexes serve all four sub-tables, so that a write in one
  // sub-table has the index of a waiting request in another.
  task automatic burst_trial(input int trial);
    logic [7:0] first;
    logic [7:0] second;
    key_t settled [$];
    key_t burst [$];
    bit   is_move [$];
    logic [8:0] ports [$];
    int   move_at;
    int   s;
    string what;
    what = $sformatf("burst %0d", trial);
    first = keys_made.unused_index();
    second = keys_made.unused_index();

    // buckets loaded from pipe 3 one learn at a time
    repeat (2 + rng.below(4)) begin
      key_t key;
      key = pool_key(first, second);
      learn_placed(key, 3, what, s);
      if (s >= 0) settled.push_back(key);
    end

    // the burst, in the order the queue serves it
    move_at = rng.chance(50) ? 1 + rng.below(4) : -1;
    for (int i = 0; i < 6; i++) begin
      if (i == move_at && settled.size() > 0) begin
        burst.push_back(settled[rng.below(settled.size())]);
        is_move.push_back(1'b1);
        ports.push_back(port_of[burst[$]] + 9'(1 + rng.below(511)));
        port_of[burst[$]] = ports[$];
        burst.push_back(burst[$]);
        is_move.push_back(1'b1);
        ports.push_back(ports[$]);
      end else begin
        burst.push_back(pool_key(first, second));
        is_move.push_back(1'b0);
        ports.push_back(random_port());
      end
    end
    @(posedge clk);
    foreach (burst[i]) void'(submit(0, burst[i], 1'b1, ports[i]));
    wait_idle();
    wait_cycles(100);

    foreach (burst[i]) begin
      if (is_move[i]) begin
        if (i == 0 || burst[i - 1] != burst[i]) expected_learns++;
        continue;
      end
      s = buckets.insert(burst[i]);
      expected_learns++;
      if (s < 0) expected_full++;
    end
    foreach (burst[i])
      if (!is_move[i]) expect_all(burst[i], buckets.holds(burst[i]) ? learned(ports[i]) : ABSENT, what);
      else if (i == 0 || burst[i - 1] != burst[i]) expect_all(burst[i], learned(ports[i]), what);
    check_pool(first, second, what);
  endtask

  task automatic check_pool(input logic [7:0] first, input logic [7:0] second, input string what);
    for (int t = 0; t < 4; t++) begin
      check_bucket(t, first, what);
      check_bucket(t, second, what);
    end
    check_counts(what);
  endtask

  // All four pipes raise learns of one bucket pool in the same cycle. The
  // spine serves them in turn from the pipe after the one served last, so
  // every queued learn waits while the writes of the other pipes land in
  // its buckets and its occupancy is corrected in the queue.
  task automatic round_trial(input int trial);
    int   start;
    logic [7:0] first;
    logic [7:0] second;
    key_t burst [4][$];
    logic [8:0] ports [4][$];
    int   served [4];
    int   left;
    int   s;
    string what;
    what = $sformatf("round %0d", trial);
    start = trial % 4;
    first = keys_made.unused_index();
    second = keys_made.unused_index();
    repeat (1 + rng.below(4)) begin
      learn_placed(pool_key(first, second), (start + 3) % 4, what, s);
    end

    left = 0;
    for (int p = 0; p < 4; p++) begin
      int count;
      count = 3 + rng.below(3);
      for (int i = 0; i < count; i++) begin
        burst[p].push_back(pool_key(first, second));
        ports[p].push_back(random_port());
      end
      served[p] = 0;
      left += count;
    end
    @(posedge clk);
    for (int p = 0; p < 4; p++) foreach (burst[p][i]) void'(submit(p, burst[p][i], 1'b1, ports[p][i]));
    wait_idle();
    wait_cycles(8 * left + 60);

    while (left > 0)
      for (int turn = 0; turn < 4; turn++) begin
        int p;
        p = (start + turn) % 4;
        if (served[p] < burst[p].size()) begin
          s = buckets.insert(burst[p][served[p]]);
          expected_learns++;
          if (s < 0) expected_full++;
          served[p]++;
          left--;
        end
      end
    for (int p = 0; p < 4; p++)
      foreach (burst[p][i]) expect_all(burst[p][i], buckets.holds(burst[p][i]) ? learned(ports[p][i]) : ABSENT, what);
    check_pool(first, second, what);
  endtask

  // A learn of pipe 3 lands in the cycle in which the second learn of a
  // pipe 0 burst leaves its queue place for the lrn_ register, so that
  // request must take the write as it moves. Besides random pools, two set
  // cases: the write fills the only empty bucket of the second learn, and
  // the write has the index of the second learn's empty bucket in another
  // sub-table.
  task automatic pop_trial(input int trial);
    logic [7:0] chosen [4];
    logic [7:0] first;
    logic [7:0] second;
    key_t lead;
    key_t burst [$];
    logic [8:0] ports [$];
    logic [8:0] lead_port;
    int start;
    int s;
    string what;
    what = $sformatf("pop %0d", trial);
    first = keys_made.unused_index();
    second = keys_made.unused_index();
    case (trial % 3)
      0: begin
        repeat (rng.below(4)) learn_placed(pool_key(first, second), 3, what, s);
        lead = pool_key(first, second);
        for (int i = 0; i < 4; i++) burst.push_back(pool_key(first, second));
      end
      1: begin
        for (int t = 1; t < 4; t++) learn_placed(observer_key(t, first), 3, what, s);
        lead = observer_key(0, first);
        burst = '{neutral_key(), keys_made.at({4{first}}), neutral_key(), neutral_key()};
      end
      default: begin
        learn_placed(observer_key(0, second), 3, what, s);
        lead = observer_key(0, first);
        chosen = full_index;
        chosen[0] = second;
        chosen[1] = first;
        burst = '{neutral_key(), keys_made.at(index_word(chosen)), neutral_key(), neutral_key()};
      end
    endcase
    lead_port = random_port();
    foreach (burst[i]) ports.push_back(random_port());
    wait_idle();
    wait_cycles(48);

    // The lead read at phase 1 is broadcast 16 cycles later and lands 8
    // after that, when the burst begun at the next phase 1 pops its second learn.
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit(3, lead, 1'b1, lead_port));
    start = cycle;
    while (cycle < start + 16) @(posedge clk);
    foreach (burst[i]) void'(submit(0, burst[i], 1'b1, ports[i]));
    wait_idle();
    wait_cycles(100);

    s = buckets.insert(lead);
    expected_learns++;
    if (s < 0) expected_full++;
    expect_all(lead, s < 0 ? ABSENT : learned(lead_port), what);
    foreach (burst[i]) begin
      s = buckets.insert(burst[i]);
      expected_learns++;
      if (s < 0) expected_full++;
    end
    foreach (burst[i]) expect_all(burst[i], buckets.holds(burst[i]) ? learned(ports[i]) : ABSENT, what);
    check_pool(first, second, what);
  endtask

  // Pipe 1 finds a full bucket unreadable while a burst of pipe 0 waits,
  // held by the recovery. The first learn of the burst reaches the spine
  // before the bucket is cleared, and the second is taken in the cycle in
  // which the clear lands, which the spine does not correct because deletes
  // are not charged. Both are neutral keys. Every later learn must see the
  // bucket empty, and the count of neutral keys moves the two learns that
  // depend on the clear through the queue places.
  task automatic clear_trial(input int trial);
    logic [7:0] cleared;
    logic [7:0] spare [2];
    logic [7:0] chosen [4];
    key_t held [2];
    key_t burst [$];
    logic [8:0] ports [$];
    int neutral;
    int corrected_first [4];
    int uncorrectable_first [4];
    int s;
    int count;
    outcome_t item;
    string what;
    what = $sformatf("clear %0d", trial);
    neutral = 2 + trial % 3;
    cleared = keys_made.unused_index();

    // a full bucket in sub-table 0, and one entry in the sub-table 1
    // bucket of each dependent learn
    for (int i = 0; i < 2; i++) begin
      chosen = full_index;
      chosen[0] = cleared;
      held[i] = keys_made.at(index_word(chosen));
      learn_placed(held[i], 3, what, s);
      spare[i] = keys_made.unused_index();
      chosen = full_index;
      chosen[1] = spare[i];
      learn_placed(keys_made.at(index_word(chosen)), 3, what, s);
    end

    // double-bit error in pipe 1, spoiling only keys of the bucket
    for (int i = 0; i < 2; i++) model.make_tolerant(held[i]);
    spoiled[0][cleared] = 1'b1;
    arm_inject(2, 1);
    control_expect(COMMAND_INSERT, held[0], learned(9'd1), RESULT_DONE, what);
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_CORRECTED), corrected_first[p]);
      count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), uncorrectable_first[p]);
    end
    count_read(REG_DELETE_COUNT, count);
    if (count != expected_deletes) begin
      $display("%s: the scrub found the error first, trial skipped", what);
      expected_deletes = count;
      buckets.clear_bucket(0, cleared);
      return;
    end

    for (int i = 0; i < neutral; i++) burst.push_back(neutral_key());
    for (int i = 0; i < 2; i++) begin
      chosen = full_index;
      chosen[0] = cleared;
      chosen[1] = spare[i];
      burst.push_back(keys_made.at(index_word(chosen)));
    end
    foreach (burst[i]) ports.push_back(random_port());
    // The burst starts a few cycles behind the read in pipe 1, so that the
    // spine holds its first learn behind the recovery.
    @(posedge clk);
    void'(submit(1, held[1], 1'b0, 9'd0));
    wait_cycles(3 + (trial / 3) % 4);
    foreach (burst[i]) void'(submit(0, burst[i], 1'b1, ports[i]));
    wait_idle();
    wait_cycles(150);

    buckets.clear_bucket(0, cleared);
    expected_deletes++;
    foreach (burst[i]) begin
      s = buckets.insert(burst[i]);
      expected_learns++;
    end
    foreach (burst[i]) expect_all(burst[i], learned(ports[i]), what);
    for (int i = 0; i < 2; i++) expect_all(held[i], ABSENT, what);
    check_bucket(0, cleared, what);
    for (int i = 0; i < 2; i++) check_bucket(1, spare[i], what);
    check_counts(what);
    for (int p = 0; p < 4; p++) begin
      int corrected;
      int uncorrectable;
      count_read(pipe_count_address(p, COUNT_CORRECTED), corrected);
      count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), uncorrectable);
      if (corrected != corrected_first[p] || (uncorrectable != uncorrectable_first[p]) != (p == 1))
        fail($sformatf("%s: pipe %0d counted %0d corrected and %0d uncorrectable words", what, p,
                       corrected - corrected_first[p], uncorrectable - uncorrectable_first[p]));
    end
  endtask

  task automatic test_placement();
    errors_allowed = 1;
    mix_strict = 1;
    build_full_set();
    for (int trial = 0; trial < 16; trial++) burst_trial(trial);
    for (int trial = 0; trial < 16; trial++) round_trial(trial);
    for (int trial = 0; trial < 18; trial++) pop_trial(trial);
    for (int trial = 0; trial < 12; trial++) clear_trial(trial);
    queue_cases();

    // no word was ever written with a flipped bit
    for (int p = 0; p < 4; p++) begin
      reg_expect(pipe_count_address(p, COUNT_CORRECTED), '1, 0, "placement corrected words");
      reg_expect(pipe_count_address(p, COUNT_LOOKUP_DROPPED), '1, 0, "placement lookups dropped");
    end
    $display("placement: %0d learns, %0d dropped as full", expected_learns, expected_full);
  endtask

  // LEARN QUEUE
  // A learn of pipe q waits in a chosen spot of its queue while a write
  // lands in one of its buckets. The spine picks the learn's bucket from the
  // occupancy that the queue hands over, so a count that takes the write
  // wrongly moves the learn, and the observers of the bucket show it.
  task automatic fill_bucket(input int s, input logic [7:0] index, input int count, input string what,
                             output key_t keys [$]);
    int placed;
    keys.delete();
    repeat (count) begin
      keys.push_back(observer_key(s, index));
      learn_placed(keys[$], 3, what, placed);
      if (placed != s) fail($sformatf("%s: key placed in sub-table %0d, expected %0d", what, placed, s));
    end
  endtask

  // A key of the full set in all but two sub-tables.
  function automatic key_t set_key(int first, logic [7:0] first_index, int second, logic [7:0] second_index);
    logic [7:0] chosen [4];
    chosen = full_index;
    chosen[first] = first_index;
    chosen[second] = second_index;
    return keys_made.at(index_word(chosen));
  endfunction

  // A key that takes an empty bucket of the sub-table with the most unused
  // indexes, its others being full. Sub-table 0 runs short in this run.
  function automatic key_t lone_key();
    int best;
    int most;
    most = -1;
    for (int t = 0; t < 4; t++) begin
      int unused;
      unused = 0;
      for (int b = 0; b < 256; b++) if (keys_made.bucket_users[t][b] == 0) unused++;
      if (unused > most) begin
        most = unused;
        best = t;
      end
    end
    return observer_key(best, keys_made.unused_index(4'b0001 << best));
  endfunction

  // The sub-table in which a key leaves the full set, and its bucket there.
  function automatic int lone_table(key_t key);
    for (int t = 0; t < 4; t++) if (bucket_of(key, t) != full_index[t]) return t;
    return 0;
  endfunction

  function automatic logic [7:0] lone_index(key_t key);
    return bucket_of(key, lone_table(key));
  endfunction

  task automatic learns_served(input key_t keys [$], input string what);
    int s;
    foreach (keys[i]) begin
      s = buckets.insert(keys[i]);
      expected_learns++;
      if (s < 0) expected_full++;
    end
    foreach (keys[i]) expect_all(keys[i], buckets.holds(keys[i]) ? learned(port_of[keys[i]]) : ABSENT, what);
  endtask

  // The lead, learned by the pipe before q from a lookup at phase 1, lands
  // in the cycle in which the second learn of a pipe q pair begun 16 cycles
  // later leaves queue place 0 for the lrn_ register.
  task automatic pop_case(input key_t lead, input key_t dependent, input int s, input logic [7:0] index,
                          input int q, input string what);
    key_t served [$];
    int start;
    served = '{lead, lone_key(), dependent};
    foreach (served[i]) port_of[served[i]] = random_port();
    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit((q + 3) % 4, lead, 1'b1, port_of[lead]));
    start = cycle;
    while (cycle < start + 16) @(posedge clk);
    for (int i = 1; i < 3; i++) void'(submit(q, served[i], 1'b1, port_of[served[i]]));
    wait_idle();
    wait_cycles(100);
    learns_served(served, what);
    check_bucket(s, index, what);
    check_counts(what);
  endtask

  // The lead fills the learn's empty bucket of sub-table s. Its bucket of
  // one entry in sub-table s + 1 is the spine's pick if the count of s
  // comes out too high.
  task automatic pop_add_case(input int s, input int q);
    logic [7:0] empty;
    logic [7:0] single;
    key_t held [$];
    string what;
    what = $sformatf("add at the pop, pipe %0d, sub-table %0d", q, s);
    empty = keys_made.unused_index(4'b0001 << s);
    single = keys_made.unused_index(4'b0001 << (s + 1));
    fill_bucket(s + 1, single, 1, what, held);
    pop_case(observer_key(s, empty), set_key(s, empty, s + 1, single), s, empty, q, what);
  endtask

  // The lead lands in another sub-table at the index of the learn's empty
  // bucket in sub-table s, which must keep its count.
  task automatic pop_index_case(input int s, input int q);
    logic [7:0] index;
    logic [7:0] other;
    key_t held [$];
    string what;
    what = $sformatf("write at the pop beside sub-table %0d, pipe %0d", s, q);
    index = keys_made.unused_index();
    if (s == 0) begin
      other = keys_made.unused_index(4'b0010);
      pop_case(observer_key(1, index), set_key(0, index, 1, other), 0, index, q, what);
    end else begin
      other = keys_made.unused_index(4'b0001);
      fill_bucket(0, other, 1, what, held);
      pop_case(observer_key(0, index), set_key(0, other, s, index), s, index, q, what);
    end
  endtask

  // The pipe after q reads a full bucket of sub-table s that is unreadable in
  // its copy alone, and the DELETE_BUCKET lands 22 cycles after that lookup.
  // The learn waits behind other learns of pipe q, held by the recovery, so that the
  // spine takes it only after the clear. Its delay from the read sets where
  // the clear meets it: in a queue place, or as it enters (delays 17 and 18).
  task automatic clear_case(input int s, input int ahead, input int delay, input int q, input string what);
    logic [7:0] cleared;
    logic [7:0] single;
    int other;
    int start;
    int deletes;
    key_t fillers [$];
    key_t held [$];
    key_t burst [$];
    // The single bucket has the index of the cleared one, which a clear of sub-table s must not touch.
    other = s == 0 ? 1 : 0;
    cleared = keys_made.unused_index((4'b0001 << s) | (4'b0001 << other));
    single = cleared;
    fill_bucket(s, cleared, 2, what, fillers);
    fill_bucket(other, single, 1, what, held);
    for (int i = 0; i < ahead; i++) burst.push_back(lone_key());
    burst.push_back(set_key(s, cleared, other, single));
    foreach (burst[i]) port_of[burst[i]] = random_port();
    foreach (fillers[i]) model.make_tolerant(fillers[i]);
    spoiled[s][cleared] = 1'b1;

    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != 1) @(posedge clk);
    fdb_tb_plant_pkg::flip((q + 1) % 4, 1'b0, s, cleared, bits_of(0, 1));
    @(posedge clk);
    start = cycle;
    void'(submit((q + 1) % 4, fillers[0], 1'b0, 9'd0));
    wait_cycles(2);
    for (int i = 0; i < ahead; i++) void'(submit(q, burst[i], 1'b1, port_of[burst[i]]));
    while (cycle < start + delay) @(posedge clk);
    void'(submit(q, burst[ahead], 1'b1, port_of[burst[ahead]]));
    wait_idle();
    wait_cycles(8 * ahead + 100);

    // A scrub read of the bucket just before the clear raises it once more.
    count_read(REG_DELETE_COUNT, deletes);
    if (deletes == expected_deletes + 2) $display("%s: the scrub read the bucket too", what);
    else if (deletes != expected_deletes + 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 1", what, deletes - expected_deletes));
    expected_deletes = deletes;
    buckets.clear_bucket(s, cleared);
    learns_served(burst, what);
    foreach (fillers[i]) expect_all(fillers[i], ABSENT, what);
    check_bucket(s, cleared, what);
    check_counts(what);
  endtask

  // The pipe after q cannot apply the learn of the doomed key, whose bucket
  // of sub-table w is unreadable there, and deletes the key again. The
  // doomed key shares the learn's bucket of sub-table s. The learn of pipe q
  // waits behind the learns ahead of it, held for the recovery, when the
  // DELETE_KEY takes the bucket from two entries back to one. With two ahead
  // and the burst 30 cycles after the doomed lookup it sits in place 0, and
  // with four ahead in place 2. Alone, 42 or 43 cycles after the doomed
  // lookup, it enters the queue as the DELETE_KEY lands. The learn's other
  // buckets make the spine's pick move whether that count comes out too
  // high (single set) or too low.
  task automatic remove_case(input int s, input bit single_right, input int q, input int ahead, input int delay,
                             input string where);
    logic [7:0] shared;
    logic [7:0] spare;
    logic [7:0] single;
    int w;
    int start;
    int deletes;
    key_t held [$];
    key_t fillers [$];
    key_t burst [$];
    key_t doomed;
    key_t dependent;
    string what;
    what = $sformatf("remove %s, pipe %0d, sub-table %0d%s", where, q, s, pick(single_right, ", one entry right of it", ""));
    w = (s + 2) % 4;
    shared = keys_made.unused_index(4'b0001 << s);
    spare = keys_made.unused_index(4'b0001 << w);
    fill_bucket(s, shared, 1, what, held);
    fill_bucket(w, spare, 2, what, fillers);
    doomed = set_key(s, shared, w, spare);

    // the learn's other pick: one entry or an empty bucket right of s, or one entry left of it
    if (single_right) begin
      single = keys_made.unused_index(4'b0001 << (s + 1));
      fill_bucket(s + 1, single, 1, what, held);
      dependent = set_key(s, shared, s + 1, single);
    end else if (s < 3) begin
      dependent = set_key(s, shared, s + 1, keys_made.unused_index(4'b0001 << (s + 1)));
    end else begin
      single = keys_made.unused_index(4'b0001);
      fill_bucket(0, single, 1, what, held);
      dependent = set_key(0, single, s, shared);
    end
    for (int i = 0; i < ahead; i++) burst.push_back(lone_key());
    burst.push_back(dependent);
    foreach (burst[i]) port_of[burst[i]] = random_port();
    port_of[doomed] = random_port();
    model.make_tolerant(doomed);
    foreach (fillers[i]) model.make_tolerant(fillers[i]);
    spoiled[w][spare] = 1'b1;

    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != 1) @(posedge clk);
    fdb_tb_plant_pkg::flip((q + 1) % 4, 1'b0, w, spare, bits_of(0, 1));
    void'(submit((q + 2) % 4, doomed, 1'b1, port_of[doomed]));
    start = cycle;

    // after the doomed key's write lands (23 cycles)
    while (cycle < start + delay) @(posedge clk);
    foreach (burst[i]) void'(submit(q, burst[i], 1'b1, port_of[burst[i]]));
    wait_idle();
    wait_cycles(200);

    // The scrub may read the unreadable bucket too: its DELETE_BUCKET then
    // lands once more, or first, and the doomed key's write goes through.
    count_read(REG_DELETE_COUNT, deletes);
    void'(buckets.insert(doomed));
    if (deletes == expected_deletes + 1) $display("%s: the scrub cleared the bucket first", what);
    else buckets.remove(doomed);
    if (deletes == expected_deletes + 3) $display("%s: the scrub read the bucket too", what);
    else if (deletes != expected_deletes + 1 && deletes != expected_deletes + 2)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 2", what, deletes - expected_deletes));
    expected_deletes = deletes;
    buckets.clear_bucket(w, spare);
    expected_learns++;
    learns_served(burst, what);
    expect_all(doomed, buckets.holds(doomed) ? learned(port_of[doomed]) : ABSENT, what);
    foreach (fillers[i]) expect_all(fillers[i], ABSENT, what);
    check_bucket(s, shared, what);
    check_counts(what);
  endtask

  // The maintenance read of a learn of pipe 2, broadcast in frame F,
  // finds the learned key's bucket of sub-table 2 unreadable in pipe 0. Its
  // DELETE_BUCKET and DELETE_KEY enter pipe 0's queue together in cycle
  // F+5 and take reserved place k and place 3. Lookups of pipe 0 around it
  // read other unreadable buckets, and two learns of pipe 0 at the pins and
  // in the spine hold the queue until the spine drops them for the
  // recovery, so that the places free in the order that leaves k free. A
  // learn of pipe 3 into the pair's bucket waits for the recovery. Were the
  // pair's DELETE_BUCKET lost, the DELETE_KEY's read would raise it again
  // too late to hold that learn, which would meet the unreadable bucket and
  // be deleted.
  task automatic age_case(input int k);
    // lookup offsets from the learner's lookup at phase 1, so F is 15
    int reader_offsets [3][$] = '{'{10, 11, 13}, '{6, 8, 11, 13}, '{10, 11, 13, 14}};
    int holder_offsets [3][$] = '{'{8, 9}, '{3, 5}, '{}};
    key_t readers [$];
    key_t holders [$];
    key_t learner;
    key_t follower;
    logic [7:0] shared;
    int start;
    string what;
    what = $sformatf("recovery deletes, a pair into reserved places %0d and 3", k);
    foreach (reader_offsets[k][i]) begin
      readers.push_back(lone_key());
      model.make_tolerant(readers[i]);
      spoiled[lone_table(readers[i])][lone_index(readers[i])] = 1'b1;
    end
    foreach (holder_offsets[k][i]) begin
      holders.push_back(lone_key());
      port_of[holders[i]] = random_port();
    end
    shared = keys_made.unused_index(4'b0100);
    learner = observer_key(2, shared);
    follower = observer_key(2, shared);
    port_of[learner] = random_port();
    port_of[follower] = random_port();
    model.make_tolerant(learner);
    spoiled[2][shared] = 1'b1;

    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != 1) @(posedge clk);
    foreach (readers[i]) fdb_tb_plant_pkg::flip(0, 1'b0, lone_table(readers[i]), lone_index(readers[i]), bits_of(0, 1));
    fdb_tb_plant_pkg::flip(0, 1'b0, 2, shared, bits_of(0, 1));
    void'(submit(2, learner, 1'b1, port_of[learner]));
    start = cycle;
    for (int offset = 1; offset <= 24; offset++) begin
      while (cycle < start + offset) @(posedge clk);
      foreach (holder_offsets[k][i])
        if (holder_offsets[k][i] == offset) void'(submit(0, holders[i], 1'b1, port_of[holders[i]]));
      foreach (reader_offsets[k][i])
        if (reader_offsets[k][i] == offset) void'(submit(0, readers[i], 1'b0, 9'd0));
    end
    void'(submit(3, follower, 1'b1, port_of[follower]));
    wait_idle();
    wait_cycles(200);

    expected_learns += 2;
    expected_deletes += readers.size() + 2;
    held_dropped[0] += holders.size();
    check_counts(what);
    foreach (readers[i]) expect_all(readers[i], ABSENT, what);
    foreach (holders[i]) expect_all(holders[i], ABSENT, what);
    expect_all(learner, ABSENT, what);
    expect_all(follower, learned(port_of[follower]), what);
  endtask

  task automatic queue_cases();
    for (int s = 0; s < 3; s++) pop_add_case(s, 0);
    for (int s = 0; s < 4; s++) pop_index_case(s, 0);
    for (int s = 0; s < 4; s++) begin
      clear_case(s, 3, 17, 0, $sformatf("clear as the learn enters, pipe 0, sub-table %0d", s));
      clear_case(s, 3, 18, 0, $sformatf("clear as the learn enters a cycle later, pipe 0, sub-table %0d", s));
      clear_case(s, 4, 12, 0, $sformatf("clear in place 2, pipe 0, sub-table %0d", s));
    end
    for (int s = 0; s < 4; s++) remove_case(s, 1'b0, 0, 2, 30, "in place 0");
    for (int s = 0; s < 3; s++) remove_case(s, 1'b1, 0, 2, 30, "in place 0");
    for (int s = 0; s < 4; s++) remove_case(s, s == 1, 0, 4, 30, "in place 2");
    remove_case(0, 1'b0, 0, 0, 42, "as the learn enters");
    remove_case(1, 1'b1, 0, 0, 43, "as the learn enters a cycle later");

    // Bucket indexes of sub-table 0 run short, so the other pipes take a
    // smaller set that keeps out of it where it can.
    for (int q = 1; q < 4; q++) begin
      clear_case(1, 3, 17, q, $sformatf("clear as the learn enters, pipe %0d, sub-table 1", q));
      clear_case(1, 4, 12, q, $sformatf("clear in place 2, pipe %0d, sub-table 1", q));
      remove_case(1, 1'b0, q, 4, 30, "in place 2");
      remove_case(1, 1'b1, q, 4, 30, "in place 2");
      remove_case(1, 1'b0, q, 0, 42, "as the learn enters");
      remove_case(1, 1'b1, q, 0, 43, "as the learn enters a cycle later");
      remove_case(1, 1'b0, q, 0, 44, "just after the learn enters");
    end
    for (int offset = 12; offset < 16; offset++) charge_case(offset, 1);
    for (int k = 0; k < 3; k++) age_case(k);
  endtask

  // A control insert and a learn read before it lands share a bucket of
  // sub-table 0, which the spine must charge with the insert while the
  // learn waits. The insert's other buckets are full but one of sub-table 2,
  // and the learn's but one of sub-table 1, all empty, so whichever is
  // served first, the shared bucket ends with exactly one entry. Control
  // keys with bit 26 low run through every hash bit of the command path.
  task automatic charge_case(input int offset, input int q);
    logic [7:0] chosen [4];
    logic [7:0] shared;
    key_t inserted;
    key_t learner;
    int result;
    string what;
    what = $sformatf("learn beside a control insert, offset %0d", offset);
    shared = keys_made.unused_index(4'b0001);
    chosen = full_index;
    chosen[0] = shared;
    chosen[2] = keys_made.unused_index(4'b0100);
    do inserted = keys_made.at(index_word(chosen)); while (inserted[26]);
    learner = set_key(0, shared, 1, keys_made.unused_index(4'b0010));
    port_of[learner] = random_port();
    command_beside_lookup(COMMAND_INSERT, inserted, fixed(9'd300), q, learner, port_of[learner], offset, result);
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    wait_cycles(100);
    expect_all(inserted, fixed(9'd300), what);
    expect_all(learner, learned(port_of[learner]), what);

    // the model serves the insert first, which differs only in the buckets left empty
    void'(buckets.insert(inserted));
    void'(buckets.insert(learner));
    expected_learns++;
    check_bucket(0, shared, what);
    check_counts(what);
  endtask

  // ERROR CODES IN EVERY SUB-TABLE
  task automatic read_pipe_counts(input int k, output int counts [4]);
    for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, k), counts[p]);
  endtask

  // An index with at least five bits set, so that a bucket index bit stuck
  // at zero anywhere on the way to the spine moves the bucket.
  function automatic logic [7:0] heavy_index();
    logic [7:0] index;
    for (int tries = 0; tries < 100; tries++) begin
      index = keys_made.unused_index();
      if ($countones(index) >= 5) break;
    end
    return index;
  endfunction

  // A key placed in sub-table s with a second key beside it in the same
  // bucket, a planted error of the given kind in pipe p, and the outcome
  // that the specification gives: a corrected read, or a bucket cleared in
  // every copy.
  task automatic plant_case(input int s, input int kind, input int p);
    logic [7:0] chosen [4];
    logic [7:0] own [4];
    key_t blockers [$];
    key_t key;
    key_t partner;
    int corrected_first [4];
    int uncorrectable_first [4];
    int corrected_last [4];
    int uncorrectable_last [4];
    int deletes_first;
    int deletes_last;
    int placed;
    outcome_t item;
    string what;
    what = $sformatf("error kind %0d in sub-table %0d of pipe %0d", kind, s, p);
    for (int t = 0; t < 4; t++) own[t] = t == s ? heavy_index() : keys_made.unused_index();

    // one blocker in each bucket of the key left of s
    for (int t = 0; t < s; t++) begin
      chosen = own;
      for (int u = t + 1; u < 4; u++) chosen[u] = keys_made.unused_index();
      blockers.push_back(keys_made.at(index_word(chosen)));
      learn_placed(blockers[$], 3, what, placed);
      if (placed != t) fail($sformatf("%s: blocker placed in sub-table %0d", what, placed));
    end
    key = keys_made.at(index_word(own));
    learn_placed(key, 3, what, placed);
    partner = observer_key(s, own[s]);
    learn_placed(partner, 3, what, placed);
    if (buckets.place_of[key] != s || placed != s) fail($sformatf("%s: keys not placed in sub-table %0d", what, s));

    read_pipe_counts(COUNT_CORRECTED, corrected_first);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_first);
    if (kind != 1) begin
      model.make_tolerant(key);
      model.make_tolerant(partner);
      spoiled[s][own[s]] = 1'b1;
    end
    arm_inject(kind, p);
    control_expect(COMMAND_INSERT, key, learned(port_of[key]), RESULT_DONE, what);
    count_read(REG_DELETE_COUNT, deletes_first);

    // the read in the planted pipe
    lookup(p, key, 1'b0, 9'd0, item);
    if (kind == 1) begin
      if (seen_entry(item) != learned(port_of[key]) || item.error)
        fail($sformatf("%s: read %s%s", what, entry_text(seen_entry(item)), pick(item.error, " with error", "")));
      lookup(p, partner, 1'b0, 9'd0, item);
      if (seen_entry(item) != learned(port_of[partner]) || item.error)
        fail($sformatf("%s: partner read %s%s", what, entry_text(seen_entry(item)), pick(item.error, " with error", "")));
    end else if (deletes_first != expected_deletes) begin
      $display("%s: the scrub found the error first", what);
    end else if (!item.error || item.hit) begin
      fail($sformatf("%s: read %s, error %0d, expected a miss with error", what, entry_text(seen_entry(item)),
                     item.error));
    end
    wait_cycles(300);

    // outcome in every copy
    if (kind == 1) begin
      expect_all(key, learned(port_of[key]), what);
      expect_all(partner, learned(port_of[partner]), what);

      // the delete of the partner writes the key's word back corrected
      control_expect(COMMAND_DELETE, partner, ABSENT, RESULT_DONE, what);
      buckets.remove(partner);
      expected_deletes++;
      count_read(pipe_count_address(p, COUNT_CORRECTED), corrected_last[p]);
      lookup(p, key, 1'b0, 9'd0, item);
      if (seen_entry(item) != learned(port_of[key]) || item.error)
        fail($sformatf("%s: read %s%s after the write-back", what, entry_text(seen_entry(item)),
                       pick(item.error, " with error", "")));
      reg_expect(pipe_count_address(p, COUNT_CORRECTED), '1, 32'(corrected_last[p]),
                 $sformatf("%s, corrected words after the write-back", what));
    end else begin
      expect_all(key, ABSENT, what);
      expect_all(partner, ABSENT, what);
      buckets.clear_bucket(s, own[s]);
      count_read(REG_DELETE_COUNT, deletes_last);
      if (deletes_last == expected_deletes) fail($sformatf("%s: no recovery delete", what));
      expected_deletes = deletes_last;
    end
    foreach (blockers[i]) expect_all(blockers[i], learned(port_of[blockers[i]]), what);
    read_pipe_counts(COUNT_CORRECTED, corrected_last);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_last);
    for (int r = 0; r < 4; r++) begin
      bit rose_corrected;
      bit rose_uncorrectable;
      rose_corrected = corrected_last[r] != corrected_first[r];
      rose_uncorrectable = uncorrectable_last[r] != uncorrectable_first[r];
      if (rose_corrected != (r == p && kind == 1) || rose_uncorrectable != (r == p && kind != 1))
        fail($sformatf("%s: pipe %0d counted %0d corrected and %0d uncorrectable words", what, r,
                       corrected_last[r] - corrected_first[r], uncorrectable_last[r] - uncorrectable_first[r]));
    end
  endtask

  // Errors that no lookup reads are found by the scrub, which passes every
  // bucket in 1,024 frames without a broadcast. The second unreadable bucket
  // is found after the recovery of the first has been broadcast.
  task automatic scrub_case(input int p);
    key_t keys [4];
    int kinds [4] = '{2, 3, 2, 1};
    int corrected_first [4];
    int corrected_last [4];
    int uncorrectable_first [4];
    int uncorrectable_last [4];
    int deletes_first;
    int deletes_last;
    string what;
    what = $sformatf("errors found by the scrub in pipe %0d", p);
    read_pipe_counts(COUNT_CORRECTED, corrected_first);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_first);
    count_read(REG_DELETE_COUNT, deletes_first);
    foreach (keys[i]) begin
      keys[i] = fresh_key();
      if (kinds[i] != 1) model.make_tolerant(keys[i]);
      arm_inject(kinds[i], p);
      control_expect(COMMAND_INSERT, keys[i], learned(9'(60 + i)), RESULT_DONE, what);
    end
    wait_cycles(8 * 1024 + 400);

    count_read(REG_DELETE_COUNT, deletes_last);
    read_pipe_counts(COUNT_CORRECTED, corrected_last);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_last);
    if (deletes_last - deletes_first != 3)
      fail($sformatf("%s: DELETE_COUNT rose by %0d in a scrub pass, expected 3", what, deletes_last - deletes_first));
    for (int r = 0; r < 4; r++)
      if ((corrected_last[r] != corrected_first[r]) != (r == p) ||
          (uncorrectable_last[r] != uncorrectable_first[r]) != (r == p))
        fail($sformatf("%s: pipe %0d counted %0d corrected and %0d uncorrectable words in a scrub pass", what, r,
                       corrected_last[r] - corrected_first[r], uncorrectable_last[r] - uncorrectable_first[r]));
    for (int i = 0; i < 3; i++) expect_all(keys[i], ABSENT, what);
    expect_all(keys[3], learned(9'd63), what);

    // the scrub wrote the corrected word back
    read_pipe_counts(COUNT_CORRECTED, corrected_first);
    expect_all(keys[3], learned(9'd63), what);
    reg_expect(pipe_count_address(p, COUNT_CORRECTED), '1, 32'(corrected_first[p]), what);
    count_read(REG_DELETE_COUNT, expected_deletes);
  endtask

  task automatic test_codes();
    errors_allowed = 1;
    mix_strict = 1;
    build_full_set();
    for (int s = 0; s < 4; s++)
      for (int kind = 1; kind <= 3; kind++) begin
        plant_case(s, kind, 0);
        plant_case(s, kind, 1 + (s + kind) % 3);
      end
    scrub_case(0);
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after the planted errors");
  endtask

  // ERRORS PLANTED IN THE SRAM MODELS
  // Every bit of the key and destination words of each sub-table of pipe 0
  // is inverted once in a stored word, then double and triple errors of
  // chosen syndromes. Each site is a bucket of its own holding two keys.
  localparam int SITE_CORRECTED = 0;
  localparam int SITE_IGNORED = 1;        // unused bits
  localparam int SITE_UNCORRECTABLE = 2;

  typedef struct {
    int           s;
    logic [7:0]   index;
    key_t         key;
    key_t         partner;
    bit           dest;
    logic [127:0] mask;
    int           kind;
  } site_t;

  key_t fillers [3];

  function automatic logic [8:0] other_port(logic [8:0] port);
    return port + 9'(1 + rng.below(511));
  endfunction

  function automatic site_t make_site(int s, bit dest, logic [127:0] mask, int kind);
    site_t site;
    site.s = s;
    site.index = keys_made.unused_index(4'b0001 << s);
    site.key = observer_key(s, site.index);
    site.partner = observer_key(s, site.index);
    site.dest = dest;
    site.mask = mask;
    site.kind = kind;
    return site;
  endfunction

  function automatic logic [127:0] bits_of(int first, int second = -1, int third = -1);
    logic [127:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0) mask[second] = 1'b1;
    if (third >= 0) mask[third] = 1'b1;
    return mask;
  endfunction

  function automatic string site_text(site_t site);
    return $sformatf("%s word %0h of sub-table %0d bucket %02h", pick(site.dest, "destination", "key"),
                     site.mask, site.s, site.index);
  endfunction

  // Learns the keys of the sites from pipes 1 to 3, fifteen at a time, and
  // reads each back in pipe 0.
  task automatic learn_sites(input site_t sites [$]);
    key_t keys [$];
    int tags [$];
    foreach (sites[i]) begin
      keys.push_back(sites[i].key);
      keys.push_back(sites[i].partner);
    end
    for (int first = 0; first < keys.size(); first += 15) begin
      @(posedge clk);
      for (int i = first; i < first + 15 && i < keys.size(); i++) begin
        port_of[keys[i]] = random_port();
        void'(submit(1 + i % 3, keys[i], 1'b1, port_of[keys[i]]));
      end
      wait_idle();
      wait_cycles(8 * 15 + 40);
      tags.delete();
      for (int i = first; i < first + 15 && i < keys.size(); i++) tags.push_back(submit(0, keys[i], 1'b0, 9'd0));
      wait_idle();
      foreach (tags[i])
        if (seen_entry(result_of[tags[i]]) != learned(port_of[keys[first + i]]))
          fail($sformatf("site key %s read %s after its learn", key_text(keys[first + i]),
                         entry_text(seen_entry(result_of[tags[i]]))));
    end
  endtask

  // Up to fifteen sites with single-bit or unused-bit plants. Pipes 1 to 3
  // each move a filler, then five keys of the sites, so that every frame
  // from the plants to the last write carries a broadcast and the scrub
  // never reads a planted word. Pipe 0 reads every key once, and the move's
  // maintenance read reads it again before the write puts it back clean.
  task automatic sweep_batch(input site_t sites [$], inout int corrected, inout int learns);
    logic [8:0] old_port [$];
    int tags [$];
    outcome_t item;
    wait_idle();
    @(posedge clk);
    for (int q = 0; q < 3; q++) begin
      port_of[fillers[q]] = other_port(port_of[fillers[q]]);
      void'(submit(q + 1, fillers[q], 1'b1, port_of[fillers[q]]));
    end
    foreach (sites[i]) begin
      old_port.push_back(port_of[sites[i].key]);
      port_of[sites[i].key] = other_port(old_port[i]);
      void'(submit(1 + i % 3, sites[i].key, 1'b1, port_of[sites[i].key]));
    end
    learns += 3 + sites.size();

    // the plants land behind the first filler's read
    wait_cycles(20);
    foreach (sites[i]) fdb_tb_plant_pkg::flip(0, sites[i].dest, sites[i].s, sites[i].index, sites[i].mask);
    @(posedge clk);
    foreach (sites[i]) tags.push_back(submit(0, sites[i].key, 1'b0, 9'd0));
    wait_idle();
    wait_cycles(8 * sites.size() + 80);

    foreach (sites[i]) begin
      bit unwritten;
      item = result_of[tags[i]];
      unwritten = item.hit && item.dest == old_port[i];
      if (item.error || !item.hit || item.is_static || (!unwritten && item.dest != port_of[sites[i].key]))
        fail($sformatf("%s: pipe 0 read %s%s, expected dest %0d or %0d", site_text(sites[i]),
                       entry_text(seen_entry(item)), pick(item.error, " with error", ""), old_port[i],
                       port_of[sites[i].key]));
      if (sites[i].kind == SITE_CORRECTED) corrected += unwritten ? 2 : 1;
    end
    reg_expect(pipe_count_address(0, COUNT_CORRECTED), '1, 32'(corrected), "corrected words of a plant batch");
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns), "moves of a plant batch");

    // the moves wrote every word back clean, the partner's entry too
    foreach (sites[i]) begin
      expect_all(sites[i].key, learned(port_of[sites[i].key]), site_text(sites[i]));
      expect_all(sites[i].partner, learned(port_of[sites[i].partner]), site_text(sites[i]));
    end
    reg_expect(pipe_count_address(0, COUNT_CORRECTED), '1, 32'(corrected), "corrected words after the write-back");
  endtask

  // An uncorrectable word read by pipe 0: the bucket is cleared in every
  // copy, and its keys come back at their next source lookup.
  task automatic uncorrectable_site(input site_t site, inout int deletes, inout int uncorrectable,
                                    inout int learns);
    outcome_t item;
    int taken;
    int counted;
    model.make_tolerant(site.key);
    model.make_tolerant(site.partner);
    spoiled[site.s][site.index] = 1'b1;
    wait_idle();
    fdb_tb_plant_pkg::flip(0, site.dest, site.s, site.index, site.mask);
    @(posedge clk);
    lookup(0, site.key, 1'b0, 9'd0, item);
    if (item.hit || !item.error)
      fail($sformatf("%s: pipe 0 read %s with error %0d, expected a miss with error", site_text(site),
                     entry_text(seen_entry(item)), item.error));
    wait_cycles(100);
    expect_all(site.key, ABSENT, site_text(site));
    expect_all(site.partner, ABSENT, site_text(site));

    // The lookup found it. Whether the maintenance read of DELETE_BUCKET
    // reads the bucket again is left open, so it may count once more.
    deletes++;
    reg_expect(REG_DELETE_COUNT, '1, 32'(deletes), site_text(site));
    count_read(pipe_count_address(0, COUNT_UNCORRECTABLE), counted);
    if (counted != uncorrectable + 1 && counted != uncorrectable + 2)
      fail($sformatf("%s: pipe 0 counted %0d uncorrectable words", site_text(site), counted - uncorrectable));
    uncorrectable = counted;

    port_of[site.key] = random_port();
    learns++;
    lookup(2, site.key, 1'b1, port_of[site.key], item);
    wait_seen(site.key, learned(port_of[site.key]), 200, site_text(site), taken);
  endtask

  task automatic test_plants();
    site_t sites [$];
    site_t batch [$];
    int corrected;
    int uncorrectable;
    int deletes;
    int learns;
    int counts [4];
    int wide;
    errors_allowed = 1;
    mix_strict = 1;
    if (fdb_tb_plant_pkg::attached.num() != 32)
      abort($sformatf("%0d of the 32 SRAM models of the pipes found", fdb_tb_plant_pkg::attached.num()));
    build_full_set();
    for (int q = 0; q < 3; q++) fillers[q] = fresh_key();
    foreach (fillers[q]) learn_key(fillers[q], q + 1, 9'(q + 1), "fillers");
    port_of[fillers[0]] = 9'd1;
    port_of[fillers[1]] = 9'd2;
    port_of[fillers[2]] = 9'd3;

    // the one data column of weight 7 that leaves the unused syndromes fd and fe
    wide = -1;
    for (int d = 0; d < 118; d++) if (fdb_code_pkg::KEY_COLUMN[d] == 8'hfb) wide = d;
    if (wide < 0) abort("no key data column fb");

    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 128; b++) sites.push_back(make_site(s, 1'b0, bits_of(b), b < 126 ? SITE_CORRECTED : SITE_IGNORED));
      for (int b = 0; b < 32; b++) sites.push_back(make_site(s, 1'b1, bits_of(b), b < 26 ? SITE_CORRECTED : SITE_IGNORED));
      sites.push_back(make_site(s, 1'b0, bits_of(34, 118), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(100, 120), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(114, 125), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(7, 88), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(119, 123), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(wide, 119, 120), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b0, bits_of(wide, 118, 120), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b1, bits_of(6, 23), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b1, bits_of(3, 15), SITE_UNCORRECTABLE));
      sites.push_back(make_site(s, 1'b1, bits_of(21, 24), SITE_UNCORRECTABLE));
    end
    learn_sites(sites);

    count_read(pipe_count_address(0, COUNT_CORRECTED), corrected);
    count_read(pipe_count_address(0, COUNT_UNCORRECTABLE), uncorrectable);
    count_read(REG_DELETE_COUNT, deletes);
    count_read(REG_LEARN_COUNT, learns);
    foreach (sites[i]) begin
      if (sites[i].kind == SITE_UNCORRECTABLE) continue;
      batch.push_back(sites[i]);
      if (batch.size() == 15) begin
        sweep_batch(batch, corrected, learns);
        batch.delete();
      end
    end
    if (batch.size() > 0) sweep_batch(batch, corrected, learns);
    reg_expect(pipe_count_address(0, COUNT_UNCORRECTABLE), '1, 32'(uncorrectable), "single-bit plants");

    foreach (sites[i])
      if (sites[i].kind == SITE_UNCORRECTABLE) uncorrectable_site(sites[i], deletes, uncorrectable, learns);
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns), "learns after the plants");
    reg_expect(pipe_count_address(0, COUNT_CORRECTED), '1, 32'(corrected), "corrected words after the plants");

    // the other copies saw no error at all
    for (int k = COUNT_CORRECTED; k <= COUNT_UNCORRECTABLE; k++) begin
      read_pipe_counts(k, counts);
      for (int p = 1; p < 4; p++)
        if (counts[p] != 0) fail($sformatf("pipe %0d counted %0d words in class %0d", p, counts[p], k));
    end
    if (fdb_tb_plant_pkg::flips.size() != 0) fail("plants left unapplied");
    reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after the plants");
  endtask
