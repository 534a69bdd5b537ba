-- SIZES AND SWITCHES

const
  RELEASE_21: true;          -- false gives release 2.0's spine
  PIN_RECORD: RELEASE_21;    -- landings seen while a request waits at the pins
  INPUT_DISCARD: RELEASE_21; -- input stage against the grant history
  HISTORY_KIND: RELEASE_21;  -- A and B hold the kind and sub-table
  RECORD_AFTER_TAKE: false;  -- also record in the cycle after a take
  ZERO_KEY: true;            -- the learned key is the all-zero key
  BUCKETS: 2;                -- sub-tables 0 and 1, one index
  PLACES: 3;                 -- reserved places in use at most
  READ_DEPTH: 3;             -- SRAM read edge to the queue inputs
  ERRORS: 1;                 -- new errors after a landing
  LEARNS: 1;                 -- learns of the key in one run

type
  phase_t: 0..7;
  pipe_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  choice_t: 0..BUCKETS;      -- BUCKETS reads no bad bucket
  place_t: 0..PLACES-1;
  count_t: 0..PLACES;
  stage_t: 0..READ_DEPTH-1;

  kind_t: enum { LEARN, DELETE_KEY, DELETE_BUCKET };

  -- cleared is not in the block: an identical DELETE_BUCKET lands after the read, or is on its way
  request_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    cleared: boolean;
  end;

  read_t: record
    bucket_delete: request_t;
    key_delete: boolean;
    learn: boolean;
  end;

  grant_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    requester: pipe_t;
  end;

  pipe_state_t: record
    bad: array [bucket_t] of boolean;
    read: array [stage_t] of read_t;
    place: array [place_t] of request_t;      -- oldest first
    count: count_t;
    normal: boolean;                          -- a learn in a normal place
    recovery: boolean;                        -- sts_recovery
    recovery_seen: boolean;                   -- sts_recovery registered in the spine
    pins: request_t;                          -- lrn_ register, valid is lrn_valid
    taken: boolean;                           -- the take of last cycle, as the partition sees it
    ready: boolean;                           -- lrn_ready
    landed: array [bucket_t] of boolean;      -- landings while the request at the pins waits
    input: request_t;
    input_landed: boolean;
    check: request_t;
  end;

var
  phase: phase_t;
  pipe: array [pipe_t] of pipe_state_t;
  a: grant_t;                                 -- latest grant
  b: grant_t;                                 -- the one before
  last: pipe_t;                               -- requester granted last
  hold: boolean;                              -- recovery hold of learns
  home: array [bucket_t] of pipe_t;           -- copy with the bad word
  renewed: array [bucket_t] of boolean;       -- bad again after a landing
  errors_left: 0..ERRORS;
  learns_left: 0..LEARNS;

-- REQUEST HELPERS

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.bucket;
  undefine r.cleared;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.kind;
  undefine g.bucket;
  undefine g.requester;
end;

procedure bucket_request(var r: request_t; x: bucket_t; cleared: boolean);
begin
  r.valid := true;
  r.kind := DELETE_BUCKET;
  r.bucket := x;
  r.cleared := cleared;
end;

procedure key_request(var r: request_t; k: kind_t);
begin
  r.valid := true;
  r.kind := k;
  undefine r.bucket;
  undefine r.cleared;
end;

function is_bucket(r: request_t; x: bucket_t): boolean;
begin
  return r.valid & r.kind = DELETE_BUCKET & r.bucket = x;
end;

function grant_clears(g: grant_t; x: bucket_t): boolean;
begin
  return g.valid & g.kind = DELETE_BUCKET & g.bucket = x;
end;

-- compare of a waiting request with the grant history
function history_matches(g: grant_t; r: request_t): boolean;
begin
  if !g.valid | r.kind != DELETE_BUCKET then return false; endif;
  if HISTORY_KIND then
    return g.kind = DELETE_BUCKET & g.bucket = r.bucket;
  endif;
  -- key and four indexes only: a DELETE_BUCKET carries key 0 and its index in every
  -- field, and both buckets have the same index
  return g.kind = DELETE_BUCKET | ZERO_KEY;
end;

-- the spine's registered peer compares, used by the merge in phase 0
function identical(g: grant_t; r: request_t): boolean;
begin
  if !g.valid | !r.valid | g.kind != r.kind | r.kind = LEARN then return false; endif;
  if r.kind = DELETE_BUCKET then return g.bucket = r.bucket; endif;
  return true;
end;

-- GHOST MARKS

procedure mark(var r: request_t; x: bucket_t);
begin
  if is_bucket(r, x) then
    r.cleared := true;
  endif;
end;

-- an identical delete has landed or is granted: every request waiting now was read before it lands
procedure mark_all(x: bucket_t);
begin
  for p: pipe_t do
    for i: stage_t do
      mark(pipe[p].read[i].bucket_delete, x);
    endfor;
    for j: place_t do
      mark(pipe[p].place[j], x);
    endfor;
    mark(pipe[p].pins, x);
    mark(pipe[p].input, x);
    mark(pipe[p].check, x);
  endfor;
end;

procedure check_discard(r: request_t);
begin
  if r.kind = DELETE_BUCKET & !r.cleared then
    error "DELETE_BUCKET of a new error discarded";
  endif;
end;

-- PARTITION QUEUE

-- the frame record holds the broadcast from f+2 to f+9
function record_clears(x: bucket_t): boolean;
begin
  if phase >= 2 then return grant_clears(a, x); endif;
  return grant_clears(b, x);
end;

procedure remove_place(p: pipe_t; j: place_t);
begin
  alias q: pipe[p] do
    for i: place_t do
      if i >= j & i < PLACES - 1 then q.place[i] := q.place[i + 1]; endif;
    endfor;
    clear_request(q.place[PLACES - 1]);
    q.count := q.count - 1;
  endalias;
end;

-- read before the clear that the frame record holds
procedure drop_stale(p: pipe_t);
var kept: array [place_t] of request_t;
    n: count_t;
begin
  n := 0;
  for j: place_t do
    clear_request(kept[j]);
  endfor;
  for j: place_t do
    if j < pipe[p].count then
      if pipe[p].place[j].kind = DELETE_BUCKET & record_clears(pipe[p].place[j].bucket) then
        check_discard(pipe[p].place[j]);
      else
        kept[n] := pipe[p].place[j];
        n := n + 1;
      endif;
    endif;
  endfor;
  pipe[p].place := kept;
  pipe[p].count := n;
end;

procedure append_place(p: pipe_t; r: request_t);
begin
  alias q: pipe[p] do
    if q.count = PLACES then error "recovery delete found no reserved place"; endif;
    q.place[q.count] := r;
    q.count := q.count + 1;
  endalias;
end;

-- READS

function lookup_slot(n: phase_t): boolean;
begin
  return n != 0 & n != 3;
end;

-- a scrub or a lookup reads any bucket, the read of a broadcast reads the key's buckets
function free_read(n: phase_t): boolean;
begin
  return lookup_slot(n) | (n = 3 & !a.valid);
end;

function leftmost_bad(p: pipe_t): choice_t;
begin
  for x: bucket_t do
    if pipe[p].bad[x] then return x; endif;
  endfor;
  return BUCKETS;
end;

function read_allowed(p: pipe_t; n: phase_t; c: choice_t): boolean;
begin
  if c = BUCKETS then return true; endif;
  return free_read(n) & pipe[p].bad[c];
end;

-- a DELETE_BUCKET of the bucket is raised and has not landed
function raised(s: array [pipe_t] of pipe_state_t; x: bucket_t): boolean;
begin
  return grant_clears(a, x)
       | exists p: pipe_t do
           (exists i: stage_t do is_bucket(s[p].read[i].bucket_delete, x) endexists)
         | (exists j: place_t do is_bucket(s[p].place[j], x) endexists)
         | is_bucket(s[p].pins, x) | is_bucket(s[p].input, x) | is_bucket(s[p].check, x)
         endexists;
end;

function eligible(q: pipe_state_t): boolean;
begin
  if !q.check.valid then return false; endif;
  if q.check.kind = LEARN then return !hold & !q.recovery_seen; endif;
  return true;
end;

-- START

ruleset start_last: pipe_t; second: pipe_t do
  startstate "reset"
  begin
    phase := 0;
    home[0] := 0;
    home[1] := second;
    for p: pipe_t do
      for x: bucket_t do
        pipe[p].bad[x] := (home[x] = p);
        pipe[p].landed[x] := false;
        renewed[x] := false;
      endfor;
      for i: stage_t do
        clear_request(pipe[p].read[i].bucket_delete);
        pipe[p].read[i].key_delete := false;
        pipe[p].read[i].learn := false;
      endfor;
      for j: place_t do
        clear_request(pipe[p].place[j]);
      endfor;
      pipe[p].count := 0;
      pipe[p].normal := false;
      pipe[p].recovery := false;
      pipe[p].recovery_seen := false;
      clear_request(pipe[p].pins);
      pipe[p].taken := false;
      pipe[p].ready := true;
      clear_request(pipe[p].input);
      pipe[p].input_landed := false;
      clear_request(pipe[p].check);
    endfor;

    clear_grant(a);
    clear_grant(b);
    last := start_last;
    hold := false;
    errors_left := ERRORS;
    learns_left := LEARNS;
  end;
endruleset;

-- ENVIRONMENT

ruleset x: bucket_t do
  rule "new error after the landing"
    errors_left > 0 & !pipe[home[x]].bad[x]
  ==>
  begin
    pipe[home[x]].bad[x] := true;
    renewed[x] := true;
    errors_left := errors_left - 1;
  end;
endruleset;

-- ONE CLOCK CYCLE
-- choice[p] is the bad bucket that pipe p's read at the next edge finds, if that read is free,
-- and the learner's lookup at that edge misses the key.

ruleset c0: choice_t; c1: choice_t; learner: 0..2 do
  rule "clock"
    read_allowed(0, (phase + 1) % 8, c0) & read_allowed(1, (phase + 1) % 8, c1)
    & (learner = 2 | (learns_left > 0 & lookup_slot((phase + 1) % 8)))
  ==>
  var now: array [pipe_t] of pipe_state_t;
      choice: array [pipe_t] of choice_t;
      take: array [pipe_t] of boolean;
      drop: boolean;
      waiting: boolean;
      granted: array [pipe_t] of boolean;
      winner: grant_t;
      landing: grant_t;
      entering: read_t;
      found: choice_t;
      n: phase_t;
      won: request_t;
      r: request_t;
  begin
    now := pipe;
    clear_request(won);
    choice[0] := c0;
    choice[1] := c1;
    n := (phase + 1) % 8;

    -- SPINE: TAKE, PICK IN PHASE 7
    waiting := false;
    for p: pipe_t do
      take[p] := now[p].pins.valid & now[p].ready;
      if now[p].input.valid & now[p].check.valid then
        error "two requests of one pipe in the spine";
      endif;
      granted[p] := false;
    endfor;
    clear_grant(winner);
    if phase = 7 then
      for p: pipe_t do
        if eligible(now[p]) & !winner.valid & (p != last | !eligible(now[1 - p])) then
          winner.valid := true;
          winner.kind := now[p].check.kind;
          if now[p].check.kind = DELETE_BUCKET then winner.bucket := now[p].check.bucket; endif;
          winner.requester := p;
          granted[p] := true;
        endif;
      endfor;
    endif;

    -- SPINE: INPUT AND CHECK STAGES
    for p: pipe_t do
      alias q: pipe[p] do
      -- merge with the grant of the last phase 7
      if phase = 0 & now[p].check.valid & identical(a, now[p].check) & a.requester != p then
        check_discard(now[p].check);
        clear_request(q.check);
      endif;
      if granted[p] then
        won := now[p].check;
        clear_request(q.check);
      endif;

      -- a held learn keeps its pipe's recovery deletes out of the spine
      if now[p].check.valid & now[p].check.kind = LEARN & now[p].recovery_seen then
        clear_request(q.check);
      endif;
      if now[p].check.valid & now[p].check.kind != LEARN then waiting := true; endif;

      if now[p].input.valid then
        drop := false;
        if INPUT_DISCARD & now[p].input.kind = DELETE_BUCKET then
          if history_matches(a, now[p].input) then
            drop := true;
            cover "input stage discard against A" true;
          endif;
          if phase <= 1 & history_matches(b, now[p].input) then
            drop := true;
            cover "input stage discard in the landing cycle" phase = 1;
          endif;
        endif;
        if PIN_RECORD & now[p].input_landed then
          drop := true;
          cover "discard at the take after waiting through the landing" true;
        endif;
        cover "other sub-table taken while the first is in flight"
          now[p].input.kind = DELETE_BUCKET & a.valid & a.kind = DELETE_BUCKET
          & a.bucket != now[p].input.bucket;
        if drop then
          check_discard(now[p].input);
        else
          q.check := now[p].input;
          if now[p].input.kind != LEARN then waiting := true; endif;
        endif;
      endif;

      q.ready := !take[p] & !q.check.valid;
      if take[p] then
        q.input := now[p].pins;
        q.input_landed := false;
        if now[p].pins.kind = DELETE_BUCKET then
          q.input_landed := now[p].landed[now[p].pins.bucket];
        endif;
        for x: bucket_t do
          q.landed[x] := false;
        endfor;
      else
        clear_request(q.input);
        q.input_landed := false;
      endif;

      -- landing cycle: B is the write that landed at this edge
      if PIN_RECORD & phase = 0 & b.valid & b.kind = DELETE_BUCKET & now[p].pins.valid & !take[p]
         & (RECORD_AFTER_TAKE | !now[p].taken) then
        q.landed[b.bucket] := true;
        cover "second request waits at the pins through the landing" is_bucket(now[p].pins, b.bucket);
      endif;
      cover "landing in the cycle after a take"
        phase = 0 & b.valid & b.kind = DELETE_BUCKET & now[p].pins.valid & now[p].taken;
      endalias;
    endfor;

    -- registered, so the hold lags a cycle
    hold := waiting | exists p: pipe_t do now[p].recovery_seen endexists;
    for p: pipe_t do
      pipe[p].recovery_seen := now[p].recovery;
    endfor;

    -- PARTITION: PLACES, OUTPUT REGISTER, QUEUE INPUTS
    for p: pipe_t do
      alias q: pipe[p] do
      drop_stale(p);

      entering := now[p].read[READ_DEPTH - 1];
      if entering.bucket_delete.valid then
        if record_clears(entering.bucket_delete.bucket) then
          check_discard(entering.bucket_delete);
          clear_request(entering.bucket_delete);
        else
          for j: place_t do
            if entering.bucket_delete.valid & is_bucket(q.place[j], entering.bucket_delete.bucket) then
              if q.place[j].cleared != entering.bucket_delete.cleared then
                error "reads before and after a landing merged";
              endif;
              clear_request(entering.bucket_delete);
            endif;
          endfor;
        endif;
      endif;
      if entering.key_delete then
        for j: place_t do
          if q.place[j].valid & q.place[j].kind = DELETE_KEY then entering.key_delete := false; endif;
        endfor;
      endif;

      q.recovery := now[p].count > 0 | (now[p].pins.valid & now[p].pins.kind != LEARN);

      -- lrn_valid stays high in the cycle after a take
      -- recovery deletes pass through a place, a learn goes straight to the pins when nothing waits
      if !now[p].pins.valid | now[p].taken then
        if q.count > 0 then
          q.pins := q.place[0];
          remove_place(p, 0);
        elsif q.normal then
          key_request(q.pins, LEARN);
          q.normal := false;
        elsif entering.learn then
          key_request(q.pins, LEARN);
          entering.learn := false;
        else
          clear_request(q.pins);
        endif;
      endif;
      q.taken := take[p];
      if entering.learn then
        if q.normal then error "second learn in the model"; endif;
        q.normal := true;
      endif;

      if entering.bucket_delete.valid then
        append_place(p, entering.bucket_delete);
      endif;
      if entering.key_delete then
        key_request(r, DELETE_KEY);
        append_place(p, r);
      endif;

      -- read pipeline, and the read at the next edge
      for i: stage_t do
        if i > 0 then q.read[READ_DEPTH - i] := now[p].read[READ_DEPTH - 1 - i]; endif;
      endfor;
      clear_request(q.read[0].bucket_delete);
      q.read[0].key_delete := false;
      q.read[0].learn := (learner = p);
      found := BUCKETS;
      if free_read(n) then
        found := choice[p];
      elsif n = 3 & a.valid & a.kind != DELETE_BUCKET then
        found := leftmost_bad(p);
        if found != BUCKETS & a.kind = LEARN then q.read[0].key_delete := true; endif;
      endif;
      if found != BUCKETS then
        bucket_request(q.read[0].bucket_delete, found, grant_clears(a, found));
        if raised(now, found) then
          switch n
          case 1: cover "second read at SRAM phase 6" true;
          case 2: cover "second read at SRAM phase 7" true;
          case 3: cover "second read at SRAM phase 0" true;
          case 4: cover "second read at SRAM phase 1" true;
          case 5: cover "second read at SRAM phase 2" true;
          case 6: cover "second read at SRAM phase 3" true;
          case 7: cover "second read at SRAM phase 4" true;
          endswitch;
          cover "scrub reads the bucket after its first raise" n = 3 & !a.valid;
          cover "second read while the first delete is in flight" grant_clears(a, found);
        endif;
      endif;
      endalias;
    endfor;

    -- GRANT EDGE: THE WRITE OF THE LAST FRAME LANDS, THE WINNER ENTERS A
    if phase = 7 then
      landing := a;
      if landing.valid & landing.kind = DELETE_BUCKET then
        for p: pipe_t do
          pipe[p].bad[landing.bucket] := false;
        endfor;
        mark_all(landing.bucket);
        mark(won, landing.bucket);
      endif;
      if winner.valid then
        if winner.kind = DELETE_BUCKET then
          if won.cleared then
            error "DELETE_BUCKET broadcast after an identical one landed";
          endif;
          cover "new error broadcast after the landing" renewed[winner.bucket];
          mark_all(winner.bucket);
        endif;
        last := winner.requester;
      endif;
      b := a;
      a := winner;
    endif;

    if learner != 2 then learns_left := learns_left - 1; endif;
    phase := n;
  end;
endruleset;
