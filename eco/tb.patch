--- tb/fdb_tb.sv
+++ tb/fdb_tb.sv
@@ -1107,6 +1107,11 @@
     end
     run_guards();
     finish_checks();
+    if (report.errors == 0 && test_name inside {"registers", "resets"}) begin
+      test_state = TEST_FLAG;
+      wait (test_state == TEST_DONE);
+      finish_checks();
+    end
     $display("FIGURE cycles %0d", cycle);
     $display("cycles %0d, errors %0d", cycle, report.errors);
     if (report.errors == 0) $display("BENCH PASS");
@@ -1119,11 +1124,13 @@
   // tasks into its process, and one process for all of them made a single
   // function that took the C++ compiler minutes on its own.
   // The survivors, reset_rule, occupancy and recovery_window tests can also follow another
-  // test in its run (+then=NAME), which keeps the sign-off's list within twelve runs.
+  // test in its run (+then=NAME), which keeps the sign-off's list within twelve runs. The
+  // checks of STATUS bit 4 close the registers and resets runs, after every other check.
   localparam int TEST_WAITING = 0;
   localparam int TEST_RUNNING = 1;
   localparam int TEST_DONE = 2;
   localparam int TEST_THEN = 3;
+  localparam int TEST_FLAG = 4;
   int test_state = TEST_WAITING;
 
   initial begin
@@ -1255,6 +1262,22 @@
       test_state = TEST_DONE;
     end
   end
+
+  initial begin
+    wait (test_state == TEST_FLAG);
+    if (test_name == "registers") begin
+      flag_registers();
+      if (report.errors == 0) flag_relative();
+      test_state = TEST_DONE;
+    end
+  end
+  initial begin
+    wait (test_state == TEST_FLAG);
+    if (test_name == "resets") begin
+      flag_resets();
+      test_state = TEST_DONE;
+    end
+  end
 
   // MANAGEMENT CLOCK PHASE OF THE PLANTS
   // With +plant_phase, the first pipe 0 lookup accepted after each planted
--- tb/fdb_tb_pins.sv
+++ tb/fdb_tb_pins.sv
@@ -75,3 +75,35 @@
 `FDB_TB_BIND_PINS(2)
 `FDB_TB_BIND_PINS(3)
 `undef FDB_TB_BIND_PINS
+
+// MANAGEMENT CORE MONITOR
+// The register file's access state and the uncorrectable counters, from
+// which the bench finds the core cycle of each STATUS read and of each
+// report. It reads the release 2.2 registers only, not the flag itself.
+module fdb_tb_flag_pins (
+  input logic              reset_n,
+  input logic [2:0]        state,
+  input logic              access_write,
+  input logic [15:0]       access_address,
+  input logic [19:0][31:0] counter
+);
+
+  localparam logic [2:0] STATE_ACCESS = 3'd2;
+
+  initial fdb_tb.flag_bound = 1'b1;
+
+  always @* begin
+    fdb_tb.flag_core_reset_n = reset_n;
+    fdb_tb.flag_status_read = state == STATE_ACCESS && !access_write && access_address == fdb_tb_pkg::REG_STATUS;
+    for (int p = 0; p < 4; p++) fdb_tb.flag_counts[p] = counter[4 * p + fdb_tb_pkg::COUNT_UNCORRECTABLE];
+  end
+
+endmodule
+
+bind fdb_top fdb_tb_flag_pins u_flag_pins (
+  .reset_n        (u_spine.u_mgmt_core.reset_n),
+  .state          (u_spine.u_mgmt_core.state),
+  .access_write   (u_spine.u_mgmt_core.access_write),
+  .access_address (u_spine.u_mgmt_core.access_address),
+  .counter        (u_spine.counter)
+);
--- tb/fdb_tb_pkg.sv
+++ tb/fdb_tb_pkg.sv
@@ -121,7 +121,8 @@
   localparam logic [15:0] REG_DELETE_COUNT = 16'h0021;
   localparam logic [15:0] REG_DUPLICATE_COUNT = 16'h0022;
   localparam logic [15:0] REG_FULL_COUNT = 16'h0023;
-  localparam logic [31:0] ID_VALUE = 32'h4644_4201;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4202;
+  localparam int STATUS_SEEN = 4;         // STATUS bit: uncorrectable seen
 
   localparam int COMMAND_INSERT = 1;
   localparam int COMMAND_DELETE = 2;
@@ -134,6 +135,25 @@
   localparam int COUNT_LOOKUP_DROPPED = 2;
   localparam int COUNT_LEARN_DROPPED = 3;
 
+  // UNCORRECTABLE SEEN
+  // STATUS bit 4, stepped once per core cycle with that cycle's events. A
+  // read performed in a cycle returns the flag as it stood and clears it at
+  // the end of the cycle, and a report in the same cycle sets it again. A core
+  // reset clears it. The flag is unknown until the first read, report or core
+  // reset that the model sees.
+  class seen_flag_model;
+    bit value = 0;
+    bit known = 0;
+
+    function void step(bit report, bit read, bit core_reset, output bit returned, output bit returned_known);
+      returned = value;
+      returned_known = known;
+      if (core_reset) value = 0;
+      else value = report || (value && !read);
+      known = known || report || read || core_reset;
+    endfunction
+  endclass
+
   // H3 HASH
   // The simulator copies a package function into every caller, so the
   // long loops live in a class, whose methods it builds once.
--- tb/fdb_tb_tests.svh
+++ tb/fdb_tb_tests.svh
@@ -2706,3 +2706,509 @@
     if (fdb_tb_plant_pkg::flips.size() != 0) fail("plants left unapplied");
     reg_expect(REG_STATUS, 32'hf, 32'h1, "STATUS after the plants");
   endtask
+
+  // UNCORRECTABLE SEEN (STATUS BIT 4)
+  // These checks follow the last test of the registers and resets runs. The
+  // reports come from double-bit key words planted in the SRAM models, read
+  // by a lookup or by the scrub, and the flag is read at the management port.
+  // The bound monitor gives the core cycle of each STATUS read and report, and
+  // every read is also checked against the model stepped from them.
+  localparam logic [127:0] FLAG_MASK = 128'h3;   // key data bits 0 and 1
+  localparam int FLAG_SETTLE = 300;               // cycles for a report's recovery to land
+  localparam int FLAG_SCRUB_LEAD = 30;            // frames between a scrub plant and its expected read
+  localparam int FLAG_OFFSETS = 12;               // offsets of -12 to 12 are tallied
+
+  // copied by the bound monitor of the management core
+  bit          flag_bound = 0;
+  logic        flag_core_reset_n;
+  logic        flag_status_read;
+  logic [31:0] flag_counts [4];
+
+  typedef struct {
+    int cycle;
+    bit value;
+    bit known;
+  } flag_read_t;
+
+  seen_flag_model flag_model = new();
+  bit             flag_watch = 0;
+  bit             flag_primed = 0;
+  logic           flag_last_reset_n;
+  logic           flag_last_read;
+  logic [31:0]    flag_last_counts [4];
+  flag_read_t     flag_reads [$];         // STATUS reads performed in the core
+  int             flag_reports [$];       // core cycles with a report
+  int             flag_counts_now [4];    // PIPE_COUNT k = 1 as last read at the port
+  int             flag_scrub_position = -1;
+  int             flag_scrub_cycle = 0;
+  int             flag_tally [2][2 * FLAG_OFFSETS + 1][4];
+
+  initial begin : flag_sampler
+    wait (flag_watch);
+    forever begin
+      @(negedge clk);
+      #(period_ns / 4.0);
+      flag_sample();
+    end
+  end
+
+  // Steps the model with the cycle before this one. A report is a rise of an
+  // uncorrectable counter at the edge that ends its cycle.
+  function automatic void flag_sample();
+    bit report;
+    bit returned;
+    bit known;
+    if (!flag_bound) return;
+    if (flag_primed) begin
+      report = 0;
+      if (flag_last_reset_n === 1'b1)
+        for (int p = 0; p < 4; p++) if (flag_counts[p] !== flag_last_counts[p]) report = 1;
+      flag_model.step(report, flag_last_read === 1'b1, flag_last_reset_n !== 1'b1, returned, known);
+      if (report) flag_reports.push_back(cycle - 1);
+      if (flag_last_read === 1'b1) flag_reads.push_back('{cycle: cycle - 1, value: returned, known: known});
+    end
+    flag_last_reset_n = flag_core_reset_n;
+    flag_last_read = flag_status_read;
+    flag_last_counts = flag_counts;
+    flag_primed = 1;
+  endfunction
+
+  // Index of the first STATUS read that the core performed from cycle from
+  // and before cycle limit, or -1.
+  function automatic int flag_performed(int from, int limit = MAX_CYCLE);
+    foreach (flag_reads[i]) if (flag_reads[i].cycle >= from && flag_reads[i].cycle < limit) return i;
+    return -1;
+  endfunction
+
+  function automatic void flag_check_model(int from, bit value, string what);
+    int last;
+    if (!flag_bound) return;
+    last = -1;
+    foreach (flag_reads[i]) if (flag_reads[i].cycle >= from) last = i;
+    if (last < 0) fail($sformatf("%s: no STATUS read performed in the core since cycle %0d", what, from));
+    else if (flag_reads[last].known && flag_reads[last].value != value)
+      fail($sformatf("%s: the read in core cycle %0d returned %0d, the model gives %0d", what, flag_reads[last].cycle,
+                     value, flag_reads[last].value));
+  endfunction
+
+  // One STATUS read; expected is -1 where any value is allowed.
+  task automatic flag_read(input int expected, input string what, output bit value);
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    int from;
+    from = cycle;
+    mgmt_access(1'b0, REG_STATUS, '0, data, error, completed);
+    value = data[STATUS_SEEN];
+    if (!completed || error) begin
+      fail($sformatf("%s: STATUS read %s", what, pick(completed, "ended with mgmt_error", "not acknowledged")));
+      return;
+    end
+    if (expected >= 0 && value !== expected[0])
+      fail($sformatf("%s: STATUS reads %08h, uncorrectable seen %0d, expected %0d", what, data, value, expected));
+    flag_check_model(from, value, what);
+  endtask
+
+  task automatic flag_write(input logic [31:0] value, input string what);
+    logic [31:0] ignored;
+    bit error;
+    bit completed;
+    mgmt_access(1'b1, REG_STATUS, value, ignored, error, completed);
+    if (!completed || !error)
+      fail($sformatf("%s: write of %08h to STATUS %s", what, value,
+                     pick(completed, "ended without mgmt_error", "not acknowledged")));
+  endtask
+
+  // How far each uncorrectable counter rose since it was last read.
+  task automatic flag_rise(output int rise [4]);
+    int counts [4];
+    read_uncorrectable(counts);
+    for (int p = 0; p < 4; p++) begin
+      rise[p] = counts[p] - flag_counts_now[p];
+      flag_counts_now[p] = counts[p];
+    end
+  endtask
+
+  // Only pipe p counted (none for p < 0). A bad bucket counts once or twice,
+  // since the read of its own DELETE_BUCKET may find it again.
+  task automatic flag_expect_rise(input int p, input string what, output int rise [4]);
+    flag_rise(rise);
+    for (int r = 0; r < 4; r++)
+      if (r == p ? (rise[r] < 1 || rise[r] > 2) : rise[r] != 0)
+        fail($sformatf("%s: pipe %0d counted %0d uncorrectable reads", what, r, rise[r]));
+  endtask
+
+  // A fresh key with a double-bit key word in its bucket of sub-table s in
+  // pipe p.
+  task automatic flag_spoil(input int p, input int s, output key_t key);
+    logic [7:0] index;
+    key = fresh_key();
+    index = bucket_of(key, s);
+    model.make_tolerant(key);
+    spoiled[s][index] = 1'b1;
+    fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(index), FLAG_MASK);
+    @(posedge clk);
+  endtask
+
+  task automatic flag_expect_error(input int p, input outcome_t item, input string what);
+    if (item.hit || !item.error)
+      fail($sformatf("%s: pipe %0d read %s with error %0d, expected a miss with error", what, p,
+                     entry_text(seen_entry(item)), item.error));
+  endtask
+
+  // A report from one lookup in pipe p, with its recovery landed.
+  task automatic flag_report(input int p, input int s, input string what);
+    key_t key;
+    outcome_t item;
+    int rise [4];
+    flag_spoil(p, s, key);
+    lookup(p, key, 1'b0, 9'd0, item);
+    flag_expect_error(p, item, what);
+    wait_cycles(FLAG_SETTLE);
+    flag_expect_rise(p, what, rise);
+  endtask
+
+  // The read that returns the flag clears it.
+  task automatic flag_expect_set(input string what);
+    int rise [4];
+    bit value;
+    flag_read(1, what, value);
+    flag_read(0, {what, ", read again"}, value);
+    flag_expect_rise(-1, {what, ", no report after it"}, rise);
+  endtask
+
+  // START
+  // One pass of the scrub finds any bad word that an earlier test left, and
+  // a read then clears the flag.
+  task automatic flag_start();
+    int rise [4];
+    bit value;
+    if (fdb_tb_plant_pkg::attached.num() != 32)
+      abort($sformatf("uncorrectable seen: %0d of the 32 SRAM models of the pipes found",
+                      fdb_tb_plant_pkg::attached.num()));
+    if (!flag_bound)
+      $display("NOTE management core not bound: STATUS bit 4 against the model and the sweep's offsets were not checked in this build; make sim makes them");
+    fill_mode = FILL_IDLE;
+    wait_idle();
+    wait_core_up();
+    errors_allowed = 1;
+    flag_watch = 1;
+    read_uncorrectable(flag_counts_now);
+    wait_cycles(8 * 1024 + FLAG_SETTLE);
+    flag_rise(rise);
+    flag_read(-1, "uncorrectable seen, first read", value);
+    flag_expect_rise(-1, "uncorrectable seen, quiet", rise);
+    flag_read(0, "uncorrectable seen, no report since the last read", value);
+  endtask
+
+  // SET BY A LOOKUP AND BY THE SCRUB
+  task automatic flag_lookup_case(input int p, input int s);
+    string what;
+    what = $sformatf("uncorrectable seen, lookup in pipe %0d sub-table %0d", p, s);
+    flag_report(p, s, what);
+    flag_expect_set(what);
+  endtask
+
+  // No lookup reads the word. It goes a little ahead of where the scrub was
+  // last seen, so that the scrub reads it soon; the first plant waits up to a
+  // whole pass.
+  task automatic flag_scrub_case(input int p);
+    string what;
+    int position;
+    int s;
+    logic [7:0] index;
+    int start;
+    int counted;
+    int rise [4];
+    position = 0;
+    if (flag_scrub_position >= 0)
+      position = flag_scrub_position + (cycle - flag_scrub_cycle) / 8 + FLAG_SCRUB_LEAD;
+    for (int tries = 0; tries < 1024; tries++) begin
+      s = (position / 256) % 4;
+      index = 8'(position % 256);
+      if (keys_made.bucket_users[s][index] == 0) break;
+      position++;
+    end
+    keys_made.bucket_users[s][index]++;
+    spoiled[s][index] = 1'b1;
+    what = $sformatf("uncorrectable seen, scrub in pipe %0d sub-table %0d bucket %02h", p, s, index);
+    fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(index), FLAG_MASK);
+    start = cycle;
+    do count_read(pipe_count_address(p, COUNT_UNCORRECTABLE), counted);
+    while (counted == flag_counts_now[p] && cycle - start < 8 * 1040);
+    if (counted == flag_counts_now[p]) begin
+      fail($sformatf("%s: not read in 1,040 frames", what));
+      return;
+    end
+    flag_scrub_position = 256 * s + int'(index);
+    flag_scrub_cycle = cycle;
+    $display("%s: counted %0d cycles after the plant", what, cycle - start);
+    wait_cycles(FLAG_SETTLE);
+    flag_expect_rise(p, what, rise);
+    flag_expect_set(what);
+  endtask
+
+  // Writes to STATUS complete with mgmt_error and leave the flag as it is.
+  task automatic flag_write_case(input int p);
+    string what;
+    int rise [4];
+    bit value;
+    what = "uncorrectable seen, writes to STATUS";
+    flag_report(p, 2, what);
+    flag_write(32'hffff_ffff, what);
+    flag_write(32'h0000_0000, what);
+    flag_read(1, {what, " while set"}, value);
+    flag_write(32'h0000_0010, what);
+    flag_read(0, {what, " while clear"}, value);
+    flag_expect_rise(-1, what, rise);
+  endtask
+
+  // REPORTS AROUND A READ
+  // A STATUS read is raised at a falling edge of clk_mgmt, and a lookup of a
+  // planted word is presented k cycles after the falling edge before it, so
+  // its report moves across the read's core cycle as k rises. The flag is
+  // clear before the read (earlier 0) or set by a report well before it
+  // (earlier 1). A report before the read's cycle is returned by that read,
+  // and one in its cycle or later by the next.
+
+  // A trial starts only where neither its own falling edge of clk_mgmt nor
+  // the rising edge that launches the request lies near a rising edge of clk
+  // (at odd multiples of half a period). The read then falls a fixed number
+  // of cycles after the start, and the report moves by one cycle a step of k.
+  function automatic bit flag_clear_of_core(realtime at);
+    real position;
+    position = at / period_ns - 0.5;
+    position = position - $floor(position);
+    return position >= 0.15 && position < 0.85;
+  endfunction
+
+  function automatic bit flag_phase_fixed();
+    return flag_clear_of_core($realtime) && flag_clear_of_core($realtime + 1.5 * MGMT_PERIOD_NS);
+  endfunction
+
+  task automatic flag_trial(input bit earlier, input int k, input int p, input int s, output int pair);
+    string what;
+    key_t key;
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    bit first;
+    bit second;
+    bit value;
+    int tag;
+    int start;
+    int rise [4];
+    int after [4];
+    int read_index;
+    logic [7:0] index;
+    outcome_t item;
+    what = $sformatf("uncorrectable seen, earlier %0d, lookup %0d cycles on in pipe %0d", earlier, k, p);
+    if (earlier) flag_report((p + 2) % 4, (s + 1) % 4, what);
+    key = fresh_key();
+    index = bucket_of(key, s);
+    model.make_tolerant(key);
+    spoiled[s][index] = 1'b1;
+
+    // The management side launches a request only after two quiet samples of
+    // the core's busy level, so the last access must be well over. The plant
+    // is made at the start, so that the scrub is unlikely to read it first.
+    repeat (3) @(negedge clk_mgmt);
+    do begin
+      @(negedge clk_mgmt);
+      start = cycle;
+    end while (!flag_phase_fixed() || !ready_expected(start + k));
+    fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(index), FLAG_MASK);
+    flag_reports.delete();
+    fork
+      begin
+        @(negedge clk_mgmt);
+        mgmt_access(1'b0, REG_STATUS, '0, data, error, completed, 1'b1);
+      end
+      begin
+        wait_cycles(k);
+        tag = submit(p, key, 1'b0, 9'd0);
+      end
+    join
+    first = data[STATUS_SEEN];
+    if (!completed || error) fail($sformatf("%s: STATUS read not performed", what));
+    flag_check_model(start, first, what);
+    wait_tag(tag);
+    item = result_of[tag];
+    flag_expect_error(p, item, what);
+    wait_cycles(FLAG_SETTLE);
+    flag_expect_rise(p, what, rise);
+    flag_read(-1, {what, ", next read"}, second);
+    flag_read(0, {what, ", third read"}, value);
+    flag_expect_rise(-1, {what, ", no report after the reads"}, after);
+    pair = 2 * first + second;
+
+    // at the ports alone
+    if (earlier && !first) fail($sformatf("%s: the read returned 0 after a report", what));
+    if (!earlier && rise[p] == 1 && first == second)
+      fail($sformatf("%s: one report, and the reads returned %0d then %0d", what, first, second));
+
+    // against the core cycles
+    if (!flag_bound) return;
+    read_index = flag_performed(start);
+    if (flag_reports.size() == 0 || read_index < 0) begin
+      fail($sformatf("%s: report or read not seen in the core", what));
+    end else begin
+      int offset;
+      bit expected_first;
+      bit expected_second;
+      offset = flag_reports[0] - flag_reads[read_index].cycle;
+      expected_first = offset < 0 ? 1'b1 : earlier;
+      expected_second = offset >= 0 || flag_reports.size() > 1;
+      if (first != expected_first || second != expected_second)
+        fail($sformatf("%s: report %0d cycles from the read's core cycle, reads %0d then %0d, expected %0d then %0d",
+                       what, offset, first, second, expected_first, expected_second));
+      if (offset >= -FLAG_OFFSETS && offset <= FLAG_OFFSETS)
+        flag_tally[earlier][offset + FLAG_OFFSETS][2 * first + second]++;
+    end
+  endtask
+
+  // At the ports alone, the reads must change once along the steps, from 1
+  // then 0 to 0 then 1 (earlier 0) or to 1 then 1 (earlier 1), at the same
+  // step for both. The bound monitor then places that step at the read's core
+  // cycle.
+  task automatic flag_sweep(input int steps [$]);
+    int pairs [2][$];
+    int change [2];
+    int pair;
+    int trial;
+    string text;
+    trial = 0;
+    for (int earlier = 0; earlier < 2; earlier++)
+      foreach (steps[i]) begin
+        flag_trial(earlier[0], steps[i], trial % 4, (trial / 4) % 4, pair);
+        pairs[earlier].push_back(pair);
+        trial++;
+      end
+
+    for (int earlier = 0; earlier < 2; earlier++) begin
+      text = "";
+      change[earlier] = -1;
+      foreach (pairs[earlier][i]) begin
+        text = {text, $sformatf(" %0d%0d", pairs[earlier][i] / 2, pairs[earlier][i] % 2)};
+        if (change[earlier] < 0 && pairs[earlier][i] != 2) change[earlier] = i;
+      end
+      $display("uncorrectable seen, earlier %0d, steps %0d to %0d:%s", earlier, steps[0], steps[$], text);
+      if (change[earlier] <= 0)
+        fail($sformatf("uncorrectable seen, earlier %0d: the sweep did not reach both sides of the read", earlier));
+      else
+        for (int i = change[earlier]; i < steps.size(); i++)
+          if (pairs[earlier][i] != (earlier ? 3 : 1))
+            fail($sformatf("uncorrectable seen, earlier %0d: step %0d reads %0d then %0d, expected %0d then 1 from step %0d on",
+                           earlier, steps[i], pairs[earlier][i] / 2, pairs[earlier][i] % 2, earlier,
+                           steps[change[earlier]]));
+    end
+    if (change[0] != change[1])
+      fail($sformatf("uncorrectable seen: the reads change at step %0d with the flag clear and at %0d with it set",
+                     change[0] < 0 ? -1 : steps[change[0]], change[1] < 0 ? -1 : steps[change[1]]));
+
+    if (!flag_bound) return;
+    for (int earlier = 0; earlier < 2; earlier++)
+      for (int offset = -FLAG_OFFSETS; offset <= FLAG_OFFSETS; offset++) begin
+        int trials;
+        trials = 0;
+        text = "";
+        for (pair = 0; pair < 4; pair++)
+          if (flag_tally[earlier][offset + FLAG_OFFSETS][pair] > 0) begin
+            trials += flag_tally[earlier][offset + FLAG_OFFSETS][pair];
+            text = {text, $sformatf(", %0d read %0d then %0d", flag_tally[earlier][offset + FLAG_OFFSETS][pair],
+                                    pair / 2, pair % 2)};
+          end
+        if (trials > 0) $display("uncorrectable seen, earlier %0d, report at offset %0d%s", earlier, offset, text);
+        else if (offset >= -3 && offset <= 3)
+          fail($sformatf("uncorrectable seen, earlier %0d: no report at offset %0d from the read's core cycle", earlier,
+                         offset));
+      end
+  endtask
+
+  // RESETS
+  task automatic flag_management_reset();
+    string what;
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    bit value;
+    int from;
+    int reset_at;
+    int rise [4];
+
+    // with no access open
+    what = "uncorrectable seen, management reset";
+    flag_report(1, 1, what);
+    @(negedge clk_mgmt);
+    rst_mgmt_n = 1'b0;
+    repeat (2) @(negedge clk_mgmt);
+    rst_mgmt_n = 1'b1;
+    flag_expect_set(what);
+
+    // The reset falls one clk_mgmt period after the request, when the core
+    // has performed the read and its acknowledge is still on the way.
+    what = "uncorrectable seen, management reset in a STATUS read";
+    flag_report(2, 2, what);
+    repeat (4) @(negedge clk_mgmt);
+    from = cycle;
+    fork
+      mgmt_access(1'b0, REG_STATUS, '0, data, error, completed);
+      begin
+        while (mgmt_req !== 1'b1) @(negedge clk_mgmt);
+        @(negedge clk_mgmt);
+        rst_mgmt_n = 1'b0;
+        reset_at = cycle;
+      end
+    join
+    if (completed) fail($sformatf("%s: the read was acknowledged", what));
+    if (flag_bound) begin
+      int performed;
+      performed = flag_performed(from, reset_at + 1);
+      if (performed < 0) fail($sformatf("%s: the core performed no STATUS read before the reset", what));
+      else if (!flag_reads[performed].known || flag_reads[performed].value != 1'b1)
+        fail($sformatf("%s: the cut-off read found the flag %0d in the model", what, flag_reads[performed].value));
+    end
+    repeat (2) @(negedge clk_mgmt);
+    rst_mgmt_n = 1'b1;
+    flag_read(0, {what, ", retried"}, value);
+    flag_read(0, {what, ", read again"}, value);
+    flag_expect_rise(-1, what, rise);
+  endtask
+
+  task automatic flag_core_reset();
+    string what;
+    bit value;
+    int rise [4];
+    what = "uncorrectable seen, core reset";
+    flag_report(3, 3, what);
+    @(negedge clk);
+    #(period_ns * 0.3);
+    core_reset_assert();
+    wait_cycles(20);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_up();
+    read_uncorrectable(flag_counts_now);
+    flag_read(0, what, value);
+    flag_read(0, {what, ", read again"}, value);
+    flag_expect_rise(-1, what, rise);
+  endtask
+
+  // RUNS
+  task automatic flag_registers();
+    int steps [$];
+    flag_start();
+    for (int p = 0; p < 4; p++) flag_lookup_case(p, p);
+    for (int p = 0; p < 4; p++) flag_scrub_case(p);
+    flag_write_case(1);
+    for (int k = 8; k <= 20; k++) steps.push_back(k);
+    flag_sweep(steps);
+  endtask
+
+  task automatic flag_resets();
+    flag_start();
+    flag_management_reset();
+    flag_core_reset();
+  endtask
+
+  `include "fdb_tb_guard_flag.svh"
