  // RECOVERY WINDOW
  // One pipe reads a bad bucket, and a second read of it follows in one
  // chosen cycle, up to two frames past the landing of its DELETE_BUCKET: a
  // lookup of the same pipe, a lookup of another pipe whose copy is bad too,
  // or the scrub. Each bad bucket must end cleared in all four copies and
  // counted once. Pipe 0 makes the first reads over the whole window, then
  // pipes 1 to 3 in turn at fewer offsets.
  localparam int WINDOW_ALONE = 0;
  localparam int WINDOW_WAITING = 1;      // recovery deletes of the reader and of two other pipes waiting
  localparam int WINDOW_TWIN = 2;         // a bad bucket of the same index in another sub-table

  localparam string WINDOW_PARTS [3] = '{"alone", "waiting", "twin"};

  localparam int READER_NONE = 0;
  localparam int READER_SAME = 1;
  localparam int READER_OTHER = 2;
  localparam int READER_SCRUB = 3;

  localparam int ROLE_FLIP = 0;
  localparam int ROLE_FIRST = 1;
  localparam int ROLE_SECOND = 2;
  localparam int ROLE_PROBE = 3;
  localparam int ROLE_SPARE = 4;
  localparam int ROLE_TWIN = 5;
  localparam int ROLE_RENEW = 6;

  localparam logic [127:0] WINDOW_MASK = 128'h3;  // key data bits 0 and 1
  localparam int WINDOW_LEAD = 40;        // frames from the choice of the scrub's bucket to its read
  localparam int WINDOW_PROBES = 64;      // cycles of landing probes after the first lookup

  typedef struct {
    int         at;
    int         role;
    int         pipe;
    key_t       key;
    int         s;
    logic [7:0] index;
    int         tag;
  } window_event_t;

  typedef struct {
    int         pipe;
    int         s;
    logic [7:0] index;
    key_t       key;
  } window_spare_t;

  typedef struct {
    bit made;
    int latency;                          // landing against the first read
    int second;                           // second read against the landing
    bit second_bad;                       // the second read found the bad word
    bit held;                             // the reader's DELETE_BUCKET at its pins in the landing cycle
    int twin_taken;                       // take of the twin's delete against the first broadcast
  } window_outcome_t;

  typedef struct {
    int         cycle;
    logic [1:0] op;
    int         s;
    logic [7:0] index;
  } window_write_t;

  typedef struct {
    int          cycle;
    int          pipe;
    logic [1:0]  op;
    logic [1:0]  s;
    logic [31:0] index;
    bit          ready;
  } window_offer_t;

  // copied by the bound monitor of lrn_index and lrn_table
  bit          window_bound [4];
  logic [31:0] window_lrn_index [4];
  logic [1:0]  window_lrn_table [4];

  bit              window_pins = 0;
  bit              window_watch = 0;
  window_write_t   window_writes [$];
  window_offer_t   window_offers [$];
  window_spare_t   window_spares [5];
  int              window_trials = 0;
  int              window_deletes = 0;
  int              window_learns = 0;
  bit              window_stale = 1;
  int              window_latency [3][4];
  string           window_bad = "";        // a bad input that the checks must catch
  string           window_part = "";       // one part of the run alone

  // Scrub pointer: the position (256 s + index) that it takes in scrub_frame
  // or in the first frame after it without a broadcast. The walk runs through
  // sub-table 0 from bucket 0 to 255, then sub-table 1 and so on (Nunivak-FDB
  // table partition, Maintenance). The run measures where it stands and
  // checks at its end that it was followed right.
  int scrub_frame = 0;
  int scrub_position = 0;
  int scrub_writes = 0;

  initial begin : window_sampler
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (window_watch) window_sample();
    end
  end

  function automatic void window_sample();
    if (pin_wb_valid[0] === 1'b1 && pin_wb_frame[0] === 1'b1)
      window_writes.push_back('{cycle: cycle, op: pin_wb_op[0], s: int'(pin_wb_table[0]), index: pin_wb_index[0]});
    for (int p = 0; p < 4; p++)
      if (pin_lrn_valid[p] === 1'b1)
        window_offers.push_back('{cycle: cycle, pipe: p, op: pin_lrn_op[p], s: window_lrn_table[p],
                                  index: window_lrn_index[p], ready: pin_lrn_ready[p] === 1'b1});
  endfunction

  // FRAMES AND THE SCRUB
  function automatic int window_frame(int at);
    return (at - frame_base) / 8;
  endfunction

  function automatic int window_frame_cycle(int frame);
    return frame_base + 8 * frame;
  endfunction

  function automatic int scrub_wrap(int position);
    return ((position % 1024) + 1024) % 1024;
  endfunction

  task automatic window_read_counts();
    count_read(REG_DELETE_COUNT, window_deletes);
    count_read(REG_LEARN_COUNT, window_learns);
    window_stale = 0;
  endtask

  // Called while nothing waits anywhere, after the counters were read. Every
  // broadcast is a learn or a delete, since the run gives no control command.
  function automatic void scrub_follow();
    int next_frame;
    int writes;
    next_frame = window_frame(cycle) + 1;
    writes = window_deletes + window_learns;
    scrub_position = scrub_wrap(scrub_position + (next_frame - scrub_frame) - (writes - scrub_writes));
    scrub_frame = next_frame;
    scrub_writes = writes;
  endfunction

  // PLAN
  function automatic void window_add(ref window_event_t plan [$], input int at, input int role, input int pipe,
                                     input key_t key, input int s = 0, input logic [7:0] index = '0);
    window_event_t item;
    int position;
    item.at = at;
    item.role = role;
    item.pipe = pipe;
    item.key = key;
    item.s = s;
    item.index = index;
    item.tag = 0;
    position = plan.size();
    while (position > 0 && plan[position - 1].at > at) position--;
    plan.insert(position, item);
  endfunction

  function automatic bit window_busy(ref window_event_t plan [$], input int pipe, input int at);
    if (!ready_expected(at)) return 1;
    foreach (plan[i]) if (plan[i].role != ROLE_FLIP && plan[i].pipe == pipe && plan[i].at == at) return 1;
    return 0;
  endfunction

  function automatic int window_slot(ref window_event_t plan [$], input int pipe, input int from);
    int at;
    at = from;
    while (window_busy(plan, pipe, at)) at++;
    return at;
  endfunction

  // Each lookup is queued in its own cycle, before the driver's falling edge.
  task automatic window_run(ref window_event_t plan [$], input logic [127:0] mask = WINDOW_MASK);
    if (plan.size() > 0 && cycle >= plan[0].at)
      fail($sformatf("recovery window: plan of cycle %0d started in cycle %0d", plan[0].at, cycle));
    foreach (plan[i]) begin
      if (cycle > plan[i].at) fail($sformatf("recovery window: event of cycle %0d reached late", plan[i].at));
      while (cycle < plan[i].at) @(posedge clk);
      if (plan[i].role == ROLE_FLIP) fdb_tb_plant_pkg::flip(plan[i].pipe, 1'b0, plan[i].s, plan[i].index, mask);
      else plan[i].tag = submit(plan[i].pipe, plan[i].key, 1'b0, 9'd0);
    end
  endtask

  function automatic outcome_t window_result(window_event_t item, string what);
    outcome_t seen;
    seen = '{pipe: item.pipe, cycle: -1, key: item.key, source: 0, port: 0, tag: item.tag, optional: 0, hit: 0,
             dest: 0, is_static: 0, move: 0, learn: 0, error: 0};
    if (!result_of.exists(item.tag)) begin
      fail($sformatf("%s: no result for the pipe %0d lookup planned in cycle %0d", what, item.pipe, item.at));
      return seen;
    end
    seen = result_of[item.tag];
    if (seen.cycle != item.at)
      fail($sformatf("%s: pipe %0d lookup planned in cycle %0d accepted in %0d", what, item.pipe, item.at, seen.cycle));
    return seen;
  endfunction

  // KEYS AND BUCKETS
  // Keys learned from pipes 1 to 3 and read back in every pipe.
  task automatic window_learn(input key_t keys [$], input string what);
    int tags [$];
    @(posedge clk);
    foreach (keys[i]) begin
      port_of[keys[i]] = random_port();
      void'(submit(1 + i % 3, keys[i], 1'b1, port_of[keys[i]]));
    end
    wait_idle();
    wait_cycles(8 * keys.size() + 40);
    @(posedge clk);
    foreach (keys[i]) for (int p = 0; p < 4; p++) tags.push_back(submit(p, keys[i], 1'b0, 9'd0));
    wait_idle();
    foreach (keys[i])
      for (int p = 0; p < 4; p++) begin
        outcome_t item;
        item = result_of[tags[4 * i + p]];
        if (seen_entry(item) != learned(port_of[keys[i]]) || item.error)
          fail($sformatf("%s: pipe %0d reads %s%s for %s after its learn", what, p, entry_text(seen_entry(item)),
                         pick(item.error, " with error", ""), key_text(keys[i])));
      end
  endtask

  // Buckets planted again in every trial that needs them: the reader's own
  // ahead of its second request (pipes 0 and 3), one of pipe 1, two of pipe 2.
  task automatic window_spares_setup();
    int pipes [5] = '{0, 3, 1, 2, 2};
    for (int i = 0; i < 5; i++) begin
      window_spares[i].pipe = pipes[i];
      window_spares[i].s = (i + 2) % 4;
      window_spares[i].index = keys_made.unused_index(4'b0001 << window_spares[i].s);
      window_spares[i].key = observer_key(window_spares[i].s, window_spares[i].index);
      spoiled[window_spares[i].s][window_spares[i].index] = 1'b1;
    end
  endtask

  // A position of the scrub from the lead on whose bucket, and for a twin
  // trial the bucket of the same index in another sub-table, no key uses.
  function automatic int scrub_choice(int kind, output int twin_s);
    int position;
    twin_s = -1;
    position = scrub_wrap(scrub_position + window_frame(cycle) + WINDOW_LEAD - scrub_frame);
    for (int step = 0; step < 1024; step++) begin
      int s;
      logic [7:0] index;
      s = position / 256;
      index = 8'(position % 256);
      if (keys_made.bucket_users[s][index] == 0) begin
        if (kind != WINDOW_TWIN) return position;
        for (int u = 1; u < 4; u++)
          if (twin_s < 0 && keys_made.bucket_users[(s + u) % 4][index] == 0) twin_s = (s + u) % 4;
        if (twin_s >= 0) return position;
      end
      position = scrub_wrap(position + 1);
    end
    return -1;
  endfunction

  // A pipe named as for a first read in pipe 0, turned round to first_pipe
  function automatic int window_pipe(int first_pipe, int pipe);
    return (pipe + first_pipe) % 4;
  endfunction

  function automatic string window_kind_text(int first_pipe, int kind);
    return $sformatf("recovery window, %s%s", pick(first_pipe == 0, "", $sformatf("pipe %0d first, ", first_pipe)),
                     pick(kind == WINDOW_ALONE, "alone",
                          pick(kind == WINDOW_WAITING, "deletes waiting", "twin bucket")));
  endfunction

  function automatic string window_text(int first_pipe, int kind, int reader, int offset, int renew_pipe,
                                        int renew_gap);
    string text;
    text = {window_kind_text(first_pipe, kind), ", "};
    case (reader)
      READER_SAME: text = {text, $sformatf("pipe %0d reads again %0d cycles after", first_pipe, offset)};
      READER_OTHER: text = {text, $sformatf("pipe %0d reads %0d cycles after", window_pipe(first_pipe, 3), offset)};
      READER_SCRUB: text = {text, $sformatf("the scrub reads %0d cycles after", offset)};
      default: text = {text, "read once"};
    endcase
    if (renew_gap >= 0)
      text = {text, $sformatf(", new error in pipe %0d %0d cycles after the landing",
                              window_pipe(first_pipe, renew_pipe), renew_gap)};
    else if (renew_pipe != 0)
      text = {text, $sformatf(", pipe %0d to read a new error", window_pipe(first_pipe, renew_pipe))};
    return text;
  endfunction

  // A scrub read just before a plant writes the old word back after it and
  // removes the error. delay: broadcasts still to come before the plant.
  function automatic bit scrub_erases(int s, logic [7:0] index, int at, int delay);
    int read_at;
    read_at = window_frame_cycle(scrub_frame + scrub_wrap(256 * s + int'(index) - scrub_position) + delay) + 3;
    return at >= read_at && at <= read_at + 5;
  endfunction

  // TRIAL
  // first_pipe makes the first read, and the trial's other pipes turn round
  // with it (renew_pipe is given as for pipe 0). reader: the second read of
  // the bucket, offset cycles after the first read. renew_gap: a new error
  // planted that many cycles after the landing and read by renew_pipe, or -1.
  task automatic window_trial(input int first_pipe, input int kind, input int reader, input int offset,
                              input int renew_pipe, input int renew_gap, output window_outcome_t outcome);
    window_event_t plan [$];
    key_t first_keys [2];
    key_t twin_keys [2];
    key_t keys [$];
    int used [$];
    int first_s;
    int twin_s;
    logic [7:0] index;
    int position;
    int target_frame;
    int first_at;
    int read_at;
    int plant_at;
    int second_at;
    int renew_at;
    int reader_pipe;
    int probe_pipe;
    int twin_pipe;
    int renew_reader;
    int landing;
    int last_hit;
    int predicted;
    int expected;
    int deletes_first;
    int learns_first;
    int bad_first;
    int bad_last;
    int bad_reads;
    int errors_first;
    bit scrub_bad;
    string what;
    outcome_t item;

    if (window_bad == "late" && reader != READER_NONE) offset += 48;
    what = window_text(first_pipe, kind, reader, offset, renew_pipe, renew_gap);
    outcome = '{made: 0, latency: -1, second: -1000, second_bad: 0, held: 0, twin_taken: -1000};
    errors_first = report.errors;
    reader_pipe = window_pipe(first_pipe, reader == READER_OTHER ? 3 : 0);
    probe_pipe = window_pipe(first_pipe, (reader == READER_OTHER || renew_pipe == 3) ? 1 : 3);
    twin_pipe = window_pipe(first_pipe, 2);
    renew_reader = window_pipe(first_pipe, renew_pipe);
    predicted = -1;
    scrub_bad = 0;

    // counters, scrub pointer and the bucket read twice
    wait_idle();
    if (window_stale) window_read_counts();
    scrub_follow();
    deletes_first = window_deletes;
    learns_first = window_learns;
    count_read(pipe_count_address(first_pipe, COUNT_UNCORRECTABLE), bad_first);
    if (reader == READER_SCRUB) begin
      position = scrub_choice(kind, twin_s);
      if (position < 0) begin
        fail($sformatf("%s: no free bucket on the scrub's walk", what));
        return;
      end
      first_s = position / 256;
      index = 8'(position % 256);
      keys_made.bucket_users[first_s][index]++;
      if (twin_s >= 0) keys_made.bucket_users[twin_s][index]++;
    end else begin
      first_s = window_trials % 4;
      twin_s = (first_s + 1 + window_trials / 4 % 3) % 4;
      index = keys_made.unused_index(kind == WINDOW_TWIN ? (4'b0001 << first_s) | (4'b0001 << twin_s) :
                                                           4'b0001 << first_s);
    end
    window_trials++;
    what = {what, $sformatf(" (sub-table %0d bucket %02h)", first_s, index)};
    first_keys[0] = observer_key(first_s, index);
    first_keys[1] = observer_key(first_s, index);
    keys = '{first_keys[0], first_keys[1]};
    if (kind == WINDOW_TWIN) begin
      twin_keys[0] = observer_key(twin_s, index);
      twin_keys[1] = observer_key(twin_s, index);
      keys.push_back(twin_keys[0]);
      keys.push_back(twin_keys[1]);
    end
    window_learn(keys, what);
    foreach (keys[i]) model.make_tolerant(keys[i]);
    spoiled[first_s][index] = 1'b1;
    if (kind == WINDOW_TWIN) spoiled[twin_s][index] = 1'b1;

    // when the first read falls
    if (reader == READER_SCRUB) begin
      target_frame = scrub_frame + scrub_wrap(position - scrub_position) + keys.size();
      read_at = window_frame_cycle(target_frame) + 3 - offset;
    end else begin
      target_frame = -1;
      read_at = window_frame_cycle(window_frame(cycle) + 3) + 9;
    end
    first_at = read_at - 3;
    plant_at = first_at - 4;
    if (kind == WINDOW_WAITING) begin
      used = '{reader == READER_OTHER ? 1 : 0, 2, 3};
      if (renew_pipe == 2) used.push_back(4);
    end
    forever begin
      bit erased;
      erased = scrub_erases(first_s, index, plant_at, keys.size());
      if (kind == WINDOW_TWIN) erased |= scrub_erases(twin_s, index, plant_at, keys.size());
      foreach (used[i]) erased |= scrub_erases(window_spares[used[i]].s, window_spares[used[i]].index, plant_at, keys.size());
      if (!erased || plant_at < cycle + 4) break;
      plant_at--;
    end
    if (plant_at < cycle + 4) begin
      fail($sformatf("%s: no cycle left for the plants before the first read in cycle %0d", what, read_at));
      return;
    end
    if (!ready_expected(first_at)) begin
      fail($sformatf("%s: no lookup slot for the first read", what));
      return;
    end

    // plants
    window_add(plan, plant_at, ROLE_FLIP, first_pipe, '0, first_s, index);
    if (reader == READER_OTHER) window_add(plan, plant_at, ROLE_FLIP, reader_pipe, '0, first_s, index);
    if (kind == WINDOW_TWIN) window_add(plan, plant_at, ROLE_FLIP, twin_pipe, '0, twin_s, index);
    if (kind == WINDOW_WAITING) begin
      foreach (used[i])
        window_add(plan, plant_at, ROLE_FLIP, window_pipe(first_pipe, window_spares[used[i]].pipe), '0,
                   window_spares[used[i]].s, window_spares[used[i]].index);
    end

    // reads
    window_add(plan, first_at, ROLE_FIRST, first_pipe, first_keys[0]);
    second_at = -1;
    if (reader == READER_SAME || reader == READER_OTHER) begin
      second_at = first_at + offset;
      if (window_busy(plan, reader_pipe, second_at)) begin
        fail($sformatf("%s: no lookup slot for the second read", what));
        return;
      end
      window_add(plan, second_at, ROLE_SECOND, reader_pipe, first_keys[1]);
    end
    if (kind == WINDOW_WAITING)
      foreach (used[i])
        window_add(plan, window_slot(plan, window_pipe(first_pipe, window_spares[used[i]].pipe), first_at + 1 + i),
                   ROLE_SPARE, window_pipe(first_pipe, window_spares[used[i]].pipe), window_spares[used[i]].key);
    if (kind == WINDOW_TWIN && window_bad != "unread")
      window_add(plan, window_slot(plan, twin_pipe, first_at + 1 + window_trials % 12), ROLE_TWIN, twin_pipe,
                 twin_keys[0]);
    if (renew_gap >= 0) begin
      predicted = read_at + window_latency[kind][renew_pipe];
      renew_at = window_slot(plan, renew_reader, predicted + renew_gap);
      if (window_bad == "renew") begin
        renew_at = window_slot(plan, renew_reader, predicted - 6);
      end else begin
        window_add(plan, predicted + renew_gap, ROLE_FLIP, renew_reader, '0, first_s, index);
      end
      window_add(plan, renew_at, ROLE_RENEW, renew_reader, first_keys[1]);
    end
    for (int at = first_at - 2; at <= first_at + WINDOW_PROBES; at++)
      if (!window_busy(plan, probe_pipe, at)) window_add(plan, at, ROLE_PROBE, probe_pipe, first_keys[0]);

    // run
    window_writes.delete();
    window_offers.delete();
    window_watch = window_pins;
    wait_idle();
    window_run(plan);
    wait_idle();
    wait_cycles(160);
    window_watch = 0;

    // landing: a write that lands in cycle w is seen from the lookups presented in w-2
    landing = -1;
    last_hit = -1;
    foreach (plan[i]) begin
      if (plan[i].role != ROLE_PROBE) continue;
      item = window_result(plan[i], what);
      if (item.error) fail($sformatf("%s: pipe %0d probe in cycle %0d read an error", what, probe_pipe, plan[i].at));
      if (item.hit && landing < 0) last_hit = plan[i].at;
      else if (!item.hit && landing < 0) landing = plan[i].at + 2;
      else if (item.hit) fail($sformatf("%s: pipe %0d reads the key again in cycle %0d after the landing in %0d", what,
                                        probe_pipe, plan[i].at, landing));
    end
    while (landing > last_hit + 3 && frame_phase(landing) != 0) landing--;
    if (landing < 0 || last_hit < 0 || frame_phase(landing) != 0 || landing <= last_hit + 2) begin
      fail($sformatf("%s: bucket cleared for the probes from cycle %0d, last hit in %0d, not two cycles after a write slot",
                     what, landing - 2, last_hit));
      window_stale = 1;
      return;
    end
    outcome.latency = landing - read_at;

    // what each read saw
    foreach (plan[i]) begin
      if (plan[i].role == ROLE_FLIP || plan[i].role == ROLE_PROBE) continue;
      item = window_result(plan[i], what);
      if (item.hit)
        fail($sformatf("%s: pipe %0d lookup in cycle %0d hit in a bad or cleared bucket", what, plan[i].pipe, plan[i].at));
      case (plan[i].role)
        ROLE_FIRST:
          if (!item.error) fail($sformatf("%s: the first read in cycle %0d found no error", what, read_at));
        ROLE_SECOND: begin
          outcome.second_bad = item.error;
          outcome.second = plan[i].at + 3 - landing;
          if (item.error != (plan[i].at + 2 < landing))
            fail($sformatf("%s: the second read in cycle %0d, landing in %0d, error %0d", what, plan[i].at + 3, landing,
                           item.error));
        end
        ROLE_SPARE, ROLE_TWIN:
          if (!item.error) fail($sformatf("%s: pipe %0d read of a planted bucket in cycle %0d found no error", what,
                                          plan[i].pipe, plan[i].at + 3));
        default: begin
          if (predicted >= 0 && landing != predicted)
            fail($sformatf("%s: landed in cycle %0d, %0d expected from the trial without the new error", what,
                           landing, predicted));
          if (!item.error) fail($sformatf("%s: pipe %0d read in cycle %0d found no new error", what, plan[i].pipe,
                                          plan[i].at + 3));
        end
      endcase
    end

    // counts: one delete for each bad bucket
    window_read_counts();
    count_read(pipe_count_address(first_pipe, COUNT_UNCORRECTABLE), bad_last);
    expected = 1 + int'(kind == WINDOW_TWIN) + int'(renew_gap >= 0) + (kind == WINDOW_WAITING ? used.size() : 0);
    if (window_deletes - deletes_first != expected)
      fail($sformatf("%s: DELETE_COUNT rose by %0d, expected %0d for the bad buckets", what,
                     window_deletes - deletes_first, expected));
    if (window_learns - learns_first != keys.size())
      fail($sformatf("%s: LEARN_COUNT rose by %0d, expected %0d", what, window_learns - learns_first, keys.size()));
    bad_reads = 1 + int'(outcome.second_bad && reader == READER_SAME) +
                int'(kind == WINDOW_WAITING && reader != READER_OTHER) + int'(renew_gap >= 0 && renew_pipe == 0);

    // Each broadcast frame up to the scrub's holds it back by one frame. The
    // pins give those frames; without them the scrub read the bad word when
    // the first pipe counted one uncorrectable read more than the lookups made.
    if (reader == READER_SCRUB) begin
      int scrub_read;
      int frame;
      frame = target_frame;
      if (window_pins) foreach (window_writes[i]) if (window_frame(window_writes[i].cycle) <= frame) frame++;
      scrub_read = window_frame_cycle(frame) + 3;
      scrub_bad = window_pins ? scrub_read < landing : bad_last - bad_first > bad_reads;
      if (window_pins) bad_reads += int'(scrub_bad);
      outcome.second_bad = scrub_bad;
      outcome.second = scrub_read - landing;
    end
    if (bad_last - bad_first < bad_reads)
      fail($sformatf("%s: pipe %0d counted %0d uncorrectable reads, expected at least %0d", what, first_pipe,
                     bad_last - bad_first, bad_reads));

    // every copy cleared and readable
    foreach (first_keys[i]) expect_all(first_keys[i], ABSENT, what);
    if (kind == WINDOW_TWIN) foreach (twin_keys[i]) expect_all(twin_keys[i], ABSENT, what);
    if (kind == WINDOW_WAITING) foreach (used[i]) expect_all(window_spares[used[i]].key, ABSENT, what);

    // at the pins: each bad bucket broadcast once, and where the reader's request waited
    if (window_pins) begin
      int seen [int];
      int first_write;
      first_write = -1;
      foreach (window_writes[i]) begin
        int code;
        if (window_writes[i].op != WB_DELETE_BUCKET) begin
          fail($sformatf("%s: broadcast of operation %0d in cycle %0d", what, window_writes[i].op, window_writes[i].cycle));
          continue;
        end
        code = 256 * window_writes[i].s + int'(window_writes[i].index);
        seen[code] = seen.exists(code) ? seen[code] + 1 : 1;
        if (code == 256 * first_s + int'(index) && first_write < 0) first_write = window_writes[i].cycle;
      end
      if (first_write + 8 != landing)
        fail($sformatf("%s: first DELETE_BUCKET of the bucket broadcast in cycle %0d, landing seen in %0d", what,
                       first_write, landing));
      begin
        int wanted [int];
        wanted[256 * first_s + int'(index)] = 1 + int'(renew_gap >= 0);
        if (kind == WINDOW_TWIN) wanted[256 * twin_s + int'(index)] = 1;
        if (kind == WINDOW_WAITING)
          foreach (used[i]) wanted[256 * window_spares[used[i]].s + int'(window_spares[used[i]].index)] = 1;
        foreach (wanted[code])
          if (!seen.exists(code) || seen[code] != wanted[code])
            fail($sformatf("%s: DELETE_BUCKET of sub-table %0d bucket %02h broadcast %0d times, expected %0d", what,
                           code / 256, code % 256, seen.exists(code) ? seen[code] : 0, wanted[code]));
        foreach (seen[code])
          if (!wanted.exists(code))
            fail($sformatf("%s: DELETE_BUCKET of sub-table %0d bucket %02h broadcast, not planted", what, code / 256,
                           code % 256));
      end
      foreach (window_offers[i])
        if (window_offers[i].cycle == landing && window_offers[i].op == 2'd3 &&
            window_offers[i].s == 2'(first_s) && window_offers[i].index[8 * first_s +: 8] == index &&
            (window_offers[i].pipe == reader_pipe || window_offers[i].pipe == renew_reader))
          outcome.held = 1;
      if (renew_pipe == 2)
        foreach (window_offers[i])
          if (window_offers[i].cycle == landing && window_offers[i].pipe == renew_reader && window_offers[i].op == 2'd3)
            outcome.held = 1;
      if (kind == WINDOW_TWIN)
        foreach (window_offers[i])
          if (window_offers[i].pipe == twin_pipe && window_offers[i].ready && window_offers[i].op == 2'd3 &&
              window_offers[i].s == 2'(twin_s) && outcome.twin_taken == -1000)
            outcome.twin_taken = window_offers[i].cycle - first_write;
    end

    $display("%s: first read in cycle %0d, landing in %0d, second read %s%s", what, read_at, landing,
             pick(reader == READER_NONE, "none", $sformatf("%0d cycles from the landing, %s", outcome.second,
                                                      pick(outcome.second_bad, "bad", "clean"))),
             pick(outcome.held, ", held at the pins through the landing", ""));
    outcome.made = 1;
    if (report.errors != errors_first) window_stale = 1;
  endtask

  // SWEEPS
  function automatic string window_sweep_text(int first_pipe, int kind, int reader);
    return $sformatf("%s, %s", window_kind_text(first_pipe, kind),
                     pick(reader == READER_SAME, $sformatf("pipe %0d reads again", first_pipe),
                          pick(reader == READER_OTHER, $sformatf("pipe %0d reads", window_pipe(first_pipe, 3)),
                               "the scrub reads")));
  endfunction

  function automatic bit window_offset_valid(int reader, int offset);
    if (reader == READER_SCRUB) return !(((8 - offset % 8) % 8) inside {0, 5});
    if (reader == READER_SAME && offset == 0) return 0;
    return !((6 + offset) % 8 inside {0, 5});
  endfunction

  // Without offsets, from the first read on until the second read falls more
  // than two frames after the landing. Given offsets must still reach past
  // the landing.
  task automatic window_sweep(input int first_pipe, input int kind, input int reader, input int offsets [$]);
    window_outcome_t outcome;
    int picks [$];
    int reach;
    int trials;
    int bad;
    int held;
    int from;
    int upto;
    int twins;
    string what;
    trials = 0;
    bad = 0;
    held = 0;
    twins = 0;
    from = 1000;
    upto = -1000;
    what = window_sweep_text(first_pipe, kind, reader);
    picks = offsets;
    reach = 1;
    if (picks.size() == 0) begin
      for (int offset = 0; offset <= 64; offset++) picks.push_back(offset);
      reach = 16;
    end
    foreach (picks[i]) begin
      if (!window_offset_valid(reader, picks[i])) continue;
      window_trial(first_pipe, kind, reader, picks[i], 0, -1, outcome);
      if (!outcome.made) continue;
      trials++;
      bad += int'(outcome.second_bad);
      held += int'(outcome.held);
      if (outcome.twin_taken >= -8 && outcome.twin_taken <= 8) twins++;
      if (outcome.second < from) from = outcome.second;
      if (outcome.second > upto) upto = outcome.second;
      if (picks[i] > outcome.latency + 16) break;
    end
    $display("%s: %0d trials, second read from %0d to %0d cycles around the landing, %0d found the bad word%s", what,
             trials, from, upto, bad, pick(window_pins, $sformatf(", %0d held at the pins through the landing%s", held,
             pick(kind == WINDOW_TWIN, $sformatf(", twin taken within a frame of the first broadcast in %0d", twins), "")), ""));
    if (bad == 0) fail($sformatf("%s: the second read never found the bad word", what));
    if (reader != READER_SCRUB && upto < reach)
      fail($sformatf("%s: the sweep ended %0d cycles after the landing", what, upto));
    if (window_pins && kind == WINDOW_WAITING && held == 0)
      fail($sformatf("%s: the second request never waited at the pins through the landing", what));
  endtask

  // A new double-bit error planted after the landing is a new error.
  task automatic window_renewals(input int kind, input int pipe, input int gaps [$]);
    window_outcome_t outcome;
    int held;
    held = 0;
    window_trial(0, kind, READER_NONE, 0, pipe, -1, outcome);
    if (!outcome.made) return;
    window_latency[kind][pipe] = outcome.latency;
    foreach (gaps[i]) begin
      window_trial(0, kind, READER_NONE, 0, pipe, gaps[i], outcome);
      held += int'(outcome.held);
    end
    if (window_pins && pipe == 2 && held == 0)
      fail("recovery window: pipe 2 never had a request at its pins through the landing");
  endtask

  // SCRUB CALIBRATION
  // A single-bit word in pipe 0 is read by one pipe 0 lookup in every frame,
  // and each read before the scrub's write-back counts as corrected, so the
  // count gives the scrub's frame. Frames around a guess can be given.
  task automatic scrub_measure(input int s, input logic [7:0] index, input int from, input int frames,
                               output int found);
    window_event_t plan [$];
    key_t key;
    int corrected_first;
    int corrected_last;
    int first;
    first = from;
    key = observer_key(s, index);
    count_read(pipe_count_address(0, COUNT_CORRECTED), corrected_first);
    if (first < 0) first = window_frame(cycle) + 4;
    window_add(plan, window_frame_cycle(first - 1) + 4, ROLE_FLIP, 0, '0, s, index);
    for (int frame = first - 1; frame < first - 1 + frames; frame++)
      window_add(plan, window_frame_cycle(frame) + 6, ROLE_PROBE, 0, key);
    if (plan[0].at < cycle + 4) begin
      fail("scrub calibration planned too late");
      found = -1;
      return;
    end
    wait_idle();
    window_run(plan, 128'h20);
    wait_idle();
    wait_cycles(20);
    count_read(pipe_count_address(0, COUNT_CORRECTED), corrected_last);
    found = corrected_last - corrected_first;
    found = found < 2 || found > frames - 1 ? -1 : first + found - 2;
  endtask

  task automatic scrub_calibrate();
    logic [7:0] index;
    int found;
    int writes;
    wait_idle();
    window_read_counts();
    writes = window_deletes + window_learns;
    index = keys_made.unused_index(4'b0001);
    scrub_measure(0, index, -1, 1026, found);
    window_read_counts();
    if (window_deletes + window_learns != writes) fail("scrub calibration: a broadcast during the calibration");
    if (found < 0) begin
      abort($sformatf("scrub calibration: sub-table 0 bucket %02h not scrubbed in 1,024 frames", index));
      return;
    end
    scrub_frame = found;
    scrub_position = int'(index);
    scrub_writes = window_deletes + window_learns;
    if (window_bad == "pointer") scrub_position = scrub_wrap(scrub_position + 1);
    $display("recovery window: the scrub read sub-table 0 bucket %02h in cycle %0d", index,
             window_frame_cycle(found) + 3);
  endtask

  // The pointer as followed through the run, checked on a bucket that it
  // reaches soon.
  task automatic scrub_check();
    int position;
    int twin_s;
    int frame;
    int found;
    wait_idle();
    window_read_counts();
    scrub_follow();
    position = scrub_choice(WINDOW_ALONE, twin_s);
    keys_made.bucket_users[position / 256][position % 256]++;
    frame = scrub_frame + scrub_wrap(position - scrub_position);
    scrub_measure(position / 256, 8'(position % 256), frame - 3, 7, found);
    if (found != frame)
      fail($sformatf("recovery window: the scrub read sub-table %0d bucket %02h in frame %0d, followed to frame %0d",
                     position / 256, position % 256, found, frame));
    else
      $display("recovery window: the scrub read sub-table %0d bucket %02h in cycle %0d as followed", position / 256,
               position % 256, window_frame_cycle(found) + 3);
  endtask

  // RUN
  task automatic test_recovery_window();
    int gaps [$];
    int whole_window [$];
    int lookup_offsets [$];
    int scrub_offsets [$];
    void'($value$plusargs("window_bad=%s", window_bad));
    void'($value$plusargs("window_part=%s", window_part));
    if (!(window_bad inside {"", "renew", "unread", "pointer", "late"}) ||
        !(window_part inside {"", "alone", "waiting", "twin", "renew"})) begin
      fail($sformatf("recovery window: unknown +window_bad=%s or +window_part=%s", window_bad, window_part));
      return;
    end
    if (window_bad != "" || window_part != "")
      $display("NOTE recovery window run with +window_bad=%s +window_part=%s", window_bad, window_part);
    window_pins = pins_present("the checks of the broadcasts and of the requests held at the lrn_ pins");
    if (window_pins && !(window_bound[0] && window_bound[1] && window_bound[2] && window_bound[3])) begin
      $display("NOTE lrn_index and lrn_table not bound: the broadcasts and held requests are not checked");
      window_pins = 0;
    end
    errors_allowed = 1;
    mix_strict = 1;
    build_full_set();
    window_spares_setup();
    scrub_calibrate();
    for (int kind = WINDOW_ALONE; kind <= WINDOW_TWIN; kind++)
      if (window_part == "" || window_part == WINDOW_PARTS[kind])
        for (int reader = READER_SAME; reader <= READER_SCRUB; reader++) window_sweep(0, kind, reader, whole_window);
    if (window_part == "" || window_part == "renew") begin
      gaps = '{1, 2, 3, 8, 16};
      window_renewals(WINDOW_ALONE, 0, gaps);
      gaps = '{1, 8};
      window_renewals(WINDOW_ALONE, 3, gaps);
      window_renewals(WINDOW_WAITING, 0, gaps);
      gaps = '{1, 2, 8, 16};
      window_renewals(WINDOW_WAITING, 2, gaps);
    end

    // First reads in pipes 1 to 3 take fewer offsets, since the sign-off runs
    // this test after the errors run within the watchdog's 400,000 cycles.
    // The lookups read early, held at the pins (4), in the last cycle before
    // the landing (14) and just after it (16); the scrub's last bad read and
    // first clean one are 9 and 10.
    lookup_offsets = '{1, 4, 9, 14, 16};
    scrub_offsets = '{1, 4, 9, 10};
    for (int first_pipe = 1; first_pipe < 4; first_pipe++)
      for (int kind = WINDOW_ALONE; kind <= WINDOW_TWIN; kind++)
        if (window_part == "" || window_part == WINDOW_PARTS[kind])
          for (int reader = READER_SAME; reader <= READER_SCRUB; reader++)
            if (reader == READER_SCRUB) window_sweep(first_pipe, kind, reader, scrub_offsets);
            else window_sweep(first_pipe, kind, reader, lookup_offsets);
    scrub_check();
    $display("recovery window: %0d trials", window_trials);
  endtask
