  // GUARD: OCCUPANCY
  localparam int SITE_ENTERING = 0;
  localparam int SITE_STORED = 1;
  localparam int SITE_POP = 2;
  localparam int SITE_OUTPUT = 3;

  int guard_skipped = 0;

  function automatic string wait_text(int site, int place);
    case (site)
      SITE_ENTERING: return "as it enters";
      SITE_STORED: return $sformatf("in place %0d", place);
      SITE_POP: return $sformatf("as it leaves place %0d", place);
      default: return "at the lrn_ pins";
    endcase
  endfunction

  // REQUESTS AHEAD OF THE LEARNER
  // The learner's place follows from the requests ahead of it and the cycle
  // at which the burst starts, counted from the writer's lookup at phase 1.
  function automatic int burst_ahead(int site, int place);
    case (site)
      SITE_ENTERING: return 0;
      SITE_STORED: return place + 2;
      default: return 1;
    endcase
  endfunction

  function automatic int add_offset(int site);
    case (site)
      SITE_ENTERING: return 18;
      SITE_POP: return 16;
      default: return 8;
    endcase
  endfunction

  function automatic int remove_offset(int site);
    case (site)
      SITE_ENTERING: return 42;
      SITE_POP: return 40;
      default: return 30;
    endcase
  endfunction

  // THE LEAD'S WRITE
  // The lead, learned by pipe q + 1 from a lookup at phase 1, lands while the
  // burst of pipe q holds the learner at the chosen site. At the lrn_ pins a
  // learn of pipe q + 2, which the round-robin serves between the two,
  // keeps the learner waiting over the landing.
  task automatic lead_run(input int q, input int site, input key_t lead, input key_t burst [$], input string what);
    key_t extra;
    key_t served [$];
    int start;
    if (site == SITE_OUTPUT) begin
      extra = lone_key();
      port_of[extra] = random_port();
    end
    port_of[lead] = random_port();
    foreach (burst[i]) port_of[burst[i]] = random_port();

    wait_idle();
    wait_cycles(24);
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit((q + 1) % 4, lead, 1'b1, port_of[lead]));
    start = cycle;
    while (cycle < start + add_offset(site)) @(posedge clk);
    if (site == SITE_OUTPUT) void'(submit((q + 2) % 4, extra, 1'b1, port_of[extra]));
    foreach (burst[i]) void'(submit(q, burst[i], 1'b1, port_of[burst[i]]));
    wait_idle();
    wait_cycles(40);

    served = burst;
    served.push_front(lead);
    if (site == SITE_OUTPUT) served.push_back(extra);
    learns_served(served, what);
  endtask

  function automatic void push_ahead(int site, int place, ref key_t burst [$]);
    for (int i = 0; i < burst_ahead(site, place); i++) burst.push_back(lone_key());
  endfunction

  // AN ADD WHILE THE LEARNER WAITS
  // The lead lands in the learner's empty bucket X of sub-table s. The
  // learner's bucket of sub-table s + 1 is empty too, so the learner goes
  // there once X counts one, and to X if the add is lost, which the observer
  // of X then finds full. Both buckets have one index, so an add that also
  // reaches sub-table s + 1 moves the learner back to X.
  task automatic guard_add_case(input int q, input int site, input int place, input int s);
    logic [7:0] shared;
    key_t burst [$];
    int placed;
    string what;
    what = $sformatf("add %s, pipe %0d, sub-table %0d", wait_text(site, place), q, s);
    shared = keys_made.unused_index((4'b0001 << s) | (4'b0001 << (s + 1)));
    push_ahead(site, place, burst);
    burst.push_back(set_key(s, shared, s + 1, shared));
    lead_run(q, site, observer_key(s, shared), burst, what);
    learn_placed(observer_key(s, shared), q, what, placed);
  endtask

  // AN ADD BESIDE A SINGLE
  // As the add case, but the learner's bucket of sub-table s + 1 holds one
  // entry, so the learner joins the lead in X while X counts one and goes
  // to s + 1 if X counts more. The observer of X must then find it full.
  task automatic guard_add_high_case(input int q, input int site, input int place, input int s);
    logic [7:0] shared;
    logic [7:0] single;
    key_t held [$];
    key_t burst [$];
    int placed;
    string what;
    what = $sformatf("add beside a single %s, pipe %0d, sub-table %0d", wait_text(site, place), q, s);
    shared = keys_made.unused_index(4'b0001 << s);
    single = keys_made.unused_index(4'b0001 << (s + 1));
    fill_bucket(s + 1, single, 1, what, held);
    push_ahead(site, place, burst);
    burst.push_back(set_key(s, shared, s + 1, single));
    lead_run(q, site, observer_key(s, shared), burst, what);
    learn_placed(observer_key(s, shared), q, what, placed);
  endtask

  // AN ADD BESIDE THE LEARNER'S BUCKET
  // The lead lands in another bucket of sub-table s, which must leave the
  // count of the learner's empty bucket X alone. The learner's bucket of
  // sub-table s - 1 holds one entry, so a count of one in X moves the
  // learner there, and the observer of that bucket finds it full.
  task automatic guard_beside_case(input int q, input int site, input int place, input int s);
    logic [7:0] shared;
    logic [7:0] other;
    logic [7:0] single;
    key_t held [$];
    key_t burst [$];
    int placed;
    string what;
    what = $sformatf("add beside the learner's bucket %s, pipe %0d, sub-table %0d", wait_text(site, place), q, s);
    shared = keys_made.unused_index(4'b0001 << s);
    other = keys_made.unused_index(4'b0001 << s);
    single = keys_made.unused_index(4'b0001 << (s - 1));
    fill_bucket(s - 1, single, 1, what, held);
    push_ahead(site, place, burst);
    burst.push_back(set_key(s - 1, single, s, shared));
    lead_run(q, site, observer_key(s, other), burst, what);
    learn_placed(observer_key(s - 1, single), q, what, placed);
  endtask

  // A REMOVE WHILE THE LEARNER WAITS
  // The doomed key, learned by pipe q + 2, is the only entry of the
  // learner's bucket X of sub-table s. Its bucket of sub-table w is
  // unreadable in pipe q + 1, so the write is not applied there and the
  // DELETE_KEY that follows takes it out of X again while the learner waits.
  // The learner's bucket of sub-table s - 1 holds one entry, so the learner
  // takes X once X counts zero, and the bucket of s - 1 if the remove is
  // lost. One observer of that bucket then lands, or finds it full. Both
  // buckets have one index, so a remove that also reaches sub-table s - 1
  // shows too.
  task automatic guard_remove_case(input int q, input int site, input int place, input int s);
    logic [7:0] shared;
    logic [7:0] single;
    logic [7:0] spare;
    int w;
    int start;
    int deletes;
    int placed;
    key_t held [$];
    key_t doomed;
    key_t learner;
    key_t extra;
    key_t burst [$];
    string what;
    what = $sformatf("remove %s, pipe %0d, sub-table %0d", wait_text(site, place), q, s);
    w = 3;
    shared = keys_made.unused_index((4'b0001 << s) | (4'b0001 << (s - 1)));
    single = shared;
    spare = quiet_index(w, 40);
    fill_bucket(s - 1, single, 1, what, held);
    doomed = set_key(s, shared, w, spare);
    learner = set_key(s - 1, single, s, shared);
    push_ahead(site, place, burst);
    burst.push_back(learner);
    foreach (burst[i]) port_of[burst[i]] = random_port();
    port_of[doomed] = random_port();

    // The spine takes learns again once the DELETE_KEY is granted, and a
    // take in its landing cycle would miss the remove, since the spine
    // charges no delete. A learn of pipe q + 2, served first after the
    // recovery deletes of pipe q + 1, keeps the learner at the pins.
    if (site == SITE_OUTPUT) begin
      extra = lone_key();
      port_of[extra] = random_port();
    end
    model.make_tolerant(doomed);
    spoiled[w][spare] = 1'b1;

    wait_idle();
    wait_cycles(24);
    while (frame_phase(cycle) != 1) @(posedge clk);
    fdb_tb_plant_pkg::flip((q + 1) % 4, 1'b0, w, spare, bits_of(0, 1));
    void'(submit((q + 2) % 4, doomed, 1'b1, port_of[doomed]));
    start = cycle;
    while (cycle < start + remove_offset(site)) @(posedge clk);
    if (site == SITE_OUTPUT) void'(submit((q + 2) % 4, extra, 1'b1, port_of[extra]));
    foreach (burst[i]) void'(submit(q, burst[i], 1'b1, port_of[burst[i]]));
    wait_idle();
    wait_cycles(80);

    // A scrub read of the planted bucket ahead of the doomed write clears it
    // first, and the doomed key then stays.
    count_read(REG_DELETE_COUNT, deletes);
    void'(buckets.insert(doomed));
    expected_learns++;
    if (deletes == expected_deletes + 1) begin
      $display("%s: the scrub cleared the bucket first, case skipped", what);
      guard_skipped++;
    end else begin
      buckets.remove(doomed);
      if (deletes != expected_deletes + 2)
        fail($sformatf("%s: DELETE_COUNT rose by %0d, expected 2", what, deletes - expected_deletes));
    end
    expected_deletes = deletes;
    buckets.clear_bucket(w, spare);
    if (site == SITE_OUTPUT) burst.push_back(extra);
    learns_served(burst, what);
    expect_all(doomed, buckets.holds(doomed) ? learned(port_of[doomed]) : ABSENT, what);
    learn_placed(observer_key(s - 1, single), q, what, placed);
  endtask

  // A REPEATED LEARN
  // Pipe q learns a lone key twice with one port, the repeat read while the
  // first waits in place 0 and leaving as it moves to the lrn_ register. The
  // queue drops the repeat, so the spine never sees a duplicate.
  task automatic guard_repeat_case(input int q);
    key_t first;
    key_t repeated;
    key_t burst [$];
    string what;
    what = $sformatf("repeated learn, pipe %0d", q);
    first = lone_key();
    repeated = lone_key();
    port_of[first] = random_port();
    port_of[repeated] = random_port();
    wait_idle();
    wait_cycles(16);
    while (frame_phase(cycle) != 1) @(posedge clk);
    void'(submit(q, first, 1'b1, port_of[first]));
    void'(submit(q, repeated, 1'b1, port_of[repeated]));
    while (frame_phase(cycle) != 4) @(posedge clk);
    void'(submit(q, repeated, 1'b1, port_of[repeated]));
    wait_idle();
    wait_cycles(40);
    burst = '{first, repeated};
    learns_served(burst, what);
  endtask

  // The placement run leaves few unused bucket indexes, so the guard starts
  // from a cleared table and a new full set.
  task automatic guard_fresh_table();
    wait_idle();
    wait_cycles(40);
    @(negedge clk);
    #(period_ns * 0.3);
    core_reset_assert();
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    foreach (keys_made.bucket_users[s, b]) keys_made.bucket_users[s][b] = 0;
    buckets = new();
    expected_learns = 0;
    expected_full = 0;
    expected_deletes = 0;
    for (int p = 0; p < 4; p++) held_dropped[p] = 0;
  endtask

  task automatic test_guard_occupancy();
    int start;
    start = cycle;
    errors_allowed = 1;
    mix_strict = 1;
    if (expected_learns != 0) guard_fresh_table();
    build_full_set();

    // Every sub-table at every site, since a draw mutates one copy of the
    // count in one pipe. A pipe's cases fill most of the fresh buckets, so
    // each pipe after the first starts from a cleared table.
    for (int q = 0; q < 4; q++) begin
      if (q != 0) begin
        check_counts($sformatf("occupancy guard, pipe %0d", q - 1));
        guard_fresh_table();
        build_full_set();
      end
      for (int n = 0; n < 7; n++) begin
        int site;
        int place;
        site = n < 4 ? SITE_STORED : n == 4 ? SITE_ENTERING : n == 5 ? SITE_POP : SITE_OUTPUT;
        place = n < 4 ? n : 0;
        for (int s = 0; s < 3; s++) guard_add_case(q, site, place, s);
        for (int s = 0; s < 3; s++) guard_add_high_case(q, site, place, s);
        for (int s = 1; s < 4; s++) guard_beside_case(q, site, place, s);
        for (int s = 1; s < 3; s++) guard_remove_case(q, site, place, s);
      end
      guard_repeat_case(q);
    end
    check_counts("occupancy guard");
    $display("occupancy guard: %0d cycles, %0d cases skipped", cycle - start, guard_skipped);
  endtask
