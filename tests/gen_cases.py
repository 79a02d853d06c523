#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: testbench runs and their port traces
# ============================================================================

import argparse
import bisect
import functools
import importlib
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Entries of the miss-merge table, as the specification sets MISS_ENTRIES
MISS_ENTRIES = 12

# TLB of the released levels and of the 2,048-entry derivative
TLB_SETS = 128
TLB2K_SETS = 256
TLB2K_IDENT = 0x5654_0002

# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

class TimeBase:
    """Clock edges of one trace set, in half picoseconds."""

    def __init__(self, core_period, reg_period, reg_phase):
        self.core_period = core_period
        self.reg_period = reg_period
        self.reg_phase = reg_phase

    def core_edge(self, k):
        return (k + 1) * self.core_period

    def reg_edge(self, j):
        return j * self.reg_period + self.reg_phase


# Half picoseconds keep the 900 MHz reg_clk phase integral. At 1.0 GHz both
# reg_clk edges fall a quarter period from the clk edges, clear of the
# testbench's drive and compare points and of the falling clk edge.
TIME_BASES = {
    "cases":      TimeBase(2222, 10000, 5001),
    "cases_b":    TimeBase(2222, 10000, 5001),
    "cases_fast": TimeBase(2000, 10000, 4500),
    "cases_b1":   TimeBase(2222, 10000, 5001),
    "cases_2k":   TimeBase(2222, 10000, 5001),
    "cases_reset":      TimeBase(2222, 10000, 5001),
    "cases_reset_b":    TimeBase(2222, 10000, 5001),
    "cases_reset_fast": TimeBase(2000, 10000, 4500),
    "cases_reset_2k":   TimeBase(2222, 10000, 5001),
}

MAX_CORE_CYCLES = 16384
MAX_REG_CYCLES = 4096
TAIL_CYCLES = 40

INITIAL_CORE_RESET = 16
INITIAL_REG_RESET = 4

# The testbench drives an input line 1 ps (two half picoseconds) after its edge.
DRIVE_DELAY = 2


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

IDENT = 0x0000
STATUS = 0x0004
PARK_RESERVE = 0x0008
WALK_LIMIT = 0x000C
COUNT_BASE = 0x0200

PARK_SLOTS = 512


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
        self.accepted_at = None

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
                 invalidates=(), stray_responses=(), reset_responses=()):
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
        self.reset_responses = set(reset_responses)
        self.walk_count = 0

    # A core reset alone drops the walks. An invalidate it catches still gets
    # its done after the clear, so the MMU keeps waiting for it.
    def drop_all(self):
        self.walks = []
        self.response = None

    # The MMU is reset with the whole block and forgets its invalidates too.
    def forget(self):
        self.drop_all()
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

    def reset_response(self, offset):
        """A response naming no walk, offered for one cycle inside a core
        reset window."""
        if offset not in self.reset_responses:
            return None
        _, perm, ppn = page_table(0, 0, 0, 0)
        return (None, (perm << 27) | ppn)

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
                 reg_resets=(), threshold=0, steady=None, checks=(), observer=None,
                 block_resets=()):
        self.name = name
        self.seed = seed
        self.source = BatchSource(batches)
        self.mmu = mmu
        self.threshold = threshold
        self.host = Host(host_operations)
        self.l2_ready = l2_ready or [ReadyPattern() for _ in range(4)]
        self.release_ready = release_ready or ReadyPattern()
        # A block reset holds both pins low from the same offset, for its
        # own core and register lengths.
        self.core_resets = sorted(list(core_resets) + [(at, core) for at, core, _ in block_resets])
        self.reg_resets = sorted(list(reg_resets) + [(at, reg) for at, _, reg in block_resets])
        self.block_offsets = {at for at, _, _ in block_resets}
        self.forget_cycles = set()
        self.reg_line_seen = 0
        self.late_pin = False
        self.steady = steady
        self.marks = {}
        self.core_cycle = 0
        self.reg_cycle = 0
        self.core_reset_lines = set(range(INITIAL_CORE_RESET))
        self.core_reset_window = set(range(INITIAL_CORE_RESET + 2))
        self.reg_reset_lines = set(range(INITIAL_REG_RESET))
        self.in_flight = 0
        self.checks = list(checks)
        self.observer = observer
        self.base_checks = []
        self.notes = None
        self.capacity = None
        self.log = {"invalidate": [], "done": [], "walk": [], "waiting": [],
                    "response": [], "line": [], "read": [], "loop": []}
        self.last_event = max([0] + [batch.at for batch in batches]
                              + [at + length for at, length in self.core_resets])

    # marks and offsets

    def mark(self, name):
        self.marks[name] = self.core_cycle

    def core_offset(self):
        if "ready" not in self.marks:
            return None
        return self.core_cycle - self.marks["ready"]

    def schedule_resets(self, offset):
        while self.core_resets and offset is not None and self.core_resets[0][0] <= offset:
            at, length = self.core_resets.pop(0)
            first = self.core_cycle
            self.core_reset_lines.update(range(first, first + length))
            self.core_reset_window.update(range(first, first + length + 2))

            # The MMU forgets from the first cycle after the last real done.
            if at in self.block_offsets:
                self.forget_cycles.update(range(first + 3, first + length + 2))

        # A reset may start on a register line that clk edges have already
        # sampled high. The model's clk view of the pin is then late by up to
        # one reg_clk cycle, which simulate() refuses where it could matter.
        while self.reg_resets and offset is not None and self.reg_resets[0][0] <= offset:
            _, length = self.reg_resets.pop(0)
            first = self.reg_cycle + 1
            self.reg_reset_lines.update(range(first, first + length))
            self.late_pin = self.late_pin or first <= self.reg_line_seen

    def reg_reset_pin(self, line):
        self.reg_line_seen = max(self.reg_line_seen, line)
        return 0 if line in self.reg_reset_lines else 1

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
        if k in self.forget_cycles:
            mmu.forget()

        batch = self.source.offer(offset)
        l2_ready = 0
        for lane in range(4):
            level = self.l2_ready[lane].level(offset) if offset is not None else 1
            l2_ready |= level << lane
        release_ready = self.release_ready.level(offset) if offset is not None else 1

        if not in_reset:
            mmu.choose_response(k, offset, self.in_flight == 0)
        response = mmu.response if not in_reset else mmu.reset_response(offset)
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
            batch.accepted_at = k
            if not in_reset:
                self.in_flight += 1
        if out["rel_valid"] and release_ready and not in_reset:
            self.in_flight -= 1
        if out["mmu_req_valid"] and not inputs["mmu_req_ready"] and not in_reset:
            self.log["waiting"].append((k, (out["mmu_req_data"] >> 28) & 0x7F))
        if out["mmu_req_valid"] and inputs["mmu_req_ready"] and not in_reset:
            data = out["mmu_req_data"]
            walk_id = (data >> 35) & 0x1F
            ctx = (data >> 28) & 0x7F
            vpn = data & 0xFFFFFFF
            walk = Walk(walk_id, ctx, vpn, k, 0)
            walk.due = mmu.latency(walk, k, offset)
            mmu.walks.append(walk)
            mmu.walk_count += 1
            self.log["walk"].append((k, walk))
        if response and out["mmu_rsp_ready"]:
            if response[0] is not None:
                mmu.walks.remove(response[0])
                self.log["response"].append((k, response[0]))
            mmu.response = None
        # Transfers in the cycles before rst is high are real ones.
        if invalidate_valid and out["mmu_inv_ready"]:
            mmu.generation[invalidate_ctx] = mmu.generation.get(invalidate_ctx, 0) + 1
            mmu.invalidate_offer = None
            mmu.invalidates_pending += 1
            self.log["invalidate"].append((k, invalidate_ctx))
        if out["mmu_inv_done"]:
            if not mmu.invalidates_pending:
                raise RuntimeError("%s: core cycle %d: mmu_inv_done with no invalidate pending"
                                   % (self.name, k))
            mmu.invalidates_pending -= 1
            self.log["done"].append(k)
        for lane in range(4):
            if (out["l2_req_valid"] >> lane) & 1 and (l2_ready >> lane) & 1:
                request = (out["l2_req_data"] >> (48 * lane)) & ((1 << 48) - 1)
                self.log["line"].append((k, lane, request))
        self.inputs = inputs
        return inputs

    # register domain

    def reg_inputs(self, j, out):
        self.reg_cycle = j
        if j in self.reg_reset_lines:
            self.host.abandon()
            _, we, addr, wdata = self.host.request
            return {"reg_rst_n": 0, "reg_req": 0, "reg_we": we,
                    "reg_addr": addr, "reg_wdata": wdata}
        host = self.host
        if host.state == "busy" and out["reg_ack"] and host.current[0] == "read":
            self.log["read"].append((self.core_cycle, host.current[1], out["reg_rdata"]))
        request, we, addr, wdata = host.step(self, out["reg_ack"])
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
# Copies of a page in both TLB ways
# ----------------------------------------------------------------------------

TRANSLATION_MASK = (1 << 31) - 1


def word_page(word):
    """ctx and tag of a valid TLB word, or None."""
    if not (word >> 57) & 1:
        return None
    return ((word >> 50) & 0x7F, (word >> 31) & 0x7FFFF)


class TlbCopies:
    """Double-way hits and walks of pages that the TLB still holds, read from
    the model's banks. Both copies of a page must carry the same perm and ppn,
    except while an invalidate of their ctx drains, when a fill from a walk
    taken after the mark can sit beside a word that the scan will clear."""

    def __init__(self, name):
        lookup = importlib.import_module("lookup_model")
        self.clear_idle = lookup.CLEAR_IDLE
        self.clear_drain = lookup.CLEAR_DRAIN
        self.tlb_set = lookup.tlb_set
        self.tlb_tag = lookup.tlb_tag
        self.name = name
        self.double_hits = 0
        self.draining_hits = 0
        self.draining_differ = 0
        self.draining_cycles = []
        self.second_walks = 0

    def observe(self, model, k, out, inputs):
        clear = model.lookup.clear
        for bank in model.lookup.banks:
            page = (bank.look_ctx, bank.look_tag)
            if not bank.fresh or any(word_page(word) != page for word in bank.read_data):
                continue
            self.double_hits += 1
            differ = (bank.read_data[0] ^ bank.read_data[1]) & TRANSLATION_MASK
            if clear.state == self.clear_drain and clear.ctx == bank.look_ctx:
                self.draining_hits += 1
                self.draining_differ += int(differ != 0)
                self.draining_cycles.append(k)
            elif differ:
                raise RuntimeError(
                    "%s: core cycle %d: bank %d ctx %d hits both ways with perm and ppn %x and %x"
                    % (self.name, k, bank.bank, bank.look_ctx,
                       bank.read_data[0] & TRANSLATION_MASK,
                       bank.read_data[1] & TRANSLATION_MASK))

        # A walk of a page held in the TLB, with no invalidate of its ctx
        # under way, is a walk that an append or a hit would have saved.
        if out["mmu_req_valid"] and inputs["mmu_req_ready"]:
            ctx = (out["mmu_req_data"] >> 28) & 0x7F
            vpn = out["mmu_req_data"] & 0xFFFFFFF
            memory = model.lookup.banks[vpn & 3].memory
            sets = len(memory[0])
            page = (ctx, self.tlb_tag(vpn, sets))
            held = any(word_page(way[self.tlb_set(vpn, sets)]) == page for way in memory)
            if held and not (clear.state != self.clear_idle and clear.ctx == ctx):
                self.second_walks += 1


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(env, model_class, b_stepping=False, time_base=TIME_BASES["cases"], b1_stepping=False,
             tlb=None):
    tlb = tlb or {}
    if b1_stepping:
        model = model_class(b1_stepping=True, **tlb)
    else:
        model = model_class(b_stepping=b_stepping, **tlb)
    env.copies = TlbCopies(env.name)
    clear_idle = importlib.import_module("lookup_model").CLEAR_IDLE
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
        if time_base.core_edge(k + 1) < time_base.reg_edge(j + 1):
            out = port_values(model.core_outputs(), CORE_OUTPUTS)
            inputs = env.core_inputs(k, out)
            if env.late_pin:
                env.late_pin = False
                clear = model.lookup.clear
                recent = any(line in env.core_reset_lines for line in range(k - 8, k))
                if recent and (clear.owed or clear.state != clear_idle):
                    raise RuntimeError("%s: core cycle %d: register reset starts on a line already "
                                       "sampled by clk while an invalidate is open" % (env.name, k))
            core_lines[0].append(pack_core_inputs(inputs))
            core_lines[1].append(pack_core_outputs(out))
            if env.observer:
                env.observer(env, model, k)
            env.copies.observe(model, k, out, inputs)

            # register line that the testbench drives at this clk edge
            line = j if time_base.reg_edge(j) + DRIVE_DELAY < time_base.core_edge(k + 1) else j - 1
            model.core_edge(inputs, env.reg_reset_pin(max(line, 0)))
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
    while time_base.reg_edge(reg_count + 1) <= time_base.core_edge(k):
        reg_count += 1
    if reg_count > MAX_REG_CYCLES:
        raise RuntimeError("%s: too many register cycles" % env.name)
    return core_lines, (reg_lines[0][:reg_count], reg_lines[1][:reg_count]), k


def write_case(directory, env, core_lines, reg_lines, core_cycles, label=None):
    directory.mkdir(parents=True, exist_ok=True)
    run = "run %s, seed %d" % (env.name, env.seed)
    if label:
        run += ", " + label
    header = "// generated by tests/gen_cases.py (%s), do not edit\n" % run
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
    if env.capacity:
        meta += list(env.capacity.window(env))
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
    steady_length = 2100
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


def run_cold_miss(seed, sets=TLB_SETS, capacity=False):
    generator = random.Random(seed)
    streams = [PagedStream(2, 0x0200000, ctx=17), PagedStream(7, 0x0A00010, ctx=33)]
    batches = []

    # Three pages in one set of bank 2 (set 118). After fills of the first
    # two and a hit on the second, the third fill must replace the first,
    # so the second hits again and the first is walked again. With 256 sets
    # the case runs again at the end of the run in set 246, the other set
    # whose low seven bits are 118. Bank 2 then takes no other fill, as for
    # set 118 before the traffic starts.
    same_sets = [PagedStream(6 + 2 * half, 0x0E001DA + 0x200 * half, ctx=35 + half)
                 for half in range(sets // TLB_SETS)]
    apart = 4 * sets
    order = [0, apart, apart, 2 * apart, apart, 0]
    for half, same_set in enumerate(same_sets):
        batches += [Batch(LATE_SET_CASE * half + 60 * step, same_set.number,
                          [same_set.index(page, step)], lanes=0x1)
                    for step, page in enumerate(order)]
    at = 420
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
    random_walk = random_latency(seed + 100, 12, 90)

    sweep = None
    if capacity:
        sweep = CapacityPass(PagedStream(9, 0x0400000, ctx=37), CAPACITY_START, CAPACITY_GAP,
                             sets, generator)
        streams.append(sweep.stream)
        batches += sweep.first + sweep.second

    def latency(walk, k, offset):
        if any(walk.ctx == same_set.ctx for same_set in same_sets):
            return k + 20
        if sweep and walk.ctx == sweep.stream.ctx:
            return k + CAPACITY_WALK
        return random_walk(walk, k, offset)

    def check(env):
        for same_set in same_sets:
            walked = [walk.vpn - same_set.base_vpn for _, walk in env.log["walk"]
                      if walk.ctx == same_set.ctx]
            if walked != [0, apart, 2 * apart, 0]:
                raise RuntimeError("cold_miss: pages of set %d walked in the order %s"
                                   % ((same_set.base_vpn >> 2) % sets, walked))

    mmu = Mmu(0, latency, ReadyPattern())
    env = Environment("cold_miss", seed, batches, mmu,
                      setup_operations(streams + same_sets) + counter_reads(),
                      checks=[check])
    if sweep:
        env.checks.append(sweep.check)
        env.capacity = sweep
        env.notes = sweep.notes
    return env


# ----------------------------------------------------------------------------
# Capacity pass
# ----------------------------------------------------------------------------

# The second pass starts once every walk of the first has been answered and
# the fills are older than the testbench's residency age.
CAPACITY_PAGES = 1536
CAPACITY_START = 1200
CAPACITY_GAP = 7600
CAPACITY_WALK = 16

# offset of the replacement case in set 246, after the capacity pass
LATE_SET_CASE = 9600


class CapacityPass:
    """Two passes over 1,536 consecutive pages of one stream, one batch a
    cycle with four pages in four banks. With 256 sets no set and bank takes
    more than two of the pages, and with 128 sets each takes three."""

    def __init__(self, stream, start, gap, sets, generator):
        self.stream = stream
        self.sets = sets
        self.first = []
        self.second = []
        for number in range(CAPACITY_PAGES // 4):
            pages = [4 * number + lane for lane in range(4)]
            for batches, at in ((self.first, start), (self.second, start + gap)):
                lines = [generator.randrange(1024) for _ in range(4)]
                batches.append(Batch(at + number, stream.number, lane_indices(stream, pages, lines)))

    def window(self, env):
        accepts = [batch.accepted_at for batch in self.second]
        return min(accepts), max(accepts) + 1

    def walked_again(self, env):
        first, _ = self.window(env)
        return {walk.vpn for k, walk in env.log["walk"]
                if walk.ctx == self.stream.ctx and k >= first}

    def fraction(self, env):
        return 1 - len(self.walked_again(env)) / CAPACITY_PAGES

    def check(self, env):
        first, end = self.window(env)
        pages = sorted(self.stream.page_vpn(page) for page in range(CAPACITY_PAGES))
        walked = sorted(walk.vpn for k, walk in env.log["walk"]
                        if walk.ctx == self.stream.ctx and k < first)
        answered = [k for k, walk in env.log["response"] if walk.ctx == self.stream.ctx and k < first]
        if walked != pages or len(answered) != len(pages) or max(answered) + 64 > first:
            raise RuntimeError("cold_miss: first capacity pass walked %d of %d pages, last answer "
                               "in cycle %s, second pass from cycle %d"
                               % (len(set(walked) & set(pages)), len(pages), max(answered, default=None),
                                  first))
        second = set(map(id, self.second))
        others = [batch.number for batch in env.source.accepted
                  if first <= batch.accepted_at < end and id(batch) not in second]
        if end - first < len(self.second) or others:
            raise RuntimeError("cold_miss: second capacity pass accepted in cycles %d to %d beside "
                               "batches %s" % (first, end - 1, others[:8]))

        # The pages fit in two ways of 256 sets, and no page may miss again.
        # In 128 sets each set and bank takes three, and most must miss.
        again = len(self.walked_again(env))
        fits = CAPACITY_PAGES <= 2 * 4 * self.sets
        if (fits and again) or (not fits and 2 * again <= CAPACITY_PAGES):
            raise RuntimeError("cold_miss: %d of %d pages walked again in the second capacity pass "
                               "with %d sets" % (again, CAPACITY_PAGES, self.sets))

    def notes(self, env):
        first, end = self.window(env)
        return ("  capacity pass: second pass accepted in cycles %d to %d, %d of %d pages walked "
                "again, hit fraction %.3f" % (first, end - 1, len(self.walked_again(env)),
                                              CAPACITY_PAGES, self.fraction(env)))


def run_exhaustion(seed):
    generator = random.Random(seed)
    stream = PagedStream(3, 0x0300000, ctx=21)
    far = PagedStream(4, 0x0700000, ctx=22)
    hits = PagedStream(5, 0x0800100, ctx=23)
    streams = [stream, far, hits]
    batches = []

    def four_banks(source, first, lines=None):
        lines = lines or [generator.randrange(1024) for _ in range(4)]
        return lane_indices(source, [first + lane for lane in range(4)], lines)

    # hit pages in sets that no other stream uses
    for skip in range(2):
        pages = [hits.page_in_bank(bank, skip) for bank in range(4)]
        batches.append(Batch(skip * 3, hits.number, lane_indices(hits, pages, [0, 1, 2, 3])))

    # Three batches of four missing pages in four banks, then a hit batch,
    # offered in consecutive cycles: once on an idle table and once with
    # all entries walking.
    plain = [Batch(200 + number, stream.number, four_banks(stream, 96 + 4 * number))
             for number in range(3)]
    plain.append(Batch(203, hits.number, four_banks(hits, 0)))
    filling = [Batch(400 + number, stream.number, four_banks(stream, 108 + 4 * number))
               for number in range(4)]
    full_table = [Batch(430 + number, stream.number, four_banks(stream, 124 + 4 * number))
                  for number in range(3)]
    full_table.append(Batch(433, hits.number, four_banks(hits, 4)))
    batches += plain + filling + full_table

    # more pages than table entries, behind slow walks
    first_phase = 1000
    for number in range(16):
        pages = [4 * number + lane for lane in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        batches.append(Batch(first_phase + number, stream.number,
                             lane_indices(stream, pages, lines)))

    # Four-page batches on twelve pages only, so that nothing waits for an
    # entry and the records pile up until the parked store and the tracker
    # are full. After 125 batches the 12 entries hold 500 records and 12
    # reserved tails, so the store is full and three tracker slots are left
    # for two more miss batches and a hit batch.
    second_phase = 2400
    full_store = []
    for number in range(300):
        pages = [(number + 5 * lane) % 12 for lane in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        batch = Batch(second_phase + number, far.number, lane_indices(far, pages, lines))
        if 125 <= number < 127:
            batch.at = second_phase + 600 + number - 125
            full_store.append(batch)
            continue
        if number >= 127:
            batch.at += 600
        batches.append(batch)
    full_store.append(Batch(second_phase + 602, hits.number, four_banks(hits, 0)))
    batches += full_store

    slow = random.Random(seed + 7)

    def latency(walk, k, offset):
        if offset is not None and offset >= second_phase:
            return k + slow.randint(700, 900)
        if offset is not None and offset >= first_phase:
            return k + slow.randint(150, 250)
        if offset is not None and 400 <= offset < 420:
            return k + 300
        return k + slow.randint(30, 60)

    def check(env):
        for name, group in (("idle table", plain), ("full table", full_table),
                            ("full store", full_store)):
            accepts = [batch.accepted_at for batch in group]
            if accepts != list(range(accepts[0], accepts[0] + len(group))):
                raise RuntimeError("exhaustion: %s batches accepted in cycles %s" % (name, accepts))
        accept = full_table[0].accepted_at
        walking = (sum(1 for k, _ in env.log["walk"] if k < accept)
                   - sum(1 for k, _ in env.log["response"] if k < accept))
        if walking != MISS_ENTRIES:
            raise RuntimeError("exhaustion: %d walks outstanding at the full-table batches"
                               % walking)

    mmu = Mmu(0, latency, ReadyPattern())
    return Environment("exhaustion", seed, batches, mmu,
                       setup_operations(streams) + counter_reads(), checks=[check])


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

    # Records of three batches park on an unreadable page behind a long
    # walk, some lanes sharing a line and some beside good pages, and later
    # batches hit it.
    parked = unreadable[2]
    slow_page = source.page_vpn(parked)
    first_access = [
        Batch(at, source.number, [source.index(parked, 11), source.index(parked, 11),
                                  source.index(good[2], 12), source.index(parked, 13)]),
        Batch(at + 2, source.number, [source.index(parked, 14)], lanes=0x1),
        Batch(at + 4, source.number, [source.index(parked, line) for line in (15, 16, 16, 17)]),
    ]
    later_hits = [Batch(at + 200 + 10 * repeat, source.number,
                        [source.index(good[3], repeat), source.index(parked, 20 + repeat),
                         source.index(parked, 20 + repeat), source.index(good[2], repeat)])
                  for repeat in range(2)]
    batches += first_access + later_hits
    at += 250

    # random traffic over a mix of page kinds
    for number in range(260):
        which = generator.randrange(2)
        stream = streams[which]
        pages = [generator.randrange(48) for _ in range(4)]
        lines = [generator.randrange(1024) for _ in range(4)]
        lanes = 0xF if generator.random() < 0.8 else generator.randrange(1, 16)
        batches.append(Batch(at, stream.number, lane_indices(stream, pages, lines), lanes))
        at += generator.choice([1, 1, 2, 4])

    # 600 batches of a disabled stream take the fault-lane counter past
    # 2048 before it is read
    at += 20
    for number in range(600):
        batches.append(Batch(at + number, streams[2].number, [number, 1, 2, 3]))
    at += 700

    random_walk = random_latency(seed + 1, 8, 60)

    def latency(walk, k, offset):
        if walk.vpn == slow_page:
            return k + 80
        return random_walk(walk, k, offset)

    def check(env):
        answered = [k for k, walk in env.log["response"]
                    if walk.vpn == slow_page and k < later_hits[1].accepted_at]
        if len(answered) != 1 or answered[0] < first_access[2].accepted_at + 8:
            raise RuntimeError("faults: walk of the unreadable page answered in cycles %s"
                               % answered)
        if answered[0] + 64 > later_hits[0].accepted_at:
            raise RuntimeError("faults: hit on the unreadable page accepted in cycle %d"
                               % later_hits[0].accepted_at)

    mmu = Mmu(threshold, latency, ReadyPattern())
    operations = setup_operations(streams) + [("wait", at)] + counter_reads()
    return Environment("faults", seed, batches, mmu, operations, threshold=threshold,
                       checks=[check])


def run_invalidate(seed, scan_cycles=256):
    generator = random.Random(seed)

    # A longer scan stretches every invalidate and the slow walks below, and
    # each later phase moves by the cycles added before it. The traffic of
    # the first phase ends 104 cycles before the ctx 3 phase at either length.
    longer = scan_cycles - 256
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

    # Walks of ctx 3 wait at the port when its invalidate is accepted, and
    # batches accepted just before still miss on new pages. The MMU takes
    # no walk until mmu_inv_done.
    start = 2600 + 6 * longer
    third = PagedStream(13, 0x0F30080, ctx=3)
    streams.append(third)
    queued = [Batch(start + at, third.number, lane_indices(third, pages, [at, 1, 2, 3]))
              for at, pages in ((0, [0, 1, 2, 3]), (8, [4, 5, 6, 7]), (9, [0, 9, 10, 11]))]
    invalidates.append((start + 12, 3))

    # A hit of ctx 3 waits in the lane 0 output register, and another in the
    # pipeline, while lane 0 is held past the end of the scan.
    waiting_hits = [Batch(start + longer + at, third.number,
                          lane_indices(third, [0, 1, 2, 3], [at, 1, 2, 3]))
                    for at in (390, 401)]
    invalidates.append((start + longer + 403, 3))

    # Six lane 0 records on page 20 of ctx 3 are answered before the
    # invalidate. Lane 0, its skid buffer and the replay buffer hold five,
    # so the entry is still replaying at the accept and is marked stale.
    # Four lane 0 handshakes after the accept let its last record into the
    # lane, where it waits past the scan.
    third_start = start + 2 * longer
    stale_records = [Batch(third_start + 900 + 2 * number, third.number,
                           [third.index(20, 40 + number)], lanes=0x1)
                     for number in range(6)]
    invalidates.append((third_start + 970, 3))
    batches += queued + waiting_hits + stale_records
    lane_zero = ReadyPattern(low_windows=[(start + longer + 398, third_start + 750),
                                            (third_start + 920, third_start + 976),
                                            (third_start + 980, third_start + longer + 1300)])
    l2_ready = [lane_zero] + [ReadyPattern() for _ in range(3)]

    # The walk of page 0 of ctx 4 is outstanding when its invalidate is
    # accepted, and the walk of page 1 waits at the port behind it. The MMU
    # then holds every walk until mmu_inv_done.
    fourth = PagedStream(14, 0x0F40100, ctx=4)
    streams.append(fourth)
    release = {}
    outstanding_start = start + 3 * longer + 1400
    outstanding = Batch(outstanding_start, fourth.number, [fourth.index(0, 3)], lanes=0x1)
    behind = Batch(outstanding_start + 16, fourth.number, [fourth.index(1, 4)], lanes=0x1)
    release[fourth.page_vpn(0)] = outstanding_start + 60
    invalidates.append((outstanding_start + 30, 4))
    batches += [outstanding, behind]

    # Page 12 of ctx 4 is answered while one-lane hits on page 8, in the
    # same bank, fill XB every cycle, so that its TLB write still waits
    # for a grant when the invalidate of ctx 4 is accepted.
    pending_start = start + 4 * longer + 1800
    answer = pending_start + 160
    warm = Batch(pending_start, fourth.number, [fourth.index(8, 1)], lanes=0x1)
    pending = Batch(pending_start + 100, fourth.number, [fourth.index(12, 2)], lanes=0x1)
    bank_hits = [Batch(at, fourth.number, [fourth.index(8, at % 1024)], lanes=0x1)
                 for at in range(answer - 10, answer + 7)]
    again = Batch(answer + longer + 400, fourth.number, [fourth.index(12, 9)], lanes=0x1)
    release[fourth.page_vpn(12)] = answer
    invalidates.append((answer + 4, 4))
    batches += [warm, pending, again] + bank_hits

    def latency(walk, k, offset):
        if walk.vpn in slow_pages:
            return k + slow.randint(450, 550) + longer
        if walk.ctx == fourth.ctx and walk.vpn in release and offset is not None:
            return max(k + 4, k - offset + release[walk.vpn])
        if walk.ctx in (third.ctx, fourth.ctx):
            return k + 30
        return k + slow.randint(30, 120)

    mmu = Mmu(0, latency, ReadyPattern(low_windows=[(start - 5, start + 20),
                                                    (outstanding_start + 15,
                                                     outstanding_start + 40)]),
              hold_on_invalidate=True, invalidates=invalidates)

    def check(env):
        ours = [(k, index) for index, (k, ctx) in enumerate(env.log["invalidate"])
                if ctx == third.ctx]
        done = env.log["done"]
        if len(ours) != 3 or len(done) != len(env.log["invalidate"]):
            raise RuntimeError("invalidate: ctx 3 invalidates %s, %d done" % (ours, len(done)))
        (first, first_index), (second, second_index), (third_accept, third_index) = ours
        if (first, third.ctx) not in env.log["waiting"]:
            raise RuntimeError("invalidate: no ctx 3 walk waiting at cycle %d" % first)
        if not first - 8 < queued[1].accepted_at < first:
            raise RuntimeError("invalidate: late batch accepted in cycle %d"
                               % queued[1].accepted_at)
        walks = [k for k, walk in env.log["walk"] if walk.ctx == third.ctx and k < second]
        if len(walks) != 11 or min(walks) <= done[first_index]:
            raise RuntimeError("invalidate: ctx 3 walks %s, done in cycle %d"
                               % (walks, done[first_index]))
        lane_zero_lines = [k for k, lane, data in env.log["line"] if lane == 0 and first < k]
        held = [k for k in lane_zero_lines if second < k < done[second_index]]
        if not held or min(held) < second + scan_cycles:
            raise RuntimeError("invalidate: lane 0 hits taken in cycles %s" % held)
        answered = [k for k, walk in env.log["response"] if walk.ctx == third.ctx and k > second]
        stale = [k for k in lane_zero_lines if third_accept < k < done[third_index]]
        if (not answered or answered[0] > third_accept or len(stale) != 6
                or stale[5] < third_accept + scan_cycles):
            raise RuntimeError("invalidate: stale records answered %s, taken %s"
                               % (answered, stale))

    def fourth_walks(page, log):
        return [k for k, walk in log
                if walk.ctx == fourth.ctx and walk.vpn == fourth.page_vpn(page)]

    def check_fourth(env):
        ours = [(k, index) for index, (k, ctx) in enumerate(env.log["invalidate"])
                if ctx == fourth.ctx]
        if len(ours) != 2:
            raise RuntimeError("invalidate: ctx 4 invalidates %s" % ours)
        ready = env.marks["ready"]
        (accept, index), (second, second_index) = ours
        done = env.log["done"][index]
        taken = fourth_walks(0, env.log["walk"])
        answered = fourth_walks(0, env.log["response"])
        queued_walks = fourth_walks(1, env.log["walk"])
        if (len(taken) != 1 or len(answered) != 1 or not taken[0] < accept < answered[0]
                or (accept, fourth.ctx) not in env.log["waiting"]
                or len(queued_walks) != 1 or queued_walks[0] <= done
                or done < answered[0]):
            raise RuntimeError("invalidate: ctx 4 walk taken %s, answered %s, accept %d, "
                               "queued walk %s, done %d"
                               % (taken, answered, accept, queued_walks, done))

        answered = fourth_walks(12, env.log["response"])
        walked = fourth_walks(12, env.log["walk"])
        hits = sorted(batch.accepted_at for batch in bank_hits if batch.accepted_at < second)
        done = env.log["done"][second_index]
        if (second - ready != answer + 4 or not answered or answered[0] - ready != answer
                or hits != list(range(answer - 10 + ready, second))
                or len(walked) != 2 or walked[1] < done):
            raise RuntimeError("invalidate: page 12 answered %s, walked %s, accept %d, "
                               "hits %s, done %d" % (answered, walked, second, hits, done))

    operations = setup_operations(streams)
    for wait in (125, 345, 565):
        operations += [("wait", wait), ("read", STATUS)]
    operations += counter_reads()
    return Environment("invalidate", seed, batches, mmu, operations,
                       l2_ready=l2_ready, checks=[check, check_fourth])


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

    # Before two of the resets the L2 lanes are held low, so that replayed
    # records wait in the replay buffer when the reset comes and must not
    # come out after it.
    held = [(at - 50, at + 10) for at, _ in resets[1::2]]
    l2_ready = [ReadyPattern(0.8, seed + lane, held) for lane in range(4)]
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


# ----------------------------------------------------------------------------
# Invalidates caught by resets
# ----------------------------------------------------------------------------

def observe_resets(env, model, k):
    """Log the state of the clear at the first cycle of each core reset and
    the first cycle after each clear."""
    clear = model.lookup.clear
    rst = model.core_reset.active()
    busy = rst or clear.reset_clear
    if rst and not env.log["was_rst"]:
        readies = (model.lookup.batch_input.bat_ready, clear.inv_ready,
                   int(model.miss.state.rsp_ready))
        offers = (env.inputs["bat_valid"], env.inputs["mmu_rsp_valid"], env.inputs["mmu_inv_valid"])
        env.log["reset"].append((k, clear.state, clear.owed, readies, offers))
    if env.log["was_busy"] and not busy:
        env.log["clear_end"].append(k)
    env.log["was_rst"] = rst
    env.log["was_busy"] = busy


def run_reset_invalidate(seed, sets=TLB_SETS):
    generator = random.Random(seed)
    clear = sets
    scan = 2 * sets
    hold = PagedStream(0, 0x0D50000, ctx=60)
    probe = PagedStream(1, 0x0D60000, ctx=61)
    streams = [hold, probe]
    hold_page = hold.page_in_bank(0)
    probe_page = probe.page_in_bank(2)
    slow_page = probe.page_in_bank(1, 40)
    operations = setup_operations(streams)
    batches = []
    invalidates = []
    core_resets = []
    reg_resets = []
    block_resets = []
    reset_responses = []
    held = []

    def one_lane(at, stream, lane, page, line):
        indices = [0] * 4
        indices[lane] = stream.index(page, line)
        return Batch(at, stream.number, indices, 1 << lane)

    def rewrite(at):
        return [("wait", at + clear + 40)] + write_stream(hold) + write_stream(probe)

    # Each phase starts once the streams are written again and the
    # invalidate before has ended. Its traffic warms the pages of the drain
    # phase and walks new pages of the invalidated ctx.
    phases = ("drain", "scan", "wait", "both", "register", "offer")
    starts = {}
    start = 300
    for number, kind in enumerate(phases):
        starts[kind] = start
        batches.append(one_lane(start - 200, hold, 0, hold_page, number))
        batches.append(one_lane(start - 198, probe, 2, probe_page, number))
        for extra in range(4):
            pages = [16 * (number + 1) + 4 * extra + lane for lane in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            batches.append(Batch(start - 150 + 3 * extra, probe.number,
                                 lane_indices(probe, pages, lines)))

        if kind == "drain":
            # Lane 0 hits fill the lane's output register, its skid buffer
            # and RS, and the last batch waits before XB, so the invalidate
            # cannot leave its drain before the reset.
            held.append((start - 10, start + 40))
            batches += [one_lane(start + n, hold, 0, hold_page, 10 + n) for n in range(6)]
            batches.append(one_lane(start + 6, probe, 2, probe_page, 20))
            invalidates.append((start + 7, probe.ctx))
            reset_at = start + 12
        elif kind == "scan":
            invalidates.append((start, probe.ctx))
            reset_at = start + 60
        elif kind == "wait":
            # the walk of a new page is still out at the end of the scan
            batches.append(one_lane(start, probe, 0, slow_page, 1))
            invalidates.append((start + 30, probe.ctx))
            reset_at = start + 30 + scan + 80
        elif kind == "both":
            invalidates.append((start, probe.ctx))
            reset_at = start + 60
        elif kind == "register":
            invalidates.append((start, probe.ctx))
            reset_at = None
            reg_resets.append((start + 60, 3))
        else:
            # A batch, a walk response and an invalidate arrive in the first
            # cycle of the synchronized reset.
            reset_at = start
            batches.append(one_lane(start + 2, probe, 1, probe_page, 30))
            invalidates.append((start + 2, probe.ctx))
            reset_responses.append(start + 2)

        if kind == "both":
            block_resets.append((reset_at, 20, 4))
        elif reset_at is not None:
            core_resets.append((reset_at, 6))
        if reset_at is not None:
            operations += rewrite(reset_at)
            if kind == "drain":
                operations += [("wait", reset_at + clear + 300)] + counter_reads()
            start = reset_at + clear + scan + 300
        else:
            start += scan + 300
    operations += [("wait", start)] + counter_reads()

    def latency(walk, k, offset):
        if walk.vpn == probe.page_vpn(slow_page):
            return k + 3 * scan
        return k + 20

    l2_ready = [ReadyPattern(low_windows=held)] + [ReadyPattern() for _ in range(3)]
    mmu = Mmu(0, latency, ReadyPattern(), hold_on_invalidate=True, invalidates=invalidates,
              reset_responses=reset_responses)

    def check(env):
        names = dict(zip((lookup.CLEAR_IDLE, lookup.CLEAR_DRAIN, lookup.CLEAR_SCAN,
                          lookup.CLEAR_WAIT), ("idle", "drain", "scan", "wait")))
        resets = env.log["reset"][1:]
        ends = env.log["clear_end"][1:]
        kinds = [kind for kind in phases if kind != "register"]
        if len(resets) != len(kinds) or len(ends) != len(kinds):
            raise RuntimeError("reset_invalidate: %d core resets and %d clears"
                               % (len(resets), len(ends)))
        ready = env.marks["ready"]
        for kind, (k, state, owed, readies, offers), end in zip(kinds, resets, ends):
            expected = "idle" if kind == "offer" else "scan" if kind == "both" else kind
            if names[state] != expected or owed != (kind != "offer"):
                raise RuntimeError("reset_invalidate: %s phase reset in cycle %d finds the "
                                   "clear in %s, owed %d" % (kind, k, names[state], owed))
            dones = [cycle for cycle in env.log["done"] if k <= cycle <= end + 1]
            later = [cycle for cycle, walk in env.log["walk"]
                     if walk.ctx == probe.ctx and end < cycle < end + scan + 300]
            if kind == "offer":
                accepts = [cycle for cycle, _ in env.log["invalidate"] if cycle > k]
                if readies != (1, 1, 1) or offers != (1, 1, 1) or accepts[:1] != [end + 1]:
                    raise RuntimeError("reset_invalidate: offers %s against ready flops %s in "
                                       "cycle %d, invalidate accepted in %s"
                                       % (offers, readies, k, accepts[:1]))
            elif dones != ([] if kind == "both" else [end + 1]) or not later:
                raise RuntimeError("reset_invalidate: %s phase done in %s after the clear "
                                   "ending in %d, later walks %s" % (kind, dones, end, later[:4]))

        accept = ready + starts["register"]
        done = [cycle for cycle in env.log["done"] if cycle > accept]
        if not done or done[0] > accept + scan + 100:
            raise RuntimeError("reset_invalidate: invalidate across the register reset "
                               "done in %s" % done[:1])

    def notes(env):
        return "  core resets at %s, clears ending in %s, done in %s" % (
            [entry[0] for entry in env.log["reset"]], env.log["clear_end"], env.log["done"])

    lookup = importlib.import_module("lookup_model")
    env = Environment("reset_invalidate", seed, batches, mmu, operations, l2_ready=l2_ready,
                      core_resets=core_resets, reg_resets=reg_resets, block_resets=block_resets,
                      checks=[check], observer=observe_resets)
    env.log.update({"reset": [], "clear_end": [], "was_rst": 0, "was_busy": 0})
    env.notes = notes
    return env


# ----------------------------------------------------------------------------
# Directed runs
# ----------------------------------------------------------------------------

def observe_drain(page):
    """Log the TLB words of one page's set and the state of the clear."""
    ctx, vpn = page

    def observer(env, model, k):
        bank = model.lookup.banks[vpn & 3]
        sets = len(bank.memory[0])
        env.log["tag"] = importlib.import_module("lookup_model").tlb_tag(vpn, sets)
        words = tuple(way[(vpn >> 2) % sets] for way in bank.memory)
        last = env.log["set"][-1][1] if env.log["set"] else None
        if words != last:
            env.log["set"].append((k, words))
        state = model.lookup.clear.state
        if not env.log["clear"] or env.log["clear"][-1][1] != state:
            env.log["clear"].append((k, state))
    return observer


def run_drain_double_way(seed):
    probe = PagedStream(0, 0x0D20000, ctx=110)
    filler = PagedStream(1, 0x0D30000, ctx=111)
    hold = PagedStream(2, 0x0D40000, ctx=112)
    streams = [probe, filler, hold]
    page = probe.page_in_bank(2)
    fillers = [filler.page_in_bank(1 + 2 * (number % 2), number // 2) for number in range(12)]
    hit_page = hold.page_in_bank(0)

    def batch(at, stream, lane, page_number, line):
        indices = [0] * 4
        indices[lane] = stream.index(page_number, line)
        return Batch(at, stream.number, indices, 1 << lane)

    # warm page for the lane 0 hits
    batches = [batch(0, hold, 0, hit_page, 1)]

    # Eleven slow walks and the first walk of the page take all twelve
    # entries. The next filler page holds the queue head, so the second
    # group of the page, which missed before the first fill, reaches the
    # loop only after that entry has freed.
    batches += [batch(10 + number, filler, 1, fillers[number], number) for number in range(11)]
    batches += [batch(30, probe, 2, page, 1), batch(32, filler, 1, fillers[11], 11),
                batch(34, probe, 2, page, 2)]

    # A page of the same ctx queues behind them. Its walk leaves after the
    # invalidate's accept and is answered during the scan, so its fill is
    # written after the scan and survives.
    kept_page = probe.page_in_bank(3)
    batches.append(batch(36, probe, 3, kept_page, 1))

    # Lane 0 is held low so that its output register, its skid buffer and
    # RS fill with hits and the pipeline stops. The last batch on the page
    # waits before XB, so the invalidate stays in its drain, and XB holds a
    # bank 0 lookup only, so the new fill wins bank 2.
    stall = 160
    stall_end = 260
    batches += [batch(stall + number, hold, 0, hit_page, 10 + number) for number in range(6)]
    batches.append(batch(stall + 6, probe, 2, page, 3))
    invalidates = [(stall + 7, probe.ctx)]

    # After mmu_inv_done the page misses and is walked once more. Its last
    # fill was answered in the drain and cleared by the scan, so the
    # testbench must not hold this lookup to the hit-latency bound.
    batches.append(batch(700, probe, 2, page, 4))

    # The surviving page is a clean hit, held to the bound.
    batches.append(batch(720, probe, 3, kept_page, 2))

    # The first filler answer frees the entry that the second group takes.
    # Its walk leaves after the accept, so the MMU answers it from the next
    # generation of the page table. Generations differ in ppn only, because
    # the kind of a page follows VPN[4:0].
    release = {filler.page_vpn(fillers[0]): 200}
    for number in range(1, 12):
        release[filler.page_vpn(fillers[number])] = 400 + 4 * number

    def latency(walk, k, offset):
        if walk.ctx == filler.ctx and offset is not None:
            return max(k + 4, k - offset + release[walk.vpn])
        if walk.ctx == probe.ctx and offset is not None and offset < 100:
            return max(k + 4, k - offset + 70)
        if walk.vpn == probe.page_vpn(kept_page) and offset is not None:
            return max(k + 4, k - offset + 400)
        return k + 10

    lane_zero = ReadyPattern(low_windows=[(stall - 10, stall_end)])
    l2_ready = [lane_zero] + [ReadyPattern() for _ in range(3)]
    mmu = Mmu(0, latency, ReadyPattern(), hold_on_invalidate=False, invalidates=invalidates)
    key = (probe.ctx, probe.page_vpn(page))

    def check(env):
        copies = env.copies
        if copies.draining_hits == 0 or copies.draining_differ == 0:
            raise RuntimeError("drain_double_way: %d double-way hits while draining, %d of them "
                               "with different perm or ppn" % (copies.draining_hits,
                                                               copies.draining_differ))
        accepted = env.log["invalidate"][0][0]
        scan = scan_start(env)
        kept_walks = [k for k, walk in env.log["walk"] if walk.vpn == probe.page_vpn(kept_page)]
        kept_answers = [k for k, walk in env.log["response"] if walk.vpn == probe.page_vpn(kept_page)]
        if (len(kept_walks) != 1 or kept_walks[0] <= accepted
                or not scan <= kept_answers[0] < env.log["done"][0]):
            raise RuntimeError("drain_double_way: second page walked in %s and answered in %s, "
                               "outside the scan from %d" % (kept_walks, kept_answers, scan))

    def scan_start(env):
        scan_state = importlib.import_module("lookup_model").CLEAR_SCAN
        return [k for k, state in env.log["clear"] if state == scan_state][0]

    def notes(env):
        fills = []
        previous = (0, 0)
        for k, words in env.log["set"]:
            for way in range(2):
                if words[way] != previous[way] and word_page(words[way]) == (key[0], env.log["tag"]):
                    fills.append("way %d in %d" % (way, k - 1))
            previous = words
        kept_answers = [k for k, walk in env.log["response"] if walk.vpn == probe.page_vpn(kept_page)]
        return ("  invalidate accepted in cycle %d, page filled in %s, draining double-way "
                "hits in %s (%d with different words), scan from %d, done in %d, "
                "second page answered in %d" % (
                    env.log["invalidate"][0][0], ", ".join(fills),
                    env.copies.draining_cycles, env.copies.draining_differ, scan_start(env),
                    env.log["done"][0], kept_answers[0]))

    operations = setup_operations(streams) + [("wait", 800)] + counter_reads()
    env = Environment("drain_double_way", seed, batches, mmu, operations, l2_ready=l2_ready,
                      checks=[check], observer=observe_drain(key))
    env.log["set"] = []
    env.log["clear"] = []
    env.notes = notes
    return env


# ----------------------------------------------------------------------------
# B stepping: parked-slot reserve
# ----------------------------------------------------------------------------

PILE_PAGES = 10
FRESH_FIRST_PAGE = 16


def observe_loop(env, model, k):
    """Log the miss loop's decision on its head group in every cycle."""
    if model.core_reset.active():
        return
    free_state = importlib.import_module("miss_model").FREE
    state = model.miss.state
    free = len(state.free_slots)
    reserve = model.registers.park_reserve if model.b_stepping else 0
    limit = model.registers.walk_limit if getattr(model, "b1_stepping", False) else 0
    head = state.head
    if head is None:
        env.log["loop"].append((k, None, free, reserve, None))
        return
    entries = state.entries
    match = [entry for entry in entries
             if entry.state != free_state and entry.ctx == head.ctx and entry.vpn == head.vpn]
    if match:
        if match[0].stale:
            kind = "stale"
        elif free == 0:
            kind = "full"
        else:
            kind = "append"
    elif all(entry.state != free_state for entry in entries):
        kind = "entries"
    elif free < 2:
        kind = "slots"
    elif free < reserve:
        kind = "reserve"
    elif limit and model.miss.open_walks() >= limit:
        kind = "walks"
    else:
        kind = "allocate"
    env.log["loop"].append((k, kind, free, reserve, head))


class StorePhase:
    """Batches park four records each on ten pages behind slow walks until
    free_left slots are free. Six batches then append three groups to those
    pages and bring one new page each."""

    def __init__(self, stream, start, reserve, free_left, generator):
        self.stream = stream
        self.start = start
        self.reserve = reserve
        self.pile_batches = (PARK_SLOTS - PILE_PAGES - free_left) // 4
        self.answer = start + 4 * self.pile_batches + 150
        self.end = self.answer + 4 * self.pile_batches + 300
        self.batches = []
        for number in range(self.pile_batches):
            pages = [(number + 3 * lane) % PILE_PAGES for lane in range(4)]
            lines = [generator.randrange(1024) for _ in range(4)]
            self.batches.append(Batch(start + number, stream.number,
                                      lane_indices(stream, pages, lines)))
        for number in range(6):
            pages = [(number + 3 * lane) % PILE_PAGES for lane in range(3)]
            pages.append(FRESH_FIRST_PAGE + number)
            lines = [generator.randrange(1024) for _ in range(4)]
            self.batches.append(Batch(start + self.pile_batches + 10 + number, stream.number,
                                      lane_indices(stream, pages, lines)))

    def owns(self, ctx):
        return ctx == self.stream.ctx

    def piled(self, vpn):
        return vpn - self.stream.base_vpn < PILE_PAGES

    def due(self, walk, k, offset):
        page = walk.vpn - self.stream.base_vpn
        if self.piled(walk.vpn):
            return max(k + 4, k - offset + self.answer + 3 * page)
        return k + 20 + 2 * (page % 8)

    def window(self, env):
        ready = env.marks["ready"]
        return ready + self.start, ready + self.end

    def loop(self, env):
        first, last = self.window(env)
        return [entry for entry in env.log["loop"] if first <= entry[0] < last]

    def walks(self, log, piled):
        return [k for k, walk in log
                if walk.ctx == self.stream.ctx and self.piled(walk.vpn) == piled]

    def splits(self, env):
        """Head groups held by a full store while their batch already has a
        parked group."""
        parked = set()
        split = []
        for k, kind, free, reserve, head in self.loop(env):
            if kind in ("append", "allocate"):
                parked.add(head.slot)
            elif kind == "full" and head.slot in parked:
                split.append(k)
        return split


def store_phases(generator, values, free_left, first_start=40):
    phases = []
    start = first_start
    for number, (reserve, left) in enumerate(zip(values, free_left)):
        stream = PagedStream(number, 0x0B00000 + 0x10000 * number, ctx=100 + number)
        phase = StorePhase(stream, start, reserve, left, generator)
        phases.append(phase)
        start = phase.end
    return phases


def phase_operations(phases, written):
    operations = []
    for phase, write in zip(phases, written):
        operations.append(("wait", phase.start - 60))
        if write:
            operations.append(("write", PARK_RESERVE, phase.reserve))
        operations.append(("read", PARK_RESERVE))
    return operations


def phase_mmu(phases):
    def latency(walk, k, offset):
        for phase in phases:
            if phase.owns(walk.ctx):
                return phase.due(walk, k, offset)
        return k + 30
    return Mmu(0, latency, ReadyPattern())


def reserve_reads(env):
    return [data for _, address, data in env.log["read"] if address == PARK_RESERVE]


def run_reserve(seed):
    generator = random.Random(seed)
    values = (32, 100, 300)
    phases = store_phases(generator, values, (14, 98, 298))
    streams = [phase.stream for phase in phases]
    batches = [batch for phase in phases for batch in phase.batches]

    # The register reset must leave the reserve alone and the core reset
    # must bring it back to 32.
    end = phases[-1].end
    operations = setup_operations(streams)
    operations += phase_operations(phases, (False, True, True))
    operations += [("wait", end + 40), ("read", PARK_RESERVE)]
    operations += [("wait", end + 300), ("read", PARK_RESERVE)] + counter_reads()
    reg_resets = [(end + 10, 3)]
    core_resets = [(end + 100, 6)]

    def check(env):
        reads = reserve_reads(env)
        if reads != [32, 100, 300, 300, 32]:
            raise RuntimeError("reserve: PARK_RESERVE read %s" % reads)
        for phase in phases:
            loop = phase.loop(env)
            held = [entry for entry in loop if entry[1] == "reserve"]
            full = [entry[0] for entry in loop if entry[1] == "full"]
            if not held or any(entry[3] != phase.reserve for entry in held) or full:
                raise RuntimeError("reserve %d: %d allocations held by the reserve, store full "
                                   "in cycles %s" % (phase.reserve, len(held), full[:8]))
            answered = phase.walks(env.log["response"], True)
            fresh = phase.walks(env.log["walk"], False)
            free = {entry[0]: entry[2] for entry in loop}
            if (len(answered) < PILE_PAGES or len(fresh) != 6 or fresh[0] <= min(answered)
                    or free.get(fresh[0] - 1, PARK_SLOTS) >= PARK_SLOTS - 4 * PILE_PAGES):
                raise RuntimeError("reserve %d: pile answered %s, new pages walked %s"
                                   % (phase.reserve, answered, fresh))

    def check_base(env, base_env):
        phase = phases[0]
        fresh = phase.walks(base_env.log["walk"], False)
        answered = phase.walks(base_env.log["response"], True)
        if not phase.splits(base_env) or not fresh or fresh[0] >= min(answered):
            raise RuntimeError("reserve: the base revision splits no batch (new pages walked "
                               "%s, pile answered %s)" % (fresh, answered))

    env = Environment("reserve", seed, batches, phase_mmu(phases), operations,
                      core_resets=core_resets, reg_resets=reg_resets, checks=[check],
                      observer=observe_loop)
    env.base_checks = [check_base]
    return env


def run_reserve_low(seed):
    generator = random.Random(seed)
    values = (0, 1, 2)
    phases = store_phases(generator, values, (14, 14, 14))
    streams = [phase.stream for phase in phases]
    batches = [batch for phase in phases for batch in phase.batches]
    operations = setup_operations(streams)
    operations += phase_operations(phases, (True, True, True))
    operations += [("wait", phases[-1].end)] + counter_reads()

    def check(env):
        reads = reserve_reads(env)
        if reads != list(values):
            raise RuntimeError("reserve_low: PARK_RESERVE read %s" % reads)
        for phase in phases:
            loop = phase.loop(env)
            if not phase.splits(env) or any(entry[1] == "reserve" for entry in loop):
                raise RuntimeError("reserve_low %d: the store never ran full, or the reserve held "
                                   "an allocation" % phase.reserve)
        edge = [entry for entry in phases[2].loop(env)
                if entry[1] == "allocate" and entry[2] == 2]
        if not edge:
            raise RuntimeError("reserve_low: no allocation with exactly two free slots")

    def check_base(env, base_env):
        if env.core_lines != base_env.core_lines:
            lines = zip(env.core_lines, base_env.core_lines)
            differ = [k for k, (ours, base) in enumerate(lines) if ours != base]
            raise RuntimeError("reserve_low: core outputs differ from the base revision "
                               "from cycle %s" % differ[:1])

    env = Environment("reserve_low", seed, batches, phase_mmu(phases), operations,
                      checks=[check], observer=observe_loop)
    env.base_checks = [check_base]
    return env


# ----------------------------------------------------------------------------
# B1 stepping: walk limit
# ----------------------------------------------------------------------------

def observe_walks(env, model, k):
    """Log the open walks and the limit in force beside the loop's decision."""
    observe_loop(env, model, k)
    if not model.core_reset.active():
        env.log["open"].append((k, model.miss.open_walks(), model.registers.walk_limit))


def cold_burst(stream, at, count):
    """Batches of four pages never seen before, one page in each bank."""
    return [Batch(at + number, stream.number,
                  lane_indices(stream, [4 * number + lane for lane in range(4)],
                               [number, 1, 2, 3]))
            for number in range(count)]


def port_walks(env, first, last):
    """Most walks taken by the MMU and not yet answered in core cycles first
    to last."""
    taken = sorted(k for k, _ in env.log["walk"])
    answered = sorted(k for k, _ in env.log["response"])
    return max(bisect.bisect_right(taken, k) - bisect.bisect_right(answered, k)
               for k in range(first, last))


def open_walks(env, first, last):
    return [entry for entry in env.log["open"] if first <= entry[0] < last]


def loop_kinds(env, first, last, kind):
    return [entry[0] for entry in env.log["loop"] if first <= entry[0] < last and entry[1] == kind]


def limit_reads(env):
    return [data for _, address, data in env.log["read"] if address == WALK_LIMIT]


def limit_from(env, value, after=0):
    """First core cycle from which the limit holds value."""
    return [k for k, _, limit in env.log["open"] if k >= after and limit == value][0]


class LimitPhase:
    """A cold-miss burst on a stream of its own under one walk limit."""

    def __init__(self, number, limit, start, batches, latency, length):
        self.limit = limit
        self.stream = PagedStream(number, 0x0C00000 + 0x10000 * number, ctx=120 + number)
        self.start = start
        self.end = start + length
        self.latency = latency
        self.batches = cold_burst(self.stream, start, batches)

    def window(self, env):
        ready = env.marks["ready"]
        return ready + self.start, ready + self.end


def run_walk_limit(seed):
    generator = random.Random(seed)

    # The MMU answers each burst slowly enough that every limit binds: one
    # walk at a time, four with the fifth page waiting, and the whole table
    # at 12 and 15, where the limit can never hold a group.
    phases = [LimitPhase(0, 1, 100, 3, (28, 32), 600),
              LimitPhase(1, 4, 800, 6, (140, 160), 1100),
              LimitPhase(2, 12, 2000, 6, (110, 130), 450),
              LimitPhase(3, 15, 2550, 6, (110, 130), 450)]
    streams = [phase.stream for phase in phases]
    batches = [batch for phase in phases for batch in phase.batches]

    operations = setup_operations(streams)
    for phase in phases:
        operations += [("wait", phase.start - 100), ("write", WALK_LIMIT, phase.limit),
                       ("read", WALK_LIMIT)]
    operations += [("wait", phases[-1].end), ("write", WALK_LIMIT, 0), ("read", WALK_LIMIT)]
    operations += counter_reads()

    def latency(walk, k, offset):
        for phase in phases:
            if walk.ctx == phase.stream.ctx:
                return k + generator.randint(*phase.latency)
        return k + 30

    def check(env):
        reads = limit_reads(env)
        if reads != [phase.limit for phase in phases] + [0]:
            raise RuntimeError("walk_limit: WALK_LIMIT read %s" % reads)
        for phase in phases:
            first, last = phase.window(env)
            opened = open_walks(env, first, last)
            held = loop_kinds(env, first, last, "walks")
            full = loop_kinds(env, first, last, "entries")
            most = port_walks(env, first, last)
            walked = [k for k, walk in env.log["walk"] if walk.ctx == phase.stream.ctx]
            answered = [k for k, walk in env.log["response"] if walk.ctx == phase.stream.ctx]
            if (any(limit != phase.limit for _, _, limit in opened)
                    or len(walked) != 4 * len(phase.batches) or len(answered) != len(walked)
                    or max(answered) >= last):
                raise RuntimeError("walk_limit %d: limit not in force through the phase, or "
                                   "%d walks and %d answers" % (phase.limit, len(walked), len(answered)))
            bound = min(phase.limit, MISS_ENTRIES)
            if most != bound or max(count for _, count, _ in opened) != bound:
                raise RuntimeError("walk_limit %d: %d walks outstanding at the port"
                                   % (phase.limit, most))
            if phase.limit < MISS_ENTRIES and not held:
                raise RuntimeError("walk_limit %d: no group held by the limit" % phase.limit)
            if phase.limit >= MISS_ENTRIES and (held or not full):
                raise RuntimeError("walk_limit %d: %d groups held by the limit, %d by a full table"
                                   % (phase.limit, len(held), len(full)))

    def check_b(env, b_env):
        first, last = phases[1].window(b_env)
        if env.core_lines == b_env.core_lines or port_walks(b_env, first, last) <= 4:
            raise RuntimeError("walk_limit: the B stepping gives the same walks")

    def notes(env):
        return "  walks outstanding at the port by phase: %s" % ", ".join(
            "limit %d: %d" % (phase.limit, port_walks(env, *phase.window(env)))
            for phase in phases)

    env = Environment("walk_limit", seed, batches, Mmu(0, latency, ReadyPattern()), operations,
                      checks=[check], observer=observe_walks)
    env.log["open"] = []
    env.base_checks = [check_b]
    env.notes = notes
    return env


def run_walk_limit_change(seed):
    generator = random.Random(seed)
    lower = LimitPhase(0, 3, 100, 6, (280, 420), 1000)
    raise_phase = LimitPhase(1, 6, 1100, 6, (150, 200), 900)
    streams = [lower.stream, raise_phase.stream]
    batches = lower.batches + raise_phase.batches
    end = raise_phase.end

    # Software tells B1 from B by a write and a read back of 0x000C, and the
    # bits above [3:0] are dropped.
    operations = [("read", IDENT), ("write", WALK_LIMIT, 0xFFFF_FFF7), ("read", WALK_LIMIT),
                  ("write", WALK_LIMIT, 0), ("read", WALK_LIMIT)]
    operations += setup_operations(streams)

    # The limit falls to 3 with the whole table walking, rises to 6 while
    # groups wait on it, and is lifted while they still wait.
    operations += [("wait", 110), ("write", WALK_LIMIT, 3), ("read", WALK_LIMIT)]
    operations += [("wait", 1150), ("write", WALK_LIMIT, 6), ("read", WALK_LIMIT)]
    operations += [("wait", 1400), ("write", WALK_LIMIT, 0), ("read", WALK_LIMIT)]

    # A register reset leaves the limit alone and a core reset clears it.
    operations += [("wait", end), ("write", WALK_LIMIT, 9), ("read", WALK_LIMIT)]
    operations += [("wait", end + 140), ("read", WALK_LIMIT)]
    operations += [("wait", end + 400), ("read", WALK_LIMIT)] + counter_reads()
    reg_resets = [(end + 100, 3)]
    core_resets = [(end + 200, 6)]

    def latency(walk, k, offset):
        if walk.ctx == lower.stream.ctx:
            if offset is not None and offset < 300:
                return k + generator.randint(*lower.latency)
            return k + generator.randint(40, 80)
        return k + generator.randint(*raise_phase.latency)

    def check(env):
        reads = limit_reads(env)
        if reads != [7, 0, 3, 6, 0, 9, 9, 0]:
            raise RuntimeError("walk_limit_change: WALK_LIMIT read %s" % reads)
        ready = env.marks["ready"]
        lowered = limit_from(env, 3, ready)
        raised = limit_from(env, 6, lowered)
        lifted = limit_from(env, 0, raised)
        opened = {k: count for k, count, _ in env.log["open"]}

        # nothing allocates until the open walks are below the new limit
        first = loop_kinds(env, lowered, raised, "allocate")[0]
        held = loop_kinds(env, lowered, first, "walks")
        if (opened[lowered] <= 3 or port_walks(env, lowered, lowered + 1) <= 3
                or opened[first] >= 3 or not held):
            raise RuntimeError("walk_limit_change: %d walks open when the limit fell to 3, first "
                               "allocation in cycle %d at %d open" % (opened[lowered], first,
                                                                      opened[first]))
        if port_walks(env, first, raised) > 3:
            raise RuntimeError("walk_limit_change: more than 3 walks at the port under limit 3")

        # the raise lets waiting groups in up to 6, and the lift past it
        waiting = loop_kinds(env, raised - 20, raised, "walks")
        six = [count for _, count, _ in open_walks(env, raised, lifted)]
        after = [count for _, count, _ in open_walks(env, lifted, ready + end)]
        if not waiting or max(six) != 6 or not loop_kinds(env, raised, lifted, "walks") \
                or max(after) <= 6:
            raise RuntimeError("walk_limit_change: open walks %d under limit 6 and %d after "
                               "the lift" % (max(six), max(after)))

    def check_b(env, b_env):
        if env.core_lines == b_env.core_lines:
            raise RuntimeError("walk_limit_change: the B stepping gives the same outputs")

    def notes(env):
        ready = env.marks["ready"]
        lowered = limit_from(env, 3, ready)
        opened = {k: count for k, count, _ in env.log["open"]}
        first = loop_kinds(env, lowered, ready + end, "allocate")[0]
        return ("  limit 3 in force from cycle %d with %d walks open, next allocation in %d"
                % (lowered, opened[lowered], first))

    env = Environment("walk_limit_change", seed, batches, Mmu(0, latency, ReadyPattern()),
                      operations, reg_resets=reg_resets, core_resets=core_resets,
                      checks=[check], observer=observe_walks)
    env.log["open"] = []
    env.base_checks = [check_b]
    env.notes = notes
    return env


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


# Runs of the B stepping. The registers run is the base one, and the model
# gives the B stepping's read of 0x0008 and its slower walks at a reserve of 511.
B_RUNS = {name: RUNS[name] for name in (
    "workload", "cold_miss", "exhaustion", "replay", "faults", "invalidate",
    "core_reset", "reg_reset", "registers", "backpressure")}
B_RUNS["reserve"] = (run_reserve, 11)
B_RUNS["reserve_low"] = (run_reserve_low, 12)

# Directed runs of the B1 stepping. Its bench also replays the B runs, which
# the B1 model gives unchanged at a limit of 0.
B1_RUNS = {
    "walk_limit": (run_walk_limit, 14),
    "walk_limit_change": (run_walk_limit_change, 15),
}

# Runs of the 2,048-entry derivative, written on its own model: every B run
# and the B1 stepping's directed runs. The set in cold_miss and the phases of
# invalidate follow the larger TLB, and cold_miss carries the capacity pass.
TLB2K_RUNS = dict(B_RUNS, **B1_RUNS)
TLB2K_RUNS["cold_miss"] = (functools.partial(run_cold_miss, sets=TLB2K_SETS, capacity=True), 2)
TLB2K_RUNS["invalidate"] = (functools.partial(run_invalidate, scan_cycles=2 * TLB2K_SETS), 6)

# Runs of the reset trace sets, written for every level with --resets
RESET_RUNS = {
    "reset_invalidate": (run_reset_invalidate, 16),
}
TLB2K_RESET_RUNS = {
    "reset_invalidate": (functools.partial(run_reset_invalidate, sets=TLB2K_SETS), 16),
}

# Runs outside the committed traces, for either stepping. They are written
# only when named, and only into a folder given with --out.
NAMED_RUNS = {
    "drain_double_way": (run_drain_double_way, 13),
}


B1_README = """\
.. ===========================================================================
.. README.rst: testbench traces of the B1 stepping
.. ===========================================================================
.. generated by tests/gen_cases.py (make cases-b1), do not edit

The run folders here hold the directed runs of the B1 stepping's walk limit,
written by the reference model through ``make cases-b1`` (``--stepping b1``)
for a 1.111 ns ``clk`` and a 5.0 ns ``reg_clk``, as ``tests/cases_b``. The
testbench replays them with ``+stepping=b1``. The B1 stepping behaves as the
B stepping while WALK_LIMIT is 0, so the B runs of ``tests/cases_b`` replay
unchanged on it with ``+stepping=b1 +traces=cases_b``.
"""


TLB2K_README = """\
.. ===========================================================================
.. README.rst: testbench traces of the 2,048-entry derivative
.. ===========================================================================
.. generated by tests/gen_cases.py (make cases-2k), do not edit

The run folders here hold the twelve runs of the B stepping and the two
directed runs of the B1 stepping, written by the reference model through
``make cases-2k`` (``--stepping 2k``) with 256 sets per TLB way, for a
1.111 ns ``clk`` and a 5.0 ns ``reg_clk``. The clear after a core reset
takes 256 cycles, an invalidate scan 512 and IDENT reads 0x5654_0002, so no
trace of ``tests/cases_b`` or ``tests/cases_b1`` replays on the derivative.
``cold_miss`` holds the capacity pass. The testbench replays every run
with ``+stepping=b1 +traces=cases_2k``.
"""


def write_readme(directory, text):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "README.rst").write_text(text)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench traces.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: every committed run)")
    parser.add_argument("--stepping", choices=("base", "b", "b1", "2k"), default="base",
                        help="revision whose runs are written, 2k for the 2,048-entry "
                             "derivative (default: base)")
    parser.add_argument("--grade", choices=("fast",), default=None,
                        help="write the 1.0 GHz grade's traces (B stepping only)")
    parser.add_argument("--resets", action="store_true",
                        help="write the reset runs into the level's tests/cases_reset set")
    parser.add_argument("--capacity", action="store_true",
                        help="put the capacity pass into cold_miss, as --stepping 2k always does")
    parser.add_argument("--model-dir", default=str(ROOT / "model"),
                        help="folder holding vtlb_model.py")
    parser.add_argument("--out", default=None,
                        help="folder that receives one folder per run "
                             "(default: tests/cases, tests/cases_b for the B stepping, "
                             "tests/cases_b1 for the B1 stepping, tests/cases_fast for the grade, "
                             "tests/cases_2k for the 2,048-entry derivative, and the same names "
                             "with cases_reset for --resets)")
    arguments = parser.parse_args()
    if arguments.grade and arguments.stepping != "b":
        parser.error("--grade fast needs --stepping b")

    sys.path.insert(0, arguments.model_dir)
    model_class = importlib.import_module("vtlb_model").VtlbModel

    # The derivative has the B1 function, so it is written as B1 with its
    # own TLB and IDENT.
    tlb2k = arguments.stepping == "2k"
    b_stepping = arguments.stepping == "b"
    b1_stepping = arguments.stepping in ("b1", "2k")
    tlb = {"tlb_sets": TLB2K_SETS, "ident": TLB2K_IDENT} if tlb2k else {}
    runs = TLB2K_RUNS if tlb2k else B1_RUNS if b1_stepping else B_RUNS if b_stepping else RUNS
    if arguments.resets:
        if arguments.stepping == "b1":
            parser.error("--resets writes B's set, which the B1 stepping replays")
        runs = TLB2K_RESET_RUNS if tlb2k else RESET_RUNS

    # The B runs can be written on the B1 model too, to compare with cases_b.
    named_runs = dict(NAMED_RUNS, **B_RUNS) if b1_stepping and not tlb2k else NAMED_RUNS
    if arguments.capacity and not tlb2k:
        if arguments.out is None:
            parser.error("--capacity needs --out, except with --stepping 2k")
        capacity_run = (functools.partial(run_cold_miss, capacity=True), RUNS["cold_miss"][1])
        if "cold_miss" in runs:
            runs = dict(runs, cold_miss=capacity_run)
        else:
            named_runs = dict(named_runs, cold_miss=capacity_run)
    names = arguments.runs or list(runs)
    unknown = [name for name in names if name not in runs and name not in named_runs]
    if unknown:
        parser.error("unknown run %s" % ", ".join(unknown))
    if arguments.out is None and any(name not in runs for name in names):
        parser.error("runs outside the committed set need --out")
    if tlb2k:
        trace_set = "cases_2k"
        label = "2,048-entry derivative"
    elif arguments.grade:
        trace_set = "cases_fast"
        label = "B stepping, 1.0 GHz grade"
    elif b_stepping:
        trace_set = "cases_b"
        label = "B stepping"
    elif b1_stepping:
        trace_set = "cases_b1"
        label = "B1 stepping"
    else:
        trace_set = "cases"
        label = None
    if arguments.resets:
        trace_set = trace_set.replace("cases", "cases_reset")
    time_base = TIME_BASES[trace_set]
    out = arguments.out or str(ROOT / "tests" / trace_set)

    for name in names:
        build, seed = runs[name] if name in runs else named_runs[name]
        env = build(seed)
        core_lines, reg_lines, core_cycles = simulate(env, model_class, b_stepping, time_base,
                                                      b1_stepping, tlb)
        env.core_lines = core_lines[1]
        for check in env.checks:
            check(env)

        # Directed cases also run on the revision before, the base for B and
        # B for B1, to show that the new register is what changes them.
        if env.base_checks:
            base_env = build(seed)
            b_before = b1_stepping and name in B1_RUNS
            base_env.core_lines = simulate(base_env, model_class, b_before, time_base,
                                           tlb=tlb)[0][1]
            for check in env.base_checks:
                check(env, base_env)

        write_case(pathlib.Path(out) / name, env, core_lines, reg_lines, core_cycles, label)
        print("%-17s %5d core cycles %4d reg cycles %4d batches %4d walks"
              " %4d double-way hits (%d draining) %3d second walks" % (
                  name, core_cycles, len(reg_lines[0]), len(env.source.accepted),
                  env.mmu.walk_count, env.copies.double_hits, env.copies.draining_hits,
                  env.copies.second_walks))
        if env.notes:
            print(env.notes(env))

    if b1_stepping and not arguments.runs and not arguments.resets:
        write_readme(pathlib.Path(out), TLB2K_README if tlb2k else B1_README)


if __name__ == "__main__":
    main()
