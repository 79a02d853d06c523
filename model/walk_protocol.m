-- =============================================================================
-- walk_protocol.m: walk, fill, replay and invalidate messages
-- =============================================================================

const
  ENTRY_COUNT : 2;
  SLOT_COUNT  : 3;
  PAGE_COUNT  : 1;
  CTX_COUNT   : 2;
  QUEUE_DEPTH : 3;
  LANE_DEPTH  : 2;

type
  -- interchangeable names, one state per permutation
  entry_id    : scalarset(ENTRY_COUNT);
  page_id     : scalarset(PAGE_COUNT);
  ctx_id      : scalarset(CTX_COUNT);
  slot_id     : 0..SLOT_COUNT-1;
  queue_index : 0..QUEUE_DEPTH-1;
  queue_count : 0..QUEUE_DEPTH;
  lane_index  : 0..LANE_DEPTH-1;
  lane_count  : 0..LANE_DEPTH;
  list_index  : 0..SLOT_COUNT-1;
  list_count  : 0..SLOT_COUNT;

  -- A translation is old when it predates the pending invalidate of its ctx.
  age_t : enum { fresh, old };

  batch_state : enum { absent, front, hit, missed, parked, buffered, lane, done };

  batch_t : record
    state  : batch_state;
    ctx    : ctx_id;
    page   : page_id;
    entry  : entry_id;
    age    : age_t;
    tag    : boolean;
    fault  : boolean;
  end;

  entry_state : enum { free, queued, walking, ready, replaying };

  entry_t : record
    state         : entry_state;
    ctx           : ctx_id;
    page          : page_id;
    stale         : boolean;
    fault         : boolean;
    age           : age_t;
    write_pending : boolean;
    list          : array [list_index] of slot_id;
    count         : list_count;
  end;

  tlb_t : record
    valid : boolean;
    age   : age_t;
  end;

  walk_t : record
    outstanding : boolean;
    ctx         : ctx_id;
    page        : page_id;
    age         : age_t;
  end;

var
  -- batch tracker, oldest batch in slot 0
  batch         : array [slot_id] of batch_t;
  tracker_count : 0..SLOT_COUNT;

  -- miss queue and miss table
  miss_queue    : array [queue_index] of slot_id;
  miss_count    : queue_count;
  entry         : array [entry_id] of entry_t;

  -- walk port
  request_valid : boolean;
  request_entry : entry_id;

  -- replay buffer, records read and not yet taken
  rep_buffer    : array [list_index] of slot_id;
  rep_count     : list_count;

  -- L2 output lane, output register then skid
  l2_lane       : array [lane_index] of slot_id;
  l2_count      : lane_count;

  -- TLB contents per ctx and page
  tlb           : array [ctx_id] of array [page_id] of tlb_t;

  -- invalidate, block side
  inv_accepted  : boolean;
  inv_marked    : boolean;
  inv_scanned   : boolean;
  inv_ctx       : ctx_id;

  -- traffic stops for good once quiet is set
  quiet         : boolean;

  -- MMU
  mmu_holds     : boolean;
  mmu_inv_sent  : boolean;
  mmu_inv_ctx   : ctx_id;
  walk          : array [entry_id] of walk_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function hit_waiting() : boolean;
begin
  return exists s : slot_id do batch[s].state = hit endexists;
end;

function front_waiting() : boolean;
begin
  return exists s : slot_id do batch[s].state = front endexists;
end;

function tagged_in_flight() : boolean;
begin
  return exists s : slot_id do
           (batch[s].state = hit | batch[s].state = lane) & batch[s].tag
         endexists;
end;

function stale_any() : boolean;
begin
  return (exists e : entry_id do
            entry[e].state != free & entry[e].stale
          endexists) |
         (exists s : slot_id do
            batch[s].state = buffered & batch[s].tag
          endexists);
end;

procedure age_translation(var age : age_t);
begin
  if age = fresh then
    age := old;
  end;
end;

procedure clear_batch(var target : batch_t);
begin
  target.state := absent;
  undefine target.ctx;
  undefine target.page;
  undefine target.entry;
  undefine target.age;
  undefine target.tag;
  undefine target.fault;
end;

procedure clear_entry(var target : entry_t);
begin
  target.state := free;
  undefine target.ctx;
  undefine target.page;
  undefine target.stale;
  undefine target.fault;
  undefine target.age;
  undefine target.write_pending;
  undefine target.list;
  target.count := 0;
end;

procedure push_lane(s : slot_id);
begin
  l2_lane[l2_count] := s;
  l2_count := l2_count + 1;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset holds : boolean do
  startstate "reset"
  begin
    for s : slot_id do
      clear_batch(batch[s]);
    endfor;
    tracker_count := 0;

    undefine miss_queue;
    miss_count := 0;
    for e : entry_id do
      clear_entry(entry[e]);
      walk[e].outstanding := false;
      undefine walk[e].ctx;
      undefine walk[e].page;
      undefine walk[e].age;
    endfor;

    request_valid := false;
    undefine request_entry;

    undefine rep_buffer;
    rep_count := 0;

    undefine l2_lane;
    l2_count := 0;

    for c : ctx_id do
      for p : page_id do
        tlb[c][p].valid := false;
        undefine tlb[c][p].age;
      endfor;
    endfor;

    inv_accepted := false;
    inv_marked   := false;
    inv_scanned  := false;
    undefine inv_ctx;

    quiet        := false;
    mmu_holds    := holds;
    mmu_inv_sent := false;
    undefine mmu_inv_ctx;
  end;
endruleset;

-- =============================================================================
-- Batch input and lookup
-- =============================================================================

-- bat_ready is low from invalidate acceptance until the scan has run
ruleset c : ctx_id; p : page_id do
  rule "batch accept"
    !quiet & tracker_count < SLOT_COUNT & !(inv_accepted & !inv_scanned)
  ==>
  var s : slot_id;
  begin
    s := tracker_count;
    batch[s].state := front;
    batch[s].ctx   := c;
    batch[s].page  := p;
    tracker_count  := tracker_count + 1;
  end;
endruleset;

-- A lookup after acceptance but before the scan can still hit a translation
-- that the scan is about to clear, so it is tagged like an older lookup.
ruleset s : slot_id do
  rule "lookup"
    batch[s].state = front
  ==>
  begin
    if tlb[batch[s].ctx][batch[s].page].valid then
      batch[s].state := hit;
      batch[s].age   := tlb[batch[s].ctx][batch[s].page].age;
      batch[s].tag   := inv_accepted & !inv_scanned;
    else
      batch[s].state := missed;
      miss_queue[miss_count] := s;
      miss_count := miss_count + 1;
    end;
  end;
endruleset;

ruleset s : slot_id do
  rule "hit to L2 output"
    batch[s].state = hit & l2_count < LANE_DEPTH
  ==>
  begin
    batch[s].state := lane;
    push_lane(s);
  end;
endruleset;

rule "L2 takes request"
  l2_count > 0
==>
var s : slot_id;
begin
  s := l2_lane[0];
  assert batch[s].state = lane "L2 request without a batch";
  assert batch[s].age = fresh | inv_accepted "translation used after mmu_inv_done";
  batch[s].state := done;
  undefine batch[s].age;
  undefine batch[s].tag;
  for i : lane_index do
    if i + 1 < l2_count then
      l2_lane[i] := l2_lane[i + 1];
    end;
  endfor;
  l2_count := l2_count - 1;
  undefine l2_lane[l2_count];
end;

-- =============================================================================
-- Miss table
-- =============================================================================

function page_has_entry(c : ctx_id; p : page_id) : boolean;
begin
  return exists e : entry_id do
           entry[e].state != free & entry[e].ctx = c & entry[e].page = p
         endexists;
end;

-- The head appends to the live entry of its page, or allocates any free entry
-- when the page has none. A stale entry takes no appends, so a group on its
-- page waits at the head until the entry is free.
function head_goes_to(e : entry_id) : boolean;
var s : slot_id;
begin
  if miss_count = 0 then
    return false;
  end;
  s := miss_queue[0];
  if entry[e].state = free then
    return !page_has_entry(batch[s].ctx, batch[s].page);
  end;
  return entry[e].ctx = batch[s].ctx & entry[e].page = batch[s].page & !entry[e].stale;
end;

ruleset e : entry_id do
  rule "miss queue head"
    head_goes_to(e)
  ==>
  var s : slot_id;
  begin
    s := miss_queue[0];
    assert batch[s].state = missed "miss queue holds a batch that did not miss";

    if entry[e].state = free then
      entry[e].state := queued;
      entry[e].ctx   := batch[s].ctx;
      entry[e].page  := batch[s].page;
      entry[e].stale := false;
      entry[e].write_pending := false;
    end;

    entry[e].list[entry[e].count] := s;
    entry[e].count := entry[e].count + 1;
    batch[s].state := parked;
    batch[s].entry := e;

    for i : queue_index do
      if i + 1 < miss_count then
        miss_queue[i] := miss_queue[i + 1];
      end;
    endfor;
    miss_count := miss_count - 1;
    undefine miss_queue[miss_count];
  end;
endruleset;

-- =============================================================================
-- Walk port and MMU
-- =============================================================================

ruleset e : entry_id do
  rule "walk request"
    !request_valid & entry[e].state = queued
  ==>
  begin
    request_valid := true;
    request_entry := e;
  end;
endruleset;

-- A holding MMU takes no new walk from sending an invalidate until done.
-- The MMU may answer a walk taken in the accept cycle from the old table, and
-- such a walk reaches the table before the mark, so a take between accept and
-- mark is given the old translation.
rule "MMU takes walk"
  request_valid & !(mmu_holds & mmu_inv_sent)
==>
var e : entry_id;
begin
  e := request_entry;
  assert entry[e].state = queued "walk request from an entry that is not queued";
  assert !walk[e].outstanding "walk id already outstanding";
  assert forall other : entry_id do
           !(walk[other].outstanding &
             walk[other].ctx = entry[e].ctx & walk[other].page = entry[e].page)
         endforall "page walked twice";
  walk[e].outstanding := true;
  walk[e].ctx  := entry[e].ctx;
  walk[e].page := entry[e].page;
  walk[e].age  := fresh;
  if inv_accepted & !inv_marked then
    if entry[e].ctx = inv_ctx then
      walk[e].age := old;
    end;
  end;
  entry[e].state := walking;
  request_valid := false;
  undefine request_entry;
end;

ruleset e : entry_id; status_fault : boolean do
  rule "MMU answers walk"
    walk[e].outstanding
  ==>
  begin
    assert entry[e].state = walking "walk response for an entry that is not walking";
    assert entry[e].ctx = walk[e].ctx & entry[e].page = walk[e].page "walk response for another page";
    entry[e].state := ready;
    entry[e].fault := status_fault;
    entry[e].age   := walk[e].age;
    entry[e].write_pending := !status_fault & !entry[e].stale;
    walk[e].outstanding := false;
    undefine walk[e].ctx;
    undefine walk[e].page;
    undefine walk[e].age;
  end;
endruleset;

-- =============================================================================
-- Fill, replay and free
-- =============================================================================

ruleset e : entry_id do
  rule "TLB fill write"
    entry[e].state != free & entry[e].write_pending
  ==>
  begin
    tlb[entry[e].ctx][entry[e].page].valid := true;
    tlb[entry[e].ctx][entry[e].page].age   := entry[e].age;
    entry[e].write_pending := false;
  end;
endruleset;

-- The engine reads records ahead into its buffer, and the entry may free
-- while its records still wait there.
ruleset e : entry_id do
  rule "replay read"
    (entry[e].state = ready | entry[e].state = replaying) & entry[e].count > 0
  ==>
  var s : slot_id;
  begin
    s := entry[e].list[0];
    assert batch[s].state = parked & batch[s].entry = e
      "replay of a record that is not parked on this entry";
    undefine batch[s].entry;
    batch[s].state := buffered;
    batch[s].fault := entry[e].fault;
    batch[s].age   := entry[e].age;
    batch[s].tag   := entry[e].stale;
    rep_buffer[rep_count] := s;
    rep_count := rep_count + 1;
    for i : list_index do
      if i + 1 < entry[e].count then
        entry[e].list[i] := entry[e].list[i + 1];
      end;
    endfor;
    entry[e].count := entry[e].count - 1;
    undefine entry[e].list[entry[e].count];
    entry[e].state := replaying;
  end;
endruleset;

rule "replay taken"
  rep_count > 0 &
  (batch[rep_buffer[0]].fault | (!hit_waiting() & l2_count < LANE_DEPTH))
==>
var s : slot_id;
begin
  s := rep_buffer[0];
  assert batch[s].state = buffered "replay of a record that is not buffered";
  if batch[s].fault then
    batch[s].state := done;
    undefine batch[s].age;
    undefine batch[s].tag;
  else
    batch[s].state := lane;
    push_lane(s);
  end;
  undefine batch[s].fault;
  for i : list_index do
    if i + 1 < rep_count then
      rep_buffer[i] := rep_buffer[i + 1];
    end;
  endfor;
  rep_count := rep_count - 1;
  undefine rep_buffer[rep_count];
end;

ruleset e : entry_id do
  rule "entry free"
    (entry[e].state = ready | entry[e].state = replaying) &
    entry[e].count = 0 & !entry[e].write_pending
  ==>
  begin
    assert forall s : slot_id do
             !(batch[s].state = parked & batch[s].entry = e)
           endforall "record left on a freed entry";
    clear_entry(entry[e]);
  end;
endruleset;

-- =============================================================================
-- Invalidate by context
-- =============================================================================

ruleset c : ctx_id do
  rule "MMU sends invalidate"
    !quiet & !mmu_inv_sent
  ==>
  begin
    mmu_inv_sent := true;
    mmu_inv_ctx  := c;
  end;
endruleset;

-- Acceptance changes the page table, so every translation of the ctx that
-- exists now, including one inside an outstanding walk, becomes old.
rule "invalidate accept"
  mmu_inv_sent & !inv_accepted
==>
var c : ctx_id;
begin
  c := mmu_inv_ctx;
  inv_accepted := true;
  inv_marked   := false;
  inv_scanned  := false;
  inv_ctx      := c;

  for p : page_id do
    if tlb[c][p].valid then
      age_translation(tlb[c][p].age);
    end;
  endfor;
  for e : entry_id do
    if walk[e].outstanding & walk[e].ctx = c then
      age_translation(walk[e].age);
    end;
    if (entry[e].state = ready | entry[e].state = replaying) & entry[e].ctx = c then
      age_translation(entry[e].age);
    end;
  endfor;
  for s : slot_id do
    if batch[s].state = hit | batch[s].state = buffered | batch[s].state = lane then
      if batch[s].ctx = c then
        age_translation(batch[s].age);
      end;
    end;
  endfor;
end;

-- The mark follows the accept by a cycle, in which requests may leave and
-- entries may fill, free or send their walk.
rule "invalidate mark"
  inv_accepted & !inv_marked
==>
var c : ctx_id;
begin
  c := inv_ctx;
  inv_marked := true;

  for s : slot_id do
    if batch[s].state = hit | batch[s].state = buffered | batch[s].state = lane then
      batch[s].tag := true;
    end;
  endfor;

  -- mark sent walks stale
  for e : entry_id do
    if (entry[e].state = walking | entry[e].state = ready | entry[e].state = replaying) &
       entry[e].ctx = c then
      entry[e].stale := true;
      entry[e].write_pending := false;
    end;
  endfor;
end;

-- The clear starts once every batch accepted before bat_ready fell has
-- passed XB.
rule "invalidate scan"
  inv_accepted & inv_marked & !inv_scanned & !front_waiting()
==>
begin
  for p : page_id do
    tlb[inv_ctx][p].valid := false;
    undefine tlb[inv_ctx][p].age;
  endfor;
  inv_scanned := true;
end;

function old_translation_left() : boolean;
begin
  return (exists p : page_id do
            tlb[inv_ctx][p].valid & tlb[inv_ctx][p].age = old
          endexists) |
         (exists e : entry_id do
            (walk[e].outstanding & walk[e].age = old) |
            ((entry[e].state = ready | entry[e].state = replaying) & entry[e].age = old)
          endexists) |
         (exists s : slot_id do
            (batch[s].state = hit | batch[s].state = buffered | batch[s].state = lane) &
            batch[s].age = old
          endexists);
end;

-- Done is checked against the ghost ages: no translation older than the
-- invalidate may remain anywhere that a later request could reach.
rule "mmu_inv_done"
  inv_accepted & inv_scanned & !tagged_in_flight() & !stale_any()
==>
begin
  assert mmu_inv_sent "mmu_inv_done without an invalidate";
  assert !old_translation_left() "translation from before the invalidate outlives mmu_inv_done";
  inv_accepted := false;
  inv_marked   := false;
  inv_scanned  := false;
  undefine inv_ctx;
  mmu_inv_sent := false;
  undefine mmu_inv_ctx;
end;

-- =============================================================================
-- Release
-- =============================================================================

-- Release moves every batch, and every reference to one, down a slot. States
-- that differ only in the position of a ring pointer are thereby one state.
procedure lower_slot(var s : slot_id);
begin
  assert s != 0 "released batch is still referenced";
  s := s - 1;
end;

rule "release"
  tracker_count > 0 & batch[0].state = done
==>
begin
  for s : slot_id do
    if s + 1 < tracker_count then
      batch[s] := batch[s + 1];
    end;
  endfor;
  tracker_count := tracker_count - 1;
  clear_batch(batch[tracker_count]);

  for i : queue_index do
    if i < miss_count then
      lower_slot(miss_queue[i]);
    end;
  endfor;
  for e : entry_id do
    for i : list_index do
      if entry[e].state != free & i < entry[e].count then
        lower_slot(entry[e].list[i]);
      end;
    endfor;
  endfor;
  for i : list_index do
    if i < rep_count then
      lower_slot(rep_buffer[i]);
    end;
  endfor;
  for i : lane_index do
    if i < l2_count then
      lower_slot(l2_lane[i]);
    end;
  endfor;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one entry per page"
  forall a : entry_id do
    forall b : entry_id do
      (a != b & entry[a].state != free & entry[b].state != free) ->
        !(entry[a].ctx = entry[b].ctx & entry[a].page = entry[b].page)
    endforall
  endforall;

invariant "every parked record is listed on its entry"
  forall s : slot_id do
    batch[s].state = parked ->
      (entry[batch[s].entry].state != free &
       entry[batch[s].entry].page = batch[s].page &
       entry[batch[s].entry].ctx = batch[s].ctx &
       exists i : list_index do
         i < entry[batch[s].entry].count & entry[batch[s].entry].list[i] = s
       endexists)
  endforall;

invariant "every listed record is parked"
  forall e : entry_id do
    forall i : list_index do
      (entry[e].state != free & i < entry[e].count) ->
        (batch[entry[e].list[i]].state = parked & batch[entry[e].list[i]].entry = e)
    endforall
  endforall;

invariant "every buffered record is in the replay buffer"
  forall s : slot_id do
    batch[s].state = buffered ->
      exists i : list_index do
        i < rep_count & rep_buffer[i] = s
      endexists
  endforall;

invariant "translations are fresh while no invalidate is pending"
  !inv_accepted ->
    (forall c : ctx_id do
       forall p : page_id do
         tlb[c][p].valid -> tlb[c][p].age = fresh
       endforall
     endforall);

-- =============================================================================
-- Drain
-- =============================================================================

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

-- Every rule but this one changes the state and no rule sequence repeats
-- once traffic has stopped, so a state with no rule enabled is a deadlock.
rule "drained"
  quiet & tracker_count = 0 & !mmu_inv_sent &
  forall e : entry_id do entry[e].state = free endforall
==>
begin
end;
