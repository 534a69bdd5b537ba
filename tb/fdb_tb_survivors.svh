  // REMOVES TO AN EMPTY BUCKET
  // As the placement run's remove case, but the shared bucket of sub-table s
  // starts empty, so the DELETE_KEY takes it from one entry to none while the
  // learn of pipe q waits in its queue (four learns ahead put it in place 2,
  // five in place 3). The learn's other pick is an empty bucket right of s,
  // or for sub-table 3 a bucket of one entry in sub-table 0, and a count
  // left at 1 moves the pick there. In sub-table 3 no other remove can move
  // the pick, because the spine never weighs a bucket of one entry there.
  task automatic emptying_case(input int s, input int q, input int ahead, input string where);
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
    what = $sformatf("remove to empty %s, pipe %0d, sub-table %0d", where, q, s);
    w = (s + 2) % 4;
    shared = keys_made.unused_index(4'b0001 << s);
    spare = keys_made.unused_index(4'b0001 << w);
    fill_bucket(w, spare, 2, what, fillers);
    doomed = set_key(s, shared, w, spare);
    if (s < 3) begin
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
    while (cycle < start + 30) @(posedge clk);
    foreach (burst[i]) void'(submit(q, burst[i], 1'b1, port_of[burst[i]]));
    wait_idle();
    wait_cycles(200);

    // the scrub may reach the unreadable bucket first, or read it again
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

  // WRITE INTO A BUCKET ONE COPY CANNOT READ
  // The learner's read shows the key's bucket of sub-table s empty, and the
  // spine picks it. The word decayed in pipe p's copy alone, where no read
  // has found it yet, so the learn's write reads it unreadable there. Pipe p
  // must not apply the write: its lookups of the key miss until the
  // DELETE_KEY lands and after. The bucket is then cleared everywhere.
  localparam int UNREAD_PROBES = 40;

  task automatic unread_case(input int s, input int p);
    logic [7:0] index;
    key_t key;
    int learner;
    int start;
    int deletes;
    int tags [$];
    string what;
    what = $sformatf("learn into a bucket unreadable in pipe %0d, sub-table %0d", p, s);
    index = keys_made.unused_index(4'b0001 << s);
    key = observer_key(s, index);
    learner = (p + 1) % 4;
    port_of[key] = random_port();
    model.make_tolerant(key);
    spoiled[s][index] = 1'b1;

    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != 1) @(posedge clk);
    fdb_tb_plant_pkg::flip(p, 1'b0, s, index, bits_of(0, 1));
    void'(submit(learner, key, 1'b1, port_of[key]));
    start = cycle;

    // The write lands 23 cycles after the learner's lookup, and a lookup
    // presented two cycles before a write sees it. Earlier reads in pipe p
    // would raise the bucket's delete ahead of the learn.
    while (cycle < start + 21) @(posedge clk);
    repeat (UNREAD_PROBES) tags.push_back(submit(p, key, 1'b0, 9'd0));
    wait_idle();
    wait_cycles(200);

    foreach (tags[i])
      if (result_of[tags[i]].hit)
        fail($sformatf("%s: pipe %0d lookup accepted in cycle %0d, %0d cycles after the learner's, reads %s", what, p,
                       result_of[tags[i]].cycle, result_of[tags[i]].cycle - start,
                       entry_text(seen_entry(result_of[tags[i]]))));

    // DELETE_BUCKET and DELETE_KEY, and one more DELETE_BUCKET for each
    // read of the bucket after the first one left the reserved places
    count_read(REG_DELETE_COUNT, deletes);
    if (deletes < expected_deletes + 2)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected at least 2", what, deletes - expected_deletes));
    expected_deletes = deletes;
    expected_learns++;
    buckets.clear_bucket(s, index);
    expect_all(key, ABSENT, what);
    check_bucket(s, index, what);
    check_counts(what);
  endtask

  // LEARN BEHIND A RECOVERY POP
  // Pipe 0 reads a bucket of sub-table s that it cannot correct, and a source
  // lookup of a missing key follows gap + 1 cycles later. Both requests reach
  // the queue from the same stage, so with no gap the learn enters in the
  // cycle in which the DELETE_BUCKET leaves its reserved place for the lrn_
  // register. The learn must then wait in a normal place, and it is either
  // served after the delete or dropped and counted by the recovery hold. A
  // learn that went to the register beside the delete would be lost without
  // a count. Pipe 1 probes the key meanwhile. A learn with nothing ahead of
  // it lands by 23 cycles after its lookup and is seen from 21 on, so a
  // later landing shows that the delete went first.
  localparam int POP_PROBES = 60;
  localparam int POP_UNHINDERED = 21;

  task automatic recovery_pop_case(input int s, input int gap);
    key_t reader;
    key_t newcomer;
    logic [7:0] index;
    int phase;
    int reader_tag;
    int learner_tag;
    int dropped_before;
    int dropped_after;
    int deletes;
    outcome_t item;
    outcome_t items [4];
    int taken;
    bit absent;
    int probes [$];
    int first_hit;
    string what;
    what = $sformatf("learn %0d cycles behind an unreadable read, pipe 0, sub-table %0d", gap, s);
    reader = fresh_key();
    newcomer = fresh_key();
    index = bucket_of(reader, s);
    port_of[newcomer] = random_port();
    model.make_tolerant(reader);
    spoiled[s][index] = 1'b1;

    // both lookups must fall on cycles with lkp_ready high
    phase = gap == 3 ? 2 : 1;
    wait_idle();
    wait_cycles(48);
    count_read(pipe_count_address(0, COUNT_LEARN_DROPPED), dropped_before);
    while (frame_phase(cycle) != phase) @(posedge clk);
    fdb_tb_plant_pkg::flip(0, 1'b0, s, index, bits_of(0, 1));
    reader_tag = submit(0, reader, 1'b0, 9'd0);
    wait_cycles(gap + 1);
    learner_tag = submit(0, newcomer, 1'b1, port_of[newcomer]);
    repeat (POP_PROBES) probes.push_back(submit(1, newcomer, 1'b0, 9'd0));
    wait_idle();
    wait_cycles(200);

    if (result_of[learner_tag].cycle - result_of[reader_tag].cycle != gap + 1)
      fail($sformatf("%s: lookups accepted in cycles %0d and %0d, expected %0d apart", what,
                     result_of[reader_tag].cycle, result_of[learner_tag].cycle, gap + 1));
    if (result_of[reader_tag].hit || !result_of[reader_tag].error)
      fail($sformatf("%s: pipe 0 read %s with error %0d, expected a miss with error", what,
                     entry_text(seen_entry(result_of[reader_tag])), result_of[reader_tag].error));
    if (result_of[learner_tag].hit || !result_of[learner_tag].learn)
      fail($sformatf("%s: source lookup of new key %s hit or raised no learn", what, key_text(newcomer)));

    // the maintenance read may find the bucket again
    count_read(REG_DELETE_COUNT, deletes);
    if (deletes < expected_deletes + 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected at least 1", what, deletes - expected_deletes));
    expected_deletes = deletes;
    buckets.clear_bucket(s, index);

    // Every learn of the case is either served or dropped and counted.
    count_read(pipe_count_address(0, COUNT_LEARN_DROPPED), dropped_after);
    probe_all(newcomer, items);
    absent = !items[0].hit;
    first_hit = -1;
    foreach (probes[i])
      if (first_hit < 0 && result_of[probes[i]].hit)
        first_hit = result_of[probes[i]].cycle - result_of[learner_tag].cycle;
    $display("%s: LEARN_DROPPED of pipe 0 rose by %0d, key %s, first seen %0d cycles after its lookup", what,
             dropped_after - dropped_before, pick(absent, "absent", "learned"), first_hit);
    if (absent) begin
      check_all(items, newcomer, ABSENT, what);
      if (dropped_after - dropped_before != 1)
        fail($sformatf("%s: learn of %s lost, LEARN_DROPPED of pipe 0 rose by %0d, expected 1", what,
                       key_text(newcomer), dropped_after - dropped_before));
      held_dropped[0] += dropped_after - dropped_before;

      // the key comes back at its next source lookup
      lookup(0, newcomer, 1'b1, port_of[newcomer], item);
      if (item.hit || !item.learn)
        fail($sformatf("%s: second source lookup of %s hit or raised no learn", what, key_text(newcomer)));
      wait_seen(newcomer, learned(port_of[newcomer]), 400, what, taken);
    end else begin
      check_all(items, newcomer, learned(port_of[newcomer]), what);
      if (first_hit >= 0 && first_hit <= POP_UNHINDERED)
        fail($sformatf("%s: pipe 1 read %s %0d cycles after its lookup, so no delete went ahead of the learn", what,
                       key_text(newcomer), first_hit));
      if (dropped_after != dropped_before)
        fail($sformatf("%s: %s learned, yet LEARN_DROPPED of pipe 0 rose by %0d", what, key_text(newcomer),
                       dropped_after - dropped_before));
      held_dropped[0] += dropped_after - dropped_before;
    end
    void'(buckets.insert(newcomer));
    expected_learns++;
    check_counts(what);
  endtask

  // PARTITION PINS, WHERE BOUND
  // Takes at one pipe's lrn_ pins, sampled late in each cycle: the DELETE_BUCKET
  // takes, and the first take of one learn with its lrn_occ. The write
  // broadcasts are kept as well.
  bit         survey_on = 0;
  int         survey_pipe = 0;
  key_t       survey_key;
  int         survey_bucket_takes = 0;
  int         survey_take = -1;
  logic [7:0] survey_occ = '0;
  int         survey_write [key_t];       // first INSERT or INSERT_ANY of each key, by cycle
  logic [1:0] survey_table [key_t];       // and its sub-table

  bit         survey_pins = 0;            // the monitor is bound, as under make sim

  function automatic bit survey_bound();
    return survey_pins;
  endfunction

  function automatic void survey_start(int p, key_t key);
    survey_pipe = p;
    survey_key = key;
    survey_bucket_takes = 0;
    survey_take = -1;
    survey_occ = '0;
    survey_write.delete();
    survey_table.delete();
    survey_on = survey_bound();
  endfunction

  function automatic void survey_sample();
    int p;
    p = survey_pipe;
    if (fdb_tb_pins_pkg::lrn_valid[p] === 1'b1 && fdb_tb_pins_pkg::lrn_ready[p] === 1'b1) begin
      if (fdb_tb_pins_pkg::lrn_op[p] == 2'd3) survey_bucket_takes++;
      if (survey_take < 0 && fdb_tb_pins_pkg::lrn_op[p] == 2'd0 && fdb_tb_pins_pkg::lrn_key[p] == survey_key) begin
        survey_take = cycle;
        survey_occ = fdb_tb_pins_pkg::lrn_occ[p];
      end
    end
    if (fdb_tb_pins_pkg::wb_valid[0] === 1'b1 && fdb_tb_pins_pkg::wb_frame[0] === 1'b1 &&
        fdb_tb_pins_pkg::wb_op[0] <= 2'd1 && !survey_write.exists(fdb_tb_pins_pkg::wb_key[0])) begin
      survey_write[fdb_tb_pins_pkg::wb_key[0]] = cycle;
      survey_table[fdb_tb_pins_pkg::wb_key[0]] = fdb_tb_pins_pkg::wb_table[0];
    end
  endfunction

  initial begin : survey_sampler
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (survey_on) survey_sample();
    end
  end

  // SCRUB POSITION
  // The scrub reads the next bucket in every frame without a broadcast, from
  // bucket 0 of sub-table 0 after the clear. Learns, moves and deletes are
  // counted, and each control insert may have been broadcast twice, so the
  // position is known within a span. A case that plants an error keeps its
  // bucket out of that span for the frames it runs.
  function automatic bit scrub_far(int s, logic [7:0] index, int frames);
    int passed;
    int last;
    int first;
    passed = (cycle - ready_cycle) / 8;
    last = passed - expected_learns - expected_deletes + 2;
    first = last - 2 * command_count - 4;
    for (int k = first; k <= last + frames; k++)
      if (((k % 1024) + 1024) % 1024 == 256 * s + int'(index)) return 0;
    return 1;
  endfunction

  // An index that no key of this run uses in sub-table s and that the
  // scrub does not reach in the coming frames.
  function automatic logic [7:0] quiet_index(int s, int frames, logic [3:0] tables = 4'b0000);
    logic [7:0] index;
    tables[s] = 1'b1;
    for (int tries = 0; tries < 1000; tries++) begin
      bit used;
      index = 8'(rng.below(256));
      used = 0;
      for (int t = 0; t < 4; t++) if (tables[t] && keys_made.bucket_users[t][index] != 0) used = 1;
      if (!used && scrub_far(s, index, frames)) break;
    end
    for (int t = 0; t < 4; t++) if (tables[t]) keys_made.bucket_users[t][index]++;
    return index;
  endfunction

  // A key of the full set that takes an empty bucket of a sub-table, placed
  // where the scrub stays away.
  function automatic key_t quiet_lone_key(int frames);
    int s;
    s = 1 + rng.below(3);
    return observer_key(s, quiet_index(s, frames));
  endfunction

  function automatic string result_text(outcome_t item);
    return $sformatf("%s move %0d learn %0d%s", entry_text(seen_entry(item)), item.move, item.learn,
                     pick(item.error, " error", ""));
  endfunction

  // MOVES FROM EVERY ENTRY
  // Two buckets of each sub-table hold a learned and a static key, one in
  // each order, so that both entries of every sub-table hold one of each.
  // In each round every pipe looks up another learned key as a source with
  // a new port, which is a move, a static key with another port, which is
  // not, and a learned key with its own port, which is not either. After
  // eight rounds every pipe has moved every learned key once.
  task automatic move_cases();
    key_t learners [8];
    key_t statics [8];
    int placed;
    string what;
    what = "moves from every entry";
    for (int s = 0; s < 4; s++)
      for (int order = 0; order < 2; order++) begin
        logic [7:0] index;
        key_t keys [2];
        index = keys_made.unused_index(4'b0001 << s);
        keys[0] = observer_key(s, index);
        keys[1] = observer_key(s, index);
        for (int e = 0; e < 2; e++) begin
          if (e == order) begin
            learners[2 * s + e] = keys[e];
            learn_placed(keys[e], s, what, placed);
          end else begin
            statics[2 * s + e] = keys[e];
            port_of[keys[e]] = random_port();
            control_expect(COMMAND_INSERT, keys[e], fixed(port_of[keys[e]]), RESULT_DONE, what);
            placed = buckets.insert(keys[e]);
          end
          if (placed != s)
            fail($sformatf("%s: %s placed in sub-table %0d, expected %0d", what, key_text(keys[e]), placed, s));
        end
      end

    for (int round = 0; round < 8; round++) begin
      int moved [4];
      int fixed_tags [4];
      int same_tags [4];
      logic [8:0] ports [4];
      int taken;
      wait_idle();
      for (int p = 0; p < 4; p++) begin
        key_t key;
        key = learners[(p + round) % 8];
        ports[p] = other_port(port_of[key]);
        moved[p] = submit(p, key, 1'b1, ports[p]);
        fixed_tags[p] = submit(p, statics[(p + round) % 8], 1'b1, other_port(port_of[statics[(p + round) % 8]]));
        same_tags[p] = submit(p, learners[(p + round + 4) % 8], 1'b1, port_of[learners[(p + round + 4) % 8]]);
      end
      wait_idle();
      for (int p = 0; p < 4; p++) begin
        key_t key;
        outcome_t item;
        key = learners[(p + round) % 8];
        item = result_of[moved[p]];
        if (seen_entry(item) != learned(port_of[key]) || !item.move || !item.learn || item.error)
          fail($sformatf("%s: pipe %0d source lookup of %s in sub-table %0d entry %0d with port %0d reads %s, expected %s and a move",
                         what, p, key_text(key), ((p + round) % 8) / 2, (p + round) % 2, ports[p], result_text(item),
                         entry_text(learned(port_of[key]))));
        key = statics[(p + round) % 8];
        item = result_of[fixed_tags[p]];
        if (seen_entry(item) != fixed(port_of[key]) || item.move || item.learn || item.error)
          fail($sformatf("%s: pipe %0d source lookup of static %s in sub-table %0d entry %0d reads %s, expected %s and no move",
                         what, p, key_text(key), ((p + round) % 8) / 2, (p + round) % 2, result_text(item),
                         entry_text(fixed(port_of[key]))));
        key = learners[(p + round + 4) % 8];
        item = result_of[same_tags[p]];
        if (seen_entry(item) != learned(port_of[key]) || item.move || item.learn || item.error)
          fail($sformatf("%s: pipe %0d source lookup of %s with its own port reads %s, expected %s and no move",
                         what, p, key_text(key), result_text(item), entry_text(learned(port_of[key]))));
      end
      for (int p = 0; p < 4; p++) begin
        port_of[learners[(p + round) % 8]] = ports[p];
        expected_learns++;
      end
      for (int p = 0; p < 4; p++)
        wait_seen(learners[(p + round) % 8], learned(ports[p]), 400, what, taken);
    end
    check_counts(what);
  endtask

  // ONE DELETE FOR TWO READS
  // Pipe q reads a bucket of sub-table s that it cannot correct in two
  // cycles in a row, after ahead reads of other such buckets that hold the
  // spine, the lrn_ register and the lower reserved places. The bucket's
  // first DELETE_BUCKET then takes reserved place 0 (none or one ahead), 1
  // (two ahead) or 2 (four ahead, from phase 6, across the frame's
  // maintenance slot). The second finds the first still in its place and
  // merges with it, so every bad bucket is taken, broadcast and counted once.
  task automatic double_read_case(input int q, input int s, input int ahead);
    key_t readers [$];
    key_t key;
    logic [7:0] index;
    int tags [$];
    int deletes;
    string what;
    what = $sformatf("two reads of one unreadable bucket, pipe %0d, sub-table %0d, %0d ahead", q, s, ahead);
    for (int i = 0; i < ahead; i++) begin
      readers.push_back(quiet_lone_key(40));
      spoiled[lone_table(readers[i])][lone_index(readers[i])] = 1'b1;
    end
    index = quiet_index(s, 40);
    key = observer_key(s, index);
    spoiled[s][index] = 1'b1;
    readers.push_back(key);
    readers.push_back(key);

    wait_idle();
    wait_cycles(48);
    while (frame_phase(cycle) != (ahead > 3 ? 6 : 1)) @(posedge clk);
    for (int i = 0; i < ahead; i++)
      fdb_tb_plant_pkg::flip(q, 1'b0, lone_table(readers[i]), lone_index(readers[i]), bits_of(0, 1));
    fdb_tb_plant_pkg::flip(q, 1'b0, s, index, bits_of(0, 1));
    survey_start(q, '0);
    foreach (readers[i]) tags.push_back(submit(q, readers[i], 1'b0, 9'd0));
    wait_idle();
    wait_cycles(100 + 8 * ahead);
    survey_on = 0;

    foreach (tags[i])
      if (result_of[tags[i]].hit || !result_of[tags[i]].error)
        fail($sformatf("%s: read %0d in cycle %0d reads %s, expected a miss with error", what, i, result_of[tags[i]].cycle,
                       result_text(result_of[tags[i]])));
    if (result_of[tags[ahead + 1]].cycle != result_of[tags[ahead]].cycle + 1)
      fail($sformatf("%s: the bucket read in cycles %0d and %0d, expected two in a row", what,
                     result_of[tags[ahead]].cycle, result_of[tags[ahead + 1]].cycle));
    count_read(REG_DELETE_COUNT, deletes);
    if (deletes != expected_deletes + ahead + 1)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected %0d", what, deletes - expected_deletes, ahead + 1));
    expected_deletes = deletes;
    if (survey_bound() && survey_bucket_takes != ahead + 1)
      fail($sformatf("%s: %0d DELETE_BUCKET taken at pipe %0d's pins, expected %0d", what, survey_bucket_takes, q,
                     ahead + 1));
    foreach (readers[i]) expect_all(readers[i], ABSENT, what);
  endtask

  // A BUSY SPINE
  // A learn from pipe 3 makes it the requester granted last. The burst
  // then starts at frame phase 1, and its learns reach the check stage in
  // time for the grant at phase 7, thirteen cycles later. Pipes 0 to 2 hold
  // one learn each for the first round, and the first few of them a second
  // one for the next, so that the first round grants in cycles 14, 22, 30
  // and 38 of the burst and gives the control port its turn in cycle 46.
  task automatic prime_spine(input string what);
    int placed;
    learn_placed(quiet_lone_key(8), 3, what, placed);
    wait_idle();
    wait_cycles(48);
  endtask

  function automatic void busy_burst(input int second, ref key_t busy [$], ref int busy_pipe [$]);
    for (int p = 0; p < 3; p++)
      for (int i = 0; i < 1 + int'(p < second); i++) begin
        busy.push_back(quiet_lone_key(30));
        busy_pipe.push_back(p);
        port_of[busy[$]] = random_port();
      end
  endfunction

  // A CORRUPTED WRITE WHILE A LEARN WAITS
  // A control insert that INJECT corrupts in pipe 3 lands while a learner of
  // pipe 3 waits, either at the lrn_ pins behind a learn that the spine holds
  // for its turn (two ahead) or in normal place 3 (five ahead). The command
  // starts eight cycles into the burst, so that its request reaches the
  // spine after the first grant and before the control port's turn. Starts
  // of 0, 8 and 16 cycles all gave the grant in cycle 46.
  // - Another sub-table: the insert lands in sub-table t at index a, and the
  //   learner has an empty bucket at index a in sub-table k and another
  //   bucket with room. Only the written bucket may count 2, so the learner
  //   still takes sub-table k and reads clean in every copy. The insert's
  //   bucket is read and cleared afterwards.
  // - Its own bucket: the insert lands in the learner's empty bucket of
  //   sub-table k, whose other buckets are full, and that bucket counts 2
  //   at the pins. The learn's write finds it unreadable in pipe 3, so the
  //   bucket and the learner are deleted in every copy whatever the spine
  //   chose, and only the pins tell the counts apart.
  localparam int INJECT_OTHER = 0;
  localparam int INJECT_OWN = 1;

  task automatic inject_case(input int k, input int target, input int ahead);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] expected;
    int t;
    int other;
    key_t held [$];
    key_t learner;
    key_t control_key;
    key_t burst [$];
    key_t busy [$];
    int busy_pipe [$];
    key_t served [$];
    int result;
    int deletes;
    int start;
    outcome_t probes [4];
    string what;
    what = $sformatf("corrupted write %s, sub-table %0d, learner %s", pick(target == INJECT_OWN, "in the learner's bucket",
                     "at the learner's index"), k, pick(ahead == 2, "at the pins", "in place 3"));
    prime_spine(what);
    expected = {2'd2, 2'd2, 2'd2, 2'd2};
    if (target == INJECT_OWN) begin
      t = k;
      a = quiet_index(k, 60);
      learner = observer_key(k, a);
    end else begin
      t = (k + 2) % 4;
      other = k < 3 ? k + 1 : 0;
      a = quiet_index(t, 60, 4'b0001 << k);
      b = keys_made.unused_index(4'b0001 << other);
      if (k == 3) fill_bucket(other, b, 1, what, held);
      learner = set_key(k, a, other, b);
      expected[2 * k +: 2] = 2'd0;
      expected[2 * other +: 2] = k < 3 ? 2'd0 : 2'd1;
    end
    control_key = observer_key(t, a);
    model.make_tolerant(control_key);
    model.make_tolerant(learner);
    spoiled[t][a] = 1'b1;
    for (int i = 0; i < ahead; i++) burst.push_back(quiet_lone_key(60));
    burst.push_back(learner);
    foreach (burst[i]) port_of[burst[i]] = random_port();
    busy_burst(2, busy, busy_pipe);
    load_key(control_key, learned(9'd401));
    arm_inject(2, 3);

    survey_start(3, learner);
    while (frame_phase(cycle) != 1) @(posedge clk);
    start = cycle;
    fork
      begin
        wait_cycles(8);
        control(COMMAND_INSERT, control_key, learned(9'd401), result, 1'b0);
      end
      begin
        foreach (busy[i]) void'(submit(busy_pipe[i], busy[i], 1'b1, port_of[busy[i]]));
        foreach (burst[i]) void'(submit(3, burst[i], 1'b1, port_of[burst[i]]));
      end
    join
    wait_idle();
    wait_cycles(200 + 40 * ahead);
    survey_on = 0;
    if (result != RESULT_DONE) fail($sformatf("%s: insert ended with result %0d", what, result));
    if (survey_bound()) begin
      int landed;
      landed = survey_write.exists(control_key) ? survey_write[control_key] + 8 : -1;
      $display("%s: insert landed in cycle %0d of the burst, learner taken in %0d with lrn_occ %s", what,
               landed - start, survey_take - start, occupancy_text(survey_occ));
      if (landed < 0 || survey_take <= landed + 1)
        fail($sformatf("%s: the insert did not land while the learner waited", what));
      else if (survey_occ != expected)
        fail($sformatf("%s: lrn_occ %s at the take, expected %s", what, occupancy_text(survey_occ), occupancy_text(expected)));
    end

    served = busy;
    for (int i = 0; i < ahead; i++) served.push_back(burst[i]);
    learns_served(served, what);
    expected_learns++;
    if (target == INJECT_OTHER) begin
      void'(buckets.insert(learner, k));
      expect_all(learner, learned(port_of[learner]), what);
      probe_all(control_key, probes);
      wait_cycles(100);
    end else begin
      expect_all(learner, ABSENT, what);
    end
    count_read(REG_DELETE_COUNT, deletes);
    if (deletes != expected_deletes + 1 + target)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected %0d", what, deletes - expected_deletes, 1 + target));
    expected_deletes = deletes;
    expect_all(control_key, ABSENT, what);
    if (target == INJECT_OTHER) begin
      check_bucket(k, a, what);
      check_bucket(other, b, what);
    end
    check_counts(what);
  endtask

  // AN ADD IN PLACE 1
  // Pipe 0 raises four learns in a row, the learner last. The first goes to
  // the spine and the second to the lrn_ register, so the learner waits in
  // normal place 1 while a learn of pipe 1 from the same cycle lands in its
  // empty bucket of sub-table s. The bucket then holds one entry, as does
  // the learner's bucket of sub-table s + 1, so the learner takes sub-table
  // s, the leftmost. A count that came out higher moves it to s + 1.
  // In sub-table 3 the learner's other buckets are full, and the spine takes
  // sub-table 3 whatever its count, so only the pins show that count.
  task automatic place_add_case(input int s);
    logic [7:0] shared;
    logic [7:0] single;
    key_t held [$];
    key_t lead;
    key_t learner;
    key_t burst [$];
    key_t served [$];
    int placed;
    string what;
    what = $sformatf("add in place 1, sub-table %0d", s);
    shared = keys_made.unused_index(4'b0001 << s);
    lead = observer_key(s, shared);
    if (s < 3) begin
      single = keys_made.unused_index(4'b0001 << (s + 1));
      fill_bucket(s + 1, single, 1, what, held);
      learner = set_key(s, shared, s + 1, single);
    end else begin
      learner = observer_key(s, shared);
    end
    for (int i = 0; i < 3; i++) burst.push_back(quiet_lone_key(30));
    burst.push_back(learner);
    foreach (burst[i]) port_of[burst[i]] = random_port();
    port_of[lead] = random_port();

    // pipe 0 granted last, so the lead goes first
    learn_placed(quiet_lone_key(8), 0, what, placed);
    wait_idle();
    wait_cycles(48);
    survey_start(0, learner);
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit(1, lead, 1'b1, port_of[lead]));
    foreach (burst[i]) void'(submit(0, burst[i], 1'b1, port_of[burst[i]]));
    wait_idle();
    wait_cycles(150);
    survey_on = 0;
    if (survey_bound()) begin
      logic [7:0] expected;
      expected = {2'd2, 2'd2, 2'd2, 2'd2};
      expected[2 * s +: 2] = 2'd1;
      if (s < 3) expected[2 * (s + 1) +: 2] = 2'd1;
      if (survey_take < 0 || survey_occ != expected)
        fail($sformatf("%s: learner taken in cycle %0d with lrn_occ %s, expected %s", what, survey_take,
                       occupancy_text(survey_occ), occupancy_text(expected)));
    end

    served.push_back(lead);
    foreach (burst[i]) served.push_back(burst[i]);
    learns_served(served, what);
    check_bucket(s, shared, what);
    if (s < 3) check_bucket(s + 1, single, what);
    check_counts(what);
  endtask

  // AN ADD AS THE LEARNER LEAVES PLACE 0, SUB-TABLE 3
  // As the placement run's pop cases: the lead, learned by pipe 3 from a
  // lookup at phase 1, lands in the learner's empty bucket of sub-table 3 in
  // the cycle in which the learner, second of a pipe 0 pair begun 16 cycles
  // later, leaves place 0 for the lrn_ register. Its other buckets are full,
  // so the spine takes sub-table 3 whatever the count, and only the pins show
  // the count of one.
  task automatic pop_add_pins_case();
    logic [7:0] shared;
    key_t lead;
    key_t learner;
    key_t served [$];
    int start;
    string what;
    what = "add as the learner leaves place 0, sub-table 3";
    shared = keys_made.unused_index(4'b1000);
    lead = observer_key(3, shared);
    learner = observer_key(3, shared);
    served = '{lead, quiet_lone_key(30), learner};
    foreach (served[i]) port_of[served[i]] = random_port();
    wait_idle();
    wait_cycles(48);
    survey_start(0, learner);
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit(3, lead, 1'b1, port_of[lead]));
    start = cycle;
    while (cycle < start + 16) @(posedge clk);
    for (int i = 1; i < 3; i++) void'(submit(0, served[i], 1'b1, port_of[served[i]]));
    wait_idle();
    wait_cycles(100);
    survey_on = 0;
    if (survey_bound() && (survey_take < 0 || survey_occ != {2'd1, 2'd2, 2'd2, 2'd2}))
      fail($sformatf("%s: learner taken in cycle %0d with lrn_occ %s, expected 2 2 2 1", what, survey_take,
                     occupancy_text(survey_occ)));
    learns_served(served, what);
    check_bucket(3, shared, what);
    check_counts(what);
  endtask

  // A CLEAN WORD LEFT AS READ
  // The scrub writes back only a word that it corrected, so an error that
  // reaches a bucket after the scrub read it clean must survive to the next
  // read. Each trial plants one error in one pipe's copy of an unused bucket
  // that the scrub is about to read, in the cycle before the read, where the
  // scrub must find it, or 0 to 8 cycles after it. A write-back would land 5
  // cycles after the read. Pipe p then reads the bucket twice and the other
  // pipes once.
  localparam int CLEAN_STEPS = 10;
  localparam int CLEAN_LEAD = 4;          // frames from the choice of a bucket to its read
  localparam int CLEAN_SPACING = 52;      // scrub steps between two trials, at least
  localparam int CLEAN_LOOKUP = 40;       // cycles from the read frame to the lookups

  typedef struct {
    bit           dest;
    logic [127:0] mask;
    bit           uncorrectable;
    string        text;
  } clean_kind_t;

  int clean_frame = 0;                    // the scrub's next frame without a broadcast
  int clean_walk = 0;                     // its position then, counted on across passes
  int clean_writes = 0;                   // broadcasts counted up to that frame
  int clean_learns = 0;
  int clean_trials [4][4];                // trials after the read, by pipe and sub-table

  function automatic clean_kind_t clean_kind(int kind);
    case (kind)
      0: return '{dest: 1'b0, mask: bits_of(0, 1), uncorrectable: 1'b1, text: "double-bit key word"};
      1: return '{dest: 1'b0, mask: bits_of(57), uncorrectable: 1'b0, text: "key data bit 57"};
      2: return '{dest: 1'b1, mask: bits_of(6, 23), uncorrectable: 1'b1, text: "double-bit destination word"};
      3: return '{dest: 1'b0, mask: bits_of(121), uncorrectable: 1'b0, text: "key check bit 121"};
      4: return '{dest: 1'b1, mask: bits_of(12), uncorrectable: 1'b0, text: "destination data bit 12"};
      default: return '{dest: 1'b1, mask: bits_of(24), uncorrectable: 1'b0, text: "destination check bit 24"};
    endcase
  endfunction

  // Called while nothing waits anywhere, with the broadcasts counted so far.
  function automatic void clean_follow(int writes);
    int next_frame;
    next_frame = window_frame(cycle) + 1;
    clean_walk += (next_frame - clean_frame) - (writes - clean_writes);
    clean_frame = next_frame;
    clean_writes = writes;
  endfunction

  function automatic int clean_target(int from);
    for (int position = from; position < from + 1024; position++)
      if (keys_made.bucket_users[scrub_wrap(position) / 256][scrub_wrap(position) % 256] == 0) return position;
    return -1;
  endfunction

  // scrub position, from a single-bit word in sub-table 0 that pipe 0 reads in every frame
  task automatic clean_calibrate();
    logic [7:0] index;
    int deletes;
    int found;
    wait_idle();
    wait_cycles(100);
    count_read(REG_DELETE_COUNT, deletes);
    count_read(REG_LEARN_COUNT, clean_learns);
    index = quiet_index(0, 8);
    scrub_measure(0, index, -1, 1026, found);
    reg_expect(REG_DELETE_COUNT, '1, 32'(deletes), "clean scrub reads, calibration");
    if (found < 0) abort($sformatf("clean scrub reads: sub-table 0 bucket %02h not scrubbed in 1,024 frames", index));
    clean_frame = found;
    clean_walk = int'(index);
    clean_writes = deletes + clean_learns;
  endtask

  task automatic clean_scrub_case(input int p, input int step, input clean_kind_t kind, input int from,
                                  output int position);
    int s;
    logic [7:0] index;
    int start;
    int counter;
    int count_first;
    int count_last;
    int deletes_first;
    int deletes_last;
    int wanted;
    bit after;
    key_t key;
    int tags [$];
    string what;
    string wrong;
    after = step > 0;

    // counts and the bucket that the scrub reads next
    wait_idle();
    counter = pipe_count_address(p, kind.uncorrectable ? COUNT_UNCORRECTABLE : COUNT_CORRECTED);
    count_read(counter, count_first);
    count_read(REG_DELETE_COUNT, deletes_first);
    clean_follow(deletes_first + clean_learns);
    position = clean_target(clean_walk + CLEAN_LEAD > from ? clean_walk + CLEAN_LEAD : from);
    if (position < 0) begin
      fail($sformatf("clean scrub read, pipe %0d: no unused bucket left on the scrub's walk", p));
      position = from;
      return;
    end
    s = scrub_wrap(position) / 256;
    index = 8'(scrub_wrap(position) % 256);
    key = observer_key(s, index);
    spoiled[s][index] = 1'b1;
    start = window_frame_cycle(clean_frame + position - clean_walk);
    what = $sformatf("clean scrub read, pipe %0d, sub-table %0d bucket %02h, %s planted %0d cycles from the read", p, s,
                     index, kind.text, step - 1);

    // The scrub reads in cycle start + 3. A plant made at the falling edge
    // is taken by the SRAM model at the next rising edge, whatever the period.
    if (cycle >= start) fail($sformatf("%s: planned too late", what));
    while (cycle < start + step + 1) @(posedge clk);
    @(negedge clk);
    fdb_tb_plant_pkg::flip(p, kind.dest, s, index, kind.mask);

    // after the recovery delete of a plant that the scrub found has landed
    while (cycle < start + CLEAN_LOOKUP) @(posedge clk);
    for (int q = 0; q < 4; q++) tags.push_back(submit(q, key, 1'b0, 9'd0));
    tags.push_back(submit(p, key, 1'b0, 9'd0));
    wait_idle();
    wait_cycles(40);
    count_read(counter, count_last);
    count_read(REG_DELETE_COUNT, deletes_last);

    // the error seen at the ports where it survived, all faults of a trial in one line
    wrong = "";
    foreach (tags[i]) begin
      int q;
      bit expected;
      q = i < 4 ? i : p;
      expected = kind.uncorrectable && after && q == p;
      if (!result_of.exists(tags[i])) wrong = {wrong, $sformatf("; no result for the pipe %0d lookup", q)};
      else if (result_of[tags[i]].hit || result_of[tags[i]].error != expected)
        wrong = {wrong, $sformatf("; pipe %0d lookup in cycle %0d reads %s, expected a miss%s", q, result_of[tags[i]].cycle,
                                  result_text(result_of[tags[i]]), pick(expected, " with error", " without error"))};
    end

    // Two reads of a surviving word, or the scrub's alone. The maintenance
    // read of a DELETE_BUCKET may count the bad word once more.
    wanted = after ? 2 : 1;
    if (count_last - count_first != wanted && !(kind.uncorrectable && count_last - count_first == wanted + 1))
      wrong = {wrong, $sformatf("; pipe %0d counted %0d %s words, expected %0d", p, count_last - count_first,
                                pick(kind.uncorrectable, "uncorrectable", "corrected"), wanted)};
    if (deletes_last - deletes_first != int'(kind.uncorrectable))
      wrong = {wrong, $sformatf("; DELETE_COUNT rose by %0d, expected %0d", deletes_last - deletes_first,
                                int'(kind.uncorrectable))};
    if (wrong != "") fail({what, ":", wrong.substr(1, wrong.len() - 1)});
    expected_deletes = deletes_last;

    // a single-bit word that survived is put back
    if (after && !kind.uncorrectable && count_last - count_first == wanted) begin
      @(negedge clk);
      fdb_tb_plant_pkg::flip(p, kind.dest, s, index, kind.mask);
    end
    if (after) clean_trials[p][s]++;
  endtask

  // Every pipe takes every step once, in turn with the others, and the
  // spacing carries the trials over at least two passes of the scrub.
  task automatic clean_scrub_cases();
    int from;
    int position;
    int first;
    string table_text;
    clean_calibrate();
    from = 0;
    first = -1;
    for (int j = 0; j < 4 * CLEAN_STEPS; j++) begin
      int p;
      int step;
      p = j % 4;
      step = (j / 4 + 3 * p) % CLEAN_STEPS;
      clean_scrub_case(p, step, clean_kind((step + p) % 6), from, position);
      if (first < 0) first = position;
      from = position + CLEAN_SPACING;
    end
    table_text = "";
    for (int s = 0; s < 4; s++) begin
      table_text = {table_text, $sformatf(" sub-table %0d:", s)};
      for (int p = 0; p < 4; p++) table_text = {table_text, $sformatf(" %0d", clean_trials[p][s])};
    end
    $display("clean scrub reads: %0d trials over %0d scrub steps; trials after the read, pipes 0 to 3 in%s",
             4 * CLEAN_STEPS, position - first, table_text);
    for (int s = 0; s < 4; s++)
      if (clean_trials[0][s] + clean_trials[1][s] + clean_trials[2][s] + clean_trials[3][s] == 0)
        fail($sformatf("clean scrub reads: no trial after the read in sub-table %0d", s));
    check_counts("clean scrub reads");
  endtask

  task automatic test_survivors();
    int dropped;
    errors_allowed = 1;
    mix_strict = 1;

    // counters so far, when the cases follow another test in the same run
    wait_idle();
    wait_cycles(100);
    count_read(REG_LEARN_COUNT, expected_learns);
    count_read(REG_FULL_COUNT, expected_full);
    count_read(REG_DELETE_COUNT, expected_deletes);
    for (int p = 0; p < 4; p++) begin
      count_read(pipe_count_address(p, COUNT_LEARN_DROPPED), dropped);
      held_dropped[p] = dropped - expected_full;
    end

    build_full_set();
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < 4; s++) emptying_case(s, q, 4, "in place 2");
    for (int s = 0; s < 4; s++) emptying_case(s, 0, 5, "in place 3");
    for (int s = 0; s < 4; s++) unread_case(s, 0);
    for (int p = 1; p < 4; p++) unread_case(1, p);
    for (int gap = 0; gap < 4; gap++) recovery_pop_case(gap, gap);
    survey_pins = pins_present({"the survivors' checks of DELETE_BUCKET takes and of lrn_occ at the take, and of every ",
                                "corrupted write landing while its learner waits"});
    move_cases();
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < 4; s++) begin
        double_read_case(q, s, 0);
        double_read_case(q, s, 2);
      end
    for (int q = 0; q < 4; q++) double_read_case(q, 3 - q, 4);
    for (int k = 0; k < 4; k++) inject_case(k, INJECT_OTHER, 2);
    for (int k = 0; k < 4; k++) inject_case(k, INJECT_OWN, 2);
    for (int k = 0; k < 4; k++) inject_case(k, INJECT_OWN, 5);
    for (int s = 0; s < 4; s++) place_add_case(s);
    for (int s = 0; s < 3; s++) pop_add_case(s, 1);
    pop_add_pins_case();
    for (int s = 0; s < 4; s++) remove_case(s, 1'b0, 0, 1, 40, "as the learner leaves place 0");
    for (int s = 0; s < 3; s++) remove_case(s, 1'b1, 0, 1, 40, "as the learner leaves place 0");
    clean_scrub_cases();
    $display("survivors: %0d learns, %0d deletes", expected_learns, expected_deletes);
  endtask
