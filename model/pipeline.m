-- pondweed-qm map pipeline, cycle by cycle: ring edits, bank write buffers,
-- ring contexts, relink writes and the failover walker

-- Two members, three buckets and two map banks (buckets 0 and 2 share bank 0),
-- with write buffers of two entries for the four of the design, are the
-- smallest size at which two ring edits, a relink write and the walker meet on
-- one bank. Member 0 can fall once and member 1 is its survivor. The rule
-- "cycle" is one core cycle, and its parameters are the inputs of that cycle.
--
-- A map word holds member and ring link. Markers and the queue table are left
-- to the protocol model: a bucket's count is a flop here, changed at E3 and
-- D3, which the bucket check keeps exact. One enqueue and one dequeue past D1
-- are in flight at a time, and a walker read is made only while the failover
-- queue has room for it.

const
  MEMBERS : 2;
  BUCKETS : 3;
  BANKS : 2;
  DEPTH : 2;
  DESCRIPTORS : 4;
  FAILOVER_DEPTH : 2;

  -- planted faults for the catch runs, 0 in the design
  --   1 an edit goes without checking room in the write buffers
  --   2 relink engines do not take lane writes into their word
  --   3 a relink write does not refresh a ring's cached previous word
  --   4 the walker uses the raw link without the merged compare
  --   5 no bucket check between a relink job and traffic
  FAULT : 0;

type
  member_t : 0..MEMBERS-1;
  bucket_t : 0..BUCKETS-1;
  bank_t : 0..BANKS-1;
  entry_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  count_t : 0..DESCRIPTORS;
  lane_t : 0..3;
  lanes_t : 0..4;
  input_bucket_t : 0..BUCKETS;
  input_member_t : 0..MEMBERS;
  failover_index_t : 0..FAILOVER_DEPTH-1;
  failover_fill_t : 0..FAILOVER_DEPTH;

  word_t : record
    member : member_t;
    next : bucket_t;
  end;

  write_t : record
    address : bucket_t;
    word : word_t;
  end;

  stage_t : record
    valid : boolean;
    bucket : bucket_t;
    member : member_t;
  end;

  context_t : record
    valid : boolean;
    current : bucket_t;
    previous : bucket_t;
    previous_word : word_t;
    override_valid : boolean;
    override : bucket_t;
  end;

  edit_kind_t : enum { EDIT_NONE, EDIT_INSERT, EDIT_ADVANCE, EDIT_REMOVE, EDIT_WRITE, EDIT_TAKE };

  edit_t : record
    kind : edit_kind_t;
    bucket : bucket_t;
    member : member_t;
    word : word_t;
  end;

  engine_state_t : enum { ENGINE_IDLE, ENGINE_LOCK, ENGINE_READ, ENGINE_WAIT1, ENGINE_WAIT2, ENGINE_EDIT };

  walk_read_t : record
    valid : boolean;
    bucket : bucket_t;
    raw_next : bucket_t;
  end;

var
  -- map store
  macro : array [bucket_t] of word_t;
  buffer : array [bank_t] of array [entry_t] of write_t;
  buffer_fill : array [bank_t] of fill_t;
  urgent : array [bank_t] of boolean;
  write_register : array [lane_t] of write_t;
  write_count : lanes_t;
  decided : array [lane_t] of write_t;
  decided_count : lanes_t;

  -- ring manager
  context : array [member_t] of context_t;

  -- enqueue: E1 asks for the map read, E2 macro, E3 data and insert queue
  enq_e1 : stage_t;
  enq_e2 : stage_t;
  enq_e3 : stage_t;
  insert_queue : stage_t;

  -- dequeue: D1 asks, D2 macro, D3 data and decision into the edit queue
  deq_d1 : stage_t;
  deq_d2 : stage_t;
  deq_d3 : stage_t;
  deq_edit : edit_t;
  in_flight : array [member_t] of boolean;

  -- relink engine: a planned move that writes a new member
  engine_state : engine_state_t;
  engine_bucket : bucket_t;
  engine_word : word_t;

  -- walker of member 0 and its failover jobs into member 1
  walk_running : boolean;
  walk_take : boolean;
  walk_start : bucket_t;
  walk_issue_valid : boolean;
  walk_issue : bucket_t;
  walk_s1 : walk_read_t;
  walk_s2 : walk_read_t;
  walk_pending : boolean;
  out_of_service : boolean;
  failover_queue : array [failover_index_t] of bucket_t;
  failover_fill : failover_fill_t;
  failover_locked : boolean;

  -- ghosts: count, ring, taken by the walk, member
  count : array [bucket_t] of count_t;
  ring_of : array [bucket_t] of input_member_t;
  taken : array [bucket_t] of boolean;
  ghost_member : array [bucket_t] of member_t;

  enqueues_left : count_t;
  moves_left : 0..1;
  quiet : boolean;

-- map views

function bank(b : bucket_t) : bank_t;
begin
  return b % BANKS;
end;

-- macro and write buffers: what a read granted two cycles ago returns
function merged(b : bucket_t) : word_t;
var w : word_t;
begin
  w := macro[b];
  for i : entry_t do
    if i < buffer_fill[bank(b)] then
      if buffer[bank(b)][i].address = b then
        w := buffer[bank(b)][i].word;
      endif;
    endif;
  end;
  return w;
end;

-- every write decided so far
function newest(b : bucket_t) : word_t;
var w : word_t;
begin
  w := merged(b);
  for i : lane_t do
    if i < write_count then
      if write_register[i].address = b then
        w := write_register[i].word;
      endif;
    endif;
  end;
  return w;
end;

function register_writes(k : bank_t) : lanes_t;
var n : lanes_t;
begin
  n := 0;
  for i : lane_t do
    if i < write_count then
      if bank(write_register[i].address) = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function single(m : member_t) : boolean;
begin
  return context[m].previous = context[m].current;
end;

-- bucket check

function engine_holds(b : bucket_t) : boolean;
begin
  return engine_state != ENGINE_IDLE & engine_state != ENGINE_LOCK & engine_bucket = b;
end;

function failover_holds(b : bucket_t) : boolean;
begin
  return exists i : failover_index_t do i < failover_fill & failover_queue[i] = b end;
end;

-- a failover job holds its bucket from its lock grant to its insert
function failover_locks(b : bucket_t) : boolean;
begin
  return failover_locked & failover_queue[0] = b;
end;

function relink_holds(b : bucket_t) : boolean;
begin
  if FAULT = 5 then
    return false;
  endif;
  return engine_holds(b) | failover_locks(b);
end;

function enqueue_holds(b : bucket_t) : boolean;
begin
  return (enq_e1.valid & enq_e1.bucket = b) | (enq_e2.valid & enq_e2.bucket = b)
       | (enq_e3.valid & enq_e3.bucket = b) | (insert_queue.valid & insert_queue.bucket = b);
end;

function dequeue_holds(b : bucket_t) : boolean;
begin
  return (deq_d1.valid & deq_d1.bucket = b) | (deq_d2.valid & deq_d2.bucket = b)
       | (deq_d3.valid & deq_d3.bucket = b) | (deq_edit.kind != EDIT_NONE & deq_edit.bucket = b);
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.bucket;
  undefine s.member;
end;

procedure clear_walk_read(var r : walk_read_t);
begin
  r.valid := false;
  undefine r.bucket;
  undefine r.raw_next;
end;

-- edits and their writes

-- A decided write goes into the write register and onto the lanes, where a
-- relink engine that has captured its word takes it.
procedure decide_write(b : bucket_t; w : word_t);
begin
  decided[decided_count].address := b;
  decided[decided_count].word := w;
  decided_count := decided_count + 1;
  if (engine_state = ENGINE_WAIT2 | engine_state = ENGINE_EDIT) & engine_bucket = b
     & FAULT != 2 then
    engine_word := w;
  endif;
end;

function make_word(m : member_t; n : bucket_t) : word_t;
var w : word_t;
begin
  w.member := m;
  w.next := n;
  return w;
end;

function edit_writes(e : edit_t; k : bank_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  switch e.kind
  case EDIT_INSERT:
    if bank(e.bucket) = k then n := n + 1; endif;
    if context[e.member].valid then
      if bank(context[e.member].previous) = k then n := n + 1; endif;
    endif;
  case EDIT_REMOVE:
    if !single(e.member) then
      if bank(context[e.member].previous) = k then n := n + 1; endif;
    endif;
  case EDIT_WRITE:
    if bank(e.bucket) = k then n := n + 1; endif;
  else
  endswitch;
  return n;
end;

function edit_member(e : edit_t) : input_member_t;
begin
  if e.kind = EDIT_WRITE then
    return MEMBERS;
  endif;
  return e.member;
end;

procedure apply_edit(e : edit_t);
var t : member_t;
var n : bucket_t;
var w : word_t;
begin
  switch e.kind
  case EDIT_INSERT:
    t := e.member;
    if ring_of[e.bucket] != MEMBERS then
      error "insert of a bucket already on a ring";
    endif;
    if context[t].valid then
      w := context[t].previous_word;
      w.next := e.bucket;
      decide_write(e.bucket, make_word(t, context[t].current));
      if single(t) then
        context[t].override_valid := true;
        context[t].override := e.bucket;
      endif;
      decide_write(context[t].previous, w);
      context[t].previous := e.bucket;
      context[t].previous_word := make_word(t, context[t].current);
    else
      decide_write(e.bucket, make_word(t, e.bucket));
      context[t].valid := true;
      context[t].current := e.bucket;
      context[t].previous := e.bucket;
      context[t].previous_word := make_word(t, e.bucket);
    endif;
    ring_of[e.bucket] := t;
    taken[e.bucket] := false;
    ghost_member[e.bucket] := t;
    if t = 0 & out_of_service then
      walk_pending := true;
    endif;

  case EDIT_ADVANCE, EDIT_REMOVE:
    t := e.member;
    if !context[t].valid then
      error "dequeue edit for an empty ring";
    endif;
    if context[t].current != e.bucket then
      error "dequeue edit for a bucket that is not current";
    endif;
    if single(t) then
      n := context[t].previous_word.next;
    elsif context[t].override_valid then
      n := context[t].override;
    else
      n := e.word.next;
    endif;
    if e.kind = EDIT_ADVANCE then
      context[t].previous := e.bucket;
      context[t].previous_word := make_word(e.word.member, n);
      context[t].current := n;
    elsif single(t) then
      context[t].valid := false;
      undefine context[t].current;
      undefine context[t].previous;
      undefine context[t].previous_word;
      ring_of[e.bucket] := MEMBERS;
    else
      w := context[t].previous_word;
      w.next := n;
      decide_write(context[t].previous, w);
      context[t].previous_word := w;
      context[t].current := n;
      ring_of[e.bucket] := MEMBERS;
    endif;
    context[t].override_valid := false;
    undefine context[t].override;

  case EDIT_WRITE:
    decide_write(e.bucket, e.word);
    ghost_member[e.bucket] := e.word.member;
    if FAULT != 3 then
      for m : member_t do
        if context[m].valid then
          if context[m].previous = e.bucket then
            context[m].previous_word := e.word;
          endif;
        endif;
      end;
    endif;

  case EDIT_TAKE:
    if context[0].valid then
      walk_start := context[0].current;
      walk_issue_valid := true;
      walk_issue := context[0].current;
    endif;
    for b : bucket_t do
      if ring_of[b] = 0 then
        ring_of[b] := MEMBERS;
        taken[b] := true;
      endif;
    end;
    context[0].valid := false;
    undefine context[0].current;
    undefine context[0].previous;
    undefine context[0].previous_word;
    context[0].override_valid := false;
    undefine context[0].override;
  else
  endswitch;
end;

procedure failover_pop();
begin
  for i : failover_index_t do
    if i + 1 < failover_fill then
      failover_queue[i] := failover_queue[i + 1];
    endif;
  end;
  undefine failover_queue[failover_fill - 1];
  failover_fill := failover_fill - 1;
  failover_locked := false;
end;

startstate "reset"
begin
  for b : bucket_t do
    macro[b].member := b % MEMBERS;
    macro[b].next := b;
    count[b] := 0;
    ring_of[b] := MEMBERS;
    taken[b] := false;
    ghost_member[b] := b % MEMBERS;
  end;
  undefine buffer;
  for k : bank_t do
    buffer_fill[k] := 0;
    urgent[k] := false;
  end;
  undefine write_register;
  write_count := 0;
  undefine decided;
  decided_count := 0;
  for m : member_t do
    context[m].valid := false;
    undefine context[m].current;
    undefine context[m].previous;
    undefine context[m].previous_word;
    context[m].override_valid := false;
    undefine context[m].override;
    in_flight[m] := false;
  end;
  clear_stage(enq_e1);
  clear_stage(enq_e2);
  clear_stage(enq_e3);
  clear_stage(insert_queue);
  clear_stage(deq_d1);
  clear_stage(deq_d2);
  clear_stage(deq_d3);
  deq_edit.kind := EDIT_NONE;
  undefine deq_edit.bucket;
  undefine deq_edit.member;
  undefine deq_edit.word;
  engine_state := ENGINE_IDLE;
  undefine engine_bucket;
  undefine engine_word;
  walk_running := false;
  walk_take := false;
  undefine walk_start;
  walk_issue_valid := false;
  undefine walk_issue;
  clear_walk_read(walk_s1);
  clear_walk_read(walk_s2);
  walk_pending := false;
  out_of_service := false;
  undefine failover_queue;
  failover_fill := 0;
  failover_locked := false;
  enqueues_left := DESCRIPTORS;
  moves_left := 1;
  quiet := false;
end;

rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

-- one core cycle
ruleset enq_in : input_bucket_t do
ruleset deq_in : input_member_t do
ruleset cmd_in : input_bucket_t do
ruleset fall_in : boolean do
rule "cycle"
  (enq_in = BUCKETS
   | (!quiet & enqueues_left > 0 & !enq_e1.valid & !enq_e2.valid & !enq_e3.valid
      & !insert_queue.valid))
  & (cmd_in = BUCKETS
     | (!quiet & moves_left > 0 & engine_state = ENGINE_IDLE & !walk_running & !walk_pending
        & !out_of_service))
  & (!fall_in | (!quiet & !out_of_service))
  & (deq_in = MEMBERS
     | (!deq_d1.valid & context[deq_in].valid & !in_flight[deq_in]
        & !(deq_in = 0 & out_of_service)))
==>
var
  used : array [bank_t] of boolean;
  grant_walk : boolean;
  grant_enq : boolean;
  grant_deq : boolean;
  grant_engine : boolean;
  room : array [bank_t] of -4..DEPTH + 4;
  held_for_room : array [bank_t] of boolean;
  fits : boolean;
  edit_a : edit_t;
  edit_b : edit_t;
  context_a : context_t;
  from_deq : boolean;
  go_a : boolean;
  go_b : boolean;
  w : word_t;
  enq_word : word_t;
  deq_word : word_t;
  squash : boolean;
begin
  -- read data of this cycle: merged words of reads granted two cycles ago,
  -- the raw macro word of the walker's read granted last cycle
  if enq_e3.valid then
    enq_word := merged(enq_e3.bucket);
  endif;
  if deq_d3.valid then
    deq_word := merged(deq_d3.bucket);
  endif;
  if engine_state = ENGINE_WAIT2 then
    engine_word := merged(engine_bucket);
    if FAULT != 2 then
      for i : lane_t do
        if i < write_count then
          if write_register[i].address = engine_bucket then
            engine_word := write_register[i].word;
          endif;
        endif;
      end;
    endif;
  endif;

  -- walker: the merged word of the older read confirms its link or squashes
  -- the read made from the raw link, then the raw link gives the next address
  squash := false;
  if walk_s2.valid then
    w := merged(walk_s2.bucket);
    if failover_fill >= FAILOVER_DEPTH then
      error "failover queue overflow";
    endif;
    failover_queue[failover_fill] := walk_s2.bucket;
    failover_fill := failover_fill + 1;
    if w.next != walk_s2.raw_next & FAULT != 4 then
      squash := true;
      clear_walk_read(walk_s1);
      walk_issue_valid := w.next != walk_start;
      if walk_issue_valid then
        walk_issue := w.next;
      else
        undefine walk_issue;
      endif;
    endif;
    clear_walk_read(walk_s2);
  endif;
  if walk_s1.valid then
    walk_s1.raw_next := macro[walk_s1.bucket].next;
    if walk_issue_valid then
      error "walker issued twice";
    endif;
    walk_issue_valid := walk_s1.raw_next != walk_start;
    if walk_issue_valid then
      walk_issue := walk_s1.raw_next;
    endif;
    walk_s2 := walk_s1;
    clear_walk_read(walk_s1);
  endif;

  -- bank ports: an urgent bank drains, else the first read request wins
  for k : bank_t do
    used[k] := urgent[k] & buffer_fill[k] > 0;
  end;
  grant_walk := false;
  if walk_issue_valid
     & failover_fill + (walk_s2.valid ? 1 : 0) < FAILOVER_DEPTH then
    if !used[bank(walk_issue)] then
      used[bank(walk_issue)] := true;
      grant_walk := true;
    endif;
  endif;
  grant_enq := false;
  if enq_e1.valid & !dequeue_holds(enq_e1.bucket) & !relink_holds(enq_e1.bucket) then
    if !used[bank(enq_e1.bucket)] then
      used[bank(enq_e1.bucket)] := true;
      grant_enq := true;
    endif;
  endif;
  grant_deq := false;
  -- D1 asks only with a free place in the edit queue (one entry here). The bank sees the
  -- request before the bucket check, so a held bucket still takes the bank for the cycle.
  if deq_d1.valid & !deq_d2.valid & !deq_d3.valid & deq_edit.kind = EDIT_NONE then
    if !used[bank(deq_d1.bucket)] then
      used[bank(deq_d1.bucket)] := true;
      grant_deq := !enqueue_holds(deq_d1.bucket) & !relink_holds(deq_d1.bucket);
    endif;
  endif;
  grant_engine := false;
  if engine_state = ENGINE_READ then
    if !used[bank(engine_bucket)] then
      used[bank(engine_bucket)] := true;
      grant_engine := true;
    endif;
  endif;

  -- ring manager: slot A traffic, slot B relink
  decided_count := 0;
  undefine decided;
  edit_a.kind := EDIT_NONE;
  undefine edit_a.bucket;
  undefine edit_a.member;
  undefine edit_a.word;
  from_deq := false;
  if deq_edit.kind != EDIT_NONE then
    edit_a := deq_edit;
    from_deq := true;
  elsif insert_queue.valid then
    edit_a.kind := EDIT_INSERT;
    edit_a.bucket := insert_queue.bucket;
    edit_a.member := insert_queue.member;
  endif;
  edit_b.kind := EDIT_NONE;
  undefine edit_b.bucket;
  undefine edit_b.member;
  undefine edit_b.word;
  if walk_take then
    edit_b.kind := EDIT_TAKE;
    edit_b.member := 0;
  elsif failover_locked then
    edit_b.kind := EDIT_INSERT;
    edit_b.bucket := failover_queue[0];
    edit_b.member := 1;
  elsif engine_state = ENGINE_EDIT then
    edit_b.kind := EDIT_WRITE;
    edit_b.bucket := engine_bucket;
    edit_b.word := engine_word;
    edit_b.word.member := (engine_word.member + 1) % MEMBERS;
  endif;

  for k : bank_t do
    room[k] := DEPTH - buffer_fill[k] - register_writes(k);
    held_for_room[k] := false;
  end;
  go_a := false;
  if edit_a.kind != EDIT_NONE then
    context_a := context[edit_a.member];
    fits := true;
    for k : bank_t do
      if FAULT != 1 & edit_writes(edit_a, k) > room[k] then
        fits := false;
      endif;
    end;
    if fits then
      for k : bank_t do
        room[k] := room[k] - edit_writes(edit_a, k);
      end;
      apply_edit(edit_a);
      go_a := true;
    else
      for k : bank_t do
        if edit_writes(edit_a, k) > 0 then held_for_room[k] := true; endif;
      end;
    endif;
  endif;
  go_b := false;
  if edit_b.kind != EDIT_NONE then
    fits := true;
    if go_a then
      if edit_member(edit_a) = edit_member(edit_b) then
        fits := false;
      endif;
      if edit_b.kind = EDIT_WRITE then
        if edit_a.bucket = edit_b.bucket then fits := false; endif;
        if context_a.valid then
          if context_a.previous = edit_b.bucket | context_a.current = edit_b.bucket then
            fits := false;
          endif;
        endif;
      endif;
    endif;
    if fits then
      for k : bank_t do
        if FAULT != 1 & edit_writes(edit_b, k) > room[k] then
          fits := false;
          held_for_room[k] := true;
        endif;
      end;
    endif;
    if fits then
      apply_edit(edit_b);
      go_b := true;
    endif;
  endif;

  -- requesters of accepted edits
  if go_a then
    if from_deq then
      in_flight[deq_edit.member] := false;
      deq_edit.kind := EDIT_NONE;
      undefine deq_edit.bucket;
      undefine deq_edit.member;
      undefine deq_edit.word;
    else
      clear_stage(insert_queue);
    endif;
  endif;
  if go_b then
    switch edit_b.kind
    case EDIT_TAKE:
      walk_take := false;
    case EDIT_INSERT:
      failover_pop();
    case EDIT_WRITE:
      engine_state := ENGINE_IDLE;
      undefine engine_bucket;
      undefine engine_word;
    else
    endswitch;
  endif;

  -- banks: drain one write where no read has the port, then take the register
  for k : bank_t do
    if (!used[k] | urgent[k]) & buffer_fill[k] > 0 then
      macro[buffer[k][0].address] := buffer[k][0].word;
      for i : entry_t do
        if i + 1 < buffer_fill[k] then
          buffer[k][i] := buffer[k][i + 1];
        endif;
      end;
      undefine buffer[k][buffer_fill[k] - 1];
      buffer_fill[k] := buffer_fill[k] - 1;
    endif;
  end;
  for i : lane_t do
    if i < write_count then
      if buffer_fill[bank(write_register[i].address)] >= DEPTH then
        error "map write buffer overflow";
      endif;
      buffer[bank(write_register[i].address)][buffer_fill[bank(write_register[i].address)]]
        := write_register[i];
      buffer_fill[bank(write_register[i].address)] := buffer_fill[bank(write_register[i].address)] + 1;
    endif;
  end;
  undefine write_register;
  write_count := decided_count;
  for i : lane_t do
    if i < decided_count then
      write_register[i] := decided[i];
    endif;
  end;
  undefine decided;
  decided_count := 0;
  -- two entries stand for four, so a bank is urgent when full rather than at
  -- one entry of room
  for k : bank_t do
    urgent[k] := held_for_room[k] | DEPTH - buffer_fill[k] - register_writes(k) <= 0;
  end;

  -- walker read granted this cycle
  if grant_walk then
    walk_s1.valid := true;
    walk_s1.bucket := walk_issue;
    walk_issue_valid := false;
    undefine walk_issue;
  endif;

  -- enqueue: E3 appends and asks for an insert if the bucket was empty
  if enq_e3.valid then
    if count[enq_e3.bucket] = 0 then
      insert_queue.valid := true;
      insert_queue.bucket := enq_e3.bucket;
      if enq_word.member = 0 & out_of_service then
        insert_queue.member := 1;
      else
        insert_queue.member := enq_word.member;
      endif;
    endif;
    count[enq_e3.bucket] := count[enq_e3.bucket] + 1;
    clear_stage(enq_e3);
  endif;
  enq_e3 := enq_e2;
  clear_stage(enq_e2);
  if enq_e1.valid & grant_enq then
    enq_e2 := enq_e1;
    clear_stage(enq_e1);
  endif;
  if enq_in != BUCKETS then
    enq_e1.valid := true;
    enq_e1.bucket := enq_in;
    undefine enq_e1.member;
    enqueues_left := enqueues_left - 1;
  endif;

  -- dequeue: D3 decides from the merged word of the current bucket
  if deq_d3.valid then
    if deq_edit.kind != EDIT_NONE then
      error "dequeue edit queue overflow";
    endif;
    if count[deq_d3.bucket] = 0 then
      error "dequeue of an empty bucket";
    endif;
    deq_edit.bucket := deq_d3.bucket;
    deq_edit.member := deq_d3.member;
    deq_edit.word := deq_word;
    count[deq_d3.bucket] := count[deq_d3.bucket] - 1;
    if count[deq_d3.bucket] = 0 then
      deq_edit.kind := EDIT_REMOVE;
    else
      deq_edit.kind := EDIT_ADVANCE;
    endif;
    clear_stage(deq_d3);
  endif;
  deq_d3 := deq_d2;
  clear_stage(deq_d2);
  if deq_d1.valid then
    if enqueue_holds(deq_d1.bucket) | relink_holds(deq_d1.bucket) then
      in_flight[deq_d1.member] := false;
      clear_stage(deq_d1);
    elsif grant_deq then
      deq_d2 := deq_d1;
      clear_stage(deq_d1);
    endif;
  endif;
  if deq_in != MEMBERS then
    deq_d1.valid := true;
    deq_d1.bucket := context[deq_in].current;
    deq_d1.member := deq_in;
    in_flight[deq_in] := true;
  endif;

  -- failover job at the head of the queue takes its lock when traffic lets it
  if failover_fill > 0 & !failover_locked then
    if FAULT = 5 | (!enqueue_holds(failover_queue[0]) & !dequeue_holds(failover_queue[0])) then
      failover_locked := true;
    endif;
  endif;

  -- engine: lock, read, two cycles, edit
  switch engine_state
  case ENGINE_LOCK:
    if FAULT = 5 | (!enqueue_holds(engine_bucket) & !dequeue_holds(engine_bucket)) then
      engine_state := ENGINE_READ;
    endif;
  case ENGINE_READ:
    if grant_engine then engine_state := ENGINE_WAIT1; endif;
  case ENGINE_WAIT1:
    engine_state := ENGINE_WAIT2;
  case ENGINE_WAIT2:
    engine_state := ENGINE_EDIT;
  else
  endswitch;
  if cmd_in != BUCKETS then
    engine_state := ENGINE_LOCK;
    engine_bucket := cmd_in;
    moves_left := moves_left - 1;
  endif;

  -- walk: after the fall, once member 0 has nothing in flight
  if fall_in then
    out_of_service := true;
    walk_pending := true;
  endif;
  if walk_running & !walk_take & !walk_issue_valid & !walk_s1.valid & !walk_s2.valid
     & failover_fill = 0 then
    walk_running := false;
    undefine walk_start;
    walk_pending := context[0].valid;
  endif;
  if !walk_running & walk_pending & !in_flight[0] then
    walk_running := true;
    walk_take := true;
    walk_pending := false;
  endif;
end;
end;
end;
end;
end;

-- properties

-- following the newest links from a ring's current bucket comes back to it
-- through exactly the buckets on that ring
function ring_intact(m : member_t) : boolean;
var b : bucket_t;
var w : word_t;
var seen : array [bucket_t] of boolean;
var steps : 0..BUCKETS + 1;
begin
  if !context[m].valid then
    return !(exists x : bucket_t do ring_of[x] = m end);
  endif;
  for x : bucket_t do seen[x] := false; end;
  b := context[m].current;
  steps := 0;
  while !seen[b] & steps <= BUCKETS do
    seen[b] := true;
    steps := steps + 1;
    w := newest(b);
    if w.next = context[m].current then
      w := newest(context[m].previous);
      return (forall x : bucket_t do seen[x] = (ring_of[x] = m) end)
           & w.next = context[m].current;
    endif;
    b := w.next;
  end;
  return false;
end;

function newest_next(b : bucket_t) : bucket_t;
var w : word_t;
begin
  w := newest(b);
  return w.next;
end;

function newest_member(b : bucket_t) : member_t;
var w : word_t;
begin
  w := newest(b);
  return w.member;
end;

invariant "no ring link is lost"
  forall m : member_t do ring_intact(m) end;

function previous_coherent(m : member_t) : boolean;
var w : word_t;
begin
  if !context[m].valid then
    return true;
  endif;
  w := newest(context[m].previous);
  return w.member = context[m].previous_word.member & w.next = context[m].previous_word.next;
end;

invariant "a cached previous word equals the newest word"
  forall m : member_t do previous_coherent(m) end;

invariant "a bucket on a ring keeps its member"
  forall b : bucket_t do
    ring_of[b] != MEMBERS -> newest_member(b) = ghost_member[b]
  end;

invariant "an override is the current bucket's link"
  forall m : member_t do
    (context[m].valid & context[m].override_valid)
    -> newest_next(context[m].current) = context[m].override
  end;

invariant "no bucket with descriptors is lost"
  forall b : bucket_t do
    count[b] > 0 -> (ring_of[b] != MEMBERS | taken[b] | enqueue_holds(b) | failover_holds(b))
  end;

invariant "a walk moves every bucket it takes"
  forall b : bucket_t do
    taken[b] -> walk_running
  end;

liveness "every bucket drains"
  forall b : bucket_t do count[b] = 0 end;
