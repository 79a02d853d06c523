# ============================================================================
# lookup_model.py: lookup pipeline units, cycle model
# ============================================================================

MASK44 = (1 << 44) - 1
MASK27 = (1 << 27) - 1

# sets per TLB way and bank
TLB_SETS = 128

# TLB word fields
WORD_VALID = 57
WORD_CTX = 50
WORD_TAG = 31
WORD_PERM = 27

# tlb_clear states
CLEAR_IDLE = 0
CLEAR_DRAIN = 1
CLEAR_SCAN = 2
CLEAR_WAIT = 3


def popcount(value):
    return bin(value).count("1")


def tlb_set(vpn, sets):
    return (vpn >> 2) % sets


def tlb_tag(vpn, sets):
    return vpn >> (2 + sets.bit_length() - 1)


def unpack_batch(data):
    return {
        "batch": (data >> 104) & 0x7FFF,
        "lanes": (data >> 100) & 0xF,
        "stream": (data >> 96) & 0xF,
        "index": [(data >> (24 * i)) & 0xFFFFFF for i in range(4)],
    }


# ----------------------------------------------------------------------------
# batch_input
# ----------------------------------------------------------------------------

class BatchInputModel:

    def __init__(self, queue_depth=32):
        self.queue_depth = queue_depth
        self.reset()

    def reset(self):
        self.bat_ready = 0
        self.credits = self.queue_depth
        self.skid_valid = 0
        self.skid = None
        self.ds_valid = 0
        self.ds = None
        self.ds_allocated = 0
        self.ds_slot = 0
        self.event_batch = 0
        self.ag1 = {"valid": 0, "slot": 0, "ctx": 0, "enable": 0, "lanes": 0, "stride": 0, "offset": 0, "base": 0}
        self.ag2 = {"valid": 0, "slot": 0, "ctx": 0, "enable": 0, "lanes": 0}

    def regs(self):
        ds = self.ds or {"batch": 0, "lanes": 0, "stream": 0, "index": [0, 0, 0, 0]}
        return {
            "bat_ready": self.bat_ready,
            "track_alloc": self.ds_valid & (1 - self.ds_allocated),
            "track_batch": ds["batch"],
            "track_lanes": ds["lanes"],
            "event_batch": self.event_batch,
            "ds_valid": self.ds_valid,
            "ds_stream": ds["stream"],
            "ds_index": ds["index"],
            "ag1": self.ag1,
            "ag2": self.ag2,
            "input_busy": self.skid_valid | self.ds_valid | self.ag1["valid"] | self.ag2["valid"],
        }

    def comb(self, ins):
        return {}

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return

        accept = ins["bat_valid"] & self.bat_ready
        advance = 1 - ins["front_hold"]
        ds_free = (1 - self.ds_valid) | advance
        alloc = self.ds_valid & (1 - self.ds_allocated)

        # DS to AG1 to AG2
        if advance:
            self.ag2 = {key: self.ag1[key] for key in ("valid", "slot", "ctx", "enable", "lanes")}
            if self.ds_valid:
                slot = self.ds_slot if self.ds_allocated else ins["track_slot"]
                self.ag1 = {
                    "valid": 1,
                    "slot": slot,
                    "ctx": ins["ds_desc_ctx"],
                    "enable": ins["ds_desc_enable"],
                    "lanes": self.ds["lanes"],
                    "stride": ins["ds_desc_stride"],
                    "offset": ins["ds_desc_offset"],
                    "base": ins["ds_desc_base"],
                }
            else:
                self.ag1 = dict(self.ag1, valid=0)

        # tracker slot of a batch held in DS
        if alloc:
            self.ds_slot = ins["track_slot"]

        # skid and input register
        if self.skid_valid:
            if ds_free:
                self.ds = self.skid
                self.ds_valid = 1
                self.ds_allocated = 0
                self.skid_valid = 0
            else:
                self.ds_allocated |= alloc
        elif accept:
            batch = unpack_batch(ins["bat_data"])
            if ds_free:
                self.ds = batch
                self.ds_valid = 1
                self.ds_allocated = 0
            else:
                self.skid = batch
                self.skid_valid = 1
                self.ds_allocated |= alloc
        elif ds_free:
            self.ds_valid = 0
            self.ds_allocated = 0
        else:
            self.ds_allocated |= alloc

        # miss-queue credits
        self.credits = self.credits - 4 * accept + ins["credit_return"] + ins["miss_pop"]

        # tracker slots
        unallocated = self.skid_valid + (self.ds_valid & (1 - self.ds_allocated))
        slots_left = ins["track_free"] - alloc - unallocated

        self.event_batch = accept
        self.bat_ready = int(
            not ins["clear_hold_input"]
            and not ins["inv_accept"]
            and self.credits >= 4
            and not self.skid_valid
            and slots_left >= 1
        )


# ----------------------------------------------------------------------------
# stream_table
# ----------------------------------------------------------------------------

class StreamTableModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [{"base": 0, "stride": 0, "offset": 0, "ctx": 0, "enable": 0} for _ in range(16)]

    def regs(self):
        return {}

    def comb(self, ins):
        ds = self.table[ins["ds_stream"]]
        rd = self.table[ins["desc_read_stream"]]
        return {
            "ds_desc_base": ds["base"],
            "ds_desc_stride": ds["stride"],
            "ds_desc_offset": ds["offset"],
            "ds_desc_ctx": ds["ctx"],
            "ds_desc_enable": ds["enable"],
            "desc_read_base": rd["base"],
            "desc_read_stride": rd["stride"],
            "desc_read_offset": rd["offset"],
            "desc_read_ctx": rd["ctx"],
            "desc_read_enable": rd["enable"],
        }

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        if ins["desc_commit"]:
            self.table[ins["desc_stream"]] = {
                "base": ins["desc_base"],
                "stride": ins["desc_stride"],
                "offset": ins["desc_offset"],
                "ctx": ins["desc_ctx"],
                "enable": ins["desc_enable"],
            }


# ----------------------------------------------------------------------------
# address_lane
# ----------------------------------------------------------------------------

class AddressLaneModel:
    """One lane. The carry-save split of AG1 is not visible at the ports, so
    the model keeps the full sum from AG1 on."""

    def __init__(self, lane):
        self.lane = lane
        self.reset()

    def reset(self):
        self.ag1_index = 0
        self.ag2_value = 0
        self.va = 0

    def regs(self):
        return {"va%d" % self.lane: self.va}

    def comb(self, ins):
        return {}

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        if ins["front_hold"]:
            return
        ag1 = ins["ag1"]
        self.va = self.ag2_value
        self.ag2_value = (ag1["base"] + self.ag1_index * ag1["stride"] + ag1["offset"]) & MASK44
        self.ag1_index = ins["ds_index"][self.lane]


# ----------------------------------------------------------------------------
# line_merge
# ----------------------------------------------------------------------------

def empty_part():
    return {
        "valid": 0, "slot": 0, "ctx": 0, "last": 0, "fault_lanes": 0,
        "lane_in_part": 0, "line_leader": 0, "line_mask": [0] * 4, "offset": [0] * 4,
        "page_leader": 0, "page_lanes": [0] * 4, "vpn": [0] * 4,
        "bank_used": 0, "bank_sel": [0] * 4,
    }


class LineMergeModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.gr = {"valid": 0, "slot": 0, "ctx": 0, "enable": 0, "lanes": 0}
        self.sent = 0
        self.xb = empty_part()

    def regs(self):
        return {
            "xb": self.xb,
            "merge_busy": self.gr["valid"] | self.xb["valid"],
        }

    def groups(self, ins):
        gr = self.gr
        va = [ins["va%d" % i] for i in range(4)]
        valid = [(gr["lanes"] >> i) & gr["enable"] for i in range(4)]
        line = [v >> 6 for v in va]
        page = [v >> 16 for v in va]
        bank = [p & 3 for p in page]

        line_leader = 0
        page_leader = 0
        line_mask = [0] * 4
        page_lanes = [0] * 4
        group_of = [0] * 4
        for i in range(4):
            if not valid[i]:
                continue
            same_line = [j for j in range(4) if valid[j] and line[j] == line[i]]
            same_page = [j for j in range(4) if valid[j] and page[j] == page[i]]
            if same_line[0] == i:
                line_leader |= 1 << i
                line_mask[i] = sum(1 << j for j in same_line)
            if same_page[0] == i:
                page_leader |= 1 << i
                page_lanes[i] = sum(1 << j for j in same_page)
            group_of[i] = same_page[0]

        pending = page_leader & ~self.sent & 0xF
        pick = 0
        for g in range(4):
            if not (pending >> g) & 1:
                continue
            if any((pending >> h) & 1 and bank[h] == bank[g] for h in range(g)):
                continue
            pick |= 1 << g
        more = pending & ~pick

        lane_in_part = 0
        for i in range(4):
            if valid[i] and (pick >> group_of[i]) & 1:
                lane_in_part |= 1 << i

        bank_sel = [0] * 4
        for g in range(4):
            if (pick >> g) & 1:
                bank_sel[bank[g]] = 1 << g
        bank_used = sum(1 << b for b in range(4) if bank_sel[b])

        part = {
            "valid": 1,
            "slot": gr["slot"],
            "ctx": gr["ctx"],
            "last": int(more == 0),
            "fault_lanes": 0 if gr["enable"] else gr["lanes"],
            "lane_in_part": lane_in_part,
            "line_leader": line_leader & lane_in_part,
            "line_mask": line_mask,
            "offset": [(v >> 6) & 0x3FF for v in va],
            "page_leader": pick,
            "page_lanes": page_lanes,
            "vpn": page,
            "bank_used": bank_used,
            "bank_sel": bank_sel,
        }
        return part, more

    def comb(self, ins):
        if self.gr["valid"]:
            part, more = self.groups(ins)
        else:
            part, more = None, 0
        self.part = part
        split = int(more != 0)
        return {"front_hold": ins["pipe_hold"] | split, "merge_split": split}

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        if ins["pipe_hold"]:
            return
        if self.gr["valid"]:
            self.xb = self.part
        else:
            self.xb = dict(self.xb, valid=0)
        if ins["merge_split"]:
            self.sent |= self.part["page_leader"]
        else:
            ag2 = ins["ag2"]
            self.gr = {key: ag2[key] for key in ("valid", "slot", "ctx", "enable", "lanes")}
            self.sent = 0


# ----------------------------------------------------------------------------
# tlb_bank
# ----------------------------------------------------------------------------

class TlbBankModel:

    def __init__(self, bank, sets=TLB_SETS):
        self.bank = bank
        self.memory = [[0] * sets, [0] * sets]
        self.read_data = [0, 0]
        self.reset()

    def reset(self):
        # The SRAM contents and read data have no reset.
        self.look_set = 0
        self.look_tag = 0
        self.look_ctx = 0
        self.fresh = 0
        self.held = (0, 0, 0, 0)
        self.recent_update = 0
        self.recent_way = 0
        self.recent_set = 0

    def live(self):
        hits = []
        for way in range(2):
            word = self.read_data[way]
            hits.append(
                (word >> WORD_VALID) & 1
                and ((word >> WORD_CTX) & 0x7F) == self.look_ctx
                and ((word >> WORD_TAG) & 0x7FFFF) == self.look_tag
            )
        way = 0 if hits[0] else 1
        word = self.read_data[way]
        return (int(hits[0] or hits[1]), way, (word >> WORD_PERM) & 1, word & MASK27)

    def result(self):
        return self.live() if self.fresh else self.held

    def clear_match(self, ctx):
        return [
            int((word >> WORD_VALID) & 1 and ((word >> WORD_CTX) & 0x7F) == ctx)
            for word in self.read_data
        ]

    def clock(self, ins):
        b = self.bank
        read = ins["bank_read"][b]
        request = ins["bank_request"][b]

        # result and lookup registers
        if ins["rst"]:
            self.reset()
        else:
            live = self.live()
            self.recent_update = self.fresh & live[0]
            if self.fresh:
                self.held = live
                self.recent_way = live[1]
                self.recent_set = self.look_set
            self.fresh = read
            if read:
                self.look_set = request["set"]
                self.look_tag = request["tag"]
                self.look_ctx = request["ctx"]

        # SRAM port: lookup read, clear read, then clear or fill write
        write_enable = [0, 0]
        write_set = 0
        write_data = 0
        if ins["clear_write"]:
            write_enable = list(ins["clear_way_write"][b])
            write_set = ins["clear_set"]
        elif ins["fill_grant"] and ins["fill_bank"] == b:
            write_enable[ins["fill_way"]] = 1
            write_set = ins["fill_set"]
            write_data = ins["fill_word"]
        for way in range(2):
            if write_enable[way]:
                self.read_data[way] = self.memory[way][write_set]
                self.memory[way][write_set] = write_data
            elif read:
                self.read_data[way] = self.memory[way][request["set"]]
            elif ins["clear_read"]:
                self.read_data[way] = self.memory[way][ins["clear_set"]]


# ----------------------------------------------------------------------------
# tlb_replacement
# ----------------------------------------------------------------------------

class TlbReplacementModel:

    def __init__(self, sets=TLB_SETS):
        self.sets = sets
        self.reset()

    def reset(self):
        self.recent = [[0] * self.sets for _ in range(4)]

    def regs(self):
        return {}

    def comb(self, ins):
        return {"fill_way": 1 - self.recent[ins["fill_bank"]][ins["fill_set"]]}

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        for b in range(4):
            if ins["recent_update"][b]:
                self.recent[b][ins["recent_set"][b]] = ins["recent_way"][b]
        if ins["fill_grant"]:
            self.recent[ins["fill_bank"]][ins["fill_set"]] = ins["fill_way"]


# ----------------------------------------------------------------------------
# bank_crossbar (TC and RS registers)
# ----------------------------------------------------------------------------

def empty_rs():
    return {
        "valid": 0, "slot": 0, "ctx": 0, "last": 0, "old": 0,
        "miss": 0, "vpn": [0] * 4, "page_lanes": [0] * 4, "offset": [0] * 4,
        "fault_lanes": 0, "req": 0, "req_mask": [0] * 4, "req_pa": [0] * 4,
    }


class BankCrossbarModel:

    def __init__(self, sets=TLB_SETS):
        self.sets = sets
        self.reset()

    def reset(self):
        self.tc = empty_part()
        self.tc_old = 0
        self.rs = empty_rs()
        self.miss_total = 0
        self.event_hit_lanes = 0
        self.hit_lanes = 0

    def regs(self):
        rs = self.rs
        return {
            "rs": rs,
            "tc_valid": self.tc["valid"],
            "tc_old": self.tc_old,
            "tc_bank_used": self.tc["bank_used"],
            "miss_push": rs["miss"],
            "miss_ctx": rs["ctx"],
            "miss_slot": rs["slot"],
            "miss_vpn": list(rs["vpn"]),
            "miss_lanes": list(rs["page_lanes"]),
            "miss_offsets": sum(rs["offset"][i] << (10 * i) for i in range(4)),
            "fault_hit_valid": int(rs["fault_lanes"] != 0),
            "fault_hit_slot": rs["slot"],
            "fault_hit_lanes": rs["fault_lanes"],
            "event_hit_lanes": self.event_hit_lanes,
        }

    def comb(self, ins):
        xb = ins["xb"]
        go = 1 - ins["pipe_hold"]
        bank_read = [xb["valid"] & ((xb["bank_used"] >> b) & 1) & go for b in range(4)]
        bank_request = []
        for b in range(4):
            sel = xb["bank_sel"][b]
            vpn = 0
            for g in range(4):
                if (sel >> g) & 1:
                    vpn = xb["vpn"][g]
            bank_request.append({"set": tlb_set(vpn, self.sets), "tag": tlb_tag(vpn, self.sets),
                                 "ctx": xb["ctx"]})
        fill_grant = int(
            ins["fill_valid"]
            and not (xb["valid"] and (xb["bank_used"] >> ins["fill_bank"]) & 1)
            and not ins["clear_owns"]
        )
        rs = self.rs
        credit_return = 0
        if rs["valid"] and go and rs["last"]:
            credit_return = 4 - self.miss_total - popcount(rs["miss"])
        return {
            "bank_read": bank_read,
            "bank_request": bank_request,
            "fill_grant": fill_grant,
            "credit_return": credit_return,
        }

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        mark = ins["inv_mark"]
        rs = self.rs
        self.event_hit_lanes = self.hit_lanes
        self.hit_lanes = 0

        # misses count towards the batch from the first RS cycle
        if ins["pipe_hold"]:
            self.miss_total += popcount(rs["miss"])
            self.tc_old |= mark
            self.rs = dict(rs, miss=0, fault_lanes=0, old=rs["old"] | mark)
            return

        # RS leaves
        if rs["valid"]:
            self.miss_total = 0 if rs["last"] else self.miss_total + popcount(rs["miss"])

        # TC to RS
        tc = self.tc
        if tc["valid"]:
            results = ins["bank_result"]
            new = empty_rs()
            new.update(valid=1, slot=tc["slot"], ctx=tc["ctx"], last=tc["last"], old=self.tc_old | mark)
            new["vpn"] = list(tc["vpn"])
            new["page_lanes"] = list(tc["page_lanes"])
            new["offset"] = list(tc["offset"])
            new["req_mask"] = list(tc["line_mask"])
            fault = tc["fault_lanes"]
            hit_lanes = 0
            for i in range(4):
                hit, _, perm, ppn = results[tc["vpn"][i] & 3]
                in_part = (tc["lane_in_part"] >> i) & 1
                if in_part and hit:
                    hit_lanes += 1
                    if not perm:
                        fault |= 1 << i
                if (tc["line_leader"] >> i) & 1 and hit and perm:
                    new["req"] |= 1 << i
                if (tc["page_leader"] >> i) & 1 and not hit:
                    new["miss"] |= 1 << i
                new["req_pa"][i] = (ppn << 10) | tc["offset"][i]
            new["fault_lanes"] = fault
            self.hit_lanes = hit_lanes
            self.rs = new
        else:
            self.rs = dict(rs, valid=0, miss=0, fault_lanes=0, req=0)

        # XB to TC
        self.tc = ins["xb"]
        self.tc_old = mark | int(ins["clear_state"] == CLEAR_DRAIN)


# ----------------------------------------------------------------------------
# tlb_clear
# ----------------------------------------------------------------------------

class TlbClearModel:

    def __init__(self, sets=TLB_SETS):
        self.last_set = sets - 1
        self.owed = 0
        self.reset()

    def reset(self):
        self.reset_clear = 1
        self.state = CLEAR_IDLE
        self.set = 0
        self.phase = 0
        self.ctx = 0
        self.inv_ready = 0
        self.inv_done = 0
        self.inv_mark = 0
        self.event_inv = 0

    def regs(self):
        scan = self.state == CLEAR_SCAN
        return {
            "mmu_inv_ready": self.inv_ready,
            "mmu_inv_done": self.inv_done,
            "inv_mark": self.inv_mark,
            "inv_ctx": self.ctx,
            "reset_clear": self.reset_clear,
            "clear_state": self.state,
            "clear_owns": int(self.reset_clear or scan),
            "clear_hold_input": int(self.reset_clear or self.state in (CLEAR_DRAIN, CLEAR_SCAN)),
            "clear_busy": int(self.reset_clear or scan),
            "inv_busy": int(self.state != CLEAR_IDLE),
            "clear_set": self.set,
            "clear_read": int(scan and self.phase == 0),
            "clear_write": int(self.reset_clear or (scan and self.phase == 1)),
            "event_inv": self.event_inv,
        }

    def comb(self, ins):
        return {"inv_accept": ins["mmu_inv_valid"] & self.inv_ready & (1 - ins["rst"])}

    def way_writes(self, banks):
        if self.reset_clear:
            return [[1, 1] for _ in range(4)]
        if self.state == CLEAR_SCAN and self.phase == 1:
            return [bank.clear_match(self.ctx) for bank in banks]
        return [[0, 0] for _ in range(4)]

    def clock(self, ins):
        # An invalidate caught by a core reset alone is still owed its done.
        # A cycle with both synchronized resets high forgets it.
        if ins["rst"]:
            if ins["reg_rst_core"]:
                self.owed = 0
            self.reset()
            return
        self.event_inv = self.inv_done
        self.inv_done = 0
        self.inv_mark = ins["inv_accept"]
        was_reset_clear = self.reset_clear
        if self.reset_clear:
            if self.set == self.last_set:
                self.reset_clear = 0
                self.set = 0
            else:
                self.set += 1
        elif self.state == CLEAR_IDLE:
            if self.owed:
                self.inv_done = 1
            elif ins["inv_accept"]:
                self.ctx = ins["mmu_inv_ctx"]
                self.state = CLEAR_DRAIN
        elif self.state == CLEAR_DRAIN:
            if not ins["input_busy"] and not ins["merge_busy"]:
                self.state = CLEAR_SCAN
                self.set = 0
                self.phase = 0
        elif self.state == CLEAR_SCAN:
            if self.phase:
                if self.set == self.last_set:
                    self.state = CLEAR_WAIT
                    self.set = 0
                else:
                    self.set += 1
            self.phase ^= 1
        elif self.state == CLEAR_WAIT:
            rs = ins["rs"]
            old = (ins["tc_valid"] and ins["tc_old"]) or (rs["valid"] and rs["old"]) or ins["output_old"]
            if not old and not ins["stale_any"]:
                self.state = CLEAR_IDLE
                self.inv_done = 1
        if self.inv_done:
            self.owed = 0
        elif ins["inv_accept"]:
            self.owed = 1
        self.inv_ready = int(not was_reset_clear and self.state == CLEAR_IDLE)


# ----------------------------------------------------------------------------
# l2_output
# ----------------------------------------------------------------------------

def replay_lines(lanes, offsets):
    """Line leaders of a replayed record and the lanes that each covers."""
    offset = [(offsets >> (10 * i)) & 0x3FF for i in range(4)]
    leaders = 0
    masks = [0] * 4
    for i in range(4):
        if not (lanes >> i) & 1:
            continue
        same = [j for j in range(4) if (lanes >> j) & 1 and offset[j] == offset[i]]
        if same[0] == i:
            leaders |= 1 << i
            masks[i] = sum(1 << j for j in same)
    return leaders, masks, offset


class L2OutputModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.out_valid = [0] * 4
        self.out_data = [0] * 4
        self.out_old = [0] * 4
        self.skid_valid = [0] * 4
        self.skid_data = [0] * 4
        self.skid_old = [0] * 4
        self.done_valid = 0
        self.done_slot = [0] * 4
        self.done_lanes = [0] * 4
        self.event_fault_lanes = 0

    def regs(self):
        old = any(
            (self.out_valid[i] and self.out_old[i]) or (self.skid_valid[i] and self.skid_old[i])
            for i in range(4)
        )
        return {
            "l2_req_valid": sum(self.out_valid[i] << i for i in range(4)),
            "l2_req_data": sum(self.out_data[i] << (48 * i) for i in range(4)),
            "done_valid": self.done_valid,
            "done_slot": list(self.done_slot),
            "done_lanes": list(self.done_lanes),
            "event_fault_lanes": self.event_fault_lanes,
            "output_old": int(old),
        }

    def comb(self, ins):
        rs = ins["rs"]
        need = rs["req"] if rs["valid"] else 0
        hold = int(any((need >> i) & 1 and self.skid_valid[i] for i in range(4)))
        free = [int(not self.skid_valid[i] and not (need >> i) & 1) for i in range(4)]
        leaders, masks, offset = replay_lines(ins["rep_lanes"], ins["rep_offsets"])
        lanes_free = all(free[i] for i in range(4) if (leaders >> i) & 1)
        if ins["rep_fault"]:
            rep_ready = int(ins["rep_valid"] and not ins["fault_hit_valid"])
        else:
            rep_ready = int(ins["rep_valid"] and lanes_free)
        self.replay = (leaders, masks, offset)
        fault = rep_ready & ins["rep_fault"]
        return {
            "pipe_hold": hold,
            "rep_ready": rep_ready,
            "fault_rep_valid": fault,
            "fault_rep_slot": ins["rep_slot"],
            "fault_rep_lanes": ins["rep_lanes"],
        }

    def clock(self, ins):
        if ins["rst"]:
            self.reset()
            return
        rs = ins["rs"]
        mark = ins["inv_mark"]
        go = rs["valid"] and not ins["pipe_hold"]
        take = ins["rep_valid"] and ins["rep_ready"] and not ins["rep_fault"]
        leaders, masks, offset = self.replay
        # A faulting replay is not taken beside a fault mark of RS, so at
        # most four lanes fault in a cycle.
        fault_lanes = ins["fault_rep_lanes"] if ins["fault_rep_valid"] else ins["fault_hit_lanes"]
        self.event_fault_lanes = popcount(fault_lanes)

        done = 0
        for i in range(4):
            item = None
            if go and (rs["req"] >> i) & 1:
                item = ((rs["req_mask"][i] << 44) | (rs["slot"] << 37) | rs["req_pa"][i], rs["old"])
            elif take and (leaders >> i) & 1:
                pa = (ins["rep_ppn"] << 10) | offset[i]
                item = ((masks[i] << 44) | (ins["rep_slot"] << 37) | pa, ins["rep_stale"])
            ready = (ins["l2_req_ready"] >> i) & 1

            if self.out_valid[i] and ready:
                done |= 1 << i
                self.done_slot[i] = (self.out_data[i] >> 37) & 0x7F
                self.done_lanes[i] = (self.out_data[i] >> 44) & 0xF

            if self.out_valid[i] and not ready:
                self.out_old[i] |= mark
                self.skid_old[i] |= mark
                if item is not None:
                    assert not self.skid_valid[i]
                    self.skid_valid[i] = 1
                    self.skid_data[i] = item[0]
                    self.skid_old[i] = item[1] | mark
            elif self.skid_valid[i]:
                self.out_valid[i] = 1
                self.out_data[i] = self.skid_data[i]
                self.out_old[i] = self.skid_old[i] | mark
                self.skid_valid[i] = 0
                assert item is None
            elif item is not None:
                self.out_valid[i] = 1
                self.out_data[i] = item[0]
                self.out_old[i] = item[1] | mark
            else:
                self.out_valid[i] = 0
        self.done_valid = done


# ----------------------------------------------------------------------------
# lookup side, composed
# ----------------------------------------------------------------------------

class LookupModel:
    """The lookup pipeline and the top-level units that the lookup author
    owns, evaluated in the order of the unit contracts."""

    def __init__(self, queue_depth=32, sets=TLB_SETS):
        self.batch_input = BatchInputModel(queue_depth)
        self.stream_table = StreamTableModel()
        self.lanes = [AddressLaneModel(i) for i in range(4)]
        self.line_merge = LineMergeModel()
        self.crossbar = BankCrossbarModel(sets)
        self.banks = [TlbBankModel(b, sets) for b in range(4)]
        self.replacement = TlbReplacementModel(sets)
        self.clear = TlbClearModel(sets)
        self.output = L2OutputModel()
        self.units = [self.batch_input, self.stream_table] + self.lanes + [
            self.line_merge, self.crossbar, self.replacement, self.clear, self.output]

    def regs(self):
        values = {}
        for unit in self.units:
            values.update(unit.regs())
        values["bank_result"] = [bank.result() for bank in self.banks]
        values["recent_update"] = [bank.recent_update for bank in self.banks]
        values["recent_way"] = [bank.recent_way for bank in self.banks]
        values["recent_set"] = [bank.recent_set for bank in self.banks]
        values["clear_way_write"] = self.clear.way_writes(self.banks)
        return values

    def comb(self, ins):
        values = dict(ins)
        for unit in (self.output, self.line_merge, self.replacement, self.crossbar, self.clear, self.stream_table):
            values.update(unit.comb(values))
        return {key: values[key] for key in values if key not in ins}

    def clock(self, ins):
        for unit in self.units:
            unit.clock(ins)
        for bank in self.banks:
            bank.clock(ins)
