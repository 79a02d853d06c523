# =============================================================================
# miss_model.py: cycle model of the miss handler
# =============================================================================

from dataclasses import dataclass, field, replace

from lookup_model import TLB_SETS, tlb_set, tlb_tag

FREE, QUEUED, WALKING, READY, REPLAYING = range(5)

PARK_SLOTS = 512
BUFFER_DEPTH = 3


@dataclass
class Group:
    ctx: int
    vpn: int
    slot: int
    lanes: int
    offsets: int


@dataclass
class Entry:
    state: int = FREE
    ctx: int = 0
    vpn: int = 0
    head: int = 0
    tail: int = 0
    ppn: int = 0
    perm: int = 0
    status: int = 0
    stale: bool = False
    written: bool = False
    age: int = 0


@dataclass
class Record:
    park_slot: int
    slot: int
    lanes: int
    offsets: int
    ppn: int
    fault: bool
    stale: bool


@dataclass
class Engine:
    active: bool = False
    entry: int = 0
    cur: int = 0
    inflight: bool = False
    inflight_slot: int = 0


@dataclass
class State:
    head: Group = None
    queue: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    free_slots: set = field(default_factory=set)
    write: tuple = None
    engine: Engine = field(default_factory=Engine)
    buffer: list = field(default_factory=list)
    fill: int = None
    fill_bank: int = 0
    fill_set: int = 0
    fill_word: int = 0
    walk_queue: list = field(default_factory=list)
    req_valid: bool = False
    req_data: int = 0
    walk_sent: int = None
    rsp: tuple = None
    rsp_ready: bool = False
    next_age: int = 0
    miss_pop: bool = False
    stale_any: bool = False
    event_miss_groups: int = 0
    event_replay: bool = False
    event_rsp_drop: bool = False


def pack_record(next_slot, group):
    return (next_slot << 51) | (group.slot << 44) | (group.lanes << 40) | group.offsets


def unpack_record(word):
    return {
        "next": (word >> 51) & 0x1FF,
        "slot": (word >> 44) & 0x7F,
        "lanes": (word >> 40) & 0xF,
        "offsets": word & ((1 << 40) - 1),
    }


def tlb_word(entry, sets=TLB_SETS):
    tag = tlb_tag(entry.vpn, sets)
    return (1 << 57) | (entry.ctx << 50) | (tag << 31) | (entry.perm << 27) | entry.ppn


class MissHandlerModel:

    def __init__(self, miss_entries=12, queue_depth=32, b_stepping=False, b1_stepping=False,
                 tlb_sets=TLB_SETS):
        assert 12 <= miss_entries <= 24
        self.miss_entries = miss_entries
        self.tlb_sets = tlb_sets
        self.queue_depth = queue_depth
        self.b_stepping = b_stepping or b1_stepping
        self.b1_stepping = b1_stepping
        self.sram = {}
        self.state = self.reset_state()

    def reset_state(self):
        state = State()
        state.entries = [Entry() for _ in range(self.miss_entries)]
        state.free_slots = set(range(PARK_SLOTS))
        return state

    # -------------------------------------------------------------------------
    # Flop outputs
    # -------------------------------------------------------------------------

    def regs(self):
        s = self.state
        out = {
            "miss_pop": int(s.miss_pop),
            "fill_valid": int(s.fill is not None),
            "fill_bank": s.fill_bank,
            "fill_set": s.fill_set,
            "fill_word": s.fill_word,
            "rep_valid": int(bool(s.buffer)),
            "rep_slot": 0,
            "rep_lanes": 0,
            "rep_offsets": 0,
            "rep_ppn": 0,
            "rep_fault": 0,
            "rep_stale": 0,
            "stale_any": int(s.stale_any),
            "mmu_req_valid": int(s.req_valid),
            "mmu_req_data": s.req_data,
            "mmu_rsp_ready": int(s.rsp_ready),
            "event_miss_groups": s.event_miss_groups,
            "event_walk": int(s.walk_sent is not None),
            "event_replay": int(s.event_replay),
            "event_rsp_drop": int(s.event_rsp_drop),
        }
        if s.buffer:
            record = s.buffer[0]
            out["rep_slot"] = record.slot
            out["rep_lanes"] = record.lanes
            out["rep_offsets"] = record.offsets
            out["rep_ppn"] = record.ppn
            out["rep_fault"] = int(record.fault)
            out["rep_stale"] = int(record.stale)
        return out

    def comb(self, ins):
        return {}

    # -------------------------------------------------------------------------
    # Helpers
    # -------------------------------------------------------------------------

    def oldest(self, candidates):
        entries = self.state.entries
        if not candidates:
            return None
        return min(candidates, key=lambda e: entries[e].age)

    def allocation_slots_ok(self, ins):
        count = len(self.state.free_slots)
        if count < 2:
            return False
        if self.b_stepping and count < ins.get("park_reserve", 32):
            return False
        return True

    def open_walks(self):
        return sum(1 for entry in self.state.entries if entry.state in (QUEUED, WALKING))

    def walk_room(self, ins):
        if not self.b1_stepping:
            return True
        limit = ins.get("walk_limit", 0)
        return limit == 0 or self.open_walks() < limit

    def choose_slots(self):
        # The SRAM with more free slots gives the first slot (SRAM 0 on a tie).
        # An allocation takes its reserved tail from the other SRAM, or the
        # highest free slot of the same SRAM when the other one is full.
        by_sram = [[x for x in self.state.free_slots if x % 2 == sram] for sram in (0, 1)]
        first = 0 if len(by_sram[0]) >= len(by_sram[1]) else 1
        other = 1 - first
        low = min(by_sram[first], default=None)
        if by_sram[other]:
            second = min(by_sram[other])
        elif len(by_sram[first]) >= 2:
            second = max(by_sram[first])
        else:
            second = None
        return low, second

    # -------------------------------------------------------------------------
    # One clock edge
    # -------------------------------------------------------------------------

    def clock(self, ins):
        if ins.get("rst", 0):
            self.state = self.reset_state()
            return

        s = self.state
        entries = s.entries
        nxt = State()
        nxt.entries = [replace(entry) for entry in entries]
        nxt.free_slots = set(s.free_slots)
        nxt.next_age = s.next_age

        # walk request taken at the port, seen by the table a cycle later
        walk_taken = s.req_valid and bool(ins["mmu_req_ready"])
        sent_id = s.walk_sent

        # walk response
        filled = None
        drop = False
        if s.rsp is not None:
            rsp_id, status, perm, ppn = s.rsp
            walking = rsp_id < self.miss_entries and entries[rsp_id].state == WALKING
            if walking or rsp_id == sent_id:
                filled = rsp_id
            else:
                drop = True

        # invalidate marks
        marked = set()
        if ins["inv_mark"]:
            for e, entry in enumerate(entries):
                sent = entry.state in (WALKING, READY, REPLAYING) or e == sent_id
                if entry.state != FREE and entry.ctx == ins["inv_ctx"] and sent:
                    marked.add(e)

        # loop on the queue head
        head = s.head
        append = None
        allocate = None
        if head is not None:
            match = [e for e, entry in enumerate(entries)
                     if entry.state != FREE and entry.ctx == head.ctx and entry.vpn == head.vpn]
            free_entries = [e for e, entry in enumerate(entries) if entry.state == FREE]
            if match:
                if not entries[match[0]].stale and len(s.free_slots) >= 1:
                    append = match[0]
            elif free_entries and self.allocation_slots_ok(ins) and self.walk_room(ins):
                allocate = free_entries[0]
        taken = append is not None or allocate is not None

        # parked slots and the record write
        first_slot, second_slot = self.choose_slots()
        if allocate is not None:
            nxt.write = (first_slot, pack_record(second_slot, head))
            nxt.free_slots -= {first_slot, second_slot}
            entry = nxt.entries[allocate]
            entry.state = QUEUED
            entry.ctx = head.ctx
            entry.vpn = head.vpn
            entry.head = first_slot
            entry.tail = second_slot
            entry.stale = False
            entry.written = False
            entry.age = s.next_age
            nxt.next_age = s.next_age + 1
        if append is not None:
            nxt.write = (entries[append].tail, pack_record(first_slot, head))
            nxt.free_slots -= {first_slot}
            nxt.entries[append].tail = first_slot

        # replay engine
        engine = s.engine
        take = bool(s.buffer) and bool(ins["rep_ready"])
        arriving = None
        current = engine.cur
        if engine.inflight:
            word = unpack_record(self.sram.get(engine.inflight_slot, 0))
            active = entries[engine.entry]
            arriving = Record(
                park_slot=engine.inflight_slot,
                slot=word["slot"],
                lanes=word["lanes"],
                offsets=word["offsets"],
                ppn=active.ppn,
                fault=active.status != 0 or (active.perm & 1) == 0,
                stale=active.stale or bool(ins["inv_mark"]),
            )
            current = word["next"]
        issue = False
        freed = None
        if engine.active:
            active = entries[engine.entry]
            write_sram = s.write[0] % 2 if s.write is not None else None
            room = len(s.buffer) + int(engine.inflight) <= BUFFER_DEPTH - 1
            if current != active.tail and room and write_sram != current % 2:
                issue = True
            done = not engine.inflight and engine.cur == active.tail and active.written
            if done and append != engine.entry:
                freed = engine.entry
        start = None
        if not engine.active or freed is not None:
            start = self.oldest([e for e, entry in enumerate(entries) if entry.state == READY])

        nxt.engine = Engine(active=engine.active, entry=engine.entry, cur=current,
                            inflight=issue, inflight_slot=current if issue else engine.inflight_slot)
        if freed is not None:
            nxt.entries[freed].state = FREE
            nxt.free_slots.add(entries[freed].tail)
            nxt.engine.active = False
        if start is not None:
            nxt.entries[start].state = REPLAYING
            nxt.engine.active = True
            nxt.engine.entry = start
            nxt.engine.cur = entries[start].head

        # replay buffer
        buffer = [replace(record) for record in s.buffer]
        if take:
            nxt.free_slots.add(buffer[0].park_slot)
            buffer = buffer[1:]
        if ins["inv_mark"]:
            for record in buffer:
                record.stale = True
        if arriving is not None:
            buffer.append(arriving)
        assert len(buffer) <= BUFFER_DEPTH
        nxt.buffer = buffer

        # walk request and response
        if sent_id is not None:
            nxt.entries[sent_id].state = WALKING
        nxt.walk_sent = (s.req_data >> 35) & 0x1F if walk_taken else None
        walk_queue = list(s.walk_queue)
        if allocate is not None:
            walk_queue.append(allocate)
        nxt.req_valid = s.req_valid and not walk_taken
        nxt.req_data = s.req_data
        if not nxt.req_valid and walk_queue:
            request = walk_queue.pop(0)
            source = nxt.entries[request]
            nxt.req_valid = True
            nxt.req_data = (request << 35) | (source.ctx << 28) | source.vpn
        nxt.walk_queue = walk_queue

        if filled is not None:
            entry = nxt.entries[filled]
            entry.state = READY
            entry.ppn = ppn
            entry.perm = perm
            entry.status = status
            entry.written = status != 0 or entry.stale or filled in marked

        nxt.rsp_ready = not (ins["clear_busy"] and not ins["inv_busy"])
        nxt.rsp = None
        if ins["mmu_rsp_valid"] and s.rsp_ready:
            data = ins["mmu_rsp_data"]
            nxt.rsp = ((data >> 35) & 0x1F, (data >> 31) & 0xF, (data >> 27) & 0xF, data & 0x7FFFFFF)

        # invalidate
        for e in marked:
            entry = nxt.entries[e]
            entry.stale = True
            if entry.state in (READY, REPLAYING):
                entry.written = True

        # TLB fill offer
        granted = s.fill is not None and bool(ins["fill_grant"])
        if granted:
            nxt.entries[s.fill].written = True
        nxt.fill = s.fill
        nxt.fill_bank = s.fill_bank
        nxt.fill_set = s.fill_set
        nxt.fill_word = s.fill_word
        if s.fill is None or granted or s.fill in marked:
            candidates = [e for e, entry in enumerate(entries)
                          if entry.state in (READY, REPLAYING) and entry.status == 0
                          and not entry.stale and not entry.written
                          and e not in marked and e != s.fill]
            nxt.fill = self.oldest(candidates)
            if nxt.fill is not None:
                nxt.fill_bank = entries[nxt.fill].vpn & 0x3
                nxt.fill_set = tlb_set(entries[nxt.fill].vpn, self.tlb_sets)
                nxt.fill_word = tlb_word(entries[nxt.fill], self.tlb_sets)

        # parked SRAM write from last cycle's decision
        if s.write is not None:
            self.sram[s.write[0]] = s.write[1]

        # miss queue
        pushes = []
        for k in range(4):
            if (ins["miss_push"] >> k) & 1:
                pushes.append(Group(ins["miss_ctx"], ins["miss_vpn"][k], ins["miss_slot"],
                                    ins["miss_lanes"][k], ins["miss_offsets"]))
        queue = list(s.queue) + pushes
        nxt.head = s.head
        if s.head is None or taken:
            nxt.head = queue.pop(0) if queue else None
        nxt.queue = queue
        assert len(queue) + int(nxt.head is not None) <= self.queue_depth

        # flags and counter events
        nxt.stale_any = any(entry.state != FREE and entry.stale for entry in entries) or \
            any(record.stale for record in s.buffer)
        nxt.miss_pop = taken
        nxt.event_miss_groups = len(pushes)
        nxt.event_replay = take
        nxt.event_rsp_drop = drop

        self.state = nxt
