  // GUARD: QUEUE
  // Every case starts from an idle block at frame phase 1, from which the
  // places that the learns of one pipe take follow. Lookups of one pipe at
  // phases 1, 2, 3, 4, 6 and 7 raise learns that go to the spine, to the
  // lrn_ register and to places 0, 1, 2 and 3 in turn.

  task automatic queue_start();
    wait_idle();
    wait_cycles(40);
    while (frame_phase(cycle) != 1) @(posedge clk);
  endtask

  function automatic logic [8:0] queue_port(int base, int offset);
    return 9'(base + offset);
  endfunction

  // MOVES TO TWO PORTS
  // Two learns of pipe q hold the spine and the lrn_ register, and a third
  // waits in place 0. The station's move to one port waits in place 1 when
  // its move to another port enters. Both must be written, and a repeat of
  // the second move must merge with it.
  task automatic queue_move_case(input int q);
    key_t station;
    key_t ahead [3];
    int learns;
    string what;
    what = $sformatf("queue: moves to two ports waiting in pipe %0d", q);
    station = fresh_key();
    foreach (ahead[i]) ahead[i] = fresh_key();
    learn_key(station, q, queue_port(40, q), what);
    count_read(REG_LEARN_COUNT, learns);

    queue_start();
    foreach (ahead[i]) void'(submit(q, ahead[i], 1'b1, queue_port(50 + 4 * i, q)));
    void'(submit(q, station, 1'b1, queue_port(70, q)));
    wait_cycles(5);
    void'(submit(q, station, 1'b1, queue_port(80, q)));
    wait_cycles(5);
    void'(submit(q, station, 1'b1, queue_port(80, q)));
    wait_idle();
    wait_cycles(80);

    expect_all(station, learned(queue_port(80, q)), what);
    foreach (ahead[i]) expect_all(ahead[i], learned(queue_port(50 + 4 * i, q)), what);
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns + 5), what);
  endtask

  // LEARN OVERTAKEN IN A PLACE
  // The learn of pipe q waits behind others while pipe r learns the same key
  // with another port. Pipe r is served first and its insert lands while
  // the learn of pipe q still waits, which must then be dropped. Behind
  // three, four and five learns raised at once it waits in places 1, 2 and
  // 3. Raised 12 cycles after four learns, it takes place 0 again, which the
  // third has left for the lrn_ register.
  task automatic queue_stale_case(input int q, input int ahead, input int delay);
    key_t target;
    key_t lone [$];
    int r;
    int start;
    string what;
    r = (q + 1) % 4;
    what = $sformatf("queue: learn of pipe %0d overtaken behind %0d, raised %0d cycles on", q, ahead, delay);
    target = fresh_key();
    repeat (ahead) lone.push_back(fresh_key());

    queue_start();
    start = cycle;
    foreach (lone[i]) void'(submit(q, lone[i], 1'b1, queue_port(100 + i, q)));
    while (cycle < start + delay) @(posedge clk);
    void'(submit(q, target, 1'b1, queue_port(120, q)));
    while (cycle < start + (delay == 0 ? 8 : delay + 2)) @(posedge clk);
    void'(submit(r, target, 1'b1, queue_port(130, q)));
    wait_idle();
    wait_cycles(8 * ahead + 60);

    expect_all(target, learned(queue_port(130, q)), what);
    foreach (lone[i]) expect_all(lone[i], learned(queue_port(100 + i, q)), what);
  endtask

  // LEARN ENTERING AS AN INSERT LANDS
  // Pipe q learns a key from a lookup at phase 1, which lands 23 cycles
  // later. Pipe r looks the key up with another port 16 to 19 cycles after
  // that lookup, and its learn enters the empty queue of pipe r late in the
  // insert's frame. A miss raises a learn that must be dropped. A hit would
  // raise a move, which must be written.
  task automatic queue_entering_case(input int r, input int delay);
    key_t target;
    int q;
    int tag;
    outcome_t item;
    string what;
    q = (r + 3) % 4;
    what = $sformatf("queue: learn of pipe %0d entering %0d cycles after the lookup of pipe %0d", r, delay, q);
    target = fresh_key();

    queue_start();
    void'(submit(q, target, 1'b1, queue_port(140, q)));
    wait_cycles(delay);
    tag = submit(r, target, 1'b1, queue_port(150, r));
    wait_tag(tag);
    item = result_of[tag];
    wait_idle();
    wait_cycles(40);

    if (item.hit && item.move) begin
      expect_all(target, learned(queue_port(150, r)), what);
    end else if (!item.hit) begin
      expect_all(target, learned(queue_port(140, q)), what);
    end else begin
      fail($sformatf("%s: lookup read %s", what, result_text(item)));
    end
  endtask

  // RECOVERY PAIR
  // A learn of pipe (q + 1) % 4 finds one of its buckets unreadable in the
  // copy of pipe q alone. Pipe q raises its DELETE_BUCKET and DELETE_KEY in
  // one cycle, and both must leave its reserved places, the bucket delete
  // first, before a new learn of pipe q is served.
  task automatic queue_pair_case(input int q);
    key_t doomed;
    key_t follower;
    entry_t common;
    int s;
    logic [7:0] index;
    string what;
    what = $sformatf("queue: recovery pair entering pipe %0d", q);
    s = (q + 2) % 4;
    doomed = fresh_key();
    follower = fresh_key();
    index = bucket_of(doomed, s);
    model.make_tolerant(doomed);
    spoiled[s][index] = 1'b1;

    queue_start();
    fdb_tb_plant_pkg::flip(q, 1'b0, s, index, bits_of(0, 1));
    void'(submit((q + 1) % 4, doomed, 1'b1, queue_port(160, q)));
    wait_idle();
    wait_cycles(100);

    learn_key(follower, q, queue_port(170, q), what);
    expect_equal(doomed, what, common);
    if (common != ABSENT && common != learned(queue_port(160, q)))
      fail($sformatf("%s: %s reads %s", what, key_text(doomed), entry_text(common)));
  endtask

  // FULL QUEUE
  // Pipe q looks up 32 new keys in every accepted cycle. The queue stays
  // full for several frames, and each place is freed and taken again in one
  // cycle. Every learn must be written or counted as dropped.
  task automatic queue_full_case(input int q);
    key_t burst [$];
    int learns;
    int dropped;
    int learns_after;
    int dropped_after;
    int present;
    string what;
    what = $sformatf("queue: full queue of pipe %0d", q);
    repeat (32) burst.push_back(fresh_key());
    count_read(REG_LEARN_COUNT, learns);
    count_read(pipe_count_address(q, COUNT_LEARN_DROPPED), dropped);

    queue_start();
    foreach (burst[i]) void'(submit(q, burst[i], 1'b1, queue_port(200 + i, q)));
    wait_idle();
    wait_cycles(80);

    present = 0;
    foreach (burst[i]) begin
      entry_t common;
      expect_equal(burst[i], what, common);
      if (common == learned(queue_port(200 + i, q))) present++;
      else if (common != ABSENT) fail($sformatf("%s: %s reads %s", what, key_text(burst[i]), entry_text(common)));
    end
    count_read(REG_LEARN_COUNT, learns_after);
    count_read(pipe_count_address(q, COUNT_LEARN_DROPPED), dropped_after);
    if (learns_after - learns != present || present + dropped_after - dropped != burst.size())
      fail($sformatf("%s: %0d learns, %0d present, %0d written and %0d dropped", what, burst.size(), present,
                     learns_after - learns, dropped_after - dropped));
  endtask

  // COUNT AT THE TAKE
  // As the placement run's pop cases, with the pair of pipe q begun 8
  // cycles after the lead instead of 16. The learner then waits at the
  // pins and is taken in the cycle in which the lead's write lands in its
  // empty bucket of sub-table s. The spine counts that write from its
  // grant, so the request must not carry it too. Its bucket of sub-table
  // s + 1 holds one entry, where a count of two at s sends the learn.
  task automatic queue_take_case(input int s, input int q);
    logic [7:0] empty;
    logic [7:0] single;
    key_t held [$];
    key_t served [$];
    string what;
    what = $sformatf("queue: learn taken as a write lands, pipe %0d, sub-table %0d", q, s);
    empty = keys_made.unused_index(4'b0001 << s);
    single = keys_made.unused_index(4'b0001 << (s + 1));
    fill_bucket(s + 1, single, 1, what, held);
    served = '{observer_key(s, empty), lone_key(), set_key(s, empty, s + 1, single)};
    foreach (served[i]) port_of[served[i]] = random_port();

    queue_start();
    void'(submit((q + 3) % 4, served[0], 1'b1, port_of[served[0]]));
    wait_cycles(8);
    for (int i = 1; i < 3; i++) void'(submit(q, served[i], 1'b1, port_of[served[i]]));
    wait_idle();
    wait_cycles(100);
    learns_served(served, what);
    check_bucket(s, empty, what);
    check_bucket(s + 1, single, what);
  endtask

  // IDENTICAL MOVES OF TWO PIPES
  // Pipe q moves the station from place 1, 2 or 3 behind three, four or
  // five learns, or from place 0 when raised 12 cycles after four. Pipe r
  // moves it to the same port just before the move of pipe q reaches the
  // spine, so that both wait there together. One is written and the other
  // dropped as a duplicate.
  task automatic queue_merge_case(input int q, input int ahead, input int later, input int delay);
    key_t station;
    key_t lone [$];
    int r;
    int start;
    int learns;
    int duplicates;
    int learns_after;
    int duplicates_after;
    string what;
    r = (q + 2) % 4;
    what = $sformatf("queue: moves of pipes %0d and %0d to one port", q, r);
    station = fresh_key();
    repeat (ahead) lone.push_back(fresh_key());
    learn_key(station, r, queue_port(300, q), what);
    count_read(REG_LEARN_COUNT, learns);
    count_read(REG_DUPLICATE_COUNT, duplicates);

    queue_start();
    start = cycle;
    foreach (lone[i]) void'(submit(q, lone[i], 1'b1, queue_port(310 + i, q)));
    while (cycle < start + later) @(posedge clk);
    void'(submit(q, station, 1'b1, queue_port(330, q)));
    while (cycle < start + delay) @(posedge clk);
    void'(submit(r, station, 1'b1, queue_port(330, q)));
    wait_idle();
    wait_cycles(100);

    expect_all(station, learned(queue_port(330, q)), what);
    count_read(REG_LEARN_COUNT, learns_after);
    count_read(REG_DUPLICATE_COUNT, duplicates_after);
    if (learns_after - learns != ahead + 1 || duplicates_after - duplicates != 1)
      fail($sformatf("%s: LEARN_COUNT rose by %0d and DUPLICATE_COUNT by %0d, expected %0d and 1", what,
                     learns_after - learns, duplicates_after - duplicates, ahead + 1));
  endtask

  // TWO DELETE_KEYS IN ONE PIPE
  // Pipe r learns a key whose bucket of sub-table s is unreadable in the
  // copy of pipe p alone, and pipe r2 a key one bit away from it, which the
  // spine grants in the next frame, before it sees the recovery. Pipe p
  // raises the DELETE_BUCKET and a DELETE_KEY of the first key together, in
  // reserved places 0 and 1, and a DELETE_KEY of the second key one frame
  // later, since that key is new there. Two learns of pipe p hold its place
  // in the spine and its lrn_ register until the spine drops them for the
  // recovery, so the first DELETE_KEY still waits in place 1 as the second
  // enters. The two must not merge.
  task automatic queue_delete_pair_case(input int p);
    key_t first;
    key_t second;
    key_t holders [2];
    entry_t first_state;
    entry_t second_state;
    int r;
    int r2;
    int s;
    int start;
    logic [7:0] index;
    string what;
    r = (p + 2) % 4;
    r2 = (p + 3) % 4;
    s = (p + 1) % 4;
    what = $sformatf("queue: two DELETE_KEYs in pipe %0d", p);
    first = fresh_key();
    second = first ^ (58'd1 << 28);
    mark_buckets(second);
    foreach (holders[i]) holders[i] = fresh_key();
    index = bucket_of(first, s);
    model.make_tolerant(first);
    model.make_tolerant(second);
    foreach (holders[i]) model.make_tolerant(holders[i]);
    spoiled[s][index] = 1'b1;

    queue_start();
    fdb_tb_plant_pkg::flip(p, 1'b0, s, index, bits_of(0, 1));
    start = cycle;
    void'(submit(r, first, 1'b1, queue_port(400, p)));
    while (cycle < start + 8) @(posedge clk);
    void'(submit(r2, second, 1'b1, queue_port(410, p)));
    while (cycle < start + 9) @(posedge clk);
    foreach (holders[i]) void'(submit(p, holders[i], 1'b1, queue_port(420 + i, p)));
    wait_idle();
    wait_cycles(150);

    // A scrub read of the bucket before the first write leaves both keys in.
    expect_equal(first, what, first_state);
    expect_equal(second, what, second_state);
    if (first_state == ABSENT && second_state != ABSENT)
      fail($sformatf("%s: %s deleted but %s reads %s", what, key_text(first), key_text(second),
                     entry_text(second_state)));
    else if (first_state != ABSENT)
      $display("%s: the scrub read the bucket first", what);
  endtask

  // LEARN AT THE PINS AS AN INSERT LANDS
  // Pipe 3 was granted last. Pipes 0, 1 and 2 raise learns in one cycle,
  // and the round-robin serves them in that order, one a frame. Pipe 2 looks
  // the key of pipe 0 up with another port one cycle later. That learn waits
  // at the lrn_ pins of pipe 2 until the first learn of pipe 2 is granted,
  // two frames after the insert of pipe 0, which lands in between. It must
  // then be dropped, counted in DUPLICATE_COUNT, and the entry keeps the
  // port of pipe 0 ("Nunivak-FDB interface", Learning).
  task automatic queue_pins_case();
    key_t key;
    key_t others [2];
    key_t primer;
    int learns;
    int duplicates;
    string what;
    what = "queue: learn at the pins as an insert of its key lands";
    key = fresh_key();
    foreach (others[i]) others[i] = fresh_key();
    primer = fresh_key();
    learn_key(primer, 3, 9'd500, what);
    count_read(REG_LEARN_COUNT, learns);
    count_read(REG_DUPLICATE_COUNT, duplicates);

    queue_start();
    void'(submit(0, key, 1'b1, 9'd501));
    void'(submit(1, others[0], 1'b1, 9'd502));
    void'(submit(2, others[1], 1'b1, 9'd503));
    void'(submit(2, key, 1'b1, 9'd504));
    wait_idle();
    wait_cycles(100);

    expect_all(key, learned(9'd501), what);
    expect_all(others[0], learned(9'd502), what);
    expect_all(others[1], learned(9'd503), what);
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns + 3), what);
    reg_expect(REG_DUPLICATE_COUNT, '1, 32'(duplicates + 1), what);
  endtask

  // LEARN AT THE PINS AFTER AN INSERT THAT PLACED NOTHING
  // As above, with a key whose four buckets are full, so the insert of pipe
  // 0 places nothing. Pipe 2 looks the key up again 21 cycles after pipe 0,
  // the first cycle whose lookup sees that landing. It misses, and its learn
  // waits at the lrn_ pins of pipe 2 from phase 4 of the landing frame until
  // the first learn of pipe 2 is granted. It read after the landing, so it
  // must be written and dropped as full like the learn of pipe 0, and no
  // learn counts as a duplicate ("Nunivak-FDB interface", Learning).
  task automatic queue_pins_full_case();
    key_t key;
    key_t others [2];
    key_t primer;
    int start;
    int learns;
    int duplicates;
    int full;
    int dropped [4];
    string what;
    what = "queue: learn at the pins after an insert of its key placed nothing";
    key = keys_made.at(index_word(full_index));
    foreach (others[i]) others[i] = fresh_key();
    primer = fresh_key();
    learn_key(primer, 3, 9'd510, what);
    count_read(REG_LEARN_COUNT, learns);
    count_read(REG_DUPLICATE_COUNT, duplicates);
    count_read(REG_FULL_COUNT, full);
    for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped[p]);

    queue_start();
    start = cycle;
    void'(submit(0, key, 1'b1, 9'd511));
    void'(submit(1, others[0], 1'b1, 9'd512));
    void'(submit(2, others[1], 1'b1, 9'd513));
    while (cycle < start + 21) @(posedge clk);
    void'(submit(2, key, 1'b1, 9'd514));
    wait_idle();
    wait_cycles(60);

    expect_all(key, ABSENT, what);
    expect_all(others[0], learned(9'd512), what);
    expect_all(others[1], learned(9'd513), what);
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns + 4), what);
    reg_expect(REG_FULL_COUNT, '1, 32'(full + 2), what);
    reg_expect(REG_DUPLICATE_COUNT, '1, 32'(duplicates), what);
    for (int p = 0; p < 4; p++)
      reg_expect(pipe_count_address(p, COUNT_LEARN_DROPPED), '1, 32'(dropped[p] + 2), what);
  endtask

  task automatic test_guard_queue();
    int start;
    errors_allowed = 1;
    start = cycle;

    // placement cases first, while unused bucket indexes are left
    build_full_set();
    for (int q = 0; q < 4; q++) queue_take_case(q % 3, q);

    for (int q = 0; q < 4; q++) queue_move_case(q);
    for (int q = 0; q < 4; q++) begin
      for (int ahead = 3; ahead <= 5; ahead++) queue_stale_case(q, ahead, 0);
      queue_stale_case(q, 4, 12);
    end
    for (int r = 0; r < 4; r++)
      for (int delay = 16; delay <= 19; delay++) queue_entering_case(r, delay);
    for (int q = 0; q < 4; q++) queue_pair_case(q);
    for (int q = 0; q < 4; q++) begin
      for (int ahead = 3; ahead <= 5; ahead++) queue_merge_case(q, ahead, 0, 40 - 8 * (5 - ahead));
      queue_merge_case(q, 4, 12, 32);
    end
    for (int p = 0; p < 4; p++) queue_delete_pair_case(p);
    for (int q = 0; q < 4; q++) queue_full_case(q);
    queue_pins_case();
    queue_pins_full_case();
    $display("guard queue: %0d cycles", cycle - start);
  endtask
