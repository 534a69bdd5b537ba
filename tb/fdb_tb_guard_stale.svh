  // GUARD: STALE
  int stale_learns;                       // LEARN_COUNT rise expected in a batch

  // A new key with FID bit 0 set, so that every bit of the record's key compare is used.
  function automatic key_t stale_key();
    key_t key;
    key = fresh_key();
    while (!key[48]) key = fresh_key();
    return key;
  endfunction

  // A new key none of whose buckets is the unreadable bucket (s, index).
  function automatic key_t stale_clear_of(int s, logic [7:0] index);
    key_t key;
    key = fresh_key();
    while (bucket_of(key, s) == index) key = fresh_key();
    return key;
  endfunction

  task automatic stale_counts(output int counts [4]);
    count_read(REG_LEARN_COUNT, counts[0]);
    count_read(REG_DELETE_COUNT, counts[1]);
    count_read(REG_DUPLICATE_COUNT, counts[2]);
    count_read(pipe_count_address(0, 3), counts[3]);
  endtask

  task automatic stale_expect_rise(input int opening [4], input int learns, input int deletes, input string what,
                                   output int closing [4]);
    stale_counts(closing);
    if (closing[0] - opening[0] != learns)
      fail($sformatf("%s: LEARN_COUNT rose by %0d, expected %0d", what, closing[0] - opening[0], learns));
    if (deletes >= 0 && closing[1] - opening[1] != deletes)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected %0d", what, closing[1] - opening[1], deletes));
  endtask

  // LEARN BEHIND AN INSERT OF THE SAME KEY
  // Pipe r looks up the key first, and pipe q offset cycles later, behind
  // ahead learns of its own. A learn of q that read before r's write
  // landed is dropped, wherever it waits, so the key is written once and
  // keeps r's port. Only a lookup that read the landed entry moves it.
  task automatic stale_learn_trial(input int q, input int r, input int ahead, input int offset);
    key_t key;
    key_t leads [$];
    logic [8:0] first_port;
    logic [8:0] late_port;
    int first_tag;
    int late_tag;
    outcome_t first;
    outcome_t late;
    outcome_t items [4];
    entry_t expected;
    string what;
    what = $sformatf("learn of pipe %0d behind pipe %0d's, %0d ahead, offset %0d", q, r, ahead, offset);
    key = stale_key();
    repeat (ahead) leads.push_back(fresh_key());
    first_port = random_port();
    late_port = other_port(first_port);

    wait_idle();
    wait_cycles(24);
    first_tag = submit(r, key, 1'b1, first_port);
    wait_cycles(offset);
    foreach (leads[i]) void'(submit(q, leads[i], 1'b1, random_port()));
    late_tag = submit(q, key, 1'b1, late_port);
    wait_idle();
    wait_cycles(60 + 8 * ahead);

    first = result_of[first_tag];
    late = result_of[late_tag];
    stale_learns += ahead + 1 + int'(first.move) + int'(late.move);
    probe_all(key, items);
    if (late.move) expected = learned(late_port);
    else if (first.move || ahead > 0) expected = learned(first_port);
    else expected = seen_entry(items[0]) == learned(late_port) ? learned(late_port) : learned(first_port);
    check_all(items, key, expected, what);
  endtask

  // The same behind a control insert, whose entry stays whichever way the
  // learn is served.
  task automatic stale_command_trial(input int q, input int ahead, input int offset);
    key_t key;
    key_t leads [$];
    logic [8:0] fixed_port;
    logic [8:0] late_port;
    int late_tag;
    int result;
    outcome_t late;
    string what;
    what = $sformatf("learn of pipe %0d behind a control insert, %0d ahead, offset %0d", q, ahead, offset);
    key = stale_key();
    repeat (ahead) leads.push_back(fresh_key());
    fixed_port = random_port();
    late_port = other_port(fixed_port);

    wait_idle();
    load_key(key, learned(fixed_port));
    fork
      begin
        control(COMMAND_INSERT, key, learned(fixed_port), result, 1'b0);
        if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
      end
      begin
        wait_command_clk();
        wait_cycles(offset);
        foreach (leads[i]) void'(submit(q, leads[i], 1'b1, random_port()));
        late_tag = submit(q, key, 1'b1, late_port);
      end
    join
    wait_idle();
    wait_cycles(60 + 8 * ahead);

    late = result_of[late_tag];
    expect_all(key, learned(late.move ? late_port : fixed_port), what);
  endtask

  // A MOVE REPEATED BY ITS OWN PIPE
  // Pipe q moves the key twice, gap cycles apart, behind ahead learns of
  // its own, so that the first still waits in the pipe. A second move to
  // the same port is dropped, or reads the entry that the first wrote, so
  // the key is written once. A second move to another port is written.
  task automatic stale_repeat_trial(input int q, input int ahead, input int gap, input bit other);
    key_t key;
    key_t leads [$];
    logic [8:0] port;
    logic [8:0] last_port;
    int tags [2];
    string what;
    what = $sformatf("move repeated by pipe %0d to %s port, %0d ahead, gap %0d", q, pick(other, "another", "the same"),
                     ahead, gap);
    key = stale_key();
    learn_key(key, (q + 1) % 4, 9'd40, what);
    repeat (ahead) leads.push_back(fresh_key());
    port = other_port(9'd40);
    last_port = other ? other_port(port) : port;
    while (last_port == 9'd40) last_port = other_port(port);

    wait_idle();
    wait_cycles(24);
    foreach (leads[i]) void'(submit(q, leads[i], 1'b1, random_port()));
    tags[0] = submit(q, key, 1'b1, port);
    while (waiting[q].size() != 0) @(posedge clk);
    wait_cycles(gap);
    tags[1] = submit(q, key, 1'b1, last_port);
    wait_idle();
    wait_cycles(60 + 8 * ahead);

    if (!result_of[tags[0]].move)
      fail($sformatf("%s: first lookup reads %s, expected a move", what, result_text(result_of[tags[0]])));
    stale_learns += ahead + 2 + int'(other && result_of[tags[1]].move);
    expect_all(key, learned(last_port), what);
  endtask

  task automatic stale_learn_cases();
    int opening [4];
    int closing [4];
    stale_learns = 0;
    stale_counts(opening);
    for (int offset = 0; offset <= 22; offset++) stale_learn_trial(0, 1, 0, offset);
    for (int ahead = 1; ahead <= 5; ahead++)
      for (int offset = 0; offset <= 12; offset += 2) stale_learn_trial(0, 2, ahead, offset);
    for (int offset = 0; offset <= 22; offset++) stale_learn_trial(1, 3, 0, offset);
    for (int ahead = 1; ahead <= 3; ahead++)
      for (int gap = 0; gap <= 4; gap++) stale_repeat_trial(0, ahead, gap, 1'b0);
    for (int ahead = 1; ahead <= 3; ahead++)
      for (int gap = 0; gap <= 2; gap++) stale_repeat_trial(0, ahead, gap, 1'b1);
    stale_expect_rise(opening, stale_learns, -1, "learns behind inserts of the same key", closing);
    for (int offset = 0; offset <= 40; offset += 4) stale_command_trial(0, 2, offset);
  endtask

  // RECOVERY DELETES OF ONE PIPE
  // Pipe 0 reads unreadable buckets of new keys, first in a burst and the
  // rest delay cycles later, once the spine has taken some of the first.
  // Every read raises a DELETE_BUCKET, and the ones that find the reserved
  // places full are counted in LEARN_DROPPED. With again set, a second
  // read of the first bucket closes the burst. It waits behind the others
  // while the first delete lands, and is discarded.
  function automatic key_t stale_lone_key(int s, ref key_t keys [$], ref int tables [$]);
    key_t key;
    bit clash;
    do begin
      key = fresh_key();
      clash = 0;
      foreach (keys[i])
        if (bucket_of(keys[i], tables[i]) == bucket_of(key, tables[i]) || bucket_of(keys[i], s) == bucket_of(key, s))
          clash = 1;
    end while (clash);
    return key;
  endfunction

  task automatic stale_burst(input int count, input int later, input int delay, input bit again, input string what);
    key_t keys [$];
    int tables [$];
    int tags [$];
    int opening [4];
    int closing [4];
    int deletes;
    int drops;
    for (int i = 0; i < count + later; i++) begin
      keys.push_back(stale_lone_key(i % 4, keys, tables));
      tables.push_back(i % 4);
      model.make_tolerant(keys[i]);
    end
    stale_counts(opening);
    wait_idle();
    wait_cycles(24);
    foreach (keys[i]) fdb_tb_plant_pkg::flip(0, 1'b0, tables[i], bucket_of(keys[i], tables[i]), bits_of(0, 1));
    for (int i = 0; i < count; i++) tags.push_back(submit(0, keys[i], 1'b0, 9'd0));
    if (again) tags.push_back(submit(0, keys[0], 1'b0, 9'd0));
    wait_cycles(delay);
    for (int i = count; i < count + later; i++) tags.push_back(submit(0, keys[i], 1'b0, 9'd0));
    wait_idle();
    wait_cycles(40 + 8 * (count + later));

    foreach (tags[i])
      if (result_of[tags[i]].hit || !result_of[tags[i]].error)
        fail($sformatf("%s: read %0d reads %s, expected a miss with error", what, i, result_text(result_of[tags[i]])));
    stale_counts(closing);
    deletes = closing[1] - opening[1];
    drops = closing[3] - opening[3];
    $display("%s: %0d deletes, %0d dropped", what, deletes, drops);
    if (drops == 0 ? deletes != count + later : deletes + drops < count + later || deletes + drops > count + later + int'(again))
      fail($sformatf("%s: DELETE_COUNT rose by %0d and LEARN_DROPPED of pipe 0 by %0d for %0d unreadable buckets", what,
                     deletes, drops, count + later));

    // buckets whose delete was dropped are read and cleared again
    foreach (keys[i]) void'(submit(0, keys[i], 1'b0, 9'd0));
    wait_idle();
    wait_cycles(40 + 8 * drops);
    foreach (keys[i]) expect_all(keys[i], ABSENT, what);
  endtask

  // THE ALL-ZERO KEY BEHIND A DELETE_BUCKET
  // A DELETE_BUCKET offers key 0 and port 0 at the pins. A learn of key 0
  // from port 0 that pipe 0 raises while it waits there is not a duplicate
  // of it, so the learn is either written or dropped and counted.
  task automatic stale_zero_cases();
    int opening [4];
    int closing [4];
    int requests;
    string what;
    what = "learn of key 0 behind a DELETE_BUCKET";
    model.make_tolerant('0);
    requests = 0;
    stale_counts(opening);
    for (int gap = 0; gap <= 6; gap++) begin
      key_t leads [2];
      key_t reader;
      int tag;
      int result;
      reader = fresh_key();
      while (bucket_of(reader, 2) == 8'd0) reader = fresh_key();
      for (int i = 0; i < 2; i++) leads[i] = stale_clear_of(2, bucket_of(reader, 2));
      model.make_tolerant(reader);
      wait_idle();
      wait_cycles(24);
      fdb_tb_plant_pkg::flip(0, 1'b0, 2, bucket_of(reader, 2), bits_of(0, 1));
      foreach (leads[i]) void'(submit(0, leads[i], 1'b1, 9'(50 + i)));
      void'(submit(0, reader, 1'b0, 9'd0));
      while (waiting[0].size() != 0) @(posedge clk);
      wait_cycles(gap);
      tag = submit(0, '0, 1'b1, 9'd0);
      wait_idle();
      wait_cycles(100);
      requests += 2 + int'(result_of[tag].learn);
      if (result_of[tag].learn || result_of[tag].hit) begin
        control(COMMAND_DELETE, '0, ABSENT, result);
        if (result != RESULT_DONE) fail($sformatf("%s: delete of key 0 ended with result %0d", what, result));
      end
    end
    stale_counts(closing);
    if (closing[0] - opening[0] + closing[3] - opening[3] != requests)
      fail($sformatf("%s: LEARN_COUNT rose by %0d and LEARN_DROPPED of pipe 0 by %0d, expected %0d together", what,
                     closing[0] - opening[0], closing[3] - opening[3], requests));
  endtask

  // A KEY DELETED TWICE BY RECOVERY
  // A learn of pipe 1 whose target bucket is unreadable in pipe 0 is not
  // applied there, so the bucket and the key are deleted in every copy.
  // The same again finds the key's DELETE_KEY place empty but still
  // holding the key from the first time.
  task automatic stale_key_delete_case();
    key_t key;
    outcome_t item;
    int opening [4];
    int closing [4];
    string what;
    key = fresh_key();
    model.make_tolerant(key);
    stale_counts(opening);
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("learn not applied in pipe 0, round %0d", round);
      wait_idle();
      wait_cycles(24);
      fdb_tb_plant_pkg::flip(0, 1'b0, 0, bucket_of(key, 0), bits_of(0, 1));
      lookup(1, key, 1'b1, 9'(90 + round), item);
      wait_cycles(100);
      expect_all(key, ABSENT, what);
    end
    stale_expect_rise(opening, 2, 4, "learns not applied in pipe 0", closing);
  endtask

  // A DELETE_BUCKET BESIDE ANOTHER OF THE SAME SUB-TABLE
  // Pipe 2 reads an unreadable bucket of sub-table s, and pipe 0 another
  // bucket of s offset cycles later, so that its delete enters while the
  // frame record holds pipe 2's. Both are broadcast.
  task automatic stale_bucket_cases();
    key_t keys [$];
    int opening [4];
    int closing [4];
    int trials;
    stale_counts(opening);
    trials = 0;
    for (int offset = 0; offset <= 24; offset++) begin
      key_t early;
      key_t late;
      int s;
      s = offset % 4;
      early = fresh_key();
      late = fresh_key();
      while (bucket_of(late, s) == bucket_of(early, s)) late = fresh_key();
      model.make_tolerant(early);
      model.make_tolerant(late);
      keys.push_back(early);
      keys.push_back(late);
      wait_idle();
      wait_cycles(24);
      fdb_tb_plant_pkg::flip(2, 1'b0, s, bucket_of(early, s), bits_of(0, 1));
      fdb_tb_plant_pkg::flip(0, 1'b0, s, bucket_of(late, s), bits_of(0, 1));
      void'(submit(2, early, 1'b0, 9'd0));
      wait_cycles(offset);
      void'(submit(0, late, 1'b0, 9'd0));
      wait_idle();
      wait_cycles(60);
      trials++;
    end
    stale_expect_rise(opening, 0, 2 * trials, "DELETE_BUCKETs of one sub-table", closing);
    foreach (keys[i]) void'(submit(i % 2 == 0 ? 2 : 0, keys[i], 1'b0, 9'd0));
    wait_idle();
    wait_cycles(100);
    foreach (keys[i]) expect_all(keys[i], ABSENT, "DELETE_BUCKETs of one sub-table");
  endtask

  task automatic test_guard_stale();
    int start;
    bit errors_before;
    start = cycle;
    errors_before = errors_allowed;
    errors_allowed = 1;
    stale_learn_cases();
    stale_burst(5, 0, 0, 1'b1, "recovery burst with a second read");
    stale_burst(7, 4, 28, 1'b0, "recovery deletes past the reserved places");
    stale_zero_cases();
    stale_key_delete_case();
    stale_bucket_cases();
    errors_allowed = errors_before;
    $display("guard stale: %0d cycles", cycle - start);
  endtask
