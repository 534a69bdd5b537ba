  // GUARD: DECIDE
  // Watchers look one key up in one pipe in every accepted cycle, so that the
  // cycle in which a write adds or removes the key is known at the ports.
  bit   decide_watching = 0;
  bit   decide_watched [4] = '{0, 0, 0, 0};
  key_t decide_watch_key [4];
  int   decide_watch_tags [4][$];

  initial begin : decide_watcher
    forever begin
      @(posedge clk);
      if (decide_watching)
        for (int p = 0; p < 4; p++)
          if (decide_watched[p] && waiting[p].size() < 2)
            decide_watch_tags[p].push_back(submit(p, decide_watch_key[p], 1'b0, 9'd0));
    end
  end

  function automatic void decide_watch(int p, key_t key);
    decide_watched[p] = 1'b1;
    decide_watch_key[p] = key;
    decide_watch_tags[p].delete();
  endfunction

  task automatic decide_unwatch();
    decide_watching = 1'b0;
    for (int p = 0; p < 4; p++) decide_watched[p] = 1'b0;
    wait_idle();
  endtask

  // Cycles of the first read that finds the key, the last read before it
  // that does not, and the first read after it that misses again; -1 where
  // there is none.
  function automatic void decide_span(int p, output int absent_before, output int present, output int gone);
    absent_before = -1;
    present = -1;
    gone = -1;
    foreach (decide_watch_tags[p][i]) begin
      outcome_t item;
      if (!result_of.exists(decide_watch_tags[p][i])) continue;
      item = result_of[decide_watch_tags[p][i]];
      if (item.hit) begin
        if (present < 0) present = item.cycle;
      end else if (present < 0) begin
        absent_before = item.cycle;
      end else if (gone < 0) begin
        gone = item.cycle;
      end
    end
  endfunction

  // A write that lands in cycle w is seen by the lookups presented from w-2 on.
  function automatic int decide_landing(int p);
    int absent_before;
    int present;
    int gone;
    decide_span(p, absent_before, present, gone);
    if (absent_before < 0 || present < 0) return -1;
    return present + 2;
  endfunction

  function automatic int decide_gone(int p);
    int absent_before;
    int present;
    int gone;
    decide_span(p, absent_before, present, gone);
    return gone;
  endfunction

  function automatic key_t decide_key();
    key_t key;
    key = fresh_key();
    model.make_tolerant(key);
    return key;
  endfunction

  // WRITE RIGHT BEHIND A FAILED INSERT
  // A control insert meets a planted uncorrectable word in one pipe while
  // learns of the other pipes wait at the spine. That pipe does not apply
  // the insert, and the learn granted next places a new key there, so that
  // key is deleted in every copy too: three deletes, one learner lost, and
  // the insert repeated after the recovery. The bad pipe looks the key up
  // from the landing on, which another pipe shows, and must not find it
  // before the repeat.
  task automatic decide_behind_failed(input int bad_pipe, input int s, input bit last, output bit again);
    key_t control_key;
    key_t learners [$];
    int learner_pipe [$];
    int deletes_first;
    int deletes_last;
    int result;
    int lost;
    int clean_pipe;
    int waited;
    entry_t common;
    string what;
    what = $sformatf("write behind a failed insert, unreadable word in pipe %0d sub-table %0d", bad_pipe, s);
    control_key = decide_key();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 3 && q != bad_pipe; i++) begin
        learners.push_back(decide_key());
        learner_pipe.push_back(q);
      end
    wait_idle();
    count_read(REG_DELETE_COUNT, deletes_first);
    load_key(control_key, fixed(9'd300));
    fdb_tb_plant_pkg::flip(bad_pipe, 1'b0, s, int'(bucket_of(control_key, s)), bits_of(0, 1));
    clean_pipe = bad_pipe == 1 ? 2 : 1;
    decide_watch(clean_pipe, control_key);
    fork
      begin
        wait_cycles(8);
        control(COMMAND_INSERT, control_key, fixed(9'd300), result, 1'b0);
      end
      begin
        foreach (learners[i]) void'(submit(learner_pipe[i], learners[i], 1'b1, 9'(310 + i)));
        decide_watching = 1'b1;
      end
      begin
        for (waited = 0; decide_landing(clean_pipe) < 0 && waited < 1000; waited++) @(posedge clk);
        decide_watch(bad_pipe, control_key);
      end
    join
    wait_cycles(40);
    decide_unwatch();
    wait_cycles(160);
    if (decide_landing(clean_pipe) < 0)
      fail($sformatf("%s: the insert never landed in pipe %0d", what, clean_pipe));
    else if (decide_gone(bad_pipe) >= 0)
      fail($sformatf("%s: pipe %0d read the key before the repeat and lost it again in lookup cycle %0d, so it applied the insert",
                     what, bad_pipe, decide_gone(bad_pipe)));

    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d, expected done", what, result));
    expect_all(control_key, fixed(9'd300), what);
    lost = 0;
    foreach (learners[i]) begin
      expect_equal(learners[i], what, common);
      if (common == ABSENT) lost++;
      else if (common != learned(9'(310 + i)))
        fail($sformatf("%s: learner %s reads %s", what, key_text(learners[i]), entry_text(common)));
    end
    count_read(REG_DELETE_COUNT, deletes_last);

    // The scrub can reach the planted bucket before the insert does, at a
    // phase that the run before sets. The insert then meets a cleared bucket,
    // no learner is lost and only the scrub's DELETE_BUCKET is counted. Such a
    // trial is run again with new keys, and the last try must not show it.
    again = !last && result == RESULT_DONE && lost == 0 && deletes_last - deletes_first == 1;
    if (again) begin
      $display("%s: the scrub cleared the bucket before the insert, run again with new keys", what);
      return;
    end
    if (lost != 1)
      fail($sformatf("%s: %0d of %0d learners lost, expected only the one written right behind the insert", what, lost,
                     learners.size()));
    if (deletes_last - deletes_first != 3)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 3 (bucket, insert's key, next write's key)", what,
                     deletes_last - deletes_first));
    $display("%s: done", what);
  endtask

  task automatic decide_behind_failed_case(input int bad_pipe, input int s);
    bit again;
    for (int attempt = 0; attempt < 3; attempt++) begin
      decide_behind_failed(bad_pipe, s, attempt == 2, again);
      if (!again) break;
    end
  endtask

  // The four counters are read one after the other, so they are read again
  // until two rounds agree, in case the scrub corrected a word between them.
  task automatic decide_counts(output int counts [4]);
    int again [4];
    bit same;
    read_pipe_counts(COUNT_CORRECTED, counts);
    for (int round = 0; round < 4; round++) begin
      read_pipe_counts(COUNT_CORRECTED, again);
      same = 1;
      for (int p = 0; p < 4; p++) if (again[p] != counts[p]) same = 0;
      if (same) break;
      counts = again;
    end
  endtask

  // A CORRECTED WORD THAT NO WRITE MAY TOUCH
  // A single-bit error sits in one bucket of an absent key in every pipe. A
  // delete of the key reads the bucket and writes nothing, so the lookup
  // after it corrects the word again: at least two events in every pipe. The
  // scrub may add one anywhere, or reach the bucket first and leave every
  // pipe with fewer, and such a trial is run again with another key.
  task automatic decide_untouched(input int s, output bit made);
    key_t key;
    int counts_first [4];
    int counts_last [4];
    int low;
    string counted;
    outcome_t items [4];
    string what;
    what = $sformatf("corrected word beside a delete of an absent key, sub-table %0d", s);
    key = decide_key();
    wait_idle();
    decide_counts(counts_first);
    for (int p = 0; p < 4; p++) fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(bucket_of(key, s)), bits_of(9));
    wait_cycles(2);
    control_expect(COMMAND_DELETE, key, ABSENT, RESULT_DONE, what);
    probe_all(key, items);
    decide_counts(counts_last);

    low = 0;
    counted = "";
    for (int p = 0; p < 4; p++) begin
      if (counts_last[p] - counts_first[p] < 2) low++;
      counted = {counted, $sformatf(" %0d", counts_last[p] - counts_first[p])};
    end
    made = low < 4;
    $display("%s: corrected reads in pipes 0 to 3:%s%s", what, counted, pick(made, "", ", scrub first"));
    if (low > 0 && low < 4)
      fail($sformatf("%s: corrected reads in pipes 0 to 3:%s, so a pipe with fewer than 2 wrote the word back", what,
                     counted));
  endtask

  task automatic decide_untouched_cases();
    bit made;
    for (int s = 0; s < 4; s++) begin
      made = 0;
      for (int tries = 0; tries < 3 && !made; tries++) decide_untouched(s, made);
      if (!made) fail($sformatf("corrected word beside a delete, sub-table %0d: the scrub reached every bucket first", s));
    end
  endtask

  // A LEARN WAITING AS ITS EMPTY BUCKET IS CORRUPTED
  // The learner's buckets hold 0, 1, 1 and 1 entries. A control insert that
  // INJECT corrupts in pipe 0 lands in its empty bucket of sub-table 0 while
  // the learn waits in pipe 0's queue. That bucket then counts 2, so the
  // learn goes to sub-table 1 and stays until its own DELETE_KEY. Counted as
  // one entry, it would go to sub-table 0 and leave with the control key at
  // that bucket's DELETE_BUCKET, in the same cycle.
  logic [7:0] decide_row [4];

  task automatic decide_row_setup();
    key_t first;
    logic [7:0] index [4];
    first = decide_key();
    learn_key(first, 1, 9'd340, "learner's row");
    index[0] = bucket_of(first, 0);
    for (int t = 1; t < 4; t++) decide_row[t] = keys_made.unused_index(4'b0001 << t);
    for (int t = 1; t < 4; t++) begin
      key_t filler;
      for (int u = 1; u < 4; u++) index[u] = u <= t ? decide_row[u] : keys_made.unused_index(4'b0001 << u);
      filler = keys_made.at(index_word(index));
      model.make_tolerant(filler);
      learn_key(filler, 1, 9'(340 + t), "learner's row");
    end
  endtask

  function automatic void decide_pair(output key_t learner, output key_t control_key);
    logic [7:0] index [4];
    index[0] = keys_made.unused_index(4'b0001);
    for (int t = 1; t < 4; t++) index[t] = decide_row[t];
    learner = keys_made.at(index_word(index));
    for (int t = 1; t < 4; t++) index[t] = keys_made.unused_index(4'b0001 << t);
    control_key = keys_made.at(index_word(index));
    model.make_tolerant(learner);
    model.make_tolerant(control_key);
  endfunction

  // The learner, seen in pipe 1, must still be in the copies after the
  // control key, seen in pipe 2, has left them.
  function automatic void decide_outlives(string what);
    int learner_gone;
    int control_gone;
    learner_gone = decide_gone(1);
    control_gone = decide_gone(2);
    $display("%s: learner gone from lookup cycle %0d, control key from %0d", what, learner_gone, control_gone);
    if (learner_gone < 0 || control_gone < 0)
      fail($sformatf("%s: the %s never left the copies", what, pick(learner_gone < 0, "learner", "control key")));
    else if (learner_gone == control_gone)
      fail($sformatf("%s: the learner left with the control key in lookup cycle %0d, so it went to the bucket that the corrupted write left unreadable",
                     what, learner_gone));
  endfunction

  // The learner is the fifth request of pipe 0 and every pipe has five, so
  // it waits through four rounds of grants while the insert lands.
  task automatic decide_waiting_flood();
    key_t learner;
    key_t control_key;
    key_t ahead [4];
    key_t crowd [$];
    int crowd_pipe [$];
    int tag;
    int result;
    int read;
    int landed;
    int ahead_landed;
    outcome_t items [4];
    string what;
    what = "learn waiting in the queue as INJECT corrupts its empty bucket";
    decide_pair(learner, control_key);
    foreach (ahead[i]) ahead[i] = decide_key();
    for (int q = 1; q < 4; q++)
      for (int i = 0; i < 5; i++) begin
        crowd.push_back(decide_key());
        crowd_pipe.push_back(q);
      end
    wait_idle();
    load_key(control_key, learned(9'd400));
    arm_inject(3, 0);
    decide_watch(1, learner);
    decide_watch(2, control_key);
    decide_watch(3, ahead[3]);
    fork
      control(COMMAND_INSERT, control_key, learned(9'd400), result, 1'b0);
      begin
        wait_command_clk();
        wait_cycles(4);
        foreach (ahead[i]) void'(submit(0, ahead[i], 1'b1, 9'(350 + i)));
        tag = submit(0, learner, 1'b1, 9'd360);
        foreach (crowd[i]) void'(submit(crowd_pipe[i], crowd[i], 1'b1, 9'(370 + i)));
        decide_watching = 1'b1;
      end
    join
    wait_cycles(500);
    decide_unwatch();
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d, expected done", what, result));

    // the learner read before the landing and taken after it
    read = result_of[tag].cycle + 3;
    landed = decide_landing(2);
    ahead_landed = decide_landing(3);
    $display("%s: learner read in cycle %0d, insert landed in %0d, the request ahead of the learner in %0d", what, read,
             landed, ahead_landed);
    if (!result_of[tag].learn || landed < 0 || ahead_landed < 0 || landed <= read || landed >= ahead_landed - 9) begin
      fail($sformatf("%s: the insert did not land while the learner waited in the queue", what));
      probe_all(control_key, items);
      wait_cycles(150);
    end else begin
      decide_outlives(what);
      expect_all(learner, ABSENT, what);
      expect_all(control_key, ABSENT, what);
    end
  endtask

  // The lead of a pipe 0 pair is looked up at frame phase 1 and taken at
  // once, so the learner leaves queue place 0 for the lrn_ register in a
  // landing cycle, seven cycles after the lead. The trials aim the insert's
  // landing at that cycle from the delay that the one before measured.
  task automatic decide_pop_trial(inout int delay, output bit made);
    key_t learner;
    key_t control_key;
    key_t lead;
    int lead_tag;
    int tag;
    int start;
    int aim;
    int result;
    int landed;
    outcome_t items [4];
    string what;
    what = "learn leaving place 0 as INJECT corrupts its empty bucket";
    decide_pair(learner, control_key);
    lead = decide_key();
    wait_idle();
    load_key(control_key, learned(9'd401));
    arm_inject(3, 0);
    decide_watch(1, learner);
    decide_watch(2, control_key);
    fork
      control(COMMAND_INSERT, control_key, learned(9'd401), result, 1'b0);
      begin
        wait_command_clk();
        start = cycle;
        decide_watching = 1'b1;
        aim = start + delay - 7;
        while (frame_phase(aim) != 1) aim++;
        while (cycle < aim) @(posedge clk);
        lead_tag = submit(0, lead, 1'b1, 9'd402);
        tag = submit(0, learner, 1'b1, 9'd403);
      end
    join
    wait_cycles(250);
    decide_unwatch();
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d, expected done", what, result));

    landed = decide_landing(2);
    made = landed >= 0 && result_of[lead_tag].learn && result_of[tag].learn && frame_phase(result_of[lead_tag].cycle) == 1
           && result_of[tag].cycle == result_of[lead_tag].cycle + 1 && landed == result_of[lead_tag].cycle + 7;
    $display("%s: lead looked up in cycle %0d, insert landed in %0d, %0d cycles after its request%s", what,
             result_of[lead_tag].cycle, landed, landed - start, pick(made, "", ", not the cycle aimed at"));
    if (landed >= 0) delay = landed - start;
    if (made) begin
      decide_outlives(what);
      expect_all(learner, ABSENT, what);
      expect_all(control_key, ABSENT, what);
    end else begin
      // a bad word that nothing read yet is cleared before the next trial
      probe_all(control_key, items);
      probe_all(learner, items);
      wait_cycles(150);
    end
  endtask

  task automatic decide_waiting_cases();
    int delay;
    int made;
    bit hit;
    decide_row_setup();
    decide_waiting_flood();
    delay = 40;
    made = 0;
    for (int trial = 0; trial < 6 && made < 2; trial++) begin
      decide_pop_trial(delay, hit);
      made += int'(hit);
    end
    if (made == 0) fail("learn leaving place 0 as INJECT corrupts its empty bucket: the landing never met the pop");
  endtask

  // CUT-OFF LOOKUPS COUNT NOTHING
  // Every pipe looks up a key with a single-bit error in every accepted
  // cycle up to a core reset of P rising edges. The lookups of cycles -3 to
  // 0 meet the decision stage after the reset has cut them off, and the
  // earlier ones meet the spine in reset, so every PIPE_COUNT reads 0 after.
  task automatic decide_reset_case(input int length, input int phase);
    key_t key;
    int zero;
    int counts [4];
    string what;
    what = $sformatf("corrected reads cut off by a core reset, P %0d, cycle 0 at frame phase %0d", length, phase);
    key = decide_key();
    wait_idle();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++) fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(bucket_of(key, s)), bits_of(11));
    zero = cycle + 24;
    while (frame_phase(zero) != phase) zero++;
    probe_key = key;
    fill_mode = FILL_PROBE;
    while (cycle < zero - 1) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.3);
    fill_mode = FILL_IDLE;
    rst_n = 1'b0;
    core_state = CORE_RESET;
    reset_cycle = cycle;
    push_event(zero, EVENT_CLEAR, '0, ABSENT, 0);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < in_flight[p].size(); i++)
        if (in_flight[p][i].cycle >= zero - 6) in_flight[p][i].optional = 1'b1;
      waiting[p].delete();
    end

    // P = 0 rises counts_first the next edge
    if (length > 0) begin
      while (cycle < zero + length - 1) @(posedge clk);
      @(negedge clk);
      #(period_ns * 0.3);
    end else begin
      #(period_ns * 0.1);
    end
    rst_n = 1'b1;
    wait_core_up();
    wait_cycles(8);
    for (int k = COUNT_CORRECTED; k <= COUNT_UNCORRECTABLE; k++) begin
      read_pipe_counts(k, counts);
      for (int p = 0; p < 4; p++)
        if (counts[p] != 0)
          fail($sformatf("%s: PIPE_COUNT of pipe %0d, k = %0d, reads %0d after the reset", what, p, k, counts[p]));
    end
    $display("%s: done", what);
  endtask

  task automatic test_guard_decide();
    int first_cycle;
    bit strict;
    first_cycle = cycle;
    wait_idle();
    wait_cycles(MODEL_LAG + 2);
    errors_allowed = 1;

    // The cases plant errors of their own without marking the buckets, and
    // check each outcome themselves, so the mix run's strict check is off.
    strict = mix_strict;
    mix_strict = 0;

    decide_behind_failed_case(0, 0);
    decide_behind_failed_case(0, 3);
    decide_behind_failed_case(2, 1);
    decide_untouched_cases();
    decide_waiting_cases();
    decide_reset_case(1, 4);
    decide_reset_case(0, 3);

    errors_allowed = 0;
    mix_strict = strict;
    $display("guard decide: %0d cycles", cycle - first_cycle);
  endtask
