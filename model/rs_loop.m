-- =============================================================================
-- rs_loop.m: miss table loop cycle by cycle
-- =============================================================================

const
  ENTRY_COUNT : 2;
  SLOT_COUNT  : 4;
  GROUP_COUNT : 3;
  PAGE_COUNT  : 2;
  QUEUE_DEPTH : 2;

type
  entry_id    : 0..ENTRY_COUNT-1;
  entry_pick  : 0..ENTRY_COUNT;
  slot_id     : 0..SLOT_COUNT-1;
  slot_pick   : 0..SLOT_COUNT;
  group_id    : 0..GROUP_COUNT-1;
  group_pick  : 0..GROUP_COUNT;
  page_id     : 0..PAGE_COUNT-1;
  page_pick   : 0..PAGE_COUNT;
  sram_id     : 0..1;
  queue_index : 0..QUEUE_DEPTH-1;
  queue_count : 0..QUEUE_DEPTH;

  entry_state : enum { free, queued, walking, ready, replaying };

  entry_t : record
    state         : entry_state;
    page          : page_id;
    stale         : boolean;
    head          : slot_id;
    tail          : slot_id;
    write_pending : boolean;
  end;

  record_t : record
    group : group_id;
    next  : slot_id;
  end;

  phase_t : enum { idle, read, offer, finish };

  engine_t : record
    phase : phase_t;
    entry : entry_id;
    data  : record_t;
  end;

  -- ghost state, checked against the design state
  group_state : enum { absent, waiting, parked };

  group_t : record
    state : group_state;
    page  : page_id;
    entry : entry_id;
  end;

  owner_state : enum { unused, reserved, holding };

  owner_t : record
    state : owner_state;
    entry : entry_id;
  end;

var
  -- miss queue
  queue       : array [queue_index] of group_id;
  queue_used  : queue_count;

  -- miss table, age matrix, parked store and free map
  entry       : array [entry_id] of entry_t;
  older       : array [entry_id] of array [entry_id] of boolean;
  store       : array [slot_id] of record_t;
  slot_free   : array [slot_id] of boolean;

  -- replay engine
  engine      : engine_t;

  -- ghost
  group       : array [group_id] of group_t;
  owner       : array [slot_id] of owner_t;
  alloc_order : array [entry_id] of entry_pick;

  -- traffic stops for good once quiet is set
  quiet       : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function sram_of(s : slot_id) : sram_id;
begin
  return s % 2;
end;

function oldest(wanted : entry_state) : entry_pick;
begin
  for e : entry_id do
    if entry[e].state = wanted &
       !exists f : entry_id do
          f != e & entry[f].state = wanted & older[f][e]
        endexists then
      return e;
    end;
  endfor;
  return ENTRY_COUNT;
end;

function oldest_write() : entry_pick;
begin
  for e : entry_id do
    if entry[e].state != free & entry[e].write_pending &
       !exists f : entry_id do
          f != e & entry[f].state != free & entry[f].write_pending & older[f][e]
        endexists then
      return e;
    end;
  endfor;
  return ENTRY_COUNT;
end;

function matching_entry(p : page_id) : entry_pick;
begin
  for e : entry_id do
    if entry[e].state != free & entry[e].page = p then
      return e;
    end;
  endfor;
  return ENTRY_COUNT;
end;

function free_entry() : entry_pick;
begin
  for e : entry_id do
    if entry[e].state = free then
      return e;
    end;
  endfor;
  return ENTRY_COUNT;
end;

function free_slot_in(m : sram_id; skip : slot_pick) : slot_pick;
begin
  for s : slot_id do
    if sram_of(s) = m & slot_free[s] & s != skip then
      return s;
    end;
  endfor;
  return SLOT_COUNT;
end;

function free_slot_count() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : slot_id do
    if slot_free[s] then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function first_allocated(wanted : entry_state) : entry_pick;
begin
  for i : entry_id do
    if alloc_order[i] != ENTRY_COUNT then
      if entry[alloc_order[i]].state = wanted then
        return alloc_order[i];
      end;
    end;
  endfor;
  return ENTRY_COUNT;
end;

function any_entry(wanted : entry_state) : boolean;
begin
  return exists e : entry_id do entry[e].state = wanted endexists;
end;

-- Reserved slot for a new record: the SRAM other than the one just written,
-- or the same one if the other is full.
function next_slot(written : slot_id) : slot_pick;
var s : slot_pick;
begin
  s := free_slot_in(1 - sram_of(written), SLOT_COUNT);
  if s = SLOT_COUNT then
    s := free_slot_in(sram_of(written), written);
  end;
  return s;
end;

function on_list(e : entry_id; target : slot_id) : boolean;
var s : slot_id;
begin
  s := entry[e].head;
  for step : 0..SLOT_COUNT do
    if s = target then
      return true;
    end;
    if s = entry[e].tail then
      return false;
    end;
    if owner[s].state != holding then
      return false;
    end;
    s := store[s].next;
  endfor;
  return false;
end;

procedure release_slot(s : slot_id);
begin
  slot_free[s] := true;
  undefine store[s];
  owner[s].state := unused;
  undefine owner[s].entry;
end;

procedure release_entry(e : entry_id);
begin
  assert entry[e].head = entry[e].tail "entry freed with records on its list";
  assert forall s : slot_id do
           !(owner[s].state = holding & owner[s].entry = e)
         endforall "record left on a freed entry";
  release_slot(entry[e].tail);
  entry[e].state := free;
  undefine entry[e].page;
  undefine entry[e].stale;
  undefine entry[e].head;
  undefine entry[e].tail;
  undefine entry[e].write_pending;
  for f : entry_id do
    older[e][f] := false;
    older[f][e] := false;
  endfor;
  for i : entry_id do
    if alloc_order[i] = e then
      for j : entry_id do
        if j >= i & j < ENTRY_COUNT - 1 then
          alloc_order[j] := alloc_order[j + 1];
        end;
      endfor;
      alloc_order[ENTRY_COUNT - 1] := ENTRY_COUNT;
    end;
  endfor;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  undefine queue;
  queue_used := 0;
  for e : entry_id do
    entry[e].state := free;
    undefine entry[e].page;
    undefine entry[e].stale;
    undefine entry[e].head;
    undefine entry[e].tail;
    undefine entry[e].write_pending;
    for f : entry_id do
      older[e][f] := false;
    endfor;
    alloc_order[e] := ENTRY_COUNT;
  endfor;
  undefine store;
  for s : slot_id do
    slot_free[s] := true;
    owner[s].state := unused;
    undefine owner[s].entry;
  endfor;
  engine.phase := idle;
  undefine engine.entry;
  undefine engine.data;
  for g : group_id do
    group[g].state := absent;
    undefine group[g].page;
    undefine group[g].entry;
  endfor;
  quiet := false;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Inputs of the cycle: a group on one page pushed into the miss queue, the MMU taking the
-- oldest queued walk, a walk response, the L2 output taking the offered
-- record, a TLB fill grant and an invalidate mark for one ctx (ctx = page).
-- Once quiet is set, every input that can make progress does.
function free_group() : group_pick;
begin
  for g : group_id do
    if group[g].state = absent then
      return g;
    end;
  endfor;
  return GROUP_COUNT;
end;

function inputs_legal(push_page : page_pick; take : boolean;
                      respond : entry_pick; taken : boolean; grant : boolean;
                      mark : page_pick) : boolean;
var can_take, can_respond, can_offer, can_grant : boolean;
begin
  can_offer := engine.phase = offer;
  if taken & !can_offer | quiet & taken != can_offer then
    return false;
  end;
  if mark != PAGE_COUNT & quiet then
    return false;
  end;
  if push_page != PAGE_COUNT then
    if quiet | queue_used = QUEUE_DEPTH | free_group() = GROUP_COUNT then
      return false;
    end;
  end;
  if respond != ENTRY_COUNT then
    if entry[respond].state != walking then
      return false;
    end;
  end;

  can_take := any_entry(queued);
  if take & !can_take | quiet & take != can_take then
    return false;
  end;
  can_grant := oldest_write() != ENTRY_COUNT;
  if grant & !can_grant | quiet & grant != can_grant then
    return false;
  end;
  can_respond := any_entry(walking);
  if quiet then
    return (respond != ENTRY_COUNT) = can_respond;
  end;
  return true;
end;

ruleset push_page : page_pick; take : boolean;
        respond : entry_pick; taken : boolean; grant : boolean; mark : page_pick do
rule "cycle"
  inputs_legal(push_page, take, respond, taken, grant, mark)
==>
var read_sram       : 0..2;
var append_entry    : entry_pick;
var engine_free     : boolean;
var take_entry      : entry_pick;
var grant_entry     : entry_pick;
var g               : group_id;
var p               : page_id;
var m               : entry_pick;
var e               : entry_id;
var first           : slot_pick;
var second          : slot_pick;
var pick            : entry_pick;
var next_phase      : phase_t;
var next_data       : record_t;
var engine_tail     : slot_pick;
var placed          : boolean;
begin
  read_sram    := 2;
  append_entry := ENTRY_COUNT;
  engine_free  := false;
  next_phase   := engine.phase;
  undefine next_data;

  -- walk port and fill grant see the registered table
  take_entry  := ENTRY_COUNT;
  grant_entry := ENTRY_COUNT;
  if take then
    take_entry := oldest(queued);
  end;
  if grant then
    grant_entry := oldest_write();
  end;
  engine_tail := SLOT_COUNT;
  if engine.phase != idle then
    engine_tail := entry[engine.entry].tail;
  end;

  -- replay engine read port
  if engine.phase = read then
    read_sram := sram_of(entry[engine.entry].head);
  end;

  -- RS: match the queue head against the registered table
  if queue_used > 0 then
    g := queue[0];
    p := group[g].page;
    m := matching_entry(p);
    first  := SLOT_COUNT;
    second := SLOT_COUNT;

    if m != ENTRY_COUNT then
      -- append into the reserved tail, unless the entry is stale
      if !entry[m].stale & sram_of(entry[m].tail) != read_sram then
        second := next_slot(entry[m].tail);
        if second != SLOT_COUNT then
          first := entry[m].tail;
          append_entry := m;
          e := m;
        end;
      end;
    else
      -- allocate with the head record on the SRAM that is not being read
      if free_entry() != ENTRY_COUNT & free_slot_count() >= 2 then
        if read_sram != 0 then
          first := free_slot_in(0, SLOT_COUNT);
        end;
        if first = SLOT_COUNT & read_sram != 1 then
          first := free_slot_in(1, SLOT_COUNT);
        end;
        if first != SLOT_COUNT then
          second := next_slot(first);
          e := free_entry();
          entry[e].state := queued;
          entry[e].page  := p;
          entry[e].stale := false;
          entry[e].head  := first;
          entry[e].write_pending := false;
          for f : entry_id do
            older[f][e] := entry[f].state != free & f != e;
            older[e][f] := false;
          endfor;
          placed := false;
          for i : entry_id do
            if !placed & alloc_order[i] = ENTRY_COUNT then
              alloc_order[i] := e;
              placed := true;
            end;
          endfor;
        end;
      end;
    end;

    if first != SLOT_COUNT & second != SLOT_COUNT then
      assert sram_of(first) != read_sram "parked-store write and read on one SRAM";
      store[first].group := g;
      store[first].next  := second;
      slot_free[first]   := false;
      slot_free[second]  := false;
      owner[first].state := holding;
      owner[first].entry := e;
      owner[second].state := reserved;
      owner[second].entry := e;
      entry[e].tail := second;
      group[g].state := parked;
      group[g].entry := e;
      if queue_used = 2 then
        queue[0] := queue[1];
      end;
      queue_used := queue_used - 1;
      undefine queue[queue_used];
    end;
  end;

  -- replay engine
  switch engine.phase
  case idle:
    pick := oldest(ready);
    if pick != ENTRY_COUNT then
      assert pick = first_allocated(ready) "replay did not pick the oldest ready entry";
      assert entry[pick].head != entry[pick].tail "ready entry with an empty list";
      entry[pick].state := replaying;
      engine.entry := pick;
      next_phase := read;
    end;

  case read:
    next_data  := store[entry[engine.entry].head];
    next_phase := offer;

  case offer:
    next_data := engine.data;
    if taken then
      e := engine.entry;
      g := engine.data.group;
      assert group[g].state = parked & group[g].entry = e "replay of a record not parked on this entry";
      assert owner[entry[e].head].state = holding & store[entry[e].head].group = g
        "replayed record is not the list head";
      group[g].state := absent;
      undefine group[g].page;
      undefine group[g].entry;
      release_slot(entry[e].head);
      entry[e].head := engine.data.next;
      undefine next_data;
      -- An append in this cycle writes the old tail, so the list is not
      -- empty after all and the engine must not free the entry.
      if engine.data.next != engine_tail then
        next_phase := read;
      elsif append_entry = e then
        next_phase := read;
      elsif entry[e].write_pending then
        next_phase := finish;
      else
        engine_free := true;
      end;
    end;

  case finish:
    e := engine.entry;
    if entry[e].head != engine_tail then
      next_phase := read;
    elsif append_entry != e & !entry[e].write_pending then
      engine_free := true;
    end;
  endswitch;

  -- walk port, responses and fill grant
  if take_entry != ENTRY_COUNT then
    assert !exists f : entry_id do
              entry[f].state = walking & entry[f].page = entry[take_entry].page
            endexists "page walked twice";
    entry[take_entry].state := walking;
  end;

  if respond != ENTRY_COUNT then
    entry[respond].state := ready;
    entry[respond].write_pending := !entry[respond].stale;
  end;

  if grant_entry != ENTRY_COUNT then
    entry[grant_entry].write_pending := false;
  end;

  -- A walk taken in the accept cycle may already have read the old table,
  -- so it is marked with the sent ones.
  if mark != PAGE_COUNT then
    for f : entry_id do
      if entry[f].state != free & entry[f].page = mark &
         (entry[f].state != queued | f = take_entry) then
        if f != grant_entry then
          entry[f].write_pending := false;
        end;
        entry[f].stale := true;
      end;
    endfor;
  end;

  -- engine registers and free
  if engine_free then
    release_entry(engine.entry);
    next_phase := idle;
  end;
  engine.phase := next_phase;
  if next_phase = idle then
    undefine engine.entry;
  end;
  if next_phase = offer then
    engine.data := next_data;
  else
    undefine engine.data;
  end;

  -- miss queue push, lowest free tracker slot
  if push_page != PAGE_COUNT then
    g := free_group();
    queue[queue_used] := g;
    queue_used := queue_used + 1;
    group[g].state := waiting;
    group[g].page  := push_page;
  end;
end;
endruleset;

-- =============================================================================
-- Drain
-- =============================================================================

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & queue_used = 0 & engine.phase = idle &
  forall e : entry_id do entry[e].state = free endforall
==>
begin
  quiet := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "free map matches slot use"
  forall s : slot_id do
    slot_free[s] = (owner[s].state = unused)
  endforall;

invariant "every used slot belongs to a live entry"
  forall s : slot_id do
    owner[s].state != unused -> entry[owner[s].entry].state != free
  endforall;

invariant "every record is on its entry's list"
  forall s : slot_id do
    owner[s].state = holding -> on_list(owner[s].entry, s)
  endforall;

invariant "every parked group has exactly one record"
  forall g : group_id do
    group[g].state = parked ->
      (entry[group[g].entry].state != free &
       entry[group[g].entry].page = group[g].page &
       exists s : slot_id do
         owner[s].state = holding & owner[s].entry = group[g].entry & store[s].group = g
       endexists &
       forall a : slot_id do
         forall b : slot_id do
           (a != b & owner[a].state = holding & owner[b].state = holding) ->
             !(store[a].group = g & store[b].group = g)
         endforall
       endforall)
  endforall;

invariant "every record belongs to a parked group"
  forall s : slot_id do
    owner[s].state = holding ->
      (group[store[s].group].state = parked &
       group[store[s].group].entry = owner[s].entry)
  endforall;

invariant "one live entry per page"
  forall a : entry_id do
    forall b : entry_id do
      (a != b & entry[a].state != free & entry[b].state != free) ->
        entry[a].page != entry[b].page
    endforall
  endforall;

invariant "tail slot is reserved"
  forall e : entry_id do
    entry[e].state != free ->
      (owner[entry[e].tail].state = reserved & owner[entry[e].tail].entry = e)
  endforall;

invariant "replay engine holds a replaying entry"
  engine.phase != idle -> entry[engine.entry].state = replaying;
