  // GUARD: REGISTERS

  // COMMAND DECODE
  // Every COMMAND value one bit away from 1 or 2 must be refused and leave the table alone.
  task automatic guard_command_values();
    key_t key;
    logic [31:0] values [$];
    logic [31:0] junk [3] = '{32'd1, 32'd2, 32'hffff_ffff};
    logic [31:0] data;
    bit error;
    bit completed;
    key = fresh_key();
    control_expect(COMMAND_INSERT, key, fixed(9'd101), RESULT_DONE, "command values, setup");
    reg_write(REG_ENTRY, {15'd0, 1'b0, 7'd0, 9'd202});

    for (int b = 0; b < 32; b++) begin
      values.push_back(32'd1 ^ (32'd1 << b));
      if (b > 1) values.push_back(32'd2 ^ (32'd1 << b));
    end
    values.push_back(32'hffff_ffff);
    foreach (values[i]) begin
      mgmt_access(1'b1, REG_COMMAND, values[i], data, error, completed);
      if (!completed || !error)
        fail($sformatf("command values: COMMAND write of %08h ended %s", values[i],
                       pick(completed, "without mgmt_error", "unacknowledged")));
    end

    // reads with junk write data
    foreach (junk[i]) begin
      mgmt_access(1'b0, REG_COMMAND, junk[i], data, error, completed);
      if (!completed || error || data !== 32'd0)
        fail($sformatf("command values: COMMAND read with %08h on mgmt_wdata gave %08h, error %0d", junk[i], data,
                       error));
    end
    mgmt_access(1'b0, REG_KEY_LOW, ~key[31:0], data, error, completed);
    if (!completed || error || data !== key[31:0])
      fail($sformatf("command values: KEY_LOW read with junk write data gave %08h, error %0d", data, error));
    mgmt_access(1'b0, REG_ENTRY, 32'hffff_ffff, data, error, completed);
    if (!completed || error || data !== 32'd202)
      fail($sformatf("command values: ENTRY read with junk write data gave %08h, error %0d", data, error));

    // INJECT fields and the bits between them
    reg_write(REG_INJECT, 32'hffff_ffff);
    mgmt_access(1'b0, REG_INJECT, 32'h0000_0000, data, error, completed);
    if (error || data !== 32'h0000_0133) fail($sformatf("command values: INJECT of all ones reads %08h", data));
    reg_write(REG_INJECT, 32'hffff_fecc);
    mgmt_access(1'b0, REG_INJECT, 32'hffff_ffff, data, error, completed);
    if (error || data !== 32'h0000_0000) fail($sformatf("command values: INJECT cleared reads %08h", data));

    expect_all(key, fixed(9'd101), "command values, refused commands left the entry");
  endtask

  // REPLAYED INSERT
  // A bad bucket in every pipe, each in its own sub-table, fails the first write everywhere, and the
  // recovery deletes keep the repeat back for several frames. Lookups presented at the acknowledge
  // must read the entry in every pipe, since the command has ended by then.
  task automatic guard_replay_done();
    key_t key;
    entry_t entry;
    int tags [4];
    int result;
    int start;
    key = fresh_key();
    entry = fixed(9'd303);
    load_key(key, entry);
    for (int p = 0; p < 4; p++) fdb_tb_plant_pkg::flip(p, 1'b0, p, int'(bucket_of(key, p)), bits_of(0, 1));

    fork
      control(COMMAND_INSERT, key, entry, result, 1'b0);
      begin
        start = cycle;
        while (!(mgmt_ack === 1'b1 && mgmt_req === 1'b1 && mgmt_write === 1'b1 && mgmt_addr == REG_COMMAND) &&
               cycle - start < 20000)
          @(posedge clk);
        for (int p = 0; p < 4; p++) tags[p] = submit(p, key, 1'b0, 9'd0);
      end
    join
    if (result != RESULT_DONE) fail($sformatf("replayed insert: ended with result %0d", result));

    // lookups presented at the acknowledge
    for (int p = 0; p < 4; p++) begin
      wait_tag(tags[p]);
      if (result_of.exists(tags[p]))
        if (seen_entry(result_of[tags[p]]) != entry || result_of[tags[p]].error)
          fail($sformatf("replayed insert: pipe %0d lookup accepted in cycle %0d at the acknowledge reads %s%s, expected %s",
                         p, result_of[tags[p]].cycle, entry_text(seen_entry(result_of[tags[p]])),
                         pick(result_of[tags[p]].error, " with error", ""), entry_text(entry)));
    end
  endtask

  // FAILED INSERT
  // Three bad buckets of the key in pipe 2. The first write's recovery clears only the leftmost, so
  // the repeat fails too, and the engine must be idle at the acknowledge.
  task automatic guard_replay_failed();
    key_t key;
    entry_t entry;
    int result;
    key = fresh_key();
    entry = fixed(9'd404);
    load_key(key, entry);
    for (int s = 0; s < 3; s++) fdb_tb_plant_pkg::flip(2, 1'b0, s, int'(bucket_of(key, s)), bits_of(0, 1));
    control(COMMAND_INSERT, key, entry, result, 1'b0);
    if (result != RESULT_FAILED) fail($sformatf("failed insert: ended with result %0d, expected failed", result));
    reg_expect(REG_STATUS, 32'he, 32'h8, "failed insert, STATUS after the command");

    // The delete's first write finds the third bucket, and its repeat finds none.
    control(COMMAND_DELETE, key, ABSENT, result, 1'b0);
    if (result != RESULT_DONE) fail($sformatf("failed insert: delete after it ended with result %0d", result));
  endtask

  // COUNTER EVENTS
  // With the recoveries above, these leave every one of the twenty counters above zero.
  task automatic guard_counter_events();
    key_t base;
    key_t fillers [8];
    outcome_t item;
    outcome_t items [4];
    base = fresh_key();
    for (int i = 0; i < 8; i++) fillers[i] = related_key(base, 4'hf);

    // full bucket set, the first learn from two pipes at once
    @(posedge clk);
    void'(submit(0, fillers[0], 1'b1, 9'd10));
    void'(submit(1, fillers[0], 1'b1, 9'd10));
    for (int i = 1; i < 8; i++) void'(submit(i % 4, fillers[i], 1'b1, 9'(10 + i)));
    wait_idle();
    wait_cycles(160);

    // learn and insert into the full set
    lookup(3, base, 1'b1, 9'd20, item);
    if (item.hit || !item.learn) fail("counter events: source lookup of a key with full buckets hit or raised no learn");
    wait_cycles(40);
    control_expect(COMMAND_INSERT, base, fixed(9'd21), RESULT_FULL, "counter events, insert into a full set");

    // corrected reads
    for (int p = 0; p < 4; p++) fdb_tb_plant_pkg::flip(p, 1'b0, 3, int'(bucket_of(base, 3)), bits_of(0));
    wait_cycles(2);
    probe_all(base, items);
    check_all(items, base, ABSENT, "counter events, single-bit error in every pipe");

    // lookups presented without lkp_ready
    for (int p = 0; p < 4; p++) begin
      lookup_t refused;
      refused = make_lookup(rng.key(), 1'b0, 9'd0, 0);
      refused.unready = 1'b1;
      waiting[p].push_back(refused);
    end
    wait_idle();
  endtask

  function automatic logic [15:0] counter_address(int c);
    return c < 16 ? REG_PIPE_COUNT + 16'(c) : REG_LEARN_COUNT + 16'(c - 16);
  endfunction

  // CORE RESET
  // The reset is held for eight clk_mgmt periods with no request, and a read is raised just
  // before rst_n rises. It must wait out the grace period and be performed.
  task automatic guard_core_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    int value;
    logic [15:0] address;

    for (int c = 0; c < 20; c++) begin
      address = counter_address(c);
      count_read(address, value);
      if (value == 0) fail($sformatf("core reset: counter %04h still 0 before the reset, so its clear is not tested",
                                     address));
    end

    wait_idle();
    @(negedge clk);
    core_reset_assert();
    repeat (8) @(negedge clk_mgmt);
    fork
      mgmt_access(1'b0, REG_ID, 32'hffff_ffff, data, error, completed, 1'b1);
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!completed || error || data !== ID_VALUE)
      fail($sformatf("core reset: ID read raised just before rst_n rose ended %s, data %08h",
                     pick(!completed, "unacknowledged", pick(error, "with mgmt_error", "performed")), data));
    wait_core_up();

    for (int c = 0; c < 20; c++) begin
      reg_expect(counter_address(c), '1, 32'd0, "core reset, counter after the reset");
    end
  endtask

  task automatic test_guard_registers();
    int start;
    start = cycle;
    guard_command_values();
    guard_replay_done();
    guard_replay_failed();
    guard_counter_events();
    guard_core_reset();
    $display("guard registers: %0d cycles", cycle - start);
  endtask
