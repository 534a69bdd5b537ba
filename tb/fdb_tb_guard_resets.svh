  // GUARD: RESETS
  // The accesses that meet a reset are driven at the pins here, not through
  // the management lane, so that the reset can fall between any two edges of
  // their handshake. A reset falls a quarter period of clk_mgmt after the
  // falling edge at the chosen offset, so a quarter period before a rising edge.
  typedef struct {
    bit          acked;
    logic [31:0] data;
    bit          error;
    int          rise;                    // rising edge of clk_mgmt that raised mgmt_ack
    int          edges;                   // rising edges of clk_mgmt up to mgmt_ack
    bit          ready;                   // lkp_ready back after the last core reset
  } cutoff_t;

  localparam int CUTOFF_LONG = 40;        // core cycles of a long core reset
  localparam int CUTOFF_SHORT = 3;        // rising edges of clk in a short one

  int cutoff_rises = 0;
  int cutoff_release_edges [int];
  int cutoff_refusal_edges = -1;

  always @(posedge clk_mgmt) cutoff_rises++;

  // ACCESS AT THE PINS
  // Raised as soon as mgmt_ack is low and followed to its end. A management
  // reset ends it at once, as it resets the master too. The reset clears
  // mgmt_ack only at the next rising edge, so a pulse between two edges can
  // leave it high for a while after rst_mgmt_n rises.
  task automatic cutoff_drive(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input string what, output cutoff_t reply);
    int start;
    int waited;
    reply = '{acked: 1'b0, data: '0, error: 1'b0, rise: -1, edges: -1, ready: 1'b0};
    waited = 0;
    while (mgmt_ack !== 1'b0) begin
      @(mgmt_ack or negedge clk_mgmt);
      if (++waited > 40) begin
        fail($sformatf("%s: mgmt_ack %b before the request", what, mgmt_ack));
        return;
      end
    end
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    mgmt_req = 1'b1;
    start = cutoff_rises;
    waited = 0;
    forever begin
      @(negedge clk_mgmt or negedge rst_mgmt_n);
      if (rst_mgmt_n !== 1'b1) begin
        mgmt_req = 1'b0;
        mgmt_write = 1'b0;
        return;
      end
      if (mgmt_req === 1'b1 && mgmt_ack === 1'b1) begin
        reply.acked = 1'b1;
        reply.data = mgmt_rdata;
        reply.error = mgmt_error;
        reply.rise = cutoff_rises;
        reply.edges = cutoff_rises - start;
        reply.ready = core_state == CORE_UP;
        mgmt_req = 1'b0;
        mgmt_write = 1'b0;
      end else if (mgmt_req !== 1'b1 && mgmt_ack === 1'b0) begin
        return;
      end
      if (++waited > 400) begin
        fail($sformatf("%s: %s", what, pick(reply.acked, "mgmt_ack stayed high", "no mgmt_ack")));
        mgmt_req = 1'b0;
        return;
      end
    end
  endtask

  // The port is left idle for three cycles first, so that the management
  // side launches the request at the first rising edge.
  task automatic cutoff_start();
    repeat (3) @(negedge clk_mgmt);
  endtask

  task automatic cutoff_wait_fall(input int offset);
    repeat (offset) @(negedge clk_mgmt);
    #(MGMT_PERIOD_NS / 4.0);
  endtask

  task automatic cutoff_core_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic string cutoff_text(cutoff_t reply);
    if (!reply.acked) return "cut off";
    if (reply.error) return $sformatf("mgmt_error at edge %0d", reply.edges);
    return $sformatf("%08h at edge %0d", reply.data, reply.edges);
  endfunction

  // Both outcomes must appear along a sweep, and a performed access must
  // never be followed by a refused one at a later offset.
  function automatic void cutoff_order(bit performed, int offset, inout int first, input string what);
    if (performed && first < 0) first = offset;
    if (!performed && first >= 0)
      fail($sformatf("%s: not performed, although performed with the reset at offset %0d", what, first));
  endfunction

  function automatic void cutoff_both(int first, int offsets, string what);
    if (first <= 0 || first >= offsets)
      fail($sformatf("%s: the sweep did not reach both outcomes (first performed at offset %0d)", what, first));
  endfunction

  // MANAGEMENT RESET
  // The next access is raised as rst_mgmt_n rises, or as mgmt_ack falls if
  // later, so it is the first after the reset. Its edges are counted from
  // the rise of rst_mgmt_n.
  task automatic cutoff_mgmt(input bit write, input logic [15:0] address, input logic [31:0] data, input int offset,
                             input real width, input logic [15:0] next_address, input string what,
                             output cutoff_t cut, output cutoff_t next);
    int release_rise;
    cutoff_start();
    fork
      cutoff_drive(write, address, data, what, cut);
      begin
        cutoff_wait_fall(offset);
        rst_mgmt_n = 1'b0;
        #(MGMT_PERIOD_NS * width);
        rst_mgmt_n = 1'b1;
      end
    join
    release_rise = cutoff_rises;
    cutoff_drive(1'b0, next_address, '0, {what, ", first access after it"}, next);
    if (!next.acked || next.error)
      fail($sformatf("%s: first access after the reset %s", what, pick(next.acked, "ended with mgmt_error", "lost")));
    next.edges = next.rise - release_rise;
  endtask

  task automatic cutoff_mgmt_registers();
    real widths [4] = '{0.15, 0.5, 1.5, 2.5};
    logic [31:0] entry_value;
    logic [31:0] current;
    int first;
    entry_value = 32'h0001_00a5;
    current = 32'h5a5a_0000;
    reg_write(REG_ENTRY, entry_value);
    reg_write(REG_KEY_LOW, current);
    first = -1;
    for (int k = 0; k < 6; k++) begin
      cutoff_t cut;
      cutoff_t next;
      logic [31:0] value;
      string what;
      bit performed;

      // a write, and a read of the same register after the reset
      value = 32'h5a5a_0000 | 32'(k + 1);
      what = $sformatf("management reset %0d falling edges into a write of KEY_LOW, %.2f periods", k, widths[k % 4]);
      cutoff_mgmt(1'b1, REG_KEY_LOW, value, k, widths[k % 4], REG_KEY_LOW, what, cut, next);
      performed = next.data === value;
      if (!performed && next.data !== current)
        fail($sformatf("%s: KEY_LOW reads %08h, expected %08h or %08h", what, next.data, current, value));
      if (cut.acked && (cut.error || !performed)) fail($sformatf("%s: acknowledged, %s", what, cutoff_text(cut)));
      cutoff_order(performed, k, first, what);
      current = next.data;
      cutoff_release_edges[next.edges]++;

      // a read, and a read of another register after the reset
      what = $sformatf("management reset %0d falling edges into a read of ID, %.2f periods", k, widths[(k + 2) % 4]);
      cutoff_mgmt(1'b0, REG_ID, '0, k, widths[(k + 2) % 4], REG_ENTRY, what, cut, next);
      if (cut.acked && (cut.error || cut.data !== ID_VALUE)) fail($sformatf("%s: acknowledged, %s", what, cutoff_text(cut)));
      if (next.data !== entry_value)
        fail($sformatf("%s: ENTRY reads %08h, expected %08h", what, next.data, entry_value));
      cutoff_release_edges[next.edges]++;
    end
    cutoff_both(first, 6, "management reset in a write of KEY_LOW");
  endtask

  // STATUS holds "table full" before each cut-off insert, and shows "done"
  // only when the insert was performed.
  task automatic cutoff_mgmt_commands();
    real widths [4] = '{0.5, 2.5, 0.15, 1.5};
    key_t group [9];
    entry_t stored;
    int deletes;
    int learns;
    int first_insert;
    int first_delete;
    stored = fixed(9'h12c);
    group[0] = fresh_key();
    for (int i = 1; i < 9; i++) group[i] = related_key(group[0], 4'hf);
    for (int i = 0; i < 8; i++)
      control_expect(COMMAND_INSERT, group[i], stored, RESULT_DONE, "management reset in a command, filling a bucket set");
    count_read(REG_DELETE_COUNT, deletes);
    count_read(REG_LEARN_COUNT, learns);
    first_insert = -1;
    first_delete = -1;
    for (int k = 0; k < 7; k++) begin
      cutoff_t cut;
      cutoff_t next;
      key_t key;
      entry_t common;
      string what;
      int result;
      int count;
      bit inserted;
      bit deleted;

      reg_write(REG_KEY_LOW, group[8][31:0]);
      reg_write(REG_KEY_HIGH, {6'd0, group[8][57:48], group[8][47:32]});
      control(COMMAND_INSERT, group[8], stored, result, 1'b0);
      if (result != RESULT_FULL) fail($sformatf("insert into a full bucket set ended with %0d", result));
      key = fresh_key();
      model.make_tolerant(key);
      reg_write(REG_KEY_LOW, key[31:0]);
      reg_write(REG_KEY_HIGH, {6'd0, key[57:48], key[47:32]});

      // insert
      what = $sformatf("management reset %0d falling edges into an insert, %.2f periods", k, widths[k % 4]);
      cutoff_mgmt(1'b1, REG_COMMAND, 32'(COMMAND_INSERT), k, widths[k % 4], REG_STATUS, what, cut, next);
      expect_equal(key, what, common);
      inserted = common.present;
      if (inserted && common != stored)
        fail($sformatf("%s: %s reads %s, expected %s", what, key_text(key), entry_text(common), entry_text(stored)));
      if ((next.data & 32'hf) !== (inserted ? 32'h1 : 32'h5))
        fail($sformatf("%s: STATUS reads %08h with the key %s", what, next.data, pick(inserted, "present", "absent")));
      if (cut.acked && (cut.error || !inserted)) fail($sformatf("%s: acknowledged, %s", what, cutoff_text(cut)));
      cutoff_order(inserted, k, first_insert, what);

      // delete of the same key
      what = $sformatf("management reset %0d falling edges into a delete, %.2f periods", k, widths[(k + 1) % 4]);
      cutoff_mgmt(1'b1, REG_COMMAND, 32'(COMMAND_DELETE), k, widths[(k + 1) % 4], REG_STATUS, what, cut, next);
      count_read(REG_DELETE_COUNT, count);
      deleted = count != deletes;
      if (count - deletes > 1 || count < deletes)
        fail($sformatf("%s: DELETE_COUNT went from %0d to %0d", what, deletes, count));
      deletes = count;
      if ((next.data & 32'hf) !== (deleted || inserted ? 32'h1 : 32'h5))
        fail($sformatf("%s: STATUS reads %08h, the delete %s and the insert %s", what, next.data,
                       pick(deleted, "counted", "not counted"), pick(inserted, "performed", "not performed")));
      if (cut.acked && (cut.error || !deleted)) fail($sformatf("%s: acknowledged, %s", what, cutoff_text(cut)));
      cutoff_order(deleted, k, first_delete, what);
      expect_all(key, inserted && !deleted ? stored : ABSENT, what);
      $display("%s: insert %s, delete %s", what, pick(inserted, "performed", "not performed"),
               pick(deleted, "performed", "not performed"));
    end
    cutoff_both(first_insert, 7, "management reset in an insert");
    cutoff_both(first_delete, 7, "management reset in a delete");
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns), "management reset in a command, control inserts");
    for (int i = 0; i < 8; i++) expect_all(group[i], stored, "bucket set after the cut-off commands");
  endtask

  // CORE RESET
  // A performed access must have had its acknowledge on the way, so it ends
  // by the second rising edge after the fall.
  function automatic void cutoff_core_cut(cutoff_t cut, int fall, logic [31:0] expected, bit read, string what);
    if (!cut.acked) fail($sformatf("%s: no mgmt_ack", what));
    else if (!cut.error && cut.rise > fall + 2)
      fail($sformatf("%s: performed, with mgmt_ack %0d edges after the reset", what, cut.rise - fall));
    else if (!cut.error && read && cut.data !== expected)
      fail($sformatf("%s: performed, reading %08h, expected %08h", what, cut.data, expected));
  endfunction

  // The first access after a long core reset falls in the table clear.
  task automatic cutoff_core_after(input string what);
    cutoff_t next;
    cutoff_core_release();
    cutoff_drive(1'b0, REG_STATUS, '0, {what, ", first access after it"}, next);
    if (!next.acked || next.error || (next.data & 32'hf) !== 32'h0)
      fail($sformatf("%s: first STATUS read after the reset %s, expected 0 in bits 3:0", what, cutoff_text(next)));
    wait_core_up();
    reg_expect(REG_STATUS, 32'hf, 32'h1, {what, ", STATUS after the clear"});
  endtask

  task automatic cutoff_core_registers();
    int first;
    first = -1;
    for (int k = 0; k < 5; k++) begin
      cutoff_t cut;
      logic [31:0] value;
      string what;
      int fall;
      value = 32'h0155_0a00 | 32'(k);
      reg_write(REG_KEY_HIGH, value);
      what = $sformatf("core reset %0d falling edges into a read of KEY_HIGH", k);
      cutoff_start();
      fork
        cutoff_drive(1'b0, REG_KEY_HIGH, '0, what, cut);
        begin
          cutoff_wait_fall(k);
          core_reset_assert();
          fall = cutoff_rises;
          wait_cycles(CUTOFF_LONG);
        end
      join
      cutoff_core_cut(cut, fall, value, 1'b1, what);
      cutoff_order(cut.acked && !cut.error, k, first, what);
      cutoff_core_after(what);
      reg_expect(REG_KEY_HIGH, '1, 0, {what, ", KEY_HIGH after the clear"});
    end
    cutoff_both(first, 5, "core reset in a read of KEY_HIGH");
  endtask

  task automatic cutoff_core_commands();
    bit refused;
    refused = 0;
    for (int k = 0; k < 6; k++) begin
      cutoff_t cut;
      key_t key;
      string what;
      int fall;
      key = fresh_key();
      load_key(key, fixed(9'h0c3));
      what = $sformatf("core reset %0d falling edges into an insert", k);
      cutoff_start();
      fork
        cutoff_drive(1'b1, REG_COMMAND, 32'(COMMAND_INSERT), what, cut);
        begin
          cutoff_wait_fall(k);
          core_reset_assert();
          fall = cutoff_rises;
          wait_cycles(CUTOFF_LONG);
        end
      join
      cutoff_core_cut(cut, fall, '0, 1'b0, what);
      if (cut.error) refused = 1;
      cutoff_core_after(what);
      expect_all(key, ABSENT, what);
      reg_expect(REG_LEARN_COUNT, '1, 0, {what, ", LEARN_COUNT"});
      reg_expect(REG_DELETE_COUNT, '1, 0, {what, ", DELETE_COUNT"});
      $display("%s: %s", what, cutoff_text(cut));
    end
    if (!refused) fail("core reset in an insert: no insert ended with mgmt_error");
  endtask

  // An access raised while rst_n is low, offset falling edges of clk_mgmt
  // before it rises. It waits four cycles and is refused if the management
  // side has not seen the core leave reset by then. With offset 0 a command
  // is the first access, on the key and entry that the reset left (zero),
  // and it is held until the table is ready.
  task automatic cutoff_core_rise();
    int offsets [6] = '{-6, -4, -3, -2, -1, 0};
    key_t zero_key;
    string text;
    int first;
    zero_key = '0;
    model.make_tolerant(zero_key);
    text = "";
    first = -1;
    foreach (offsets[i]) begin
      cutoff_t cut;
      string what;
      int result;
      what = $sformatf("access raised %0d falling edges before rst_n rises", -offsets[i]);
      @(negedge clk_mgmt);
      core_reset_assert();
      repeat (4) @(negedge clk_mgmt);
      if (offsets[i] < 0) begin
        fork
          cutoff_drive(1'b0, REG_STATUS, '0, what, cut);
          begin
            repeat (-offsets[i]) @(negedge clk_mgmt);
            cutoff_core_release();
          end
        join
      end else begin
        cutoff_core_release();
        cutoff_drive(1'b1, REG_COMMAND, 32'(COMMAND_INSERT), what, cut);
      end
      text = {text, $sformatf(" %0d:%s", offsets[i], !cut.acked ? "lost" : cut.error ? "refused" : "performed")};
      if (!cut.acked) fail($sformatf("%s: no mgmt_ack", what));
      else if (cut.error) begin
        if (cut.edges < 5)
          fail($sformatf("%s: refused at edge %0d after the request, before it waited four cycles", what, cut.edges));
        if (offsets[i] >= -1) fail($sformatf("%s: refused, although the core left reset within the four cycles", what));
      end else begin
        if (offsets[i] <= -5) fail($sformatf("%s: performed while the core was in reset", what));
        if (offsets[i] < 0 && (cut.data & 32'hf) !== 32'h0)
          fail($sformatf("%s: STATUS reads %08h in the table clear", what, cut.data));
        if (offsets[i] == 0 && !cut.ready) fail($sformatf("%s: insert acknowledged before the table was ready", what));
      end
      cutoff_order(cut.acked && !cut.error, i, first, what);
      wait_core_up();
      if (offsets[i] == 0) begin
        reg_expect(REG_STATUS, 32'hf, 32'h1, {what, ", STATUS"});
        expect_all(zero_key, learned(9'd0), what);
        control(COMMAND_DELETE, zero_key, ABSENT, result, 1'b0);
        if (result != RESULT_DONE) fail($sformatf("%s: delete of the zero key ended with %0d", what, result));
        expect_all(zero_key, ABSENT, {what, ", deleted"});
      end
    end
    $display("core reset and access raised before rst_n rises, falling edges and outcome:%s", text);
  endtask

  // Both resets low, and an access raised as rst_mgmt_n rises. It waits for
  // the management side's own release and then four cycles, and is refused.
  task automatic cutoff_core_and_mgmt();
    cutoff_t cut;
    int release_rise;
    string what;
    what = "access raised as rst_mgmt_n rises, with rst_n low";
    @(negedge clk_mgmt);
    core_reset_assert();
    rst_mgmt_n = 1'b0;
    repeat (3) @(negedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    release_rise = cutoff_rises;
    cutoff_drive(1'b0, REG_STATUS, '0, what, cut);
    if (!cut.acked || !cut.error || cut.edges < 5)
      fail($sformatf("%s: %s, expected mgmt_error after four cycles", what, cutoff_text(cut)));
    cutoff_refusal_edges = cut.rise - release_rise;
    cutoff_core_release();
    wait_core_up();
  endtask

  // A pulse of a few cycles, just after a rising edge of clk_mgmt, is over
  // before the next one and so unseen by the management side. The access in
  // progress is refused, unless its acknowledge was on the way, and so is an
  // access raised at the next falling edge, since it reaches the core while
  // the core still flushes.
  task automatic cutoff_core_pulse();
    core_reset_assert();
    repeat (CUTOFF_SHORT) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic cutoff_core_short();
    cutoff_t cut;
    int first;
    first = -1;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      string what;
      int fall;
      value = 32'h0255_0b00 | 32'(k);
      reg_write(REG_KEY_HIGH, value);
      what = $sformatf("short core reset just after rising edge %0d of a read of KEY_HIGH", k + 1);
      cutoff_start();
      fork
        cutoff_drive(1'b0, REG_KEY_HIGH, '0, what, cut);
        begin
          repeat (k) @(negedge clk_mgmt);
          @(posedge clk_mgmt);
          #1.0;
          fall = cutoff_rises;
          cutoff_core_pulse();
        end
      join
      cutoff_core_cut(cut, fall, value, 1'b1, what);
      cutoff_order(cut.acked && !cut.error, k, first, what);
      wait_core_up();
      reg_expect(REG_KEY_HIGH, '1, 0, {what, ", KEY_HIGH after the clear"});
    end
    cutoff_both(first, 4, "short core reset in a read of KEY_HIGH");

    cutoff_start();
    @(posedge clk_mgmt);
    #1.0;
    cutoff_core_pulse();
    @(negedge clk_mgmt);
    cutoff_drive(1'b0, REG_STATUS, '0, "read raised just after a short core reset", cut);
    if (!cut.acked || !cut.error)
      fail($sformatf("read raised just after a short core reset: %s, expected mgmt_error", cutoff_text(cut)));
    wait_core_up();
  endtask

  // RUN
  task automatic test_guard_resets();
    int start;
    string text;
    start = cycle;
    fill_mode = FILL_IDLE;
    wait_idle();
    cutoff_core_registers();

    // The clear has removed whatever errors an earlier test planted.
    errors_allowed = 0;
    model.tolerant_all = 0;
    cutoff_core_commands();
    cutoff_core_rise();
    cutoff_core_and_mgmt();
    cutoff_core_short();
    cutoff_mgmt_registers();
    cutoff_mgmt_commands();

    text = "";
    foreach (cutoff_release_edges[edges]) text = {text, $sformatf(" %0d at edge %0d", cutoff_release_edges[edges], edges)};
    $display("management reset: first access acknowledged after rst_mgmt_n rose, by rising edges of clk_mgmt:%s", text);
    $display("management reset: access refused with rst_n low at rising edge %0d of clk_mgmt after rst_mgmt_n rose",
             cutoff_refusal_edges);
    $display("guard resets: %0d cycles", cycle - start);
  endtask
