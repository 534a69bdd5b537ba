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
    $display("survivors: %0d learns, %0d deletes", expected_learns, expected_deletes);
  endtask
