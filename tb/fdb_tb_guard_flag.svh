  // GUARD: STATUS BIT 4 AGAINST PIPE_COUNT (release 2.3's flag)
  // Included by the bench of release 2.3 and later only (eco/tb.patch), since
  // release 2.2's STATUS has no bit 4.
  localparam int RELATIVE_PIPES [2] = '{0, 3};
  localparam int RELATIVE_FIRST = 10;        // lookup steps after the start edge
  localparam int RELATIVE_LAST = 17;
  localparam int RELATIVE_TABLE = 1;

  // position between rising edges of clk, 0 at an edge
  function automatic real relative_position(realtime at);
    real position;
    position = at / period_ns - 0.5;
    return position - $floor(position);
  endfunction

  // Every trial starts at a falling edge of clk_mgmt in one narrow window of
  // phase against clk, and the rising edge that launches its request lies
  // clear of clk too. The read is then performed the same number of core
  // cycles after the start in every trial, whichever register it reads.
  function automatic bit relative_phase();
    real position;
    position = relative_position($realtime);
    return position >= 0.45 && position < 0.8 && flag_clear_of_core($realtime + 1.5 * MGMT_PERIOD_NS);
  endfunction

  // The scrub reads one bucket a frame. A plant just ahead of it would be
  // reported by the scrub before the lookup, so the bucket is taken well
  // behind the scrub's position as last seen by the scrub case.
  function automatic key_t relative_key();
    key_t key;
    int scrub;
    int ahead;
    scrub = flag_scrub_position + (cycle - flag_scrub_cycle) / 8;
    for (int tries = 0; tries < 16; tries++) begin
      key = fresh_key();
      ahead = (256 * RELATIVE_TABLE + int'(bucket_of(key, RELATIVE_TABLE)) - scrub) % 1024;
      if (ahead < 0) ahead += 1024;
      if (ahead >= 256 && ahead < 960) break;
    end
    return key;
  endfunction

  // One read, of STATUS or of PIPE_COUNT(p, 1), raised one clk_mgmt period
  // after the start edge, and a lookup of a planted word k cycles after that
  // edge. seen tells whether the read found the lookup's report.
  task automatic relative_trial(input bit status, input int p, input int k, output bit seen);
    string what;
    key_t key;
    logic [7:0] index;
    logic [15:0] address;
    logic [31:0] data;
    bit error;
    bit completed;
    bit value;
    int start;
    int tag;
    int counted;
    int rise;
    outcome_t item;
    what = $sformatf("uncorrectable seen, relative, %s read, lookup %0d cycles on in pipe %0d",
                     pick(status, "STATUS", "PIPE_COUNT"), k, p);
    address = status ? REG_STATUS : pipe_count_address(p, COUNT_UNCORRECTABLE);
    key = relative_key();
    index = bucket_of(key, RELATIVE_TABLE);
    model.make_tolerant(key);
    spoiled[RELATIVE_TABLE][index] = 1'b1;

    // idle port, then the start edge
    repeat (3) @(negedge clk_mgmt);
    do begin
      @(negedge clk_mgmt);
      start = cycle;
    end while (!relative_phase() || !ready_expected(start + k));
    fdb_tb_plant_pkg::flip(p, 1'b0, RELATIVE_TABLE, int'(index), FLAG_MASK);
    flag_reports.delete();
    fork
      begin
        @(negedge clk_mgmt);
        mgmt_access(1'b0, address, '0, data, error, completed, 1'b1);
      end
      begin
        wait_cycles(k);
        tag = submit(p, key, 1'b0, 9'd0);
      end
    join
    seen = 0;
    if (!completed || error) begin
      fail($sformatf("%s: read %s", what, pick(completed, "ended with mgmt_error", "not acknowledged")));
    end else if (status) begin
      seen = data[STATUS_SEEN];
      flag_check_model(start, seen, what);
    end else begin
      rise = int'(data) - flag_counts_now[p];
      seen = rise != 0;
      if (rise < 0 || rise > 1) fail($sformatf("%s: the read found %0d new reports, expected 0 or 1", what, rise));
    end
    wait_tag(tag);
    if (result_of.exists(tag)) flag_expect_error(p, result_of[tag], what);

    // core cycles, where make sim binds the monitor
    if (status && flag_bound) begin
      int read_index;
      read_index = flag_performed(start);
      if (flag_reports.size() > 0 && read_index >= 0)
        $display("%s: report %0d cycles from the read's core cycle, read %0d", what,
                 flag_reports[0] - flag_reads[read_index].cycle, seen);
    end

    // recovery over, flag cleared, count taken
    wait_cycles(FLAG_SETTLE);
    flag_read(status && seen ? -1 : 1, {what, ", next read"}, value);
    count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), counted);
    rise = counted - flag_counts_now[p];
    if (rise < 1 || rise > 2) fail($sformatf("%s: pipe %0d counted %0d uncorrectable reads", what, p, rise));
    flag_counts_now[p] = counted;
  endtask

  // Each register must show the report from small steps on and miss it
  // from some step on, and both must change at the same step.
  task automatic flag_relative();
    int first_cycle;
    bit seen;
    bit pattern [2][$];
    int change [2];
    string text [2];
    first_cycle = cycle;
    if (flag_scrub_position < 0) begin
      fail("uncorrectable seen, relative: the scrub was not located, so no plant can be kept clear of it");
      return;
    end
    for (int p = 0; p < 4; p++) begin
      int counts [4];
      read_uncorrectable(counts);
      flag_counts_now[p] = counts[p];
    end
    flag_read(-1, "uncorrectable seen, relative, first read", seen);

    foreach (RELATIVE_PIPES[i]) begin
      int p;
      p = RELATIVE_PIPES[i];
      for (int status = 0; status < 2; status++) pattern[status].delete();
      for (int k = RELATIVE_FIRST; k <= RELATIVE_LAST; k++)
        for (int status = 0; status < 2; status++) begin
          relative_trial(status[0], p, k, seen);
          pattern[status].push_back(seen);
        end

      for (int status = 0; status < 2; status++) begin
        text[status] = "";
        change[status] = -1;
        foreach (pattern[status][j]) begin
          text[status] = {text[status], $sformatf("%0d", pattern[status][j])};
          if (change[status] < 0 && !pattern[status][j]) change[status] = j;
        end
        if (change[status] <= 0) begin
          fail($sformatf("uncorrectable seen, relative, pipe %0d: the %s reads did not reach both sides of the report",
                         p, pick(status, "STATUS", "PIPE_COUNT")));
        end else begin
          foreach (pattern[status][j])
            if (j >= change[status] && pattern[status][j])
              fail($sformatf("uncorrectable seen, relative, pipe %0d: the %s read at step %0d found a report it had missed at step %0d",
                             p, pick(status, "STATUS", "PIPE_COUNT"), RELATIVE_FIRST + j,
                             RELATIVE_FIRST + change[status]));
        end
      end
      $display("uncorrectable seen, relative, pipe %0d, steps %0d to %0d: PIPE_COUNT %s, STATUS %s", p,
               RELATIVE_FIRST, RELATIVE_LAST, text[0], text[1]);
      if (change[0] != change[1])
        fail($sformatf("uncorrectable seen, relative, pipe %0d: PIPE_COUNT misses the report from step %0d and STATUS from step %0d",
                       p, change[0] < 0 ? -1 : RELATIVE_FIRST + change[0], change[1] < 0 ? -1 : RELATIVE_FIRST + change[1]));
    end
    $display("uncorrectable seen, relative: %0d cycles", cycle - first_cycle);
  endtask
