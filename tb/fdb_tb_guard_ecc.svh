  // GUARD: ECC
  // The four buckets of the full set hold two keys each. Every round plants
  // a single-bit error in their key and destination words in all four pipes,
  // reads the eight keys in every pipe, and moves one key of each bucket so
  // that the write merges the other entry back. An error that a write-back
  // leaves in a word meets the next round's plant there as a double-bit
  // error, which the next lookups report.
  localparam int ECC_KEY_BITS = 126;
  localparam int ECC_DEST_BITS = 26;
  localparam int ECC_LAND = 50;            // cycles from the moves' acceptance to the last landing
  localparam int ECC_SCRUB_FRAMES = 1040;  // one scrub pass and a margin

  // Final ports, complementary within each pair of sub-tables, so that the
  // scrub writes every port bit of both entries as 0 and as 1.
  localparam logic [8:0] ECC_PATTERN [4][2] = '{'{9'h155, 9'h0cc}, '{9'h0aa, 9'h133},
                                                '{9'h0f0, 9'h1a5}, '{9'h10f, 9'h05a}};

  key_t       ecc_key [4][2];              // entry e of the full-set bucket of sub-table s
  logic [8:0] ecc_port [4][2];
  int         ecc_moves = 0;
  int         ecc_landed = 0;              // cycle from which the last moves have landed

  function automatic void ecc_flip(int p, int s, int key_bit, int dest_bit);
    if (key_bit >= 0) fdb_tb_plant_pkg::flip(p, 1'b0, s, int'(full_index[s]), bits_of(key_bit));
    if (dest_bit >= 0) fdb_tb_plant_pkg::flip(p, 1'b1, s, int'(full_index[s]), bits_of(dest_bit));
  endfunction

  function automatic logic [8:0] ecc_new_port(int s, int e);
    logic [8:0] port;
    for (int tries = 0; tries < 100; tries++) begin
      port = random_port();
      if (port != ecc_port[s][e] && port != ECC_PATTERN[s][e]) break;
    end
    return port;
  endfunction

  // The plant lands at the next rising edge, after the writes of the last round.
  task automatic ecc_plant_all(input int key_bit, input int dest_bit);
    while (cycle < ecc_landed) @(posedge clk);
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++) ecc_flip(p, s, key_bit, dest_bit);
  endtask

  // Every pipe reads the eight keys, then pipe s moves the key in entry
  // mover[s] of sub-table s to port[s] (none for -1).
  task automatic ecc_round(input string what, input int mover [4], input logic [8:0] port [4]);
    int tags [4][8];
    int move_tags [4];
    int accepted;
    outcome_t item;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) tags[p][i] = submit(p, ecc_key[i / 2][i % 2], 1'b0, 9'd0);
      move_tags[p] = mover[p] < 0 ? 0 : submit(p, ecc_key[p][mover[p]], 1'b1, port[p]);
    end
    wait_idle();

    // reads
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++) begin
        item = result_of[tags[p][i]];
        result_of.delete(tags[p][i]);
        if (!item.hit || item.dest != ecc_port[i / 2][i % 2] || item.is_static || item.error)
          fail($sformatf("ecc, %s: pipe %0d reads %s%s for the key in sub-table %0d entry %0d, expected dest %0d",
                         what, p, entry_text(seen_entry(item)), pick(item.error, " with error", ""), i / 2, i % 2,
                         ecc_port[i / 2][i % 2]));
      end

    // moves
    accepted = -1;
    for (int p = 0; p < 4; p++) begin
      if (mover[p] < 0) continue;
      item = result_of[move_tags[p]];
      result_of.delete(move_tags[p]);
      accepted = item.cycle;
      if (!item.hit || item.dest != ecc_port[p][mover[p]] || !item.move || !item.learn || item.error)
        fail($sformatf("ecc, %s: pipe %0d move of the key in sub-table %0d entry %0d reads %s move %0d learn %0d%s",
                       what, p, p, mover[p], entry_text(seen_entry(item)), item.move, item.learn,
                       pick(item.error, " with error", "")));
      ecc_port[p][mover[p]] = port[p];
      port_of[ecc_key[p][mover[p]]] = port[p];
      ecc_moves++;
    end
    if (accepted >= 0) ecc_landed = accepted + ECC_LAND;
  endtask

  task automatic ecc_counts(input int k, output int counts [4]);
    for (int p = 0; p < 4; p++) count_read(pipe_count_address(p, k), counts[p]);
  endtask

  // full set of the plants run, or a new one
  task automatic ecc_setup();
    bit found;
    found = 1;
    for (int s = 0; s < 4; s++) if (buckets.count(s, full_index[s]) != 2) found = 0;
    if (!found) build_full_set();
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 2; e++) begin
        ecc_key[s][e] = buckets.held[s][full_index[s]][e];
        ecc_port[s][e] = port_of[ecc_key[s][e]];
      end
  endtask

  // INSERT MERGE
  // Bit b of the key word and bit b mod 26 of the destination word, with
  // the move taking the other entry, so that the merge must correct the
  // entry that stays. Check bits alternate.
  task automatic ecc_merge_rounds();
    int mover [4];
    logic [8:0] port [4];
    string what;
    string behind;
    behind = "no write before";
    for (int b = 0; b < ECC_KEY_BITS; b++) begin
      int stay;
      stay = b < 59 ? 0 : b < 118 ? 1 : b % 2;
      for (int s = 0; s < 4; s++) begin
        mover[s] = 1 - stay;
        port[s] = ecc_new_port(s, 1 - stay);
      end
      what = $sformatf("key bit %0d and destination bit %0d planted, %s", b, b % ECC_DEST_BITS, behind);
      ecc_plant_all(b, b % ECC_DEST_BITS);
      ecc_round(what, mover, port);
      if (report.errors != 0) return;
      behind = $sformatf("behind writes that kept entry %0d of words with key bit %0d and destination bit %0d", stay,
                         b, b % ECC_DEST_BITS);
    end
  endtask

  // The move rewrites the entry that holds the error, and the merge must
  // not correct the other entry's check bits. These moves leave the
  // destinations of ECC_PATTERN.
  task automatic ecc_replace_rounds();
    int mover [4];
    logic [8:0] port [4];
    int key_bits [2] = '{20, 80};
    int dest_bits [2] = '{4, 14};
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 4; s++) begin
        mover[s] = e;
        port[s] = ECC_PATTERN[s][e];
      end
      ecc_plant_all(key_bits[e], dest_bits[e]);
      ecc_round($sformatf("key bit %0d and destination bit %0d planted, behind the last merge round", key_bits[e],
                          dest_bits[e]), mover, port);
      if (report.errors != 0) return;
    end
  endtask

  // SCRUB WRITE-BACK
  // Each word gets its own bit, left in place for the scrub, which then
  // reads each of the four buckets once in its pass. No broadcast runs
  // meanwhile, so it moves one bucket a frame.
  task automatic ecc_scrub_pass();
    int none [4] = '{-1, -1, -1, -1};
    logic [8:0] port [4];
    int first [4];
    int last [4];
    int now;
    int start;

    // eight lookups and four scrub reads in each pipe, counted once the moves' reads are done
    while (cycle < ecc_landed) @(posedge clk);
    ecc_counts(COUNT_CORRECTED, first);
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        ecc_flip(p, s, (37 * p + 53 * s + 11) % ECC_KEY_BITS, (7 * p + 11 * s + 13) % ECC_DEST_BITS);
    start = cycle;
    ecc_round("bits planted for the scrub, behind moves that rewrote the entry holding the error", none, port);
    if (report.errors != 0) return;
    now = first[0];
    while (now - first[0] < 12 && cycle - start < 8 * ECC_SCRUB_FRAMES)
      count_read(pipe_count_address(0, COUNT_CORRECTED), now);
    ecc_counts(COUNT_CORRECTED, last);
    for (int p = 0; p < 4; p++)
      if (last[p] - first[p] != 12)
        fail($sformatf("ecc, scrub: pipe %0d counted %0d corrected reads in %0d cycles, not 8 lookups and 4 scrubs",
                       p, last[p] - first[p], cycle - start));
    $display("ecc: the scrub wrote the four buckets back within %0d cycles", cycle - start);
  endtask

  // CLEAN WORDS
  // Second bits behind the scrub, then moves that rewrite every bucket, and
  // reads that must count no corrected word.
  task automatic ecc_clean_check();
    int none [4] = '{-1, -1, -1, -1};
    int mover [4];
    logic [8:0] port [4];
    int first [4];
    int last [4];
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        ecc_flip(p, s, (37 * p + 53 * s + 70) % ECC_KEY_BITS, (7 * p + 11 * s + 2) % ECC_DEST_BITS);
    for (int s = 0; s < 4; s++) begin
      mover[s] = 0;
      port[s] = ecc_new_port(s, 0);
    end
    ecc_round("second bits planted behind the scrub's write-back", mover, port);
    if (report.errors != 0) return;

    while (cycle < ecc_landed) @(posedge clk);
    ecc_counts(COUNT_CORRECTED, first);
    ecc_round("reads behind the last moves", none, port);
    ecc_counts(COUNT_CORRECTED, last);
    for (int p = 0; p < 4; p++)
      if (last[p] != first[p])
        fail($sformatf("ecc: pipe %0d counted %0d corrected words in reads behind the last moves, expected none", p,
                       last[p] - first[p]));
  endtask

  task automatic test_guard_ecc();
    logic [31:0] status;
    int learns;
    int deletes;
    int uncorrectable [4];
    int start;
    ecc_setup();
    count_read(REG_LEARN_COUNT, learns);
    count_read(REG_DELETE_COUNT, deletes);
    ecc_counts(COUNT_UNCORRECTABLE, uncorrectable);
    reg_read(REG_STATUS, status);
    start = cycle;

    ecc_merge_rounds();
    if (report.errors == 0) ecc_replace_rounds();
    if (report.errors == 0) ecc_scrub_pass();
    if (report.errors == 0) ecc_clean_check();
    if (report.errors != 0) begin
      $display("ecc: stopped at the first failure");
      return;
    end

    // no uncorrectable word and no recovery anywhere
    reg_expect(REG_STATUS, 32'h10, 32'h0, "ecc, uncorrectable seen after single-bit errors only");
    reg_expect(REG_DELETE_COUNT, '1, 32'(deletes), "ecc, no recovery delete");
    reg_expect(REG_LEARN_COUNT, '1, 32'(learns + ecc_moves), "ecc, moves");
    for (int p = 0; p < 4; p++)
      reg_expect(pipe_count_address(p, COUNT_UNCORRECTABLE), '1, 32'(uncorrectable[p]),
                 $sformatf("ecc, pipe %0d uncorrectable words", p));
    $display("ecc: %0d moves over %0d cycles", ecc_moves, cycle - start);
  endtask
