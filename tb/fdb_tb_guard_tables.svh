  // GUARD: TABLES

  // COMMAND HASH INDEX
  // The partitions place a control insert by their own hash of the key, so
  // the command's bucket indexes reach only the spine. There they charge the
  // insert to all four of its buckets in the occupancy of every learn taken
  // before the insert lands. Each case has a learn and a control insert that
  // share one empty bucket of sub-table s. The insert is granted first and
  // takes it, and the learn, charged, must take its own spare bucket. A
  // wrong index bit leaves the learn uncharged, and it fills the shared
  // bucket instead.
  localparam int INDEX_LEAD = 6;          // learner presented this many cycles before the insert's grant

  int tables_learns = 0;
  int tables_full = 0;
  int tables_deletes = 0;

  function automatic bit index_free(int s, logic [7:0] index);
    return keys_made.bucket_users[s][index] == 0;
  endfunction

  // Unused indexes of sub-table s that hold every bit both as 1 and as 0: an
  // index and its complement where both are free, else a greedy set.
  function automatic void covering_indexes(int s, ref logic [7:0] list [$]);
    logic [7:0] index;
    logic [7:0] ones;
    logic [7:0] zeros;
    list.delete();
    for (int tries = 0; tries < 2000 && list.size() == 0; tries++) begin
      index = 8'(rng.below(256));
      if (index_free(s, index) && index_free(s, ~index)) list = '{index, ~index};
    end
    if (list.size() == 0) begin
      ones = '0;
      zeros = '0;
      while ((ones != 8'hff || zeros != 8'hff) && list.size() < 8) begin
        int best;
        int best_gain;
        best = -1;
        best_gain = 0;
        for (int candidate = 0; candidate < 256; candidate++) begin
          int gain;
          gain = $countones(8'(candidate) & ~ones) + $countones(~8'(candidate) & ~zeros);
          if (index_free(s, 8'(candidate)) && gain > best_gain) begin
            best = candidate;
            best_gain = gain;
          end
        end
        if (best < 0) break;
        list.push_back(8'(best));
        ones |= 8'(best);
        zeros |= ~8'(best);
        keys_made.bucket_users[s][best]++;
      end
      if (ones != 8'hff || zeros != 8'hff) fail($sformatf("no free indexes of sub-table %0d cover every bit", s));
      return;
    end
    foreach (list[i]) keys_made.bucket_users[s][list[i]]++;
  endfunction

  // The COMMAND request reaches the spine's check stage six cycles after
  // the clk_mgmt edge that launches it, and is granted at the next frame
  // phase 7, since nothing else waits.
  task automatic grant_cycle(output int grant);
    while (!(mgmt_req === 1'b1 && mgmt_addr == REG_COMMAND)) @(posedge clk);
    @(posedge clk_mgmt);
    grant = cycle + 6;
    while (frame_phase(grant) != 7) grant++;
  endtask

  // A move of a key of the full set, so that no bucket changes.
  task automatic move_full_set_key(input int p, input string what);
    key_t key;
    key = buckets.held[0][full_index[0]][0];
    port_of[key] = port_of[key] + 9'(1 + rng.below(511));
    learn_key(key, p, port_of[key], what);
    tables_learns++;
  endtask

  task automatic learn_into(input key_t key, input int s, input int p, input string what);
    int placed;
    learn_placed(key, p, what, placed);
    tables_learns++;
    if (placed != s) fail($sformatf("%s: %s placed in sub-table %0d by the model, expected %0d", what,
                                    key_text(key), placed, s));
  endtask

  task automatic learn_dropped(input key_t key, input int p, input string what);
    int placed;
    learn_placed(key, p, what, placed);
    tables_learns++;
    tables_full++;
    if (placed >= 0) fail($sformatf("%s: %s placed in sub-table %0d by the model, expected dropped", what,
                                    key_text(key), placed));
  endtask

  task automatic index_case(input int s, input logic [7:0] shared, input bit is_static);
    logic [7:0] chosen [4];
    logic [7:0] spare_learn;
    logic [7:0] spare_insert;
    key_t learner;
    key_t inserted;
    key_t observer;
    entry_t entry;
    logic [8:0] port;
    int other;
    int grant;
    int tag;
    int result;
    outcome_t item;
    string what;
    what = $sformatf("command index, sub-table %0d bucket %02h", s, shared);

    // keys and spares
    if (s < 3) begin
      other = s + 1;
      spare_learn = keys_made.unused_index(4'b0001 << other);
      spare_insert = keys_made.unused_index(4'b0001 << other);
    end else begin
      // No sub-table lies right of 3, so the spares sit in sub-table 2 and
      // hold one entry each, which wins as the leftmost bucket with one.
      other = 2;
      spare_learn = keys_made.unused_index(4'b0100);
      spare_insert = keys_made.unused_index(4'b0100);
      learn_into(observer_key(2, spare_learn), 2, 3, what);
      learn_into(observer_key(2, spare_insert), 2, 3, what);
    end
    chosen = full_index;
    chosen[s] = shared;
    chosen[other] = spare_learn;
    learner = keys_made.at(index_word(chosen));
    chosen[other] = spare_insert;
    inserted = keys_made.at(index_word(chosen));

    // insert and learn
    // A move of pipe 3 is granted last before the insert, so the insert
    // wins a tie with the learner of pipe 0.
    port = random_port();
    entry = is_static ? fixed(random_port()) : learned(random_port());
    load_key(inserted, entry);
    move_full_set_key(3, what);
    fork
      control(COMMAND_INSERT, inserted, entry, result, 1'b0);
      begin
        grant_cycle(grant);
        while (cycle < grant - INDEX_LEAD) @(posedge clk);
        tag = submit(0, learner, 1'b1, port);
      end
    join
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    wait_tag(tag);
    item = result_of[tag];
    if (item.hit || !item.learn)
      fail($sformatf("%s: source lookup of %s hit or raised no learn", what, key_text(learner)));
    wait_cycles(40);
    port_of[learner] = port;
    buckets.put(inserted, s);
    buckets.put(learner, other);
    tables_learns++;
    expect_all(inserted, entry, what);
    expect_all(learner, learned(port), what);

    // shared bucket holds the insert alone
    observer = observer_key(s, shared);
    learn_into(observer, s, 2, what);
    learn_dropped(observer_key(s, shared), 2, what);

    // learner in its spare
    if (s < 3) learn_into(observer_key(other, spare_learn), other, 2, what);
    learn_dropped(observer_key(other, spare_learn), 2, what);

    // delete of a learned key in sub-table s
    control_expect(COMMAND_DELETE, observer, ABSENT, RESULT_DONE, what);
    buckets.remove(observer);
    tables_deletes++;
    expect_all(observer, ABSENT, what);
  endtask

  task automatic index_counts(input int first [4], input int dropped_first [4]);
    string names [4] = '{"LEARN_COUNT", "DELETE_COUNT", "DUPLICATE_COUNT", "FULL_COUNT"};
    int expected [4];
    int value;
    expected = '{tables_learns, tables_deletes, 0, tables_full};
    foreach (names[k]) begin
      count_read(REG_LEARN_COUNT + 16'(k), value);
      if (value - first[k] != expected[k])
        fail($sformatf("command index: %s rose by %0d, expected %0d", names[k], value - first[k], expected[k]));
    end
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), value);
      if (value - dropped_first[p] != tables_full)
        fail($sformatf("command index: pipe %0d LEARN_DROPPED rose by %0d, expected %0d", p, value - dropped_first[p],
                       tables_full));
    end
  endtask

  // SCRUB WRITE-BACK
  // A write-back in another mode clears the bucket or writes another entry,
  // and the word then reads clean, so counters do not show it. Every pipe
  // gets one single-bit error in each bucket that holds one or two live
  // entries, static and learned, in all four sub-tables, and lookups of
  // those entries follow the scrub's pass.
  localparam int SCRUB_PASS = 8 * 1024 + 120;   // every bucket of the four sub-tables read once

  typedef struct {
    key_t       key;
    entry_t     entry;
    int         s;
    logic [7:0] index;
  } scrub_entry_t;

  task automatic scrub_entries(output scrub_entry_t entries [$]);
    entries.delete();
    for (int s = 0; s < 4; s++)
      for (int held = 1; held <= 2; held++) begin
        logic [7:0] index;
        index = keys_made.unused_index(4'b0001 << s);
        for (int n = 0; n < held; n++) begin
          scrub_entry_t item;
          string what;
          item.key = observer_key(s, index);
          item.s = s;
          item.index = index;
          what = $sformatf("scrub write-back, sub-table %0d bucket %02h", s, index);
          if ((held == 1 && s % 2 == 0) || (held == 2 && n == s % 2)) begin
            item.entry = fixed(random_port());
            control_expect(COMMAND_INSERT, item.key, item.entry, RESULT_DONE, what);
            if (buckets.insert(item.key) != s) fail($sformatf("%s: static entry not in sub-table %0d", what, s));
          end else begin
            learn_into(item.key, s, 1 + n, what);
            item.entry = learned(port_of[item.key]);
          end
          entries.push_back(item);
        end
      end
  endtask

  task automatic scrub_write_back(output int planted);
    scrub_entry_t entries [$];
    int corrected_first [4];
    int corrected_last [4];
    int uncorrectable_first [4];
    int uncorrectable_last [4];
    int deletes_first;
    int deletes_last;
    string what;
    what = "scrub write-back";
    if (fdb_tb_plant_pkg::attached.num() != 32)
      fail($sformatf("%s: %0d of the 32 SRAM models of the pipes found", what, fdb_tb_plant_pkg::attached.num()));
    scrub_entries(entries);

    // The last broadcast before the pass is of another key, so a write-back
    // that wrote the frame's entry cannot rewrite an entry with itself.
    move_full_set_key(3, what);
    wait_idle();
    wait_cycles(40);
    read_pipe_counts(COUNT_CORRECTED, corrected_first);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_first);
    count_read(REG_DELETE_COUNT, deletes_first);

    // plants, key or destination word
    planted = 0;
    foreach (entries[i]) begin
      if (i > 0 && entries[i].index == entries[i - 1].index && entries[i].s == entries[i - 1].s) continue;
      for (int p = 0; p < 4; p++) begin
        bit dest;
        dest = (p + i) % 2 == 1;
        fdb_tb_plant_pkg::flip(p, dest, entries[i].s, entries[i].index,
                               128'(1) << (dest ? rng.below(26) : rng.below(126)));
      end
      planted++;
    end
    wait_cycles(SCRUB_PASS);
    if (fdb_tb_plant_pkg::flips.size() != 0) fail($sformatf("%s: plants left unapplied", what));

    // one correction of each word in the pass
    read_pipe_counts(COUNT_CORRECTED, corrected_last);
    read_pipe_counts(COUNT_UNCORRECTABLE, uncorrectable_last);
    count_read(REG_DELETE_COUNT, deletes_last);
    for (int p = 0; p < 4; p++)
      if (corrected_last[p] - corrected_first[p] != planted || uncorrectable_last[p] != uncorrectable_first[p])
        fail($sformatf("%s: pipe %0d counted %0d corrected and %0d uncorrectable words in a pass, expected %0d and 0",
                       what, p, corrected_last[p] - corrected_first[p], uncorrectable_last[p] - uncorrectable_first[p],
                       planted));
    if (deletes_last != deletes_first)
      fail($sformatf("%s: DELETE_COUNT rose by %0d", what, deletes_last - deletes_first));

    // entries as written, read clean
    foreach (entries[i])
      expect_all(entries[i].key, entries[i].entry,
                 $sformatf("%s, sub-table %0d bucket %02h", what, entries[i].s, entries[i].index));
    read_pipe_counts(COUNT_CORRECTED, corrected_first);
    for (int p = 0; p < 4; p++)
      if (corrected_first[p] != corrected_last[p])
        fail($sformatf("%s: pipe %0d corrected %0d words after the pass", what, p,
                       corrected_first[p] - corrected_last[p]));
  endtask

  task automatic test_guard_tables();
    int first [4];
    int dropped_first [4];
    int cases;
    int planted;
    int start;
    start = cycle;
    if ($isunknown(full_index[0]) || buckets.count(0, full_index[0]) != 2) build_full_set();

    // command index
    for (int k = 0; k < 4; k++) count_read(REG_LEARN_COUNT + 16'(k), first[k]);
    read_pipe_counts(COUNT_LEARN_DROPPED, dropped_first);
    cases = 0;
    for (int s = 0; s < 4; s++) begin
      logic [7:0] shared [$];
      covering_indexes(s, shared);
      foreach (shared[i]) index_case(s, shared[i], i % 2 == 0);
      cases += shared.size();
    end
    index_counts(first, dropped_first);

    scrub_write_back(planted);
    $display("guard tables: %0d command index cases, %0d buckets planted in each pipe, %0d cycles", cases, planted,
             cycle - start);
  endtask
