`timescale 1ns/1ps

// SRAM ERROR PLANT
// The SRAM models take their planted errors from here, since the testbench
// may not reach into the design.
package fdb_tb_plant_pkg;

  typedef struct {
    int           pipe;
    bit           dest;                   // destination SRAM, else key SRAM
    int           subtable;
    int           address;
    logic [127:0] mask;                   // stored bits to invert
  } flip_t;

  flip_t flips [$];
  int    attached [int];                  // models found, by model_id

  function automatic int model_id(int pipe, bit dest, int subtable);
    return 8 * pipe + 4 * int'(dest) + subtable;
  endfunction

  // A model finds its pipe and sub-table in its own instance path, which
  // holds u_pipe<N> and g_table[<s>] in the RTL and in the netlists alike.
  function automatic void attach(string path, bit dest, output int pipe, output int subtable);
    pipe = -1;
    subtable = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_pipe") pipe = int'(path.getc(i + 6)) - 48;
      if (path.substr(i, i + 7) == "g_table[") subtable = int'(path.getc(i + 8)) - 48;
    end
    if (pipe < 0 || pipe > 3 || subtable < 0 || subtable > 3) begin
      pipe = -1;
      subtable = -1;
      return;
    end
    attached[model_id(pipe, dest, subtable)] = 1;
  endfunction

  // Inverts bits of one stored word at the model's next clock edge. A write
  // of the word at that edge wins, and the word stays spoiled until written.
  function automatic void flip(int pipe, bit dest, int subtable, int address, logic [127:0] mask);
    flip_t item;
    foreach (flips[i])
      if (flips[i].pipe == pipe && flips[i].dest == dest && flips[i].subtable == subtable &&
          flips[i].address == address) begin
        flips[i].mask ^= mask;
        return;
      end
    item.pipe = pipe;
    item.dest = dest;
    item.subtable = subtable;
    item.address = address;
    item.mask = mask;
    flips.push_back(item);
  endfunction

  // Takes the next flip for one model, if any.
  function automatic bit take(int pipe, bit dest, int subtable, output int address, output logic [127:0] mask);
    foreach (flips[i])
      if (flips[i].pipe == pipe && flips[i].dest == dest && flips[i].subtable == subtable) begin
        address = flips[i].address;
        mask = flips[i].mask;
        flips.delete(i);
        return 1;
      end
    return 0;
  endfunction

endpackage

// PARTITION PINS
// The monitor bound into the top copies the pipes' pins here. The sign-off's
// build leaves it out, and bound then stays 0.
package fdb_tb_pins_pkg;

  bit          bound [4];
  logic        rst_n [4];
  logic        lrn_valid [4];
  logic [1:0]  lrn_op [4];
  logic [57:0] lrn_key [4];               // {fid, mac}
  logic [8:0]  lrn_port [4];
  logic [7:0]  lrn_occ [4];
  logic        lrn_ready [4];
  logic        wb_valid [4];
  logic        wb_frame [4];
  logic [1:0]  wb_op [4];
  logic [57:0] wb_key [4];                // {fid, mac}
  logic [1:0]  wb_table [4];
  logic [7:0]  wb_index [4];
  logic [1:0]  wb_inject [4];
  logic [8:0]  wb_dest [4];
  logic        sts_applied [4];

endpackage

package fdb_tb_pkg;

  import fdb_code_pkg::*;

  typedef logic [57:0] key_t;             // {fid, mac}

  typedef struct packed {
    logic       present;
    logic [8:0] dest;
    logic       is_static;
  } entry_t;

  localparam entry_t ABSENT = '0;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_KEY_LOW = 16'h0002;
  localparam logic [15:0] REG_KEY_HIGH = 16'h0003;
  localparam logic [15:0] REG_ENTRY = 16'h0004;
  localparam logic [15:0] REG_COMMAND = 16'h0005;
  localparam logic [15:0] REG_INJECT = 16'h0006;
  localparam logic [15:0] REG_PIPE_COUNT = 16'h0010;
  localparam logic [15:0] REG_LEARN_COUNT = 16'h0020;
  localparam logic [15:0] REG_DELETE_COUNT = 16'h0021;
  localparam logic [15:0] REG_DUPLICATE_COUNT = 16'h0022;
  localparam logic [15:0] REG_FULL_COUNT = 16'h0023;
  localparam logic [31:0] ID_VALUE = 32'h4644_4201;

  localparam int COMMAND_INSERT = 1;
  localparam int COMMAND_DELETE = 2;
  localparam int RESULT_DONE = 0;
  localparam int RESULT_FULL = 1;
  localparam int RESULT_FAILED = 2;

  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_LOOKUP_DROPPED = 2;
  localparam int COUNT_LEARN_DROPPED = 3;

  // H3 HASH
  // The simulator copies a package function into every caller, so the
  // long loops live in a class, whose methods it builds once.
  class hash_util;
    static function logic [57:0] hash_mask(int table_index, int bit_index);
      case (table_index)
        0: return HASH0_MASK[bit_index];
        1: return HASH1_MASK[bit_index];
        2: return HASH2_MASK[bit_index];
        default: return HASH3_MASK[bit_index];
      endcase
    endfunction

    static function logic [7:0] bucket_of(key_t key, int table_index);
      logic [7:0] index;
      for (int b = 0; b < 8; b++) index[b] = ^(key & hash_mask(table_index, b));
      return index;
    endfunction

    // Basis of the keys that hash to zero in every chosen sub-table. A key
    // XORed with any combination of it keeps its buckets in those sub-tables.
    static function void null_basis(input logic [3:0] tables, ref key_t basis[$]);
      key_t rows[$];
      int pivots[$];
      int rank;
      basis.delete();
      for (int s = 0; s < 4; s++)
        if (tables[s])
          for (int b = 0; b < 8; b++) rows.push_back(hash_mask(s, b));

      // row echelon form
      rank = 0;
      for (int column = 0; column < 58 && rank < rows.size(); column++) begin
        int found;
        found = -1;
        for (int i = rank; i < rows.size(); i++)
          if (found < 0 && rows[i][column]) found = i;
        if (found < 0) continue;
        begin
          key_t swap;
          swap = rows[found];
          rows[found] = rows[rank];
          rows[rank] = swap;
        end
        for (int i = 0; i < rows.size(); i++)
          if (i != rank && rows[i][column]) rows[i] ^= rows[rank];
        pivots.push_back(column);
        rank++;
      end

      // one vector per free column
      for (int column = 0; column < 58; column++) begin
        bit is_pivot;
        key_t vector;
        is_pivot = 0;
        foreach (pivots[k]) if (pivots[k] == column) is_pivot = 1;
        if (is_pivot) continue;
        vector = '0;
        vector[column] = 1'b1;
        for (int k = 0; k < rank; k++)
          if (rows[k][column]) vector[pivots[k]] = 1'b1;
        basis.push_back(vector);
      end
    endfunction

    // One key whose four bucket indexes are the given ones (index bits 8s+7:8s
    // for sub-table s), with every free key bit 0.
    static function key_t key_with(logic [31:0] index);
      key_t rows [32];
      logic targets [32];
      int pivots [32];
      int rank;
      key_t key;
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 8; b++) begin
          rows[8 * s + b] = hash_mask(s, b);
          targets[8 * s + b] = index[8 * s + b];
        end

      // reduced row echelon form
      rank = 0;
      for (int column = 0; column < 58 && rank < 32; column++) begin
        int found;
        found = -1;
        for (int i = rank; i < 32; i++)
          if (found < 0 && rows[i][column]) found = i;
        if (found < 0) continue;
        begin
          key_t swap_row;
          logic swap_target;
          swap_row = rows[found];
          rows[found] = rows[rank];
          rows[rank] = swap_row;
          swap_target = targets[found];
          targets[found] = targets[rank];
          targets[rank] = swap_target;
        end
        for (int i = 0; i < 32; i++)
          if (i != rank && rows[i][column]) begin
            rows[i] ^= rows[rank];
            targets[i] ^= targets[rank];
          end
        pivots[rank] = column;
        rank++;
      end
      if (rank != 32) $display("ERROR hash masks of rank %0d, bucket indexes cannot all be chosen", rank);

      key = '0;
      for (int k = 0; k < rank; k++) key[pivots[k]] = targets[k];
      return key;
    endfunction
  endclass

  function automatic logic [7:0] bucket_of(key_t key, int table_index);
    return hash_util::bucket_of(key, table_index);
  endfunction

  function automatic void null_basis(input logic [3:0] tables, ref key_t basis[$]);
    hash_util::null_basis(tables, basis);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same stimulus.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function key_t key();
      bit [63:0] value;
      value = next();
      return value[57:0];
    endfunction
  endclass

  class text_util;
    static function string entry_text(entry_t entry);
      if (!entry.present) return "absent";
      if (entry.is_static) return $sformatf("dest %0d static", entry.dest);
      return $sformatf("dest %0d", entry.dest);
    endfunction

    // Strings of unequal length through ?: come out padded in some simulators.
    static function string pick(bit condition, string when_true, string when_false);
      if (condition) return when_true;
      return when_false;
    endfunction

    static function string key_text(key_t key);
      return $sformatf("%03x:%012x", key[57:48], key[47:0]);
    endfunction
  endclass

  function automatic string entry_text(entry_t entry);
    return text_util::entry_text(entry);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return text_util::pick(condition, when_true, when_false);
  endfunction

  function automatic string key_text(key_t key);
    return text_util::key_text(key);
  endfunction

  // REFERENCE MODEL
  // Each key has the value that lookups must return and the writes that
  // may still land, oldest first. A lookup that returns one of these
  // commits it and drops the older ones, so no later lookup may go back.
  typedef struct {
    entry_t entry;
    int     created;
    int     command;                      // 0 for a learn or a move
  } candidate_t;

  class key_record;
    entry_t     value;
    candidate_t pending[$];
    bit         tolerant;
  endclass

  class fdb_model;
    key_record records[key_t];
    int expiry_cycles = 4000;
    bit tolerant_all = 0;                 // errors planted: only the fields are checked

    function key_record record(key_t key);
      if (!records.exists(key)) begin
        records[key] = new();
        records[key].value = ABSENT;
        records[key].tolerant = 0;
      end
      return records[key];
    endfunction

    function void make_tolerant(key_t key);
      key_record entry_record;
      entry_record = record(key);
      entry_record.tolerant = 1;
    endfunction

    function void clear();
      foreach (records[key]) begin
        records[key].value = ABSENT;
        records[key].pending.delete();
      end
    endfunction

    function void expire(key_record entry_record, int cycle);
      for (int i = entry_record.pending.size() - 1; i >= 0; i--)
        if (entry_record.pending[i].command == 0 && entry_record.pending[i].created < cycle - expiry_cycles)
          entry_record.pending.delete(i);
    endfunction

    function void add_learn(key_t key, logic [8:0] port, int cycle);
      key_record entry_record;
      candidate_t candidate;
      entry_record = record(key);
      candidate.entry = '{present: 1'b1, dest: port, is_static: 1'b0};
      candidate.created = cycle;
      candidate.command = 0;
      if (entry_record.pending.size() > 0)
        if (entry_record.pending[$].entry == candidate.entry && entry_record.pending[$].command == 0) begin
          entry_record.pending[$].created = cycle;
          return;
        end
      if (entry_record.pending.size() >= 32) entry_record.pending.delete(0);

      // A delete still waiting may land before or after this learn.
      for (int i = entry_record.pending.size() - 1; i >= 0; i--)
        if (entry_record.pending[i].command != 0) begin
          if (!entry_record.pending[i].entry.present) entry_record.pending.insert(i, candidate);
          break;
        end
      entry_record.pending.push_back(candidate);
    endfunction

    // A delete may be overtaken by learns that were waiting, which then
    // insert the key again, so those stay possible after it.
    function void add_command(key_t key, entry_t entry, int command, int cycle);
      key_record entry_record;
      candidate_t candidate;
      candidate_t waiting[$];
      entry_record = record(key);
      foreach (entry_record.pending[i])
        if (entry_record.pending[i].command == 0) waiting.push_back(entry_record.pending[i]);
      candidate.entry = entry;
      candidate.created = cycle;
      candidate.command = command;
      entry_record.pending.push_back(candidate);
      if (!entry.present)
        foreach (waiting[i]) entry_record.pending.push_back(waiting[i]);
    endfunction

    function void commit_command(key_t key, int command);
      key_record entry_record;
      int position;
      entry_record = record(key);
      position = -1;
      foreach (entry_record.pending[i])
        if (position < 0 && entry_record.pending[i].command == command) position = i;
      if (position < 0) return;
      entry_record.value = entry_record.pending[position].entry;
      for (int i = 0; i <= position; i++) void'(entry_record.pending.pop_front());
      if (entry_record.value.is_static)
        for (int i = entry_record.pending.size() - 1; i >= 0; i--)
          if (entry_record.pending[i].command == 0) entry_record.pending.delete(i);
    endfunction

    function void cancel_command(key_t key, int command);
      key_record entry_record;
      entry_record = record(key);
      for (int i = entry_record.pending.size() - 1; i >= 0; i--)
        if (entry_record.pending[i].command == command) entry_record.pending.delete(i);
    endfunction

    function string expected_text(key_record entry_record);
      string text;
      text = entry_text(entry_record.value);
      foreach (entry_record.pending[i]) text = {text, " or ", entry_text(entry_record.pending[i].entry)};
      return text;
    endfunction

    // Check one result; returns an empty string when it is allowed.
    function string check(key_t key, bit source, logic [8:0] port, int cycle,
                          bit hit, logic [8:0] dest, bit is_static, bit move, bit learn,
                          bit error, bit errors_allowed);
      key_record entry_record;
      entry_t seen;
      bit expect_move;
      bit expect_learn;
      int position;

      // fields that follow from the entry that was read
      if (!hit && (dest != 0 || is_static || move))
        return "a miss with destination, static or move set";
      expect_move = hit && source && !is_static && dest != port;
      expect_learn = source && (!hit || expect_move);
      if (move != expect_move || learn != expect_learn)
        return $sformatf("move %0d learn %0d, expected %0d %0d", move, learn, expect_move, expect_learn);
      if (error && !errors_allowed)
        return "error flag set without a planted error";

      entry_record = record(key);
      seen = hit ? entry_t'{present: 1'b1, dest: dest, is_static: is_static} : ABSENT;
      if (!entry_record.tolerant && !tolerant_all && !error) begin
        expire(entry_record, cycle);
        if (seen != entry_record.value) begin
          position = -1;
          foreach (entry_record.pending[i])
            if (position < 0 && entry_record.pending[i].entry == seen) position = i;
          if (position < 0)
            return $sformatf("read %s, expected %s", entry_text(seen), expected_text(entry_record));
          entry_record.value = seen;
          for (int i = 0; i <= position; i++) void'(entry_record.pending.pop_front());
        end
      end
      if (learn) add_learn(key, port, cycle);
      return "";
    endfunction
  endclass

  // KEYS
  // Fresh keys touch no bucket of an earlier key, and related keys share
  // chosen buckets with a base key.
  class key_source;
    int           bucket_users [4][256];
    random_source rng;
    fdb_model     model;

    function new(random_source rng, fdb_model model);
      this.rng = rng;
      this.model = model;
      foreach (bucket_users[s, b]) bucket_users[s][b] = 0;
    endfunction

    function void mark(key_t key);
      for (int s = 0; s < 4; s++) bucket_users[s][bucket_of(key, s)]++;
    endfunction

    function bit touches_used(key_t key, logic [3:0] tables);
      for (int s = 0; s < 4; s++)
        if (tables[s] && bucket_users[s][bucket_of(key, s)] != 0) return 1;
      return 0;
    endfunction

    function key_t fresh();
      key_t key;
      for (int tries = 0; tries < 100000; tries++) begin
        key = rng.key();
        if (!model.records.exists(key) && !touches_used(key, 4'hf)) break;
      end
      mark(key);
      void'(model.record(key));
      return key;
    endfunction

    // A new key with the given bucket indexes.
    function key_t at(logic [31:0] index);
      key_t basis [$];
      key_t base;
      key_t key;
      null_basis(4'hf, basis);
      base = hash_util::key_with(index);
      for (int tries = 0; tries < 1000; tries++) begin
        key = base;
        foreach (basis[i]) if (rng.below(2) == 1) key ^= basis[i];
        if (!model.records.exists(key)) break;
      end
      for (int s = 0; s < 4; s++)
        if (bucket_of(key, s) != index[8 * s +: 8]) $display("ERROR key %h misses its chosen buckets", key);
      mark(key);
      void'(model.record(key));
      return key;
    endfunction

    // An index that no key of this run uses in the chosen sub-tables.
    function logic [7:0] unused_index(logic [3:0] tables = 4'hf);
      logic [7:0] index;
      bit used;
      for (int tries = 0; tries < 10000; tries++) begin
        index = 8'(rng.below(256));
        used = 0;
        for (int s = 0; s < 4; s++) if (tables[s] && bucket_users[s][index] != 0) used = 1;
        if (!used) break;
      end
      if (used) $display("ERROR no unused bucket index left");
      for (int s = 0; s < 4; s++) if (tables[s]) bucket_users[s][index]++;
      return index;
    endfunction

    function key_t related(key_t base, logic [3:0] tables);
      key_t basis [$];
      key_t key;
      null_basis(tables, basis);
      for (int tries = 0; tries < 100000; tries++) begin
        key = base;
        foreach (basis[i]) if (rng.below(2) == 1) key ^= basis[i];
        if (key != base && !model.records.exists(key) && !touches_used(key, ~tables)) break;
      end
      for (int s = 0; s < 4; s++)
        if (bucket_of(key, s) != bucket_of(base, s) && tables[s]) $display("ERROR related key does not share buckets");
      mark(key);
      void'(model.record(key));
      return key;
    endfunction
  endclass

  // BUCKET OCCUPANCY
  // Where the specification fixes it, the bucket that holds each key of the
  // buckets that a test fills on purpose.
  class bucket_model;
    key_t held [4][256][$];
    int   place_of [key_t];               // sub-table that holds the key

    function int count(int s, logic [7:0] index);
      return held[s][index].size();
    endfunction

    function void counts_of(key_t key, output int counts [4]);
      for (int s = 0; s < 4; s++) counts[s] = count(s, bucket_of(key, s));
    endfunction

    // least loaded of the four, leftmost on ties; -1 when all are full
    static function int least_loaded(int counts [4]);
      int best;
      best = -1;
      for (int s = 0; s < 4; s++)
        if (counts[s] < 2 && (best < 0 || counts[s] < counts[best])) best = s;
      return best;
    endfunction

    // the spine's choice: leftmost empty, else leftmost with one, else 3
    static function int pick(int counts [4]);
      for (int s = 0; s < 4; s++) if (counts[s] == 0) return s;
      for (int s = 0; s < 4; s++) if (counts[s] == 1) return s;
      return 3;
    endfunction

    function bit holds(key_t key);
      return place_of.exists(key);
    endfunction

    function void put(key_t key, int s);
      held[s][bucket_of(key, s)].push_back(key);
      place_of[key] = s;
    endfunction

    // Places a new key in the preferred bucket if it has room, else in the
    // least loaded one; returns the sub-table, or -1 when all four are full.
    function int insert(key_t key, int preferred = -1);
      int counts [4];
      int s;
      if (holds(key)) return place_of[key];
      counts_of(key, counts);
      s = (preferred >= 0 && counts[preferred] < 2) ? preferred : least_loaded(counts);
      if (s >= 0) put(key, s);
      return s;
    endfunction

    function void remove(key_t key);
      int s;
      if (!holds(key)) return;
      s = place_of[key];
      foreach (held[s][bucket_of(key, s)][i])
        if (held[s][bucket_of(key, s)][i] == key) begin
          held[s][bucket_of(key, s)].delete(i);
          break;
        end
      place_of.delete(key);
    endfunction

    function void clear_bucket(int s, logic [7:0] index);
      foreach (held[s][index][i]) place_of.delete(held[s][index][i]);
      held[s][index].delete();
    endfunction
  endclass

  // ERROR REPORT
  class bench_report;
    int errors = 0;

    function void fail(string message, int cycle);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == 40) begin
        $display("ERROR run stopped after 40 errors");
        $display("BENCH FAIL");
        $finish(0);
      end
    endfunction
  endclass

endpackage
