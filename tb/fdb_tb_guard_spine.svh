  // GUARD: SPINE
  typedef struct {
    int learns;
    int deletes;
    int full;
    int dropped [4];
    int uncorrectable [4];
  } spine_counts_t;

  int spine_scrub_frame = -1;              // frame in which the scrub read spine_scrub_position
  int spine_scrub_position = 0;
  int spine_scrub_writes = 0;              // broadcasts counted by then
  int spine_expected_full = 0;             // learns of the batches that must find four full buckets

  task automatic spine_read(output spine_counts_t counts, input bit all = 1);
    count_read(REG_LEARN_COUNT, counts.learns);
    count_read(REG_DELETE_COUNT, counts.deletes);
    count_read(REG_FULL_COUNT, counts.full);
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), counts.dropped[p]);
      counts.uncorrectable[p] = 0;
      if (all) count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), counts.uncorrectable[p]);
    end
  endtask

  function automatic void spine_expect_drops(spine_counts_t earlier, spine_counts_t later, int full, string what);
    if (later.full - earlier.full != full)
      fail($sformatf("%s: FULL_COUNT rose by %0d, expected %0d", what, later.full - earlier.full, full));
    for (int p = 0; p < 4; p++)
      if (later.dropped[p] - earlier.dropped[p] != full)
        fail($sformatf("%s: pipe %0d counted %0d learns dropped, expected %0d", what, p,
                       later.dropped[p] - earlier.dropped[p], full));
  endfunction

  // Learns keys[i] from pipes[i], all presented in one cycle, and checks every copy.
  task automatic spine_learn_all(input key_t keys [$], input int pipes [$], input string what);
    logic [8:0] ports [$];
    int placed [$];
    @(posedge clk);
    foreach (keys[i]) begin
      ports.push_back(random_port());
      port_of[keys[i]] = ports[i];
      void'(submit(pipes[i], keys[i], 1'b1, ports[i]));
    end
    wait_idle();
    wait_cycles(8 * keys.size() + 40);
    foreach (keys[i]) begin
      placed.push_back(buckets.insert(keys[i]));
      expected_learns++;
      if (placed[i] < 0) spine_expected_full++;
    end
    foreach (keys[i]) expect_all(keys[i], placed[i] < 0 ? ABSENT : learned(ports[i]), what);
  endtask

  // CONTROL INSERT INTO A FULL SET
  // It is no learn, so neither FULL_COUNT nor LEARN_DROPPED may take it.
  task automatic spine_control_full();
    key_t key;
    spine_counts_t earlier;
    spine_counts_t later;
    string what;
    what = "spine, control insert into a full set";
    key = keys_made.at(index_word(full_index));
    spine_read(earlier, 0);
    control_expect(COMMAND_INSERT, key, fixed(9'd301), RESULT_FULL, what);
    spine_read(later, 0);
    spine_expect_drops(earlier, later, 0, what);
    if (later.learns != earlier.learns) fail($sformatf("%s: LEARN_COUNT rose", what));
    expect_all(key, ABSENT, what);
  endtask

  // LEARN HELD BEHIND A BUCKET CLEAR
  // The learner reads its sub-table 0 bucket holding one key and its
  // sub-table 1 bucket empty, so the spine prefers sub-table 1. Pipe 1 finds
  // the sub-table 0 bucket unreadable a few cycles earlier, and the hold
  // keeps the learner in the spine until that clear has been broadcast. The
  // pipes must still write the preferred bucket, which has room, although
  // the cleared one is now the least loaded. Two observers then fill the
  // cleared bucket in every copy.
  task automatic spine_held_learn();
    logic [7:0] chosen [4];
    logic [7:0] cleared;
    key_t held;
    key_t learner;
    logic [8:0] port;
    int s;
    spine_counts_t earlier;
    spine_counts_t later;
    string what;
    what = "spine, learn held behind a bucket clear";
    cleared = keys_made.unused_index(4'b0001);
    chosen = full_index;
    chosen[0] = cleared;
    chosen[1] = keys_made.unused_index(4'b0010);
    held = observer_key(0, cleared);
    learn_placed(held, 2, what, s);
    learner = keys_made.at(index_word(chosen));
    port = random_port();
    model.make_tolerant(held);
    spoiled[0][cleared] = 1'b1;
    spine_read(earlier);

    // double-bit key word in pipe 1, read there just ahead of the learn
    wait_idle();
    @(negedge clk);
    fdb_tb_plant_pkg::flip(1, 1'b0, 0, cleared, bits_of(0, 1));
    @(posedge clk);
    void'(submit(1, held, 1'b0, 9'd0));
    wait_cycles(4);
    void'(submit(0, learner, 1'b1, port));
    wait_idle();
    wait_cycles(120);

    buckets.clear_bucket(0, cleared);
    buckets.put(learner, 1);
    expected_learns++;
    expect_all(held, ABSENT, what);
    expect_all(learner, learned(port), what);
    for (int i = 0; i < 2; i++) begin
      learn_placed(observer_key(0, cleared), 3 - i, what, s);
      if (s != 0) fail($sformatf("%s: observer placed in sub-table %0d in the model", what, s));
    end

    spine_read(later);
    spine_expect_drops(earlier, later, 0, what);
    if (later.deletes - earlier.deletes != 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 1", what, later.deletes - earlier.deletes));
    for (int p = 0; p < 4; p++)
      if ((later.uncorrectable[p] != earlier.uncorrectable[p]) != (p == 1))
        fail($sformatf("%s: pipe %0d counted %0d uncorrectable words", what, p,
                       later.uncorrectable[p] - earlier.uncorrectable[p]));
  endtask

  // FOUR CHARGES ON A FULL BUCKET
  // Two learns of the full set, from pipes 0 and 3, are dropped as full but
  // each charges its sub-table 3 bucket in the spine. The next learn of
  // pipe 3, which holds that bucket full and one entry in sub-table 0, is
  // taken in the frame after the second grant, so both charges are added to
  // the full count it read. A filler in each of pipes 0 and 1 keeps it
  // waiting until a clear of the sub-table 3 bucket, raised by a lookup in
  // pipe 2 after the second learn's read, holds it. The learner must still
  // take sub-table 0, so two observers of the full set fill the cleared
  // bucket again.
  task automatic spine_four_case();
    logic [7:0] single;
    logic [7:0] cleared;
    key_t dropped [2];
    key_t fillers [2];
    key_t learner;
    logic [8:0] ports [3];
    int s;
    int zero;
    spine_counts_t earlier;
    spine_counts_t later;
    string what;
    what = "spine, learn taken behind two full drops";
    cleared = full_index[3];
    single = keys_made.unused_index(4'b0001);
    learner = observer_key(0, single);
    learn_placed(observer_key(0, single), 3, what, s);
    for (int i = 0; i < 2; i++) begin
      dropped[i] = keys_made.at(index_word(full_index));
      fillers[i] = fresh_key();
    end
    for (int i = 0; i < buckets.count(3, cleared); i++) model.make_tolerant(buckets.held[3][cleared][i]);
    spoiled[3][cleared] = 1'b1;
    for (int i = 0; i < 3; i++) ports[i] = random_port();
    spine_read(earlier);

    // The first learn is granted in cycle zero + 8, the second in zero + 16.
    wait_idle();
    @(posedge clk);
    while (frame_phase(cycle) != 7) @(posedge clk);
    zero = cycle;
    void'(submit(0, dropped[0], 1'b1, random_port()));
    void'(submit(3, dropped[1], 1'b1, random_port()));
    @(posedge clk);
    void'(submit(0, fillers[0], 1'b1, ports[0]));
    void'(submit(3, learner, 1'b1, ports[2]));
    while (cycle < zero + 11) @(posedge clk);
    void'(submit(1, fillers[1], 1'b1, ports[1]));
    while (cycle < zero + 21) @(posedge clk);
    @(negedge clk);
    fdb_tb_plant_pkg::flip(2, 1'b0, 3, cleared, bits_of(0, 1));
    while (cycle < zero + 23) @(posedge clk);
    void'(submit(2, dropped[0], 1'b0, 9'd0));
    wait_idle();
    wait_cycles(150);

    buckets.clear_bucket(3, cleared);
    for (int i = 0; i < 2; i++) void'(buckets.insert(fillers[i]));
    buckets.put(learner, 0);
    expected_learns += 5;
    for (int i = 0; i < 2; i++) begin
      expect_all(dropped[i], ABSENT, what);
      expect_all(fillers[i], learned(ports[i]), what);
    end
    expect_all(learner, learned(ports[2]), what);
    for (int i = 0; i < 2; i++) begin
      learn_placed(keys_made.at(index_word(full_index)), 1 + i, what, s);
      if (s != 3) fail($sformatf("%s: observer placed in sub-table %0d in the model", what, s));
    end

    spine_read(later);
    spine_expect_drops(earlier, later, 2, what);
    if (later.deletes - earlier.deletes != 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 1", what, later.deletes - earlier.deletes));
    for (int p = 0; p < 4; p++)
      if ((later.uncorrectable[p] != earlier.uncorrectable[p]) != (p == 2))
        fail($sformatf("%s: pipe %0d counted %0d uncorrectable words", what, p,
                       later.uncorrectable[p] - earlier.uncorrectable[p]));
  endtask

  // ONE ENTRY SEEN AS ONE
  // Each pipe learns a key whose buckets hold one entry in sub-tables s and
  // s + 1 and two elsewhere, so the leftmost of the two takes it. An
  // observer of that bucket must then be dropped in every copy.
  task automatic spine_single_round(input int s);
    logic [7:0] first [4];
    logic [7:0] second [4];
    logic [7:0] chosen [4];
    key_t keys [$];
    int pipes [$];
    string what;
    what = $sformatf("spine, single entries in sub-tables %0d and %0d", s, s + 1);
    for (int r = 0; r < 4; r++) begin
      first[r] = keys_made.unused_index(4'b0001 << s);
      second[r] = keys_made.unused_index(4'b0001 << (s + 1));
      keys.push_back(observer_key(s, first[r]));
      keys.push_back(observer_key(s + 1, second[r]));
      pipes.push_back(r);
      pipes.push_back(3 - r);
    end
    spine_learn_all(keys, pipes, what);

    keys.delete();
    pipes.delete();
    for (int r = 0; r < 4; r++) begin
      chosen = full_index;
      chosen[s] = first[r];
      chosen[s + 1] = second[r];
      keys.push_back(keys_made.at(index_word(chosen)));
      pipes.push_back(r);
    end
    spine_learn_all(keys, pipes, what);
    foreach (keys[i])
      if (buckets.place_of[keys[i]] != s) fail($sformatf("%s: learner placed in sub-table %0d in the model", what,
                                                          buckets.place_of[keys[i]]));

    keys.delete();
    pipes.delete();
    for (int r = 0; r < 4; r++) begin
      keys.push_back(observer_key(s, first[r]));
      pipes.push_back((r + 1) % 4);
    end
    spine_learn_all(keys, pipes, what);
  endtask

  // A GRANT CHARGED TO LEARNS WAITING IN THE SPINE
  // Pipe g learns a key whose only room is an empty bucket of sub-table s,
  // and the other three pipes learn keys that share that bucket, each with
  // a bucket of its own in sub-table t. All four wait in the spine, and a
  // learn of the pipe before g, granted last, puts g first in the
  // round-robin. The three must count g's grant in the shared bucket and
  // take their own: empty in sub-table t > s, or holding one entry in
  // sub-table 0 when s is 3. An observer then still finds room in the
  // shared bucket.
  task automatic spine_charge_round(input int s, input int g);
    logic [7:0] shared;
    logic [7:0] own [4];
    logic [7:0] chosen [4];
    key_t keys [$];
    int pipes [$];
    int t;
    int placed;
    string what;
    what = $sformatf("spine, grant of pipe %0d charged in sub-table %0d", g, s);
    t = s < 3 ? s + 1 : 0;
    shared = keys_made.unused_index(4'b0001 << s);
    for (int r = 0; r < 4; r++) if (r != g) own[r] = keys_made.unused_index(4'b0001 << t);
    if (s == 3) begin
      for (int r = 0; r < 4; r++)
        if (r != g) begin
          keys.push_back(observer_key(0, own[r]));
          pipes.push_back(r);
        end
      spine_learn_all(keys, pipes, what);
    end
    learn_placed(fresh_key(), (g + 3) % 4, what, placed);

    keys.delete();
    pipes.delete();
    keys.push_back(observer_key(s, shared));
    pipes.push_back(g);
    for (int r = 0; r < 4; r++)
      if (r != g) begin
        chosen = full_index;
        chosen[s] = shared;
        chosen[t] = own[r];
        keys.push_back(keys_made.at(index_word(chosen)));
        pipes.push_back(r);
      end
    spine_learn_all(keys, pipes, what);
    if (buckets.place_of[keys[0]] != s) fail($sformatf("%s: lead learn placed in sub-table %0d in the model", what,
                                                        buckets.place_of[keys[0]]));
    for (int i = 1; i < 4; i++)
      if (buckets.place_of[keys[i]] != t) fail($sformatf("%s: learner placed in sub-table %0d in the model", what,
                                                          buckets.place_of[keys[i]]));

    learn_placed(observer_key(s, shared), (g + 1) % 4, what, placed);
    if (placed != s) fail($sformatf("%s: observer placed in sub-table %0d in the model", what, placed));
  endtask

  // SCRUB OF A BUCKET WITH A BAD WORD
  // The walk is found from a single-bit word planted ahead of it, within
  // the bounds that the broadcasts so far allow, and followed from there
  // while nothing else is broadcast.
  task automatic spine_broadcasts(output int writes);
    int learns;
    int deletes;
    count_read(REG_LEARN_COUNT, learns);
    count_read(REG_DELETE_COUNT, deletes);
    writes = learns + deletes;
  endtask

  function automatic int spine_scrub_target(int from, logic [3:0] tables);
    for (int position = from; position < from + 1024; position++) begin
      int s;
      s = scrub_wrap(position) / 256;
      if (tables[s] && keys_made.bucket_users[s][scrub_wrap(position) % 256] == 0) return position;
    end
    return -1;
  endfunction

  task automatic spine_scrub_calibrate();
    int writes;
    int last;
    int first;
    int position;
    int found;
    wait_idle();
    wait_cycles(40);
    spine_broadcasts(writes);
    last = (cycle - ready_cycle) / 8 - writes + 2;
    first = last - 2 * command_count - 4;
    position = spine_scrub_target(last + 16, 4'b0011);
    keys_made.bucket_users[scrub_wrap(position) / 256][scrub_wrap(position) % 256]++;
    scrub_measure(scrub_wrap(position) / 256, 8'(scrub_wrap(position) % 256),
                  window_frame(cycle) + (position - last) - 2, last - first + 8, found);
    if (found < 0) begin
      fail($sformatf("spine, scrub: position %0d not read within the frames that the broadcasts allow", position));
      return;
    end
    spine_scrub_frame = found;
    spine_scrub_position = position;
    spine_scrub_writes = writes;
  endtask

  // The scrub reads a bucket whose key word has a single-bit error and whose
  // destination word has a double-bit error, in all four copies. The bucket
  // stays unreadable until its DELETE_BUCKET lands, so lookups after the
  // scrub's write cycle and before that landing must see the error.
  task automatic spine_scrub_trial(input logic [3:0] tables, output int position);
    int writes;
    int frame;
    int start;
    int s;
    logic [7:0] index;
    key_t key;
    int tags [4];
    spine_counts_t earlier;
    spine_counts_t later;
    string what;
    wait_idle();
    spine_read(earlier);
    spine_broadcasts(writes);
    position = spine_scrub_position + (window_frame(cycle) - spine_scrub_frame) - (writes - spine_scrub_writes);
    position = spine_scrub_target(position + 8, tables);
    frame = spine_scrub_frame + (position - spine_scrub_position) + (writes - spine_scrub_writes);
    start = window_frame_cycle(frame);
    s = scrub_wrap(position) / 256;
    index = 8'(scrub_wrap(position) % 256);
    what = $sformatf("spine, scrub of sub-table %0d bucket %02h with a bad destination word", s, index);
    keys_made.bucket_users[s][index]++;
    key = observer_key(s, index);
    spoiled[s][index] = 1'b1;
    if (cycle >= start) begin
      fail($sformatf("%s: planned too late", what));
      return;
    end

    // planted before the read in cycle start + 3
    while (cycle < start + 1) @(posedge clk);
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      fdb_tb_plant_pkg::flip(p, 1'b0, s, index, bits_of(57));
      fdb_tb_plant_pkg::flip(p, 1'b1, s, index, bits_of(6, 23));
    end
    while (cycle < start + 10) @(posedge clk);
    for (int p = 0; p < 4; p++) tags[p] = submit(p, key, 1'b0, 9'd0);
    wait_idle();
    wait_cycles(60);

    for (int p = 0; p < 4; p++) begin
      outcome_t item;
      item = result_of[tags[p]];
      if (item.cycle != start + 10 || item.hit || !item.error)
        fail($sformatf("%s: pipe %0d lookup in cycle %0d (scrub read in %0d) reads %s%s, expected a miss with error",
                       what, p, item.cycle, start + 3, entry_text(seen_entry(item)), pick(item.error, " with error", "")));
    end
    spine_read(later);
    if (later.deletes - earlier.deletes != 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 1", what, later.deletes - earlier.deletes));
    for (int p = 0; p < 4; p++)
      if (later.uncorrectable[p] - earlier.uncorrectable[p] < 2)
        fail($sformatf("%s: pipe %0d counted %0d uncorrectable words, expected the scrub's and the lookup's", what, p,
                       later.uncorrectable[p] - earlier.uncorrectable[p]));
  endtask

  task automatic spine_scrub_cases();
    int position;
    spine_scrub_calibrate();
    if (spine_scrub_frame < 0) return;
    spine_scrub_trial(4'b0011, position);
    spine_scrub_trial(4'b0011 & ~(4'b0001 << (scrub_wrap(position) / 256)), position);
  endtask

  task automatic test_guard_spine();
    spine_counts_t earlier;
    spine_counts_t later;
    int start;
    start = cycle;
    errors_allowed = 1;
    mix_strict = 1;
    wait_idle();
    wait_cycles(100);
    build_full_set();
    spine_control_full();
    spine_held_learn();
    spine_four_case();

    spine_read(earlier, 0);
    spine_expected_full = 0;
    for (int s = 0; s < 3; s++) spine_single_round(s);
    for (int s = 0; s < 4; s++) begin
      spine_charge_round(s, s);
      spine_charge_round(s, (s + 2) % 4);
    end
    spine_read(later, 0);
    spine_expect_drops(earlier, later, spine_expected_full, "spine, placement rounds");

    spine_scrub_cases();
    $display("guard spine: %0d cycles", cycle - start);
  endtask
