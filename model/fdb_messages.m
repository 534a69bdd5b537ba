-- SIZES AND SWITCHES

const
  PIPES: 2;
  SUBTABLES: 2;          -- one bucket each
  ENTRIES: 1;            -- places in a bucket
  KEYS: 2;
  PORTS: 2;
  CHANNEL_DEPTH: 2;      -- broadcasts granted and not yet landed
  RECOVERY_PLACES: 3;    -- reserved queue places for recovery deletes
  ERRORS: 1;             -- uncorrectable errors in one run
  ERROR_PIPE: 1;
  LOOKUP_PIPE: 0;        -- the other pipe finds its errors by scrub
  HOLD_INSERTS: true;    -- hold learns and moves too while recovery waits
  RECHECK_AT_END: true;  -- replay a command that meets a recovery of its key
  DELETE_FOLLOWING: true; -- a pipe that fails an insert deletes new keys placed behind it

type
  pipe_t: 0..PIPES-1;
  table_t: 0..SUBTABLES-1;
  key_t: scalarset(KEYS);
  port_t: scalarset(PORTS);
  depth_t: 0..CHANNEL_DEPTH;
  slot_t: 0..CHANNEL_DEPTH-1;

  op_t: enum { OP_INSERT, OP_INSERT_ANY, OP_DELETE_KEY, OP_DELETE_BUCKET };
  status_t: enum { ST_NONE, ST_APPLIED, ST_NOT_APPLIED, ST_FULL };
  command_state_t: enum { CMD_IDLE, CMD_WAITING, CMD_ISSUED };

  entry_t: record
    present: boolean;
    dest: port_t;
    static: boolean;
  end;

  bucket_t: record
    bad: boolean;              -- uncorrectable word, invisible to reads
    entry: array [key_t] of entry_t;
  end;

  request_t: record
    valid: boolean;
    op: op_t;                  -- OP_INSERT for learns and moves
    move: boolean;
    key: key_t;
    port: port_t;
    table: table_t;
  end;

  broadcast_t: record
    op: op_t;
    key: key_t;
    dest: port_t;
    static: boolean;
    table: table_t;
    control: boolean;
  end;

  pipe_state_t: record
    copy: array [table_t] of bucket_t;
    delete_bucket: array [table_t] of boolean;   -- reserved places
    delete_key: array [key_t] of boolean;
    suspect: depth_t;                            -- broadcasts behind a failed insert
  end;

  command_t: record
    state: command_state_t;
    op: op_t;
    key: key_t;
    dest: port_t;
    replay: boolean;
    status: array [pipe_t] of status_t;
  end;

  acked_t: record
    valid: boolean;
    dest: port_t;
  end;

var
  pipe: array [pipe_t] of pipe_state_t;
  input: array [pipe_t] of request_t;            -- spine input registers
  channel: array [slot_t] of broadcast_t;        -- granted, landing in order
  count: depth_t;
  command: command_t;
  acked: array [key_t] of acked_t;               -- static entries acknowledged done
  excused: array [key_t] of boolean;             -- hit by a planted error since
  errors_left: 0..ERRORS;
  placed: boolean;                               -- the last write placed a new entry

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

-- RECOVERY PLACES

procedure check_places(p: pipe_t);
var n: 0..SUBTABLES+KEYS;
begin
  n := 0;
  for s: table_t do
    if pipe[p].delete_bucket[s] then n := n + 1; endif;
  endfor;
  for k: key_t do
    if pipe[p].delete_key[k] then n := n + 1; endif;
  endfor;
  if n > RECOVERY_PLACES then
    error "recovery delete found no reserved place";
  endif;
end;

procedure raise_bad_buckets(p: pipe_t);
begin
  for s: table_t do
    if pipe[p].copy[s].bad then pipe[p].delete_bucket[s] := true; endif;
  endfor;
  check_places(p);
end;

function any_bad(p: pipe_t): boolean;
begin
  return exists s: table_t do pipe[p].copy[s].bad endexists;
end;

-- recovery deletes of a key or of any bucket, waiting or not yet applied everywhere
function recovery_for(k: key_t): boolean;
begin
  return exists p: pipe_t do
           (exists s: table_t do pipe[p].delete_bucket[s] endexists)
         | pipe[p].delete_key[k]
         | (input[p].valid & input[p].op = OP_DELETE_BUCKET)
         | (input[p].valid & input[p].op = OP_DELETE_KEY & input[p].key = k)
         endexists
       | exists i: slot_t do
           i < count
           & (channel[i].op = OP_DELETE_BUCKET
              | (channel[i].op = OP_DELETE_KEY & !channel[i].control & channel[i].key = k))
         endexists;
end;

function recovery_waiting(): boolean;
begin
  return exists p: pipe_t do
           (exists s: table_t do pipe[p].delete_bucket[s] endexists)
         | (exists k: key_t do pipe[p].delete_key[k] endexists)
         | (input[p].valid & input[p].op != OP_INSERT)
         endexists;
end;

-- LEARN QUEUE

procedure queue_learn(p: pipe_t; m: boolean; k: key_t; d: port_t; t: table_t);
begin
  -- the queue place and the spine input register are taken as one place here,
  -- and a request that finds it full is dropped
  if !input[p].valid then
    input[p].valid := true;
    input[p].op := OP_INSERT;
    input[p].move := m;
    input[p].key := k;
    input[p].port := d;
    if m then input[p].table := t; else undefine input[p].table; endif;
  endif;
end;

procedure clear_input(p: pipe_t);
begin
  input[p].valid := false;
  undefine input[p].op;
  undefine input[p].move;
  undefine input[p].key;
  undefine input[p].port;
  undefine input[p].table;
end;

-- MAINTENANCE WRITE IN ONE PIPE

function least_loaded(p: pipe_t): table_t;
var best: table_t;
begin
  best := 0;
  for s: table_t do
    if occupancy(pipe[p].copy[s]) < occupancy(pipe[p].copy[best]) then best := s; endif;
  endfor;
  return best;
end;

function apply_broadcast(p: pipe_t; b: broadcast_t): status_t;
var found: boolean;
    where: table_t;
    target: table_t;
    st: status_t;
begin
  alias c: pipe[p].copy do

  -- find the key in the readable buckets
  found := false;
  if b.op != OP_DELETE_BUCKET then
    for s: table_t do
      if !c[s].bad & c[s].entry[b.key].present then
        found := true;
        where := s;
      endif;
    endfor;
  endif;
  st := ST_APPLIED;
  placed := false;

  switch b.op
  case OP_INSERT, OP_INSERT_ANY:
    if found then
      if b.op = OP_INSERT_ANY | !c[where].entry[b.key].static then
        write_entry(c[where].entry[b.key], b.dest, b.static);
      endif;
      raise_bad_buckets(p);
    elsif !any_bad(p) then
      if b.op = OP_INSERT & occupancy(c[b.table]) < ENTRIES then
        target := b.table;
      else
        target := least_loaded(p);
      endif;
      if occupancy(c[target]) < ENTRIES then
        write_entry(c[target].entry[b.key], b.dest, b.static);
        placed := true;
      else
        st := ST_FULL;
      endif;
    else
      -- not found beside an unreadable bucket: the key may sit there
      if b.op = OP_INSERT & !c[b.table].bad & occupancy(c[b.table]) < ENTRIES then
        write_entry(c[b.table].entry[b.key], b.dest, b.static);
        placed := true;
      endif;
      raise_bad_buckets(p);
      pipe[p].delete_key[b.key] := true;
      check_places(p);
      st := ST_NOT_APPLIED;
    endif;

  case OP_DELETE_KEY:
    if found then
      clear_entry(c[where].entry[b.key]);
    elsif any_bad(p) then
      st := ST_NOT_APPLIED;
    endif;
    raise_bad_buckets(p);

  case OP_DELETE_BUCKET:
    -- written whatever the read returned
    c[b.table].bad := false;
    for k: key_t do
      clear_entry(c[b.table].entry[k]);
    endfor;
    -- a queued delete of this bucket was read before this clear
    pipe[p].delete_bucket[b.table] := false;
  endswitch;

  return st;
  endalias;
end;

-- START

startstate "reset"
begin
  for p: pipe_t do
    for s: table_t do
      pipe[p].copy[s].bad := false;
      for k: key_t do
        clear_entry(pipe[p].copy[s].entry[k]);
      endfor;
      pipe[p].delete_bucket[s] := false;
    endfor;
    for k: key_t do
      pipe[p].delete_key[k] := false;
    endfor;
    clear_input(p);
    pipe[p].suspect := 0;
  endfor;
  placed := false;
  undefine channel;
  count := 0;
  command.state := CMD_IDLE;
  undefine command.op;
  undefine command.key;
  undefine command.dest;
  undefine command.replay;
  undefine command.status;
  for k: key_t do
    acked[k].valid := false;
    undefine acked[k].dest;
    excused[k] := false;
  endfor;
  errors_left := ERRORS;
end;

-- LOOKUPS AND SCRUB

ruleset k: key_t; d: port_t do
  rule "source lookup"
    true
  ==>
  var found: boolean;
      where: table_t;
      p: pipe_t;
  begin
    p := LOOKUP_PIPE;
    found := false;
    for s: table_t do
      if !pipe[p].copy[s].bad & pipe[p].copy[s].entry[k].present then
        found := true;
        where := s;
      endif;
    endfor;
    raise_bad_buckets(p);
    if !found then
      queue_learn(p, false, k, d, 0);
    elsif !pipe[p].copy[where].entry[k].static & pipe[p].copy[where].entry[k].dest != d then
      queue_learn(p, true, k, d, where);
    endif;
  end;
endruleset;

ruleset p: pipe_t; s: table_t do
  rule "scrub finds an uncorrectable bucket"
    pipe[p].copy[s].bad & !pipe[p].delete_bucket[s]
  ==>
  begin
    pipe[p].delete_bucket[s] := true;
    check_places(p);
  end;
endruleset;

ruleset s: table_t do
  rule "uncorrectable error"
    errors_left > 0 & !pipe[ERROR_PIPE].copy[s].bad
  ==>
  begin
    pipe[ERROR_PIPE].copy[s].bad := true;
    errors_left := errors_left - 1;
    for k: key_t do
      if pipe[ERROR_PIPE].copy[s].entry[k].present then excused[k] := true; endif;
    endfor;
  end;
endruleset;

-- REQUESTS INTO THE SPINE

ruleset p: pipe_t; s: table_t do
  rule "spine takes a bucket delete"
    !input[p].valid & pipe[p].delete_bucket[s]
  ==>
  begin
    input[p].valid := true;
    input[p].op := OP_DELETE_BUCKET;
    input[p].table := s;
    pipe[p].delete_bucket[s] := false;
  end;
endruleset;

ruleset p: pipe_t; k: key_t do
  rule "spine takes a key delete"
    !input[p].valid & pipe[p].delete_key[k]
  ==>
  begin
    input[p].valid := true;
    input[p].op := OP_DELETE_KEY;
    input[p].key := k;
    pipe[p].delete_key[k] := false;
  end;
endruleset;

-- CONTROL PORT

ruleset k: key_t; d: port_t do
  rule "control insert"
    command.state = CMD_IDLE
  ==>
  begin
    command.state := CMD_WAITING;
    command.op := OP_INSERT_ANY;
    command.key := k;
    command.dest := d;
    command.replay := false;
    acked[k].valid := false;
    undefine acked[k].dest;
    excused[k] := false;
  end;
endruleset;

ruleset k: key_t do
  rule "control delete"
    command.state = CMD_IDLE
  ==>
  begin
    command.state := CMD_WAITING;
    command.op := OP_DELETE_KEY;
    command.key := k;
    undefine command.dest;
    command.replay := false;
    acked[k].valid := false;
    undefine acked[k].dest;
    excused[k] := false;
  end;
endruleset;

-- GRANT AND BROADCAST

function channels_free(): boolean;
begin
  return count < CHANNEL_DEPTH;
end;

procedure send(b: broadcast_t);
var drop: boolean;
begin
  channel[count] := b;
  count := count + 1;

  -- waiting learns of an inserted key are dropped
  if b.op = OP_INSERT | b.op = OP_INSERT_ANY then
    for p: pipe_t do
      if input[p].valid & input[p].op = OP_INSERT then
        if !input[p].move & input[p].key = b.key then clear_input(p); endif;
      endif;
    endfor;
  endif;
end;

-- the spine prefers the least-loaded bucket of the requester's own copy
ruleset r: pipe_t do
  rule "grant a learn or move"
    input[r].valid & input[r].op = OP_INSERT & channels_free()
    & (HOLD_INSERTS -> !recovery_waiting())
  ==>
  var b: broadcast_t;
  begin
    b.op := OP_INSERT;
    b.key := input[r].key;
    b.dest := input[r].port;
    b.static := false;
    if input[r].move then b.table := input[r].table; else b.table := least_loaded(r); endif;
    b.control := false;
    clear_input(r);
    send(b);
  end;
endruleset;

-- a held learn would block the recovery deletes queued behind it
ruleset r: pipe_t do
  rule "spine drops a held learn"
    HOLD_INSERTS & input[r].valid & input[r].op = OP_INSERT & recovery_waiting()
  ==>
  begin
    clear_input(r);
  end;
endruleset;

ruleset r: pipe_t do
  rule "grant a recovery delete"
    input[r].valid & input[r].op != OP_INSERT & channels_free()
  ==>
  var b: broadcast_t;
  begin
    b.op := input[r].op;
    if b.op = OP_DELETE_KEY then
      b.key := input[r].key;
      undefine b.table;
    else
      undefine b.key;
      b.table := input[r].table;
    endif;
    undefine b.dest;
    undefine b.static;
    b.control := false;
    clear_input(r);
    send(b);
  end;
endruleset;

rule "grant the control command"
  command.state = CMD_WAITING & channels_free() & !recovery_waiting()
==>
var b: broadcast_t;
begin
  b.op := command.op;
  b.key := command.key;
  if command.op = OP_INSERT_ANY then
    b.dest := command.dest;
    b.static := true;
  else
    undefine b.dest;
    undefine b.static;
  endif;
  undefine b.table;
  b.control := true;
  command.state := CMD_ISSUED;
  for p: pipe_t do
    command.status[p] := ST_NONE;
  endfor;
  send(b);
end;

-- ACKNOWLEDGE OR REPLAY

-- decided when the control write lands, from the statuses that come with it
procedure end_command();
var failed: boolean;
    full: boolean;
    all_full: boolean;
begin
  failed := exists p: pipe_t do command.status[p] = ST_NOT_APPLIED endexists;
  if RECHECK_AT_END & recovery_for(command.key) then failed := true; endif;
  full := exists p: pipe_t do command.status[p] = ST_FULL endexists;
  all_full := forall p: pipe_t do command.status[p] = ST_FULL endforall;

  if failed & !command.replay then
    command.state := CMD_WAITING;
    command.replay := true;
    undefine command.status;
  else
    if failed then
      -- ends as failed
    elsif full then
      if !all_full then error "pipes disagree on a full table"; endif;
    else
      if command.op = OP_INSERT_ANY then
        acked[command.key].valid := true;
        acked[command.key].dest := command.dest;
      endif;
    endif;
    command.state := CMD_IDLE;
    undefine command.op;
    undefine command.key;
    undefine command.dest;
    undefine command.replay;
    undefine command.status;
  endif;
end;

-- WRITE LANDS

rule "write lands in every pipe"
  count > 0
==>
var b: broadcast_t;
    st: status_t;
begin
  b := channel[0];
  for i: slot_t do
    if i < CHANNEL_DEPTH - 1 then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  undefine channel[CHANNEL_DEPTH - 1];
  count := count - 1;

  for p: pipe_t do
    st := apply_broadcast(p, b);

    -- a write granted before a failed insert may place its key differently
    if pipe[p].suspect > 0 then
      pipe[p].suspect := pipe[p].suspect - 1;
      if placed then
        pipe[p].delete_key[b.key] := true;
        check_places(p);
      endif;
    endif;
    if DELETE_FOLLOWING & st = ST_NOT_APPLIED then
      pipe[p].suspect := count;
    endif;
    if b.control then
      if command.state != CMD_ISSUED then
        error "status of a control broadcast while no command is issued";
      endif;
      if command.status[p] != ST_NONE then
        error "second status for one control broadcast";
      endif;
      command.status[p] := st;
    endif;
  endfor;
  placed := false;
  if b.control then end_command(); endif;
end;

-- PROPERTIES

function quiet(): boolean;
begin
  return command.state = CMD_IDLE
       & !recovery_waiting()
       & forall p: pipe_t do
           !input[p].valid & !any_bad(p)
         endforall
       & count = 0;
end;

invariant "no key twice in a copy"
  forall p: pipe_t do
    forall k: key_t do
      forall s: table_t do
        forall u: table_t do
          (s != u & !pipe[p].copy[s].bad & !pipe[p].copy[u].bad
           & pipe[p].copy[s].entry[k].present)
          -> !pipe[p].copy[u].entry[k].present
        endforall
      endforall
    endforall
  endforall;

invariant "copies equal once quiet"
  quiet() ->
  forall p: pipe_t do
    forall s: table_t do
      same_bucket(pipe[p].copy[s], pipe[0].copy[s])
    endforall
  endforall;

invariant "acknowledged static entry kept"
  forall k: key_t do
    (acked[k].valid & !excused[k]) ->
    forall p: pipe_t do
      exists s: table_t do
        !pipe[p].copy[s].bad & pipe[p].copy[s].entry[k].present
        & pipe[p].copy[s].entry[k].static
        & pipe[p].copy[s].entry[k].dest = acked[k].dest
      endexists
    endforall
  endforall;

liveness "control command acknowledged"
  command.state = CMD_IDLE;
