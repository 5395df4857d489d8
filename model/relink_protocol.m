-- pondweed-qm relink protocol: moves, drain markers, member failure and return

-- Three members, two buckets and two handles are the smallest size at which a
-- move A to B to C, a failover with a choice of survivor and two buckets on one
-- ring all occur. Counts run modulo COUNT_MOD with a drain window of WINDOW,
-- which stand for 2^13 and 2,048.
--
-- Only differences of counts matter, so a member keeps the number of
-- descriptors lost with its port (dequeue count - completion count - those
-- outstanding) and a marker keeps its distance (drain count - completion count
-- of its drain member) and its lead (dequeue count of its drain member - drain
-- count). A completion moves every distance against its member down by one and
-- a dequeue moves every lead up by one, modulo COUNT_MOD, as the 13-bit
-- counters see it.
--
-- Software moves and member falls are budgeted, and the three start states give
-- the budgets (two moves, two falls, one of each) that every review case needs.
-- Traffic, completions, returns and the sweep are not limited.
--
-- An enqueue or a dequeue visit is one step here, ring edit included, because
-- the ring manager decides at the time of the edit. The pipeline model covers
-- their cycles. A relink job takes the bucket lock and evaluates in one step and
-- has its edit accepted by the ring manager in a later one.
--
-- The sweep comes in two forms. With SWEEP_STOP at 0 it is one step under the
-- bucket lock that never stops. With SWEEP_STOP at 1 it is an engine job that
-- reads its word without the lock and clears a marker later, and it stops
-- while the clean count says that no word holds a marker. The second form
-- multiplies the states by more than three, so it is checked with two members
-- (make target relink_sweep), and again with three buckets and one planned move
-- (relink_sweep3), the fewest buckets at which, with two engines, the count can
-- fill while a sweep of a marked word is in flight. The first form is checked
-- at the size above.

const
  MEMBERS : 3;
  BUCKETS : 2;
  HANDLES : 2;
  ENGINES : 2;
  SLOTS : 2;
  COUNT_MOD : 8;
  WINDOW : 2;

  -- 1 where the sweep runs on the engines and stops on a clean map, 0 where
  -- it is one step under the bucket lock and never stops
  SWEEP_STOP : 0;

  -- planted faults for the catch runs, 0 in the design
  --   1 a member that is up but still out of service is served and chosen
  --   2 completion count not realigned when a member returns
  --   3 a passed marker blocks a new one
  --   4 a move replaces a live marker
  --   5 insert with no survivor is dropped
  --   6 insert into a member out of service does not mark it for a walk
  --   7 no drain window and no sweep: held while the counts differ
  --   8 the sweep bound counts completions only, not dequeues
  --   9 a map write that carries a marker does not restart the clean count
  --  10 the map is clean at a count of BUCKETS, without the engines
  --  11 the map is clean while a sweep is in flight
  --  12 a sweep read that finds a marker does not restart the clean count
  FAULT : 0;

type
  member_t : 0..MEMBERS-1;
  target_t : 0..MEMBERS;
  bucket_t : 0..BUCKETS-1;
  count_t : 0..COUNT_MOD-1;
  engine_t : 0..ENGINES-1;
  slot_t : 0..SLOTS-1;
  depth_t : 0..HANDLES;
  position_t : 0..HANDLES-1;
  budget_t : 0..2;
  clean_t : 0..BUCKETS + ENGINES;

  -- where a bucket is: on a member's ring, on no ring, or taken by the walk
  place_t : 0..MEMBERS+1;

  map_word_t : record
    member : member_t;
    drain_valid : boolean;
    drain_member : member_t;
    drain_distance : count_t;
    drain_lead : count_t;
  end;

  job_t : enum { JOB_IDLE, MOVE_WAIT, MOVE_EDIT, FAILOVER_WAIT, FAILOVER_EDIT,
                 SWEEP_READ, SWEEP_CLEAR };

  engine_rec_t : record
    job : job_t;
    bucket : bucket_t;
    target : member_t;
    empty : boolean;
  end;

var
  -- members
  mbr_up : array [member_t] of boolean;
  out_of_service : array [member_t] of boolean;
  pending : array [member_t] of boolean;
  armed : array [member_t] of boolean;
  walked : array [member_t] of boolean;
  lost : array [member_t] of count_t;
  outstanding : array [member_t] of array [position_t] of bucket_t;
  outstanding_len : array [member_t] of depth_t;

  -- buckets
  map : array [bucket_t] of map_word_t;
  queue_count : array [bucket_t] of depth_t;
  place : array [bucket_t] of place_t;
  move_pending : array [bucket_t] of boolean;

  -- relink controller
  engine : array [engine_t] of engine_rec_t;
  walking : boolean;
  walk_member : member_t;
  sweep_pointer : bucket_t;
  clean_count : clean_t;
  map_clean : boolean;

  -- environment
  moves_left : budget_t;
  falls_left : budget_t;
  quiet : boolean;

-- helpers

function nowhere() : place_t; begin return MEMBERS; end;
function in_walk() : place_t; begin return MEMBERS + 1; end;

function in_service(m : member_t) : boolean;
begin
  if FAULT = 1 then
    return mbr_up[m];
  endif;
  return mbr_up[m] & !out_of_service[m];
end;

function table_entry(a : member_t; s : slot_t) : member_t;
begin
  return (a + 1 + s) % MEMBERS;
end;

-- the member itself if in service, else the first slot from the bucket's own
-- whose member is in service, else none
function resolve(t : member_t; b : bucket_t) : target_t;
var s : slot_t;
begin
  if in_service(t) then
    return t;
  endif;
  for k : slot_t do
    s := (b + k) % SLOTS;
    if in_service(table_entry(t, s)) then
      return table_entry(t, s);
    endif;
  end;
  return MEMBERS;
end;

function held(b : bucket_t) : boolean;
begin
  if !map[b].drain_valid then
    return false;
  endif;
  if !in_service(map[b].drain_member) then
    return false;
  endif;
  if FAULT = 7 then
    return map[b].drain_distance != 0;
  endif;
  return map[b].drain_distance >= 1 & map[b].drain_distance <= WINDOW;
end;

-- A sweep holds no lock while it reads or waits for one.
function sweeping(e : engine_t) : boolean;
begin
  return engine[e].job = SWEEP_READ | engine[e].job = SWEEP_CLEAR;
end;

function locked(b : bucket_t) : boolean;
begin
  return exists e : engine_t do
    engine[e].job != JOB_IDLE & !sweeping(e) & engine[e].bucket = b
  end;
end;

function busy(b : bucket_t) : boolean;
begin
  return exists e : engine_t do engine[e].job != JOB_IDLE & engine[e].bucket = b end;
end;

function any_pending() : boolean;
begin
  return exists m : member_t do pending[m] end;
end;

function held_descriptors() : 0..BUCKETS * HANDLES + MEMBERS * HANDLES;
var n : 0..BUCKETS * HANDLES + MEMBERS * HANDLES;
begin
  n := 0;
  for b : bucket_t do n := n + queue_count[b]; end;
  for m : member_t do n := n + outstanding_len[m]; end;
  return n;
end;

procedure clear_marker(b : bucket_t);
begin
  map[b].drain_valid := false;
  undefine map[b].drain_member;
  undefine map[b].drain_distance;
  undefine map[b].drain_lead;
end;

-- clean map count

function clean_threshold() : clean_t;
begin
  if FAULT = 10 then
    return BUCKETS;
  endif;
  return BUCKETS + ENGINES;
end;

procedure restart_clean();
begin
  clean_count := 0;
  map_clean := false;
end;

procedure count_clean();
begin
  if clean_count != clean_threshold() then
    clean_count := clean_count + 1;
  endif;
end;

-- A write whose word carries a marker restarts the count. The ring link
-- writes into a neighbour's word would restart it too, but links are not
-- modelled here.
procedure map_written(b : bucket_t);
begin
  if map[b].drain_valid & FAULT != 9 then
    restart_clean();
  endif;
end;

-- marker (old member, its dequeue count now)
procedure new_marker(b : bucket_t; old : member_t);
begin
  map[b].drain_valid := true;
  map[b].drain_member := old;
  map[b].drain_distance := (outstanding_len[old] + lost[old]) % COUNT_MOD;
  map[b].drain_lead := 0;
end;

-- a marker that is not held counts as absent
procedure move_marker(b : bucket_t; old : member_t);
begin
  if FAULT = 3 & map[b].drain_valid then
    return;
  endif;
  if FAULT != 4 & held(b) then
    return;
  endif;
  new_marker(b, old);
end;

-- An insert into a member out of service marks it for a walk, and arms the
-- walk unless the bucket is a leftover of the walk of that same member.
procedure insert(b : bucket_t; t : member_t; leftover : boolean);
begin
  if place[b] != nowhere() & place[b] != in_walk() then
    error "insert of a bucket that is on a ring";
  endif;
  place[b] := t;
  map[b].member := t;
  map_written(b);
  if out_of_service[t] & FAULT != 6 then
    pending[t] := true;
    if !leftover then
      armed[t] := true;
    endif;
  endif;
end;

procedure arm_all();
begin
  for x : member_t do
    armed[x] := pending[x];
  end;
end;

procedure engine_idle(e : engine_t);
begin
  engine[e].job := JOB_IDLE;
  undefine engine[e].bucket;
  undefine engine[e].target;
  undefine engine[e].empty;
end;

-- clean once the count is full and no sweep is in flight
procedure sweep_done(e : engine_t);
begin
  engine_idle(e);
  if clean_count = clean_threshold()
     & (FAULT = 11 | !(exists x : engine_t do sweeping(x) end)) then
    map_clean := true;
  endif;
end;

-- After reset every member is out of service with a trivial walk pending.
procedure reset(moves : budget_t; falls : budget_t);
begin
  for m : member_t do
    mbr_up[m] := false;
    out_of_service[m] := true;
    pending[m] := true;
    armed[m] := true;
    walked[m] := false;
    lost[m] := 0;
    outstanding_len[m] := 0;
    undefine outstanding[m];
  end;
  for b : bucket_t do
    map[b].member := b % MEMBERS;
    clear_marker(b);
    queue_count[b] := 0;
    place[b] := nowhere();
    move_pending[b] := false;
  end;
  for e : engine_t do
    engine_idle(e);
  end;
  walking := false;
  undefine walk_member;
  sweep_pointer := 0;
  clean_count := 0;
  map_clean := SWEEP_STOP = 1;
  moves_left := moves;
  falls_left := falls;
  quiet := false;
end;

startstate "two moves" begin reset(2, 0); end;
startstate "two falls" begin reset(0, 2); end;
startstate "a move and a fall" begin reset(1, 1); end;

-- environment

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

ruleset m : member_t do

  -- Words in the FIFO and in flight are dropped, so their descriptors are lost.
  rule "member down"
    !quiet & mbr_up[m] & falls_left > 0
  ==>
  begin
    falls_left := falls_left - 1;
    mbr_up[m] := false;
    if !out_of_service[m] then
      out_of_service[m] := true;
      pending[m] := true;
      armed[m] := true;
      walked[m] := false;
    endif;
    lost[m] := (lost[m] + outstanding_len[m]) % COUNT_MOD;
    outstanding_len[m] := 0;
    undefine outstanding[m];
  end;

  rule "member up"
    !quiet & !mbr_up[m]
  ==>
  begin
    mbr_up[m] := true;
    arm_all();
  end;

  rule "completion"
    in_service(m) & outstanding_len[m] > 0
    & (FAULT != 8 | !(exists b : bucket_t do
          map[b].drain_valid & map[b].drain_member = m & !held(b)
          & map[b].drain_distance = WINDOW + 1
        end))
  ==>
  begin
    for p : position_t do
      if p + 1 < outstanding_len[m] then
        outstanding[m][p] := outstanding[m][p + 1];
      endif;
    end;
    undefine outstanding[m][outstanding_len[m] - 1];
    outstanding_len[m] := outstanding_len[m] - 1;
    for b : bucket_t do
      if map[b].drain_valid & map[b].drain_member = m then
        map[b].drain_distance := (map[b].drain_distance + COUNT_MOD - 1) % COUNT_MOD;
      endif;
    end;
  end;

end;

-- enqueue: a descriptor into an empty bucket inserts it into its member's ring,
-- or the survivor's, or with no survivor into its mapped member's ring

ruleset b : bucket_t do
  rule "enqueue"
    !quiet & held_descriptors() < HANDLES & !locked(b)
  ==>
  var t : target_t;
  begin
    if queue_count[b] = 0 then
      t := resolve(map[b].member, b);
      if t = MEMBERS then
        if FAULT != 5 then
          insert(b, map[b].member, false);
        endif;
      else
        insert(b, t, false);
      endif;
    endif;
    queue_count[b] := queue_count[b] + 1;
  end;
end;

-- dequeue visit: a moved bucket is unlinked into its target (or retagged if
-- that is this member), a held bucket is skipped, otherwise the head goes out

-- A dequeue that would carry a released marker's lead to COUNT_MOD - WINDOW
-- waits for the sweep. This is the sweep's timing bound, derived in the
-- specification, that no released marker is ever compared across a wrap.
function sweep_bound_reached(m : member_t) : boolean;
begin
  if FAULT = 7 | FAULT = 8 then
    return false;
  endif;
  return exists b : bucket_t do
    map[b].drain_valid & map[b].drain_member = m & !held(b)
    & map[b].drain_lead = COUNT_MOD - WINDOW - 1
  end;
end;

ruleset m : member_t do
  ruleset b : bucket_t do
    rule "dequeue visit"
      in_service(m) & place[b] = m & !locked(b)
    ==>
    var t : target_t;
    begin
      if queue_count[b] = 0 then
        error "empty bucket on a ring";
      endif;
      if map[b].member != m then
        t := resolve(map[b].member, b);
        if t = MEMBERS then
          t := map[b].member;
        endif;
        if t = m then
          map[b].member := m;
          map_written(b);
        else
          move_marker(b, m);
          place[b] := nowhere();
          insert(b, t, false);
        endif;
        move_pending[b] := false;
      elsif !held(b) & !sweep_bound_reached(m) then
        for x : member_t do
          if x != m then
            for p : position_t do
              if p < outstanding_len[x] then
                if outstanding[x][p] = b then
                  error "bucket delivered on its new member before the old member completed";
                endif;
              endif;
            end;
          endif;
        end;
        outstanding[m][outstanding_len[m]] := b;
        outstanding_len[m] := outstanding_len[m] + 1;
        for x : bucket_t do
          if map[x].drain_valid & map[x].drain_member = m then
            map[x].drain_lead := (map[x].drain_lead + 1) % COUNT_MOD;
          endif;
        end;
        queue_count[b] := queue_count[b] - 1;
        if queue_count[b] = 0 then
          place[b] := nowhere();
        endif;
      endif;
    end;
  end;
end;

-- relink jobs

ruleset e : engine_t do

  ruleset b : bucket_t do
    ruleset t : member_t do
      rule "software posts a move"
        !quiet & moves_left > 0 & engine[e].job = JOB_IDLE & !busy(b)
        & !walking & !any_pending()
      ==>
      begin
        moves_left := moves_left - 1;
        engine[e].job := MOVE_WAIT;
        engine[e].bucket := b;
        engine[e].target := t;
      end;
    end;
  end;

  -- The lock is already the engine's from dispatch, because no other job or
  -- traffic step runs on a locked bucket in this model. The move's map read
  -- restarts the clean count whatever it finds.
  rule "move evaluates"
    engine[e].job = MOVE_WAIT
  ==>
  var b : bucket_t;
  var t : target_t;
  begin
    b := engine[e].bucket;
    restart_clean();
    t := resolve(engine[e].target, b);
    if t = MEMBERS | t = map[b].member then
      engine_idle(e);
    else
      engine[e].target := t;
      engine[e].empty := queue_count[b] = 0;
      engine[e].job := MOVE_EDIT;
    endif;
  end;

  rule "ring manager: move write"
    engine[e].job = MOVE_EDIT
  ==>
  var b : bucket_t;
  var old : member_t;
  begin
    b := engine[e].bucket;
    if engine[e].empty != (queue_count[b] = 0) then
      error "bucket changed under its lock";
    endif;
    old := map[b].member;
    map[b].member := engine[e].target;
    if engine[e].empty then
      if in_service(old) then
        move_marker(b, old);
      endif;
      move_pending[b] := false;
    else
      if place[b] = nowhere() then
        error "non-empty bucket on no ring";
      endif;
      move_pending[b] := place[b] != engine[e].target;
    endif;
    map_written(b);
    engine_idle(e);
  end;

  ruleset b : bucket_t do
    rule "walker reaches a bucket"
      walking & place[b] = in_walk() & engine[e].job = JOB_IDLE & !locked(b)
    ==>
    begin
      engine[e].job := FAILOVER_WAIT;
      engine[e].bucket := b;
    end;
  end;

  rule "failover evaluates"
    engine[e].job = FAILOVER_WAIT
  ==>
  var b : bucket_t;
  var t : target_t;
  begin
    b := engine[e].bucket;
    t := resolve(map[b].member, b);
    if t = MEMBERS then
      t := map[b].member;
    endif;
    engine[e].target := t;
    engine[e].job := FAILOVER_EDIT;
  end;

  rule "ring manager: failover insert"
    engine[e].job = FAILOVER_EDIT
  ==>
  var b : bucket_t;
  var t : member_t;
  begin
    b := engine[e].bucket;
    t := engine[e].target;
    if place[b] != in_walk() then
      error "unexpected failover insert";
    endif;
    insert(b, t, t = walk_member);
    move_pending[b] := false;
    engine_idle(e);
  end;

  -- sweep: the next map word on a free engine, paused while a walk is pending
  -- or running and stopped while the map is clean

  rule "sweep starts"
    SWEEP_STOP = 1 & FAULT != 7 & !walking & !any_pending() & !map_clean
    & engine[e].job = JOB_IDLE
  ==>
  begin
    engine[e].job := SWEEP_READ;
    engine[e].bucket := sweep_pointer;
    sweep_pointer := (sweep_pointer + 1) % BUCKETS;
  end;

  -- without the lock
  rule "sweep reads its word"
    engine[e].job = SWEEP_READ
  ==>
  var b : bucket_t;
  begin
    b := engine[e].bucket;
    if map[b].drain_valid then
      if FAULT != 12 then
        restart_clean();
      endif;
      engine[e].job := SWEEP_CLEAR;
    else
      count_clean();
      sweep_done(e);
    endif;
  end;

  -- A held marker ends the sweep without the lock. Otherwise the word is
  -- cleared under the lock, and a word that lost its marker meanwhile was
  -- written, so the engine reads it again and counts it.
  rule "ring manager: sweep write"
    engine[e].job = SWEEP_CLEAR & (held(engine[e].bucket) | !locked(engine[e].bucket))
  ==>
  var b : bucket_t;
  begin
    b := engine[e].bucket;
    if !map[b].drain_valid then
      count_clean();
    elsif !held(b) then
      clear_marker(b);
    endif;
    sweep_done(e);
  end;

end;

-- walker

ruleset a : member_t do

  rule "walk takes a ring"
    !walking & pending[a] & armed[a]
  ==>
  begin
    armed[a] := false;
    walking := true;
    walk_member := a;
    for b : bucket_t do
      if place[b] = a then
        place[b] := in_walk();
      endif;
    end;
  end;

  rule "member returns to service"
    out_of_service[a] & mbr_up[a] & walked[a] & !(walking & walk_member = a)
  ==>
  begin
    out_of_service[a] := false;
    pending[a] := false;
    if FAULT != 2 then
      for b : bucket_t do
        if map[b].drain_valid & map[b].drain_member = a then
          map[b].drain_distance := (map[b].drain_distance + COUNT_MOD - lost[a]) % COUNT_MOD;
        endif;
      end;
      lost[a] := 0;
    endif;
    arm_all();
  end;

end;

rule "walk ends"
  walking
  & !(exists b : bucket_t do place[b] = in_walk() end)
  & !(exists e : engine_t do engine[e].job = FAILOVER_WAIT | engine[e].job = FAILOVER_EDIT end)
==>
begin
  walked[walk_member] := true;
  pending[walk_member] := exists b : bucket_t do place[b] = walk_member end;
  walking := false;
  undefine walk_member;
end;

-- sweep in one step: one map word at a time under the bucket lock, paused
-- while a walk is pending or running

rule "sweep"
  SWEEP_STOP = 0 & FAULT != 7 & !walking & !any_pending() & !locked(sweep_pointer)
==>
var b : bucket_t;
begin
  b := sweep_pointer;
  sweep_pointer := (sweep_pointer + 1) % BUCKETS;
  if map[b].drain_valid & !held(b) then
    clear_marker(b);
  endif;
end;

-- properties

invariant "a bucket is on its mapped member's ring unless a planned move waits"
  forall b : bucket_t do
    (place[b] < MEMBERS & !locked(b)) -> (map[b].member = place[b] | move_pending[b])
  end;

invariant "no bucket with descriptors is lost"
  forall b : bucket_t do
    (queue_count[b] > 0) = (place[b] != nowhere())
  end;

invariant "a ring of a member out of service is walked again"
  forall b : bucket_t do
    (place[b] < MEMBERS) -> (!out_of_service[place[b]] | pending[place[b]])
  end;

invariant "counts match outstanding descriptors"
  forall m : member_t do
    in_service(m) -> (lost[m] = 0)
  end;

invariant "a held marker never exceeds its member's outstanding count"
  forall b : bucket_t do
    held(b) -> (map[b].drain_distance <= outstanding_len[map[b].drain_member])
  end;

invariant "no map word holds a marker while the map is clean"
  map_clean -> forall b : bucket_t do !map[b].drain_valid end;

liveness "every bucket drains while a member is up"
  (forall b : bucket_t do queue_count[b] = 0 end)
  | (forall m : member_t do !mbr_up[m] end);
