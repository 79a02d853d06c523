# ============================================================================
# register_model.py: register port, crossing and register file
# ============================================================================

IDENT_VALUE = 0x5654_0001
ADDR_IDENT = 0x0000
ADDR_STATUS = 0x0004
ADDR_PARK_RESERVE = 0x0008
PARK_RESERVE_RESET = 32
ADDR_WALK_LIMIT = 0x000C
WALK_LIMIT_RESET = 0
PAGE_DESC = 0x01
PAGE_COUNT = 0x010
SETTLE_CYCLES = 2
MASK32 = 0xFFFF_FFFF

# counter order of the register map
EVENTS = (
    "event_batch",
    "event_hit_lanes",
    "event_miss_groups",
    "event_walk",
    "event_fault_lanes",
    "event_replay",
    "event_rsp_drop",
    "event_inv",
)


class RegisterModel:
    """register_port on reg_clk and register_file on clk.

    Each domain has its own regs, comb and clock calls. A synchronizer's first
    stage reads the other domain's flop as it stands when the edge is applied,
    so the environment must call the two clock methods in time order.
    """

    def __init__(self, b_stepping=False, b1_stepping=False, ident=IDENT_VALUE):
        self.b_stepping = b_stepping or b1_stepping
        self.b1_stepping = b1_stepping
        self.ident = ident

        # reg_clk side
        self.request_pin = 0
        self.ack_sync = [0, 0]
        self.settle_count = 0
        self.req_level = 0
        self.reg_ack = 0
        self.reg_rdata = 0
        self.req_we = 0
        self.req_addr = 0
        self.req_wdata = 0

        # clk side
        self.req_sync = [0, 0]
        self.startup = 0
        self.pending = 0
        self.access_we = 0
        self.access_addr = 0
        self.access_wdata = 0
        self.ack_level = 0
        self.ack_rdata = 0
        self.stage_base_lo = 0
        self.stage_base_hi = 0
        self.stage_stride = 0
        self.stage_offset = 0
        self.desc_commit = 0
        self.count = [0] * len(EVENTS)
        self.park_reserve = PARK_RESERVE_RESET
        self.walk_limit = WALK_LIMIT_RESET
        self.walk_limit_in_force = WALK_LIMIT_RESET

    # ------------------------------------------------------------------------
    # reg_clk domain
    # ------------------------------------------------------------------------

    def reg_regs(self):
        return {
            "reg_ack": self.reg_ack,
            "reg_rdata": self.reg_rdata,
            "req_level": self.req_level,
            "req_we": self.req_we,
            "req_addr": self.req_addr,
            "req_wdata": self.req_wdata,
        }

    def reg_comb(self, ins):
        return {}

    def reg_clock(self, ins):
        rst = ins["reg_rst"]
        ack_synced = self.ack_sync[1]
        settled = self.settle_count == 0
        idle = not self.req_level and not self.reg_ack

        self.ack_sync = [self.ack_level, self.ack_sync[0]]

        if not rst and idle and settled:
            self.req_we = ins["reg_we"]
            self.req_addr = ins["reg_addr"]
            self.req_wdata = ins["reg_wdata"]

        if rst:
            self.request_pin = 0
            self.settle_count = SETTLE_CYCLES
            self.req_level = 0
            self.reg_ack = 0
            self.reg_rdata = 0
            return

        request_pin = self.request_pin
        self.request_pin = ins["reg_req"]
        if not settled:
            self.settle_count -= 1
        if idle and settled and request_pin and not ack_synced:
            self.req_level = 1
        elif self.req_level and ack_synced:
            self.req_level = 0
            self.reg_ack = 1
            self.reg_rdata = self.ack_rdata
        elif self.reg_ack and not request_pin and not ack_synced:
            self.reg_ack = 0

    # ------------------------------------------------------------------------
    # clk domain
    # ------------------------------------------------------------------------

    def core_regs(self):
        values = {
            "ack_level": self.ack_level,
            "ack_rdata": self.ack_rdata,
            "desc_commit": self.desc_commit,
            "desc_stream": (self.access_addr >> 4) & 0xF,
            "desc_base": (self.stage_base_hi << 32) | self.stage_base_lo,
            "desc_stride": self.stage_stride,
            "desc_offset": self.stage_offset,
            "desc_ctx": self.access_wdata & 0x7F,
            "desc_enable": (self.access_wdata >> 31) & 1,
            "desc_read_stream": (self.access_addr >> 4) & 0xF,
        }
        if self.b_stepping:
            values["park_reserve"] = self.park_reserve
        if self.b1_stepping:
            values["walk_limit"] = self.walk_limit_in_force
        return values

    def core_comb(self, ins):
        return {}

    def _decode(self):
        address = self.access_addr
        aligned = (address & 3) == 0
        hit_desc = aligned and (address >> 8) == PAGE_DESC
        hit_count = aligned and (address >> 5) == PAGE_COUNT
        return hit_desc, hit_count, (address >> 2) & 3, (address >> 2) & 7

    def _read_value(self, ins):
        hit_desc, hit_count, word, index = self._decode()
        if self.access_addr == ADDR_IDENT:
            return self.ident
        if self.access_addr == ADDR_STATUS:
            return (ins["inv_busy"] << 1) | ins["clear_busy"]
        if self.b_stepping and self.access_addr == ADDR_PARK_RESERVE:
            return self.park_reserve
        if self.b1_stepping and self.access_addr == ADDR_WALK_LIMIT:
            return self.walk_limit
        if hit_desc:
            base = ins["desc_read_base"]
            if word == 0:
                return base & MASK32
            if word == 1:
                return base >> 32
            if word == 2:
                return (ins["desc_read_offset"] << 16) | ins["desc_read_stride"]
            return (ins["desc_read_enable"] << 31) | ins["desc_read_ctx"]
        if hit_count:
            return self.count[index]
        return 0

    def core_clock(self, ins):
        rst = ins["rst"]
        req_synced = self.req_sync[1]
        capture = not self.startup and req_synced and not self.pending and not self.ack_level
        write = self.pending and self.access_we
        hit_desc, hit_count, word, index = self._decode()
        read_value = self._read_value(ins)
        steps = [ins[name] for name in EVENTS]

        self.req_sync = [self.req_level, self.req_sync[0]]

        # The allocation takes the limit that the register held a cycle before.
        self.walk_limit_in_force = self.walk_limit

        if rst:
            self.startup = 1
            self.pending = 0
            self.ack_level = int(self.ack_level and req_synced)
            self.stage_base_lo = 0
            self.stage_base_hi = 0
            self.stage_stride = 0
            self.stage_offset = 0
            self.desc_commit = 0
            self.count = [0] * len(EVENTS)
            self.park_reserve = PARK_RESERVE_RESET
            self.walk_limit = WALK_LIMIT_RESET
            return

        # access of the previous capture
        if self.pending:
            self.ack_rdata = 0 if self.access_we else read_value
        if write and hit_desc and word == 0:
            self.stage_base_lo = self.access_wdata
        if write and hit_desc and word == 1:
            self.stage_base_hi = self.access_wdata & 0xFFF
        if write and hit_desc and word == 2:
            self.stage_stride = self.access_wdata & 0xFFF
            self.stage_offset = (self.access_wdata >> 16) & 0xFFF
        self.desc_commit = int(bool(write and hit_desc and word == 3))
        if self.b_stepping and write and self.access_addr == ADDR_PARK_RESERVE:
            self.park_reserve = self.access_wdata & 0x1FF
        if self.b1_stepping and write and self.access_addr == ADDR_WALK_LIMIT:
            self.walk_limit = self.access_wdata & 0xF
        for i, step in enumerate(steps):
            if write and hit_count and index == i:
                self.count[i] = step
            else:
                self.count[i] = (self.count[i] + step) & MASK32

        # handshake
        if self.pending:
            self.ack_level = 1
        elif not req_synced:
            self.ack_level = 0
        self.startup = int(self.startup and ins["clear_busy"])
        if capture:
            self.access_we = self.req_we
            self.access_addr = self.req_addr
            self.access_wdata = self.req_wdata
        self.pending = int(bool(capture))
