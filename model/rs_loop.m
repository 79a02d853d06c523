-- =============================================================================
-- rs_loop.m: miss table loop cycle by cycle
-- =============================================================================

const
  ENTRY_COUNT  : 2;
  SLOT_COUNT   : 4;
  GROUP_COUNT  : 3;
  PAGE_COUNT   : 2;
  QUEUE_DEPTH  : 2;
  BUFFER_DEPTH : 3;

type
  entry_id     : 0..ENTRY_COUNT-1;
  entry_pick   : 0..ENTRY_COUNT;
  slot_id      : 0..SLOT_COUNT-1;
  slot_pick    : 0..SLOT_COUNT;
  -- group names carry no order
  group_id     : scalarset(GROUP_COUNT);
  page_id      : 0..PAGE_COUNT-1;
  page_pick    : 0..PAGE_COUNT;
  sram_id      : 0..1;
  queue_index  : 0..QUEUE_DEPTH-1;
  queue_count  : 0..QUEUE_DEPTH;
  buffer_index : 0..BUFFER_DEPTH-1;
  buffer_count : 0..BUFFER_DEPTH;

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

  write_t : record
    valid : boolean;
    slot  : slot_id;
    data  : record_t;
  end;

  engine_t : record
    active   : boolean;
    entry    : entry_id;
    cur      : slot_id;
    inflight : boolean;
    data     : record_t;
  end;

  buffered_t : record
    park_slot : slot_id;
    group     : group_id;
  end;

  -- ghost state, checked against the design state
  group_state : enum { absent, waiting, parked, buffered };

  group_t : record
    state : group_state;
    page  : page_id;
    entry : entry_id;
  end;

  owner_state : enum { unused, reserved, holding, in_buffer };

  owner_t : record
    state : owner_state;
    entry : entry_id;
    group : group_id;
  end;

var
  -- miss queue and its head
  queue        : array [queue_index] of group_id;
  queue_used   : queue_count;

  -- miss table, age matrix, parked store, free map and the record write
  entry        : array [entry_id] of entry_t;
  older        : array [entry_id] of array [entry_id] of boolean;
  store        : array [slot_id] of record_t;
  stored       : array [slot_id] of boolean;
  slot_free    : array [slot_id] of boolean;
  write        : write_t;

  -- fill register
  fill         : entry_pick;

  -- replay engine and its record buffer
  engine       : engine_t;
  buffer       : array [buffer_index] of buffered_t;
  buffer_used  : buffer_count;

  -- ghost
  group        : array [group_id] of group_t;
  owner        : array [slot_id] of owner_t;
  alloc_order  : array [entry_id] of entry_pick;

  -- traffic stops for good once quiet is set
  quiet        : boolean;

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

function free_count_in(m : sram_id) : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : slot_id do
    if sram_of(s) = m & slot_free[s] then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function lowest_free_in(m : sram_id) : slot_pick;
begin
  for s : slot_id do
    if sram_of(s) = m & slot_free[s] then
      return s;
    end;
  endfor;
  return SLOT_COUNT;
end;

function highest_free_in(m : sram_id) : slot_pick;
var found : slot_pick;
begin
  found := SLOT_COUNT;
  for s : slot_id do
    if sram_of(s) = m & slot_free[s] then
      found := s;
    end;
  endfor;
  return found;
end;

-- The first slot comes from the SRAM with more free slots (SRAM 0 on a tie).
function first_sram() : sram_id;
begin
  if free_count_in(0) >= free_count_in(1) then
    return 0;
  end;
  return 1;
end;

function first_slot() : slot_pick;
begin
  return lowest_free_in(first_sram());
end;

-- The second slot is the lowest of the other SRAM, or the highest of the
-- same SRAM when the other one is full.
function second_slot() : slot_pick;
var s : slot_pick;
begin
  s := lowest_free_in(1 - first_sram());
  if s = SLOT_COUNT & free_count_in(first_sram()) >= 2 then
    s := highest_free_in(first_sram());
  end;
  return s;
end;

function free_slot_count() : 0..SLOT_COUNT;
begin
  return free_count_in(0) + free_count_in(1);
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

function group_free() : boolean;
begin
  return exists g : group_id do group[g].state = absent endexists;
end;

-- next pointer of a record, including one still in the write register
function next_of(s : slot_id) : slot_id;
begin
  if write.valid & write.slot = s then
    return write.data.next;
  end;
  return store[s].next;
end;

-- A record not yet read lies between the entry's first unread slot and its
-- tail.
function on_list(e : entry_id; target : slot_id) : boolean;
var s : slot_id;
begin
  if engine.active & engine.entry = e then
    s := engine.cur;
  else
    s := entry[e].head;
  end;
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
    s := next_of(s);
  endfor;
  return false;
end;

procedure release_slot(s : slot_id);
begin
  slot_free[s] := true;
  undefine store[s];
  stored[s] := false;
  owner[s].state := unused;
  undefine owner[s].entry;
  undefine owner[s].group;
end;

procedure release_entry(e : entry_id);
begin
  assert forall s : slot_id do
           !(owner[s].state = holding & owner[s].entry = e)
         endforall "entry freed with records on its list";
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
    stored[s] := false;
    slot_free[s] := true;
    owner[s].state := unused;
    undefine owner[s].entry;
    undefine owner[s].group;
  endfor;
  write.valid := false;
  undefine write.slot;
  undefine write.data;
  fill := ENTRY_COUNT;
  engine.active := false;
  undefine engine.entry;
  undefine engine.cur;
  engine.inflight := false;
  undefine engine.data;
  undefine buffer;
  buffer_used := 0;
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

-- Inputs of a cycle: a group on one page pushed into the miss queue, the MMU
-- taking the oldest queued walk, a walk response, the L2 output taking the
-- buffer head, a grant of the fill register and an invalidate mark for one
-- ctx (ctx = page). Once quiet is set, every input that can make progress
-- does.
function inputs_legal(push_page : page_pick; take : boolean;
                      respond : entry_pick; taken : boolean; grant : boolean;
                      mark : page_pick) : boolean;
var can_take, can_respond, can_offer, can_grant : boolean;
begin
  can_offer := buffer_used > 0;
  if taken & !can_offer | quiet & taken != can_offer then
    return false;
  end;
  if mark != PAGE_COUNT & quiet then
    return false;
  end;
  if push_page != PAGE_COUNT then
    if quiet | queue_used = QUEUE_DEPTH | !group_free() then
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
  can_grant := fill != ENTRY_COUNT;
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
var append_entry : entry_pick;
var take_entry   : entry_pick;
var freed        : entry_pick;
var start        : entry_pick;
var g            : group_id;
var p            : page_id;
var m            : entry_pick;
var e            : entry_id;
var first        : slot_pick;
var second       : slot_pick;
var current      : slot_id;
var issue        : boolean;
var arriving     : boolean;
var arrival      : buffered_t;
var next_write   : write_t;
var marked       : array [entry_id] of boolean;
var placed       : boolean;
var reload       : boolean;
var next_fill    : entry_pick;
var engine_tail  : slot_id;
begin
  append_entry := ENTRY_COUNT;
  freed        := ENTRY_COUNT;
  start        := ENTRY_COUNT;
  next_write.valid := false;
  undefine next_write.slot;
  undefine next_write.data;

  take_entry := ENTRY_COUNT;
  if take then
    take_entry := oldest(queued);
  end;

  -- entries named by the mark, from the registered table
  for f : entry_id do
    marked[f] := mark != PAGE_COUNT &
                 (entry[f].state = walking | entry[f].state = ready |
                  entry[f].state = replaying) & entry[f].page = mark;
  endfor;

  if engine.active then
    engine_tail := entry[engine.entry].tail;
  end;

  -- fill register reload, from the registered table
  next_fill := fill;
  reload := fill = ENTRY_COUNT | grant;
  if !reload then
    reload := marked[fill];
  end;
  if reload then
    next_fill := ENTRY_COUNT;
    for f : entry_id do
      if (entry[f].state = ready | entry[f].state = replaying) &
         entry[f].write_pending & !marked[f] & f != fill then
        if next_fill = ENTRY_COUNT then
          next_fill := f;
        elsif older[f][next_fill] then
          next_fill := f;
        end;
      end;
    endfor;
  end;

  -- loop on the queue head, against the registered table
  if queue_used > 0 then
    g := queue[0];
    p := group[g].page;
    m := matching_entry(p);
    first  := SLOT_COUNT;
    second := SLOT_COUNT;

    if m != ENTRY_COUNT then
      if !entry[m].stale & free_slot_count() >= 1 then
        first := entry[m].tail;
        second := first_slot();
        append_entry := m;
        e := m;
      end;
    elsif free_entry() != ENTRY_COUNT & free_slot_count() >= 2 then
      first  := first_slot();
      second := second_slot();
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

    if first != SLOT_COUNT then
      assert second != SLOT_COUNT & second != first "no second slot for a taken group";
      next_write.valid := true;
      next_write.slot  := first;
      next_write.data.group := g;
      next_write.data.next  := second;
      slot_free[first]  := false;
      slot_free[second] := false;
      owner[first].state := holding;
      owner[first].entry := e;
      owner[first].group := g;
      owner[second].state := reserved;
      owner[second].entry := e;
      undefine owner[second].group;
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

  -- replay engine: the record read last cycle arrives
  arriving := engine.inflight;
  if arriving then
    current := engine.data.next;
    arrival.park_slot := engine.cur;
    arrival.group     := engine.data.group;
    assert owner[engine.cur].state = holding & owner[engine.cur].group = engine.data.group &
           owner[engine.cur].entry = engine.entry "read returned another record";
    assert group[arrival.group].state = parked & group[arrival.group].entry = engine.entry
      "replay of a record not parked on this entry";
    owner[engine.cur].state := in_buffer;
    group[arrival.group].state := buffered;
  elsif engine.active then
    current := engine.cur;
  end;

  -- The loop's record write wins its SRAM, so the read waits a cycle.
  issue := false;
  if engine.active then
    if current != engine_tail &
       buffer_used + (arriving ? 1 : 0) <= BUFFER_DEPTH - 1 &
       !(write.valid & sram_of(write.slot) = sram_of(current)) then
      issue := true;
      assert !(write.valid & sram_of(write.slot) = sram_of(current))
        "parked-store write and read on one SRAM";
      assert stored[current] "parked record read before its write";
    end;
    if !engine.inflight & engine.cur = engine_tail &
       !entry[engine.entry].write_pending & append_entry != engine.entry then
      freed := engine.entry;
    end;
  end;
  if !engine.active | freed != ENTRY_COUNT then
    start := oldest(ready);
    if start != ENTRY_COUNT then
      assert start = first_allocated(ready) "replay did not pick the oldest ready entry";
    end;
  end;

  -- buffer: take the head, then add the arrival
  if taken then
    g := buffer[0].group;
    assert group[g].state = buffered & owner[buffer[0].park_slot].state = in_buffer &
           owner[buffer[0].park_slot].group = g "taken record is not the buffer head";
    group[g].state := absent;
    undefine group[g].page;
    undefine group[g].entry;
    release_slot(buffer[0].park_slot);
    for i : buffer_index do
      if i + 1 < buffer_used then
        buffer[i] := buffer[i + 1];
      end;
    endfor;
    buffer_used := buffer_used - 1;
    undefine buffer[buffer_used];
  end;
  if arriving then
    assert buffer_used < BUFFER_DEPTH "replay buffer overflow";
    buffer[buffer_used] := arrival;
    buffer_used := buffer_used + 1;
  end;

  -- engine registers
  if engine.active then
    engine.cur := current;
  end;
  engine.inflight := issue;
  if issue then
    engine.data := store[current];
  else
    undefine engine.data;
  end;
  if freed != ENTRY_COUNT then
    release_entry(freed);
    engine.active := false;
    undefine engine.entry;
    undefine engine.cur;
  end;
  if start != ENTRY_COUNT then
    assert !engine.inflight "engine starts with a read in flight";
    entry[start].state := replaying;
    engine.active := true;
    engine.entry  := start;
    engine.cur    := entry[start].head;
  end;

  -- walk port and response
  if take_entry != ENTRY_COUNT then
    assert !exists f : entry_id do
              entry[f].state = walking & entry[f].page = entry[take_entry].page
            endexists "page walked twice";
    entry[take_entry].state := walking;
  end;
  if respond != ENTRY_COUNT then
    entry[respond].state := ready;
    entry[respond].write_pending := !entry[respond].stale & !marked[respond];
  end;

  -- fill register
  if grant then
    entry[fill].write_pending := false;
  end;
  for f : entry_id do
    if marked[f] then
      entry[f].stale := true;
      entry[f].write_pending := false;
    end;
  endfor;
  fill := next_fill;

  -- parked-store write decided last cycle
  if write.valid then
    store[write.slot] := write.data;
    stored[write.slot] := true;
  end;
  write := next_write;

  -- miss queue push
  if push_page != PAGE_COUNT then
    placed := false;
    for h : group_id do
      if !placed & group[h].state = absent then
        g := h;
        placed := true;
      end;
    endfor;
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
  quiet & queue_used = 0 & !engine.active & buffer_used = 0 &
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

invariant "every listed slot belongs to a live entry"
  forall s : slot_id do
    (owner[s].state = reserved | owner[s].state = holding) ->
      entry[owner[s].entry].state != free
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
         owner[s].state = holding & owner[s].entry = group[g].entry & owner[s].group = g
       endexists &
       forall a : slot_id do
         forall b : slot_id do
           (a != b & owner[a].state = holding & owner[b].state = holding) ->
             !(owner[a].group = g & owner[b].group = g)
         endforall
       endforall)
  endforall;

invariant "every record belongs to a parked group"
  forall s : slot_id do
    owner[s].state = holding ->
      (group[owner[s].group].state = parked &
       group[owner[s].group].entry = owner[s].entry)
  endforall;

invariant "every buffered record is in the buffer once"
  forall s : slot_id do
    owner[s].state = in_buffer ->
      (group[owner[s].group].state = buffered &
       exists i : buffer_index do
         i < buffer_used & buffer[i].park_slot = s & buffer[i].group = owner[s].group
       endexists)
  endforall;

invariant "every buffered group has its slot"
  forall g : group_id do
    group[g].state = buffered ->
      exists s : slot_id do
        owner[s].state = in_buffer & owner[s].group = g
      endexists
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
  engine.active -> entry[engine.entry].state = replaying;

invariant "stale entry has no pending TLB write"
  forall e : entry_id do
    (entry[e].state != free & entry[e].stale) -> !entry[e].write_pending
  endforall;

invariant "fill register offers a pending write"
  fill != ENTRY_COUNT ->
    (entry[fill].state != free & entry[fill].write_pending);
