#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: testbench runs and their port traces
# ============================================================================

import argparse
import importlib
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

# Times are kept in half picoseconds so that the reg_clk phase stays integral.
CORE_PERIOD = 2222
REG_PERIOD = 10000
REG_PHASE = 5001

MAX_CORE_CYCLES = 8192
MAX_REG_CYCLES = 2048
TAIL_CYCLES = 40

INITIAL_CORE_RESET = 16
INITIAL_REG_RESET = 4


def core_edge_time(k):
    return (k + 1) * CORE_PERIOD


def reg_edge_time(j):
    return j * REG_PERIOD + REG_PHASE


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

IDENT = 0x0000
STATUS = 0x0004
COUNT_BASE = 0x0200


def desc_address(stream, word):
    return 0x0100 + 16 * stream + 4 * word


# ----------------------------------------------------------------------------
# Page table of the MMU
# ----------------------------------------------------------------------------

def page_table(ctx, vpn, generation, threshold):
    mixed = (vpn ^ (ctx << 21) ^ (generation << 12)) & 0xFFFFFFFF
    h = (mixed * 0x9E3779B1) & 0xFFFFFFFF
    ppn = h >> 5
    if (h & 0xF) < threshold:
        if (h >> 4) & 1:
            return 3, 0, ppn
        return 0, 0, ppn
    return 0, 1, ppn


def page_kind(ctx, vpn, generation, threshold):
    status, perm, _ = page_table(ctx, vpn, generation, threshold)
    if status != 0:
        return "fault"
    if perm & 1 == 0:
        return "unreadable"
    return "good"


# ----------------------------------------------------------------------------
# Streams and batches
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, number, base, stride, offset, ctx, enable=True):
        self.number = number
        self.base = base
        self.stride = stride
        self.offset = offset
        self.ctx = ctx
        self.enable = enable

    def words(self):
        base_lo = self.base & 0xFFFFFFFF
        base_hi = (self.base >> 32) & 0xFFF
        shape = (self.stride & 0xFFF) | ((self.offset & 0xFFF) << 16)
        control = (self.ctx & 0x7F) | (int(self.enable) << 31)
        return [base_lo, base_hi, shape, control]

    def address(self, index):
        return (self.base + index * self.stride + self.offset) & ((1 << 44) - 1)

    def vpn(self, index):
        return self.address(index) >> 16


class PagedStream(Stream):
    """A stream of 64-byte vertices starting on a page boundary."""

    def __init__(self, number, base_vpn, ctx, enable=True):
        super().__init__(number, base_vpn << 16, 64, 0, ctx, enable)
        self.base_vpn = base_vpn

    def index(self, page, line):
        return page * 1024 + line

    def page_vpn(self, page):
        return self.base_vpn + page

    def page_in_bank(self, bank, skip=0):
        first = (bank - self.base_vpn) % 4
        return first + 4 * skip


class Batch:
    def __init__(self, at, stream, indices, lanes=0xF):
        self.at = at
        self.stream = stream
        self.indices = list(indices) + [0] * (4 - len(indices))
        self.lanes = lanes
        self.number = 0

    def data(self):
        word = 0
        for lane in range(4):
            word |= (self.indices[lane] & 0xFFFFFF) << (24 * lane)
        word |= (self.stream & 0xF) << 96
        word |= (self.lanes & 0xF) << 100
        word |= (self.number & 0x7FFF) << 104
        return word


# ----------------------------------------------------------------------------
# Ready patterns
# ----------------------------------------------------------------------------

class ReadyPattern:
    """Ready level of a sink: always high, random, or low in given windows."""

    def __init__(self, probability=1.0, seed=0, low_windows=()):
        self.probability = probability
        self.random = random.Random(seed)
        self.low_windows = list(low_windows)

    def level(self, offset):
        for start, end in self.low_windows:
            if start <= offset < end:
                return 0
        if self.probability >= 1.0:
            return 1
        return int(self.random.random() < self.probability)


# ----------------------------------------------------------------------------
# Environment agents
# ----------------------------------------------------------------------------

class BatchSource:
    def __init__(self, batches):
        self.pending = sorted(batches, key=lambda batch: batch.at)
        number = 0
        for batch in self.pending:
            batch.number = number
            number = (number + 1) & 0x7FFF
        self.accepted = []

    def offer(self, offset):
        if self.pending and offset is not None and self.pending[0].at <= offset:
            return self.pending[0]
        return None

    def empty(self):
        return not self.pending


class Walk:
    def __init__(self, walk_id, ctx, vpn, taken, due):
        self.walk_id = walk_id
        self.ctx = ctx
        self.vpn = vpn
        self.taken = taken
        self.due = due


class Mmu:
    """Walk port, page table and invalidate source of the MMU."""

    def __init__(self, threshold, latency, ready, hold_on_invalidate=True,
                 invalidates=(), stray_responses=()):
        self.threshold = threshold
        self.latency = latency
        self.ready = ready
        self.hold_on_invalidate = hold_on_invalidate
        self.walks = []
        self.response = None
        self.generation = {}
        self.invalidates = sorted(invalidates)
        self.invalidate_offer = None
        self.invalidates_pending = 0
        self.stray_responses = sorted(stray_responses)
        self.walk_count = 0

    def drop_all(self):
        self.walks = []
        self.response = None
        self.invalidates_pending = 0

    def idle(self):
        return (not self.walks and self.response is None
                and not self.invalidates and self.invalidate_offer is None
                and self.invalidates_pending == 0 and not self.stray_responses)

    def request_ready(self, offset):
        if offset is None:
            return 1
        if self.hold_on_invalidate:
            if self.invalidate_offer is not None or self.invalidates_pending:
                return 0
        return self.ready.level(offset)

    def response_data(self, walk):
        generation = self.generation.get(walk.ctx, 0)
        status, perm, ppn = page_table(walk.ctx, walk.vpn, generation,
                                       self.threshold)
        return (walk.walk_id << 35) | (status << 31) | (perm << 27) | ppn

    def choose_response(self, k, offset, quiet):
        if self.response is not None:
            return

        # A response that names no entry is only sent while no batch is in
        # flight, because an entry may be allocated before its walk leaves.
        if offset is not None and self.stray_responses and quiet and not self.walks:
            at, walk_id = self.stray_responses[0]
            if at <= offset:
                self.stray_responses.pop(0)
                status, perm, ppn = page_table(0, 0, 0, 0)
                self.response = (None, (walk_id << 35) | (perm << 27) | ppn)
                return
        due = [walk for walk in self.walks if walk.due <= k]
        if due:
            walk = min(due, key=lambda w: (w.due, w.taken))
            self.response = (walk, self.response_data(walk))

    def invalidate_inputs(self, offset):
        if self.invalidate_offer is None and self.invalidates and offset is not None:
            if self.invalidates[0][0] <= offset:
                self.invalidate_offer = self.invalidates.pop(0)[1]
        if self.invalidate_offer is None:
            return 0, 0
        return 1, self.invalidate_offer


class Host:
    """Register-port host: one four-phase access at a time."""

    def __init__(self, operations):
        self.operations = list(operations)
        self.state = "idle"
        self.current = None
        self.request = (0, 0, 0, 0)

    def done(self):
        return not self.operations and self.state == "idle"

    def abandon(self):
        self.state = "idle"
        self.current = None
        _, we, addr, wdata = self.request
        self.request = (0, we, addr, wdata)

    def step(self, env, ack):
        if self.state == "busy":
            if ack:
                _, we, addr, wdata = self.request
                self.request = (0, we, addr, wdata)
                self.state = "release"
            return self.request
        if self.state == "release":
            if ack:
                return self.request
            self.state = "idle"
        while self.operations:
            operation = self.operations[0]
            kind = operation[0]
            if kind == "mark":
                env.mark(operation[1])
                self.operations.pop(0)
                continue
            if kind == "wait":
                offset = env.core_offset()
                if offset is None or offset < operation[1]:
                    break
                self.operations.pop(0)
                continue
            self.operations.pop(0)
            self.current = operation
            write = 1 if kind == "write" else 0
            data = operation[2] if write else 0
            self.request = (1, write, operation[1], data)
            self.state = "busy"
            break
        return self.request


def write_stream(stream):
    words = stream.words()
    return [("write", desc_address(stream.number, word), words[word])
            for word in range(4)]


# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

class Environment:
    def __init__(self, name, seed, batches, mmu, host_operations,
                 l2_ready=None, release_ready=None, core_resets=(),
                 reg_resets=(), threshold=0, steady=None):
        self.name = name
        self.seed = seed
        self.source = BatchSource(batches)
        self.mmu = mmu
        self.threshold = threshold
        self.host = Host(host_operations)
        self.l2_ready = l2_ready or [ReadyPattern() for _ in range(4)]
        self.release_ready = release_ready or ReadyPattern()
        self.core_resets = sorted(core_resets)
        self.reg_resets = sorted(reg_resets)
        self.steady = steady
        self.marks = {}
        self.core_cycle = 0
        self.reg_cycle = 0
        self.core_reset_lines = set(range(INITIAL_CORE_RESET))
        self.core_reset_window = set(range(INITIAL_CORE_RESET + 2))
        self.reg_reset_lines = set(range(INITIAL_REG_RESET))
        self.in_flight = 0
        self.last_event = max([0] + [batch.at for batch in batches]
                              + [at + length for at, length in core_resets])

    # marks and offsets

    def mark(self, name):
        self.marks[name] = self.core_cycle

    def core_offset(self):
        if "ready" not in self.marks:
            return None
        return self.core_cycle - self.marks["ready"]

    def schedule_resets(self, offset):
        while self.core_resets and offset is not None and self.core_resets[0][0] <= offset:
            _, length = self.core_resets.pop(0)
            first = self.core_cycle
            self.core_reset_lines.update(range(first, first + length))
            self.core_reset_window.update(range(first, first + length + 2))
        while self.reg_resets and offset is not None and self.reg_resets[0][0] <= offset:
            _, length = self.reg_resets.pop(0)
            first = self.reg_cycle + 1
            self.reg_reset_lines.update(range(first, first + length))

    # core domain

    def core_inputs(self, k, out):
        self.core_cycle = k
        offset = self.core_offset()
        self.schedule_resets(offset)
        in_reset = k in self.core_reset_window
        mmu = self.mmu

        if in_reset:
            mmu.drop_all()
            self.in_flight = 0

        batch = self.source.offer(offset)
        l2_ready = 0
        for lane in range(4):
            level = self.l2_ready[lane].level(offset) if offset is not None else 1
            l2_ready |= level << lane
        release_ready = self.release_ready.level(offset) if offset is not None else 1

        if not in_reset:
            mmu.choose_response(k, offset, self.in_flight == 0)
        response = mmu.response if not in_reset else None
        invalidate_valid, invalidate_ctx = mmu.invalidate_inputs(offset)

        inputs = {
            "rst_n": 0 if k in self.core_reset_lines else 1,
            "bat_valid": 1 if batch else 0,
            "bat_data": batch.data() if batch else 0,
            "rel_ready": release_ready,
            "l2_req_ready": l2_ready,
            "mmu_req_ready": mmu.request_ready(offset),
            "mmu_rsp_valid": 1 if response else 0,
            "mmu_rsp_data": response[1] if response else 0,
            "mmu_inv_valid": invalidate_valid,
            "mmu_inv_ctx": invalidate_ctx,
        }

        # handshakes of this cycle
        if batch and out["bat_ready"]:
            self.source.pending.pop(0)
            self.source.accepted.append(batch)
            if not in_reset:
                self.in_flight += 1
        if out["rel_valid"] and release_ready and not in_reset:
            self.in_flight -= 1
        if out["mmu_req_valid"] and inputs["mmu_req_ready"] and not in_reset:
            data = out["mmu_req_data"]
            walk_id = (data >> 35) & 0x1F
            ctx = (data >> 28) & 0x7F
            vpn = data & 0xFFFFFFF
            walk = Walk(walk_id, ctx, vpn, k, 0)
            walk.due = mmu.latency(walk, k, offset)
            mmu.walks.append(walk)
            mmu.walk_count += 1
        if response and out["mmu_rsp_ready"]:
            if response[0] is not None:
                mmu.walks.remove(response[0])
            mmu.response = None
        if invalidate_valid and out["mmu_inv_ready"]:
            mmu.generation[invalidate_ctx] = mmu.generation.get(invalidate_ctx, 0) + 1
            mmu.invalidate_offer = None
            if not in_reset:
                mmu.invalidates_pending += 1
        if out["mmu_inv_done"] and mmu.invalidates_pending and not in_reset:
            mmu.invalidates_pending -= 1
        return inputs

    # register domain

    def reg_inputs(self, j, out):
        self.reg_cycle = j
        if j in self.reg_reset_lines:
            self.host.abandon()
            _, we, addr, wdata = self.host.request
            return {"reg_rst_n": 0, "reg_req": 0, "reg_we": we,
                    "reg_addr": addr, "reg_wdata": wdata}
        request, we, addr, wdata = self.host.step(self, out["reg_ack"])
        return {"reg_rst_n": 1, "reg_req": request, "reg_we": we,
                "reg_addr": addr, "reg_wdata": wdata}

    def finished(self, k):
        offset = self.core_offset()
        if offset is None or offset < self.last_event:
            return False
        return (self.source.empty() and self.in_flight == 0 and self.mmu.idle()
                and self.host.done() and not self.core_resets and not self.reg_resets)


# ----------------------------------------------------------------------------
# Trace packing
# ----------------------------------------------------------------------------

def pack_core_inputs(inputs):
    word = inputs["rst_n"]
    word = (word << 1) | inputs["bat_valid"]
    word = (word << 128) | inputs["bat_data"]
    word = (word << 1) | inputs["rel_ready"]
    word = (word << 4) | inputs["l2_req_ready"]
    word = (word << 1) | inputs["mmu_req_ready"]
    word = (word << 1) | inputs["mmu_rsp_valid"]
    word = (word << 40) | inputs["mmu_rsp_data"]
    word = (word << 1) | inputs["mmu_inv_valid"]
    word = (word << 7) | inputs["mmu_inv_ctx"]
    return "%047x" % word


def pack_core_outputs(out):
    word = out["bat_ready"]
    word = (word << 1) | out["rel_valid"]
    word = (word << 16) | out["rel_data"]
    word = (word << 4) | out["l2_req_valid"]
    word = (word << 192) | out["l2_req_data"]
    word = (word << 1) | out["mmu_req_valid"]
    word = (word << 40) | out["mmu_req_data"]
    word = (word << 1) | out["mmu_rsp_ready"]
    word = (word << 1) | out["mmu_inv_ready"]
    word = (word << 1) | out["mmu_inv_done"]
    return "%065x" % word


def pack_reg_inputs(inputs):
    word = inputs["reg_rst_n"]
    word = (word << 1) | inputs["reg_req"]
    word = (word << 1) | inputs["reg_we"]
    word = (word << 16) | inputs["reg_addr"]
    word = (word << 32) | inputs["reg_wdata"]
    return "%013x" % word


def pack_reg_outputs(out):
    word = (out["reg_ack"] << 32) | out["reg_rdata"]
    return "%09x" % word


CORE_OUTPUTS = ("bat_ready", "rel_valid", "rel_data", "l2_req_valid",
                "l2_req_data", "mmu_req_valid", "mmu_req_data",
                "mmu_rsp_ready", "mmu_inv_ready", "mmu_inv_done")
REG_OUTPUTS = ("reg_ack", "reg_rdata")


def port_values(outputs, names):
    return {name: int(outputs[name]) for name in names}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(env, model_class):
    model = model_class(b_stepping=False)
    core_lines = ([], [])
    reg_lines = ([], [])
    k = 0
    j = 0
    end = None
    while True:
        if end is None and env.finished(k):
            end = k + TAIL_CYCLES
        if end is not None and k >= end:
            break
        if k >= MAX_CORE_CYCLES:
            raise RuntimeError("%s: no quiet end within %d core cycles"
                               % (env.name, MAX_CORE_CYCLES))
        if core_edge_time(k + 1) < reg_edge_time(j + 1):
            out = port_values(model.core_outputs(), CORE_OUTPUTS)
            inputs = env.core_inputs(k, out)
            core_lines[0].append(pack_core_inputs(inputs))
            core_lines[1].append(pack_core_outputs(out))
            model.core_edge(inputs)
            k += 1
        else:
            out = port_values(model.reg_outputs(), REG_OUTPUTS)
            inputs = env.reg_inputs(j, out)
            reg_lines[0].append(pack_reg_inputs(inputs))
            reg_lines[1].append(pack_reg_outputs(out))
            model.reg_edge(inputs)
            j += 1

    # Keep only the register cycles that end before the last core edge.
    reg_count = 0
    while reg_edge_time(reg_count + 1) <= core_edge_time(k):
        reg_count += 1
    if reg_count > MAX_REG_CYCLES:
        raise RuntimeError("%s: too many register cycles" % env.name)
    return core_lines, (reg_lines[0][:reg_count], reg_lines[1][:reg_count]), k


def write_case(directory, env, core_lines, reg_lines, core_cycles):
    directory.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/gen_cases.py (run %s, seed %d), do not edit\n" % (
        env.name, env.seed)
    files = {
        "core_in.hex": core_lines[0],
        "core_out.hex": core_lines[1],
        "reg_in.hex": reg_lines[0],
        "reg_out.hex": reg_lines[1],
    }
    for name, lines in files.items():
        (directory / name).write_text(header + "\n".join(lines) + "\n")

    steady_first = 0
    steady_end = 0
    if env.steady:
        steady_first = env.marks["ready"] + env.steady[0]
        steady_end = env.marks["ready"] + env.steady[1]
    meta = [core_cycles, len(reg_lines[0]), env.threshold, steady_first,
            steady_end, 1]
    (directory / "meta.hex").write_text(
        header + "\n".join("%08x" % word for word in meta) + "\n")


# ----------------------------------------------------------------------------
# Scenario helpers
# ----------------------------------------------------------------------------

def setup_operations(streams):
    operations = [("read", IDENT)]
    for stream in streams:
        operations += write_stream(stream)
    operations.append(("mark", "ready"))
    return operations


def counter_reads():
    return [("read", COUNT_BASE + 4 * counter) for counter in range(8)]


def fixed_latency(cycles):
    return lambda walk, k, offset: k + cycles


def random_latency(seed, low, high):
    generator = random.Random(seed)
    return lambda walk, k, offset: k + generator.randint(low, high)


def lane_indices(stream, pages, lines):
    return [stream.index(page, line) for page, line in zip(pages, lines)]


def distinct_bank_pages(stream, generator, choices=2):
    return [stream.page_in_bank(bank, generator.randrange(choices)) for bank in range(4)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload(seed):
    generator = random.Random(seed)
    stream = PagedStream(0, 0x0123400, ctx=5)
    other = PagedStream(1, 0x0456820, ctx=9)
    streams = [stream, other]
    batches = []

    # warm-up: eight pages per stream, two in each bank
    at = 10
    for source in streams:
        for skip in range(2):
            pages = [source.page_in_bank(bank, skip) for bank in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            batches.append(Batch(at, source.number, lane_indices(source, pages, lines)))
            at += 3
    for repeat in range(16):
        source = streams[repeat % 2]
        pages = distinct_bank_pages(source, generator)
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(200 + repeat * 4, source.number,
                             lane_indices(source, pages, lines)))

    # steady phase: one four-bank batch every cycle
    steady_start = 400
    steady_length = 1600
    for cycle in range(steady_length):
        source = streams[(cycle // 64) % 2]
        pages = distinct_bank_pages(source, generator)
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(steady_start + cycle, source.number,
                             lane_indices(source, pages, lines)))

    operations = setup_operations(streams)
    operations += [("wait", steady_start + steady_length + 30)] + counter_reads()
    mmu = Mmu(0, fixed_latency(30), ReadyPattern())
    return Environment("workload", seed, batches, mmu, operations,
                       steady=(steady_start + 24, steady_start + steady_length))


def run_cold_miss(seed):
    generator = random.Random(seed)
    streams = [PagedStream(2, 0x0200000, ctx=17), PagedStream(7, 0x0A00010, ctx=33)]
    batches = []
    at = 0
    next_page = [0, 0]
    for number in range(220):
        which = generator.randrange(2)
        source = streams[which]
        shape = generator.random()
        if shape < 0.55:
            # four new pages, one per bank
            base = next_page[which]
            next_page[which] += 4
            pages = [base + lane for lane in range(4)]
        elif shape < 0.7:
            # four new pages in one bank
            base = next_page[which]
            next_page[which] += 16
            pages = [base + 4 * lane for lane in range(4)]
        elif shape < 0.85:
            # lanes merging on shared pages and lines
            base = next_page[which]
            next_page[which] += 2
            pages = [base, base, base + 1, base + 1]
        else:
            # revisit pages walked earlier
            limit = max(1, next_page[which])
            pages = [generator.randrange(limit) for _ in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        if shape >= 0.7 and shape < 0.85:
            lines[1] = lines[0]
        lanes = 0xF if generator.random() < 0.9 else generator.randrange(16)
        batches.append(Batch(at, source.number, lane_indices(source, pages, lines), lanes))
        at += generator.choice([1, 1, 1, 2, 3, 6])
    mmu = Mmu(0, random_latency(seed + 100, 12, 90), ReadyPattern())
    return Environment("cold_miss", seed, batches, mmu,
                       setup_operations(streams) + counter_reads())


def run_exhaustion(seed):
    generator = random.Random(seed)
    stream = PagedStream(3, 0x0300000, ctx=21)
    far = PagedStream(4, 0x0700000, ctx=22)
    streams = [stream, far]
    batches = []

    # more pages than table entries, behind slow walks
    for number in range(24):
        pages = [4 * number + lane for lane in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(number, stream.number, lane_indices(stream, pages, lines)))

    # Four-page batches on sixteen pages only, so that nothing waits for an
    # entry and the records pile up until the parked store and the tracker
    # are full.
    second_phase = 1300
    for number in range(300):
        pages = [(number + 5 * lane) % 16 for lane in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(second_phase + number, far.number, lane_indices(far, pages, lines)))

    slow = random.Random(seed + 7)

    def latency(walk, k, offset):
        if offset is not None and offset >= second_phase:
            return k + slow.randint(700, 900)
        return k + slow.randint(150, 250)

    mmu = Mmu(0, latency, ReadyPattern())
    return Environment("exhaustion", seed, batches, mmu,
                       setup_operations(streams) + counter_reads())


def faulting_pages(stream, threshold, kind, count, start=0, generation=0):
    pages = []
    page = start
    while len(pages) < count:
        if page_kind(stream.ctx, stream.page_vpn(page), generation, threshold) == kind:
            pages.append(page)
        page += 1
    return pages


def run_replay(seed):
    generator = random.Random(seed)
    threshold = 8
    parked = PagedStream(5, 0x0510000, ctx=40)
    hits = PagedStream(6, 0x0520000, ctx=41)
    streams = [parked, hits]
    batches = []
    release = {}

    good = faulting_pages(parked, threshold, "good", 24)
    bad = faulting_pages(parked, threshold, "fault", 24)
    warm = [hits.page_in_bank(bank, skip) for bank in range(4) for skip in range(4)]
    warm = [page for page in warm
            if page_kind(hits.ctx, hits.page_vpn(page), 0, threshold) == "good"]
    banks = [[page for page in warm if hits.page_vpn(page) % 4 == bank] for bank in range(4)]

    # warm the hit stream
    for number, page in enumerate(warm):
        batches.append(Batch(number * 2, hits.number, [hits.index(page, 1)], lanes=0x1))

    # Each trial parks records on one page, answers its walk at a known
    # offset, and sends a late batch on that page at a swept distance from
    # the answer, so that one trial appends in the cycle its replay ends.
    trial_start = 200
    for trial in range(24):
        page = bad[trial] if trial % 2 == 0 else good[trial]
        start = trial_start + trial * 60
        records = 2 + trial % 5
        for record in range(records):
            lines = [generator.randrange(1024) for _ in range(4)]
            lanes = generator.choice([0x1, 0x3, 0xF])
            batches.append(Batch(start + record, parked.number,
                                 [parked.index(page, line) for line in lines], lanes))
        release[parked.page_vpn(page)] = start + 30
        late = start + 30 + trial // 2 - 6
        batches.append(Batch(late, parked.number, [parked.index(page, 5)], lanes=0x1))
        batches.append(Batch(late + 1, parked.number, [parked.index(page, 6)], lanes=0x1))

        # hits accepted while the replay runs
        for extra in range(6):
            pages = [banks[bank][(extra + trial) % len(banks[bank])] for bank in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            batches.append(Batch(start + 28 + extra * 2, hits.number,
                                 lane_indices(hits, pages, lines)))

    def latency(walk, k, offset):
        if walk.vpn in release and offset is not None:
            return max(k + 4, k - offset + release[walk.vpn])
        return k + 20

    mmu = Mmu(threshold, latency, ReadyPattern())
    return Environment("replay", seed, batches, mmu,
                       setup_operations(streams) + counter_reads(), threshold=threshold)


def run_faults(seed):
    generator = random.Random(seed)
    threshold = 6
    streams = [PagedStream(8, 0x0800000, ctx=50), PagedStream(9, 0x0900000, ctx=51),
               PagedStream(10, 0x0A00000, ctx=52, enable=False)]
    source = streams[0]
    batches = []

    # first access to an unreadable page, alone and mixed with good lanes
    unreadable = faulting_pages(source, threshold, "unreadable", 6)
    faulting = faulting_pages(source, threshold, "fault", 6)
    good = faulting_pages(source, threshold, "good", 12)
    at = 0
    batches.append(Batch(at, source.number, [source.index(unreadable[0], 3)], lanes=0x1))
    at += 40
    batches.append(Batch(at, source.number,
                         [source.index(unreadable[1], 1), source.index(good[0], 2),
                          source.index(faulting[0], 3), source.index(good[1], 4)]))
    at += 40

    # the same pages again: unreadable ones now hit and fault, faulting ones walk again
    for repeat in range(3):
        pages = [unreadable[0], faulting[0], good[0], unreadable[1]]
        batches.append(Batch(at, source.number,
                             [source.index(page, 7 + repeat) for page in pages]))
        at += 30

    # a disabled stream faults every valid lane
    batches.append(Batch(at, streams[2].number, [1, 2, 3, 4]))
    at += 5
    batches.append(Batch(at, streams[2].number, [1, 2, 3, 4], lanes=0x5))
    at += 20

    # random traffic over a mix of page kinds
    for number in range(260):
        which = generator.randrange(2)
        stream = streams[which]
        pages = [generator.randrange(48) for _ in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        lanes = 0xF if generator.random() < 0.8 else generator.randrange(1, 16)
        batches.append(Batch(at, stream.number, lane_indices(stream, pages, lines), lanes))
        at += generator.choice([1, 1, 2, 4])
    mmu = Mmu(threshold, random_latency(seed + 1, 8, 60), ReadyPattern())
    return Environment("faults", seed, batches, mmu,
                       setup_operations(streams) + counter_reads(), threshold=threshold)


def run_invalidate(seed):
    generator = random.Random(seed)
    streams = [PagedStream(11, 0x0B00000, ctx=60), PagedStream(12, 0x0C00000, ctx=61)]
    batches = []
    at = 0

    # Traffic on fourteen pages, so that the table never fills and groups on
    # a stale page reach the head of the miss queue.
    for round_number in range(4):
        for number in range(90):
            which = 0 if generator.random() < 0.7 else 1
            stream = streams[which]
            pages = [generator.randrange(10 - 6 * which) for _ in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            batches.append(Batch(at, stream.number, lane_indices(stream, pages, lines)))
            at += generator.choice([1, 1, 2, 3])
        at += 30

    # the invalidates fall while walks are outstanding; the second is
    # offered again at once, while the first is still pending
    invalidates = [(120, 60), (330, 61), (340, 60), (560, 60), (700, 5)]

    # Walks of the first four pages of stream 11 outlast the TLB clear, so
    # that batches after the clear find their stale entries still busy.
    slow = random.Random(seed + 3)
    slow_pages = {streams[0].page_vpn(page) for page in range(4)}

    def latency(walk, k, offset):
        if walk.vpn in slow_pages:
            return k + slow.randint(450, 550)
        return k + slow.randint(30, 120)

    mmu = Mmu(0, latency, ReadyPattern(), hold_on_invalidate=True,
              invalidates=invalidates)

    operations = setup_operations(streams)
    for wait in (125, 345, 565):
        operations += [("wait", wait), ("read", STATUS)]
    operations += counter_reads()
    return Environment("invalidate", seed, batches, mmu, operations)


def run_core_reset(seed):
    generator = random.Random(seed)
    stream = PagedStream(13, 0x0D00000, ctx=70)
    streams = [stream]
    batches = []
    resets = []
    operations = setup_operations(streams)

    # Five resets at shifted phases of a stream of register reads, so that
    # reads are caught at several points of the handshake.
    period = 700
    for number in range(5):
        start = number * period
        for offset in range(0, 300, 2):
            pages = distinct_bank_pages(stream, generator, 3)
            pages[generator.randrange(4)] = 40 + generator.randrange(40)
            lines = [generator.randrange(1024) for _ in range(4)]
            batches.append(Batch(start + offset, stream.number,
                                 lane_indices(stream, pages, lines)))
        reset_at = start + 200 + 7 * number
        resets.append((reset_at, 4 + number))

        # a batch waits through the reset and the clear
        batches.append(Batch(reset_at + 1, stream.number,
                             lane_indices(stream, distinct_bank_pages(stream, generator),
                                          [1, 2, 3, 4])))
        operations += [("wait", reset_at - 60 + 13 * number)]
        operations += [("read", IDENT), ("read", COUNT_BASE), ("read", IDENT),
                       ("read", desc_address(stream.number, 0)), ("read", IDENT),
                       ("read", IDENT), ("read", COUNT_BASE + 4)]
        operations += [("wait", reset_at + 180)] + write_stream(stream)
    operations += counter_reads()

    l2_ready = [ReadyPattern(0.8, seed + lane) for lane in range(4)]
    mmu = Mmu(0, random_latency(seed + 9, 20, 80), ReadyPattern())
    return Environment("core_reset", seed, batches, mmu, operations,
                       l2_ready=l2_ready, core_resets=resets)


def run_reg_reset(seed):
    generator = random.Random(seed)
    stream = PagedStream(14, 0x0E00000, ctx=80)
    streams = [stream]
    batches = []
    at = 0
    for number in range(1200):
        pages = distinct_bank_pages(stream, generator, 4)
        if generator.random() < 0.2:
            pages[generator.randrange(4)] = 32 + generator.randrange(64)
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(at, stream.number, lane_indices(stream, pages, lines)))
        at += generator.choice([1, 1, 2])

    # register resets at shifted phases of back-to-back reads; the host
    # starts a new access in the first cycle after each one
    operations = setup_operations(streams)
    resets = []
    for number in range(6):
        start = 100 + number * 260
        operations += [("wait", start)]
        operations += [("read", IDENT), ("read", COUNT_BASE), ("read", IDENT),
                       ("write", COUNT_BASE + 12, 0), ("read", IDENT)]
        resets.append((start + 40 + 5 * number, 2 + number % 3))
    operations += [("wait", 1700)] + counter_reads()
    mmu = Mmu(0, random_latency(seed + 2, 15, 50), ReadyPattern())
    return Environment("reg_reset", seed, batches, mmu, operations,
                       reg_resets=resets)


def run_registers(seed):
    generator = random.Random(seed)
    streams = []
    for number in range(16):
        base = generator.randrange(1 << 44)
        stride = generator.randrange(1, 4096)
        offset = generator.randrange(4096)
        ctx = generator.randrange(128)
        streams.append(Stream(number, base, stride, offset, ctx))
    programmed = streams[:8]
    operations = [("read", IDENT), ("read", STATUS)]
    for stream in programmed:
        operations += write_stream(stream)
    for stream in programmed[:2]:
        operations += [("read", desc_address(stream.number, word)) for word in range(4)]

    # unmapped addresses read zero and ignore writes
    operations += [("write", 0x0008, 0xFFFFFFFF), ("read", 0x0008),
                   ("write", 0x0300, 0x12345678), ("read", 0x0300), ("read", 0xFFFC)]
    operations.append(("mark", "ready"))

    # A descriptor is rewritten while batches of its stream are in flight;
    # every batch must use the old or the new words, never a mix.
    moved = Stream(3, streams[3].base ^ (0x5A5 << 30), streams[3].stride,
                   streams[3].offset ^ 0x440, streams[3].ctx)
    operations += [("wait", 60)] + write_stream(moved)
    operations += [("read", desc_address(3, 0)), ("read", desc_address(3, 1))]
    operations += [("read", STATUS)] + counter_reads()
    operations += [("write", COUNT_BASE + 4 * counter, 0) for counter in (0, 1, 3)]
    operations += counter_reads()

    # Streams 8 to 15 are never enabled, so their batches fault. Most
    # indices are small to keep the number of pages down.
    batches = []
    at = 0
    for number in range(260):
        stream = 3 if number % 2 == 0 else generator.randrange(10)
        if generator.random() < 0.25:
            indices = [generator.randrange(1 << 24) for _ in range(4)]
        else:
            indices = [generator.randrange(256) for _ in range(4)]
        lanes = 0xF if generator.random() < 0.8 else generator.randrange(16)
        batches.append(Batch(at, stream, indices, lanes))
        at += 1
    mmu = Mmu(2, random_latency(seed + 4, 10, 40), ReadyPattern(),
              stray_responses=[(900, 0), (905, 1)])
    return Environment("registers", seed, batches, mmu, operations,
                       threshold=2)


def run_backpressure(seed):
    generator = random.Random(seed)
    threshold = 3
    streams = [PagedStream(0, 0x0F00000, ctx=90), PagedStream(1, 0x0F10000, ctx=91),
               Stream(2, 0x0ABC_DEF0_1234, 12, 0x7C4, ctx=92)]
    batches = []
    at = 0
    for number in range(700):
        which = generator.randrange(3)
        stream = streams[which]
        if which < 2:
            pages = [generator.randrange(40) for _ in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            indices = lane_indices(stream, pages, lines)
        else:
            first = generator.randrange(1 << 20)
            indices = [first + generator.randrange(8000) for _ in range(4)]
        lanes = 0xF if generator.random() < 0.85 else generator.randrange(16)
        batches.append(Batch(at, stream.number, indices, lanes))
        at += generator.choice([1, 1, 1, 2, 5])
    l2_ready = [ReadyPattern(0.55, seed + lane, [(600, 680)]) for lane in range(4)]
    release_ready = ReadyPattern(0.5, seed + 10, [(900, 1000)])
    mmu_ready = ReadyPattern(0.6, seed + 11, [(1200, 1300)])
    mmu = Mmu(threshold, random_latency(seed + 12, 4, 120), mmu_ready,
              hold_on_invalidate=False, invalidates=[(500, 91), (1100, 90)])
    return Environment("backpressure", seed, batches, mmu,
                       setup_operations(streams) + counter_reads(), l2_ready=l2_ready,
                       release_ready=release_ready, threshold=threshold)


RUNS = {
    "workload": (run_workload, 1),
    "cold_miss": (run_cold_miss, 2),
    "exhaustion": (run_exhaustion, 3),
    "replay": (run_replay, 4),
    "faults": (run_faults, 5),
    "invalidate": (run_invalidate, 6),
    "core_reset": (run_core_reset, 7),
    "reg_reset": (run_reg_reset, 8),
    "registers": (run_registers, 9),
    "backpressure": (run_backpressure, 10),
}


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench traces.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--model-dir", default=str(ROOT / "model"),
                        help="folder holding vtlb_model.py")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"),
                        help="folder that receives one folder per run")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model_dir)
    model_class = importlib.import_module("vtlb_model").VtlbModel

    names = arguments.runs or list(RUNS)
    for name in names:
        build, seed = RUNS[name]
        env = build(seed)
        core_lines, reg_lines, core_cycles = simulate(env, model_class)
        write_case(pathlib.Path(arguments.out) / name, env, core_lines, reg_lines,
                   core_cycles)
        print("%-13s %5d core cycles %4d reg cycles %4d batches %4d walks" % (
            name, core_cycles, len(reg_lines[0]), len(env.source.accepted),
            env.mmu.walk_count))


if __name__ == "__main__":
    main()
