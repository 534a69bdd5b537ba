-- SIZES AND SWITCHES

const
  SUBTABLES: 2;          -- one bucket each
  ENTRIES: 1;
  KEYS: 2;
  PORTS: 2;
  RECOVERY_PLACES: 3;
  ERRORS: 1;             -- uncorrectable words in one run, decayed or injected
  LOOKUPS: 3;            -- source lookups in one run
  COMMANDS: 2;           -- control commands in one run
  LOOKUP_DEPTH: 3;       -- read to request register
  EARLY_READ: 4;         -- lookups read at these phases only
  LATE_READ: 7;
  HOLD_INSERTS: true;
  RECHECK_AT_END: true;
  SPINE_FULL_DROP: false; -- the spine drops a learn whose corrected buckets are all full
  DELETE_FOLLOWING: true;
  INJECT_COUNTS_FULL: true; -- false counts an injected write by its entries, as release 1.0 did

type
  phase_t: 0..7;
  table_t: 0..SUBTABLES-1;
  key_t: scalarset(KEYS);
  port_t: scalarset(PORTS);
  copy_t: 0..1;          -- copy 0 takes lookups and errors, copy 1 only writes
  occ_t: 0..ENTRIES;
  stage_t: 0..LOOKUP_DEPTH-1;

  op_t: enum { OP_INSERT, OP_INSERT_ANY, OP_DELETE_KEY, OP_DELETE_BUCKET };
  status_t: enum { ST_NONE, ST_APPLIED, ST_NOT_APPLIED, ST_FULL };
  command_state_t: enum { CMD_IDLE, CMD_WAITING, CMD_ISSUED };
  kind_t: enum { K_NONE, K_LEARN, K_MOVE };

  entry_t: record
    present: boolean;
    dest: port_t;
    static: boolean;
  end;

  bucket_t: record
    bad: boolean;
    entry: array [key_t] of entry_t;
  end;

  table_copy_t: array [table_t] of bucket_t;

  -- a lookup between its read and the request register
  lookup_t: record
    valid: boolean;
    kind: kind_t;
    key: key_t;
    port: port_t;
    table: table_t;
    occ: array [table_t] of occ_t;
    bad: array [table_t] of boolean;
    marked: array [table_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    move: boolean;
    key: key_t;
    port: port_t;
    table: table_t;
    occ: array [table_t] of occ_t;
    marked: array [table_t] of boolean;  -- known unreadable while in the partition
  end;

  broadcast_t: record
    valid: boolean;
    op: op_t;
    key: key_t;
    dest: port_t;
    static: boolean;
    table: table_t;
    control: boolean;
    inject: boolean;     -- double-bit error in copy 0
  end;

  command_t: record
    state: command_state_t;
    op: op_t;
    key: key_t;
    dest: port_t;
    replay: boolean;
    inject: boolean;
    status: array [copy_t] of status_t;
  end;

var
  phase: phase_t;
  table: array [copy_t] of table_copy_t;
  lookup: array [stage_t] of lookup_t;
  learn: request_t;                              -- learn and move place
  delete_bucket: array [table_t] of boolean;     -- reserved places
  delete_key: array [key_t] of boolean;
  suspect: boolean;                              -- the write in flight follows a failed insert
  input: request_t;                              -- spine input register of the lookup pipe
  check: request_t;                              -- its check register
  broadcast: broadcast_t;                        -- spine broadcast register
  maintenance: broadcast_t;                      -- received, lands at phase 5
  command: command_t;
  status: array [copy_t] of status_t;            -- status of the write that landed
  status_control: boolean;
  acked: array [key_t] of boolean;
  acked_dest: array [key_t] of port_t;
  excused: array [key_t] of boolean;
  injected: array [table_t] of boolean;          -- unreadable from an injected write
  errors_left: 0..ERRORS;
  lookups_left: 0..LOOKUPS;
  commands_left: 0..COMMANDS;

-- BUCKET HELPERS

function occupancy(b: bucket_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if b.entry[k].present then n := n + 1; endif;
  endfor;
  return n;
end;

function read_occupancy(b: bucket_t): occ_t;
begin
  -- an unreadable bucket reports full
  if b.bad then return ENTRIES; endif;
  return occupancy(b);
end;

procedure clear_entry(var e: entry_t);
begin
  e.present := false;
  undefine e.dest;
  undefine e.static;
end;

procedure write_entry(var e: entry_t; d: port_t; s: boolean);
begin
  e.present := true;
  e.dest := d;
  e.static := s;
end;

function same_bucket(a: bucket_t; b: bucket_t): boolean;
begin
  if a.bad != b.bad then return false; endif;
  for k: key_t do
    if a.entry[k].present != b.entry[k].present then return false; endif;
    if a.entry[k].present then
      if a.entry[k].dest != b.entry[k].dest | a.entry[k].static != b.entry[k].static then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.op;
  undefine r.move;
  undefine r.key;
  undefine r.port;
  undefine r.table;
  undefine r.occ;
  undefine r.marked;
end;

procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.kind;
  undefine l.key;
  undefine l.port;
  undefine l.table;
  undefine l.occ;
  undefine l.bad;
  undefine l.marked;
end;

procedure clear_broadcast(var b: broadcast_t);
begin
  b.valid := false;
  undefine b.op;
  undefine b.key;
  undefine b.dest;
  undefine b.static;
  undefine b.table;
  undefine b.control;
  undefine b.inject;
end;

-- RECOVERY

procedure raise_bucket(c: copy_t; s: table_t);
begin
  if c = 1 then error "the clean copy raised a recovery delete"; endif;
  delete_bucket[s] := true;
end;

procedure raise_key(c: copy_t; k: key_t);
begin
  if c = 1 then error "the clean copy raised a recovery delete"; endif;
  delete_key[k] := true;
end;

procedure check_places();
var n: 0..SUBTABLES+KEYS;
begin
  n := 0;
  for s: table_t do
    if delete_bucket[s] then n := n + 1; endif;
  endfor;
  for k: key_t do
    if delete_key[k] then n := n + 1; endif;
  endfor;
  if n > RECOVERY_PLACES then error "recovery delete found no reserved place"; endif;
end;

function partition_recovery(): boolean;
begin
  return (exists s: table_t do delete_bucket[s] endexists)
       | (exists k: key_t do delete_key[k] endexists);
end;

function spine_recovery(): boolean;
begin
  return (input.valid & input.op != OP_INSERT) | (check.valid & check.op != OP_INSERT);
end;

function recovery_waiting(): boolean;
begin
  return partition_recovery() | spine_recovery();
end;

function delete_in_flight(k: key_t): boolean;
begin
  return (broadcast.valid & !broadcast.control
          & (broadcast.op = OP_DELETE_BUCKET | (broadcast.op = OP_DELETE_KEY & broadcast.key = k)))
       | (maintenance.valid & !maintenance.control
          & (maintenance.op = OP_DELETE_BUCKET | (maintenance.op = OP_DELETE_KEY & maintenance.key = k)));
end;

function recovery_for(k: key_t): boolean;
begin
  return (exists s: table_t do delete_bucket[s] endexists)
       | delete_key[k]
       | (exists i: stage_t do
            lookup[i].valid & (exists s: table_t do lookup[i].bad[s] endexists)
          endexists)
       | (input.valid & (input.op = OP_DELETE_BUCKET | (input.op = OP_DELETE_KEY & input.key = k)))
       | (check.valid & (check.op = OP_DELETE_BUCKET | (check.op = OP_DELETE_KEY & check.key = k)))
       | delete_in_flight(k);
end;

-- MAINTENANCE WRITE

function least_loaded(c: copy_t): table_t;
var best: table_t;
begin
  best := 0;
  for s: table_t do
    if occupancy(table[c][s]) < occupancy(table[c][best]) then best := s; endif;
  endfor;
  return best;
end;

procedure apply_broadcast(c: copy_t; b: broadcast_t; var st: status_t; var placed: boolean;
                          var written: boolean; var bucket: table_t);
var found: boolean;
    where: table_t;
    target: table_t;
    anybad: boolean;
begin
  alias t: table[c] do
  found := false;
  anybad := exists s: table_t do t[s].bad endexists;
  if b.op != OP_DELETE_BUCKET then
    for s: table_t do
      if !t[s].bad & t[s].entry[b.key].present then
        found := true;
        where := s;
      endif;
    endfor;
  endif;
  st := ST_APPLIED;
  placed := false;
  written := false;
  undefine bucket;

  switch b.op
  case OP_INSERT, OP_INSERT_ANY:
    if found then
      if b.op = OP_INSERT_ANY | !t[where].entry[b.key].static then
        write_entry(t[where].entry[b.key], b.dest, b.static);
        written := true;
        bucket := where;
      endif;
    elsif !anybad then
      if b.op = OP_INSERT & occupancy(t[b.table]) < ENTRIES then
        target := b.table;
      else
        target := least_loaded(c);
      endif;
      if occupancy(t[target]) < ENTRIES then
        write_entry(t[target].entry[b.key], b.dest, b.static);
        placed := true;
        written := true;
        bucket := target;
      else
        st := ST_FULL;
      endif;
    else
      if b.op = OP_INSERT & !t[b.table].bad & occupancy(t[b.table]) < ENTRIES then
        write_entry(t[b.table].entry[b.key], b.dest, b.static);
        placed := true;
        written := true;
        bucket := b.table;
      endif;
      raise_key(c, b.key);
      st := ST_NOT_APPLIED;
    endif;
    for s: table_t do
      if t[s].bad then raise_bucket(c, s); endif;
    endfor;

  case OP_DELETE_KEY:
    if found then
      clear_entry(t[where].entry[b.key]);
      written := true;
      bucket := where;
    elsif anybad then
      st := ST_NOT_APPLIED;
    endif;
    for s: table_t do
      if t[s].bad then raise_bucket(c, s); endif;
    endfor;

  case OP_DELETE_BUCKET:
    t[b.table].bad := false;
    for k: key_t do
      clear_entry(t[b.table].entry[k]);
    endfor;
    written := true;
    bucket := b.table;
  endswitch;
  endalias;
end;

-- OCCUPANCY ESTIMATE OF A GRANT NOT YET LANDED

procedure charge(var r: request_t; b: broadcast_t);
begin
  if b.valid & r.valid & r.op = OP_INSERT & !r.move then
    if b.op = OP_INSERT & b.control = false & b.static = false then
      -- a learn is charged to its preferred bucket, a move to none
      if b.key != r.key then
        if r.occ[b.table] < ENTRIES then r.occ[b.table] := r.occ[b.table] + 1; endif;
      endif;
    endif;
    if b.op = OP_INSERT_ANY & b.key != r.key then
      for s: table_t do
        if r.occ[s] < ENTRIES then r.occ[s] := r.occ[s] + 1; endif;
      endfor;
    endif;
  endif;
end;

function inserts(b: broadcast_t; k: key_t): boolean;
begin
  return b.valid & (b.op = OP_INSERT | b.op = OP_INSERT_ANY) & b.key = k;
end;

-- START

startstate "reset"
begin
  phase := 0;
  for c: copy_t do
    for s: table_t do
      table[c][s].bad := false;
      for k: key_t do
        clear_entry(table[c][s].entry[k]);
      endfor;
    endfor;
  endfor;
  for i: stage_t do
    clear_lookup(lookup[i]);
  endfor;
  clear_request(learn);
  for s: table_t do
    delete_bucket[s] := false;
    injected[s] := false;
  endfor;
  for k: key_t do
    delete_key[k] := false;
    acked[k] := false;
    undefine acked_dest[k];
    excused[k] := false;
  endfor;
  suspect := false;
  clear_request(input);
  clear_request(check);
  clear_broadcast(broadcast);
  clear_broadcast(maintenance);
  command.state := CMD_IDLE;
  undefine command.op;
  undefine command.key;
  undefine command.dest;
  undefine command.replay;
  undefine command.inject;
  undefine command.status;
  undefine status;
  status_control := false;
  errors_left := ERRORS;
  lookups_left := LOOKUPS;
  commands_left := COMMANDS;
end;

-- ENVIRONMENT

ruleset s: table_t do
  rule "uncorrectable error"
    errors_left > 0 & !table[0][s].bad & (phase = 0 | phase = 5 | phase = 6)
  ==>
  begin
    table[0][s].bad := true;
    errors_left := errors_left - 1;
    for k: key_t do
      if table[0][s].entry[k].present then excused[k] := true; endif;
    endfor;
  end;
endruleset;

-- an armed INJECT takes the run's one uncorrectable word
ruleset k: key_t; d: port_t; inject: boolean do
  rule "control insert"
    command.state = CMD_IDLE & phase = 0 & commands_left > 0 & (inject -> errors_left > 0)
  ==>
  begin
    commands_left := commands_left - 1;
    if inject then errors_left := errors_left - 1; endif;
    command.state := CMD_WAITING;
    command.op := OP_INSERT_ANY;
    command.key := k;
    command.dest := d;
    command.replay := false;
    command.inject := inject;
    acked[k] := false;
    undefine acked_dest[k];
    excused[k] := false;
  end;
endruleset;

ruleset k: key_t; inject: boolean do
  rule "control delete"
    command.state = CMD_IDLE & phase = 0 & commands_left > 0 & (inject -> errors_left > 0)
  ==>
  begin
    commands_left := commands_left - 1;
    if inject then errors_left := errors_left - 1; endif;
    command.state := CMD_WAITING;
    command.op := OP_DELETE_KEY;
    command.key := k;
    undefine command.dest;
    command.replay := false;
    command.inject := inject;
    acked[k] := false;
    undefine acked_dest[k];
    excused[k] := false;
  end;
endruleset;

-- END OF A CONTROL COMMAND, FROM THE STATUS AFTER ITS WRITE

procedure end_command();
var failed: boolean;
    full: boolean;
begin
  failed := exists c: copy_t do status[c] = ST_NOT_APPLIED endexists;
  if RECHECK_AT_END & recovery_for(command.key) then failed := true; endif;
  full := exists c: copy_t do status[c] = ST_FULL endexists;

  if failed & !command.replay then
    command.state := CMD_WAITING;
    command.replay := true;
  else
    if !failed & !full then
      if command.op = OP_INSERT_ANY then
        acked[command.key] := true;
        acked_dest[command.key] := command.dest;
      endif;
    endif;
    command.state := CMD_IDLE;
    undefine command.op;
    undefine command.key;
    undefine command.dest;
    undefine command.replay;
    undefine command.inject;
  endif;
end;

-- ONE CLOCK CYCLE
-- With use false the key and port are ignored and no lookup is presented.

ruleset use: boolean; k: key_t; d: port_t do
  rule "clock"
    true
  ==>
  var l: lookup_t;
      done: lookup_t;
      b: broadcast_t;
      st: status_t;
      found: boolean;
      where: table_t;
      best: table_t;
      full: boolean;
      placed: boolean;
      ignore: boolean;
      written: boolean;
      bucket: table_t;
      other: table_t;
      count: occ_t;
      held: boolean;
  begin
    -- the spine sees the recovery state from before this edge
    held := recovery_waiting();

    -- STATUS OF THE WRITE THAT LANDED LAST CYCLE
    if phase = 6 & status_control then
      if command.state != CMD_ISSUED then error "control status while no command is issued"; endif;
      for c: copy_t do
        command.status[c] := status[c];
      endfor;
      end_command();
      undefine command.status;
    endif;
    if phase = 6 then
      undefine status;
      status_control := false;
    endif;

    -- LOOKUP READ
    clear_lookup(l);
    -- one lookup in flight at a time keeps the state space small
    if use & (phase = EARLY_READ | phase = LATE_READ) & lookups_left > 0
       & forall i: stage_t do !lookup[i].valid endforall then
      lookups_left := lookups_left - 1;
      l.valid := true;
      l.key := k;
      l.port := d;
      found := false;
      for s: table_t do
        l.occ[s] := read_occupancy(table[0][s]);
        l.bad[s] := table[0][s].bad;
        l.marked[s] := table[0][s].bad;
        if !table[0][s].bad & table[0][s].entry[k].present then
          found := true;
          where := s;
        endif;
      endfor;
      if !found then
        l.kind := K_LEARN;
      elsif !table[0][where].entry[k].static & table[0][where].entry[k].dest != d then
        l.kind := K_MOVE;
        l.table := where;
      else
        l.kind := K_NONE;
        undefine l.port;
      endif;
    endif;

    -- REQUEST REGISTER
    done := lookup[LOOKUP_DEPTH - 1];
    for i: stage_t do
      if i > 0 then lookup[LOOKUP_DEPTH - i] := lookup[LOOKUP_DEPTH - 1 - i]; endif;
    endfor;
    lookup[0] := l;

    if done.valid then
      for s: table_t do
        if done.bad[s] then delete_bucket[s] := true; endif;
      endfor;
      check_places();
      if done.kind != K_NONE then
        -- one place for learns and moves: a full place drops the new one
        if !learn.valid then
          learn.valid := true;
          learn.op := OP_INSERT;
          learn.move := (done.kind = K_MOVE);
          learn.key := done.key;
          learn.port := done.port;
          if done.kind = K_MOVE then learn.table := done.table; endif;
          learn.occ := done.occ;
          learn.marked := done.marked;
        endif;
      endif;
    endif;

    -- MAINTENANCE WRITE AT PHASE 5
    if phase = 5 then
      if maintenance.valid then
        apply_broadcast(0, maintenance, st, placed, written, bucket);
        status[0] := st;
        if suspect & placed then delete_key[maintenance.key] := true; endif;
        suspect := DELETE_FOLLOWING & st = ST_NOT_APPLIED;

        -- an injected write stores a word that fails its check, a write of nothing plants nothing
        if written & maintenance.inject then
          table[0][bucket].bad := true;
          injected[bucket] := true;
          for k: key_t do
            if table[0][bucket].entry[k].present then excused[k] := true; endif;
          endfor;
        endif;

        apply_broadcast(1, maintenance, st, ignore, ignore, other);
        status[1] := st;
        check_places();
        status_control := maintenance.control;

        -- requests read before this write update the bucket it wrote
        if written then
          if table[0][bucket].bad & INJECT_COUNTS_FULL then
            count := ENTRIES;
          else
            count := occupancy(table[0][bucket]);
          endif;
          if learn.valid then
            learn.occ[bucket] := count;
            learn.marked[bucket] := table[0][bucket].bad;
          endif;
          for i: stage_t do
            if lookup[i].valid then
              lookup[i].occ[bucket] := count;
              lookup[i].marked[bucket] := table[0][bucket].bad;
            endif;
          endfor;
        endif;

        -- requests read before a clear of their bucket are stale
        if maintenance.op = OP_DELETE_BUCKET then
          delete_bucket[maintenance.table] := false;
          injected[maintenance.table] := false;
          for i: stage_t do
            if lookup[i].valid then lookup[i].bad[maintenance.table] := false; endif;
          endfor;
        endif;

        -- learns read before an insert of their key are dropped
        if maintenance.op = OP_INSERT | maintenance.op = OP_INSERT_ANY then
          if learn.valid & !learn.move & learn.key = maintenance.key then clear_request(learn); endif;
          for i: stage_t do
            if lookup[i].valid then
              if lookup[i].kind = K_LEARN & lookup[i].key = maintenance.key then
                lookup[i].kind := K_NONE;
              endif;
            endif;
          endfor;
        endif;
      else
        -- a frame without a write scrubs; the model lets it reach every bucket
        for s: table_t do
          if table[0][s].bad then delete_bucket[s] := true; endif;
        endfor;
        check_places();
        suspect := false;
      endif;
      clear_broadcast(maintenance);
    endif;


    -- SPINE GRANT AT THE EDGE THAT LOADS THE BROADCAST REGISTER
    clear_broadcast(b);
    if phase = 5 & check.valid then
      if check.op = OP_INSERT then
        if !(HOLD_INSERTS & held) then
          b.valid := true;
          b.op := OP_INSERT;
          b.key := check.key;
          b.dest := check.port;
          b.static := false;
          b.control := false;
          b.inject := false;
          if check.move then
            b.table := check.table;
          else
            best := 0;
            full := true;
            for s: table_t do
              if check.occ[s] < check.occ[best] then best := s; endif;
              if check.occ[s] < ENTRIES then full := false; endif;
              if !table[0][s].bad & check.occ[s] < occupancy(table[0][s]) then
                error "corrected occupancy missed a write";
              endif;
              if table[0][s].bad & check.marked[s] & check.occ[s] < ENTRIES then
                error "bucket known unreadable in the partition not counted full";
              endif;
              -- taken by the spine before the injected write landed: counted as a clean write
              if table[0][s].bad & injected[s] & !check.marked[s] & check.occ[s] < occupancy(table[0][s]) then
                error "injected write missed by the in-flight correction";
              endif;
            endfor;
            b.table := best;
            if SPINE_FULL_DROP & full then
              if exists s: table_t do !table[0][s].bad & occupancy(table[0][s]) < ENTRIES endexists then
                error "learn dropped as full beside a free place";
              endif;
              clear_broadcast(b);
            endif;
          endif;
          clear_request(check);
        endif;
      else
        b.valid := true;
        b.op := check.op;
        if b.op = OP_DELETE_KEY then b.key := check.key; else b.table := check.table; endif;
        b.control := false;
        b.inject := false;
        clear_request(check);
      endif;
    endif;
    if phase = 5 & !b.valid & command.state = CMD_WAITING & !held then
      b.valid := true;
      b.op := command.op;
      b.key := command.key;
      if command.op = OP_INSERT_ANY then
        b.dest := command.dest;
        b.static := true;
      endif;
      b.control := true;
      b.inject := command.inject;
      command.inject := false;
      command.state := CMD_ISSUED;
    endif;

    -- PARTITION RECEIVES THE BROADCAST
    if phase = 6 & broadcast.valid then
      maintenance := broadcast;
      clear_broadcast(broadcast);
    endif;

    -- GRANT UPDATES THE WAITING REQUESTS AND ENTERS THE BROADCAST REGISTER
    if b.valid then
      charge(input, b);
      charge(check, b);
      if b.op = OP_INSERT | b.op = OP_INSERT_ANY then
        if input.valid & input.op = OP_INSERT & !input.move & input.key = b.key then
          clear_request(input);
        endif;
      endif;
      broadcast := b;
    endif;

    -- CHECK REGISTER
    if !check.valid & input.valid then
      check := input;
      clear_request(input);
    endif;

    -- INPUT REGISTER TAKES RECOVERY DELETES AHEAD OF LEARNS
    -- one request of a requester in the spine at a time
    if !input.valid & !check.valid then
      for s: table_t do
        if !input.valid & delete_bucket[s] then
          input.valid := true;
          input.op := OP_DELETE_BUCKET;
          input.table := s;
          delete_bucket[s] := false;
        endif;
      endfor;
      for x: key_t do
        if !input.valid & delete_key[x] then
          input.valid := true;
          input.op := OP_DELETE_KEY;
          input.key := x;
          delete_key[x] := false;
        endif;
      endfor;
      if !input.valid & learn.valid then
        input := learn;
        clear_request(learn);
        -- grants not yet landed are added on entry
        charge(input, maintenance);
        charge(input, broadcast);
        if !input.move & (inserts(maintenance, input.key) | inserts(broadcast, input.key)) then
          clear_request(input);
        endif;
      endif;
    endif;

    -- a held learn would block the recovery deletes behind it
    if HOLD_INSERTS & check.valid & check.op = OP_INSERT & partition_recovery() then
      clear_request(check);
    endif;

    phase := (phase + 1) % 8;
  end;
endruleset;

-- PROPERTIES

function quiet(): boolean;
begin
  return command.state = CMD_IDLE & !recovery_waiting()
       & !learn.valid & !input.valid & !check.valid
       & !broadcast.valid & !maintenance.valid
       & (forall i: stage_t do !lookup[i].valid endforall)
       & (forall s: table_t do !table[0][s].bad endforall);
end;

invariant "no key twice in a copy"
  forall c: copy_t do
    forall k: key_t do
      forall s: table_t do
        forall u: table_t do
          (s != u & !table[c][s].bad & !table[c][u].bad & table[c][s].entry[k].present)
          -> !table[c][u].entry[k].present
        endforall
      endforall
    endforall
  endforall;

invariant "copies equal once quiet"
  quiet() -> forall s: table_t do same_bucket(table[0][s], table[1][s]) endforall;

invariant "acknowledged static entry kept"
  forall k: key_t do
    (acked[k] & !excused[k]) ->
    forall c: copy_t do
      exists s: table_t do
        !table[c][s].bad & table[c][s].entry[k].present
        & table[c][s].entry[k].static & table[c][s].entry[k].dest = acked_dest[k]
      endexists
    endforall
  endforall;

liveness "control command acknowledged"
  command.state = CMD_IDLE;
