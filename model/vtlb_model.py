# ============================================================================
# vtlb_model.py: whole block at its ports, both clocks
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lookup_model import TLB_SETS, LookupModel  # noqa: E402
from miss_model import MissHandlerModel  # noqa: E402
from register_model import IDENT_VALUE, RegisterModel  # noqa: E402
from tracker_model import BatchTrackerModel  # noqa: E402

MISS_QUEUE_DEPTH = 32
MISS_ENTRIES = 12

CORE_INPUTS = ("rst_n", "bat_valid", "bat_data", "rel_ready", "l2_req_ready",
               "mmu_req_ready", "mmu_rsp_valid", "mmu_rsp_data", "mmu_inv_valid",
               "mmu_inv_ctx")
REG_INPUTS = ("reg_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata")


class ResetSync:
    """Two-flop reset synchronizer. The flops start low, so the domain starts
    in reset."""

    def __init__(self):
        self.first = 0
        self.second = 0

    def active(self):
        return 1 - self.second

    def clock(self, reset_n):
        self.second = self.first
        self.first = reset_n


class VtlbModel:

    def __init__(self, b_stepping=False, miss_entries=MISS_ENTRIES, b1_stepping=False,
                 tlb_sets=TLB_SETS, ident=IDENT_VALUE):
        self.b_stepping = b_stepping or b1_stepping
        self.b1_stepping = b1_stepping
        self.lookup = LookupModel(MISS_QUEUE_DEPTH, tlb_sets)
        self.miss = MissHandlerModel(miss_entries, MISS_QUEUE_DEPTH, b_stepping, b1_stepping, tlb_sets)
        self.tracker = BatchTrackerModel()
        self.registers = RegisterModel(b_stepping, b1_stepping, ident)
        self.core_reset = ResetSync()
        self.reg_reset = ResetSync()
        self.reg_reset_core = ResetSync()
        self.core_cycle = 0
        self.reg_cycle = 0

    # ------------------------------------------------------------------------
    # clk domain
    # ------------------------------------------------------------------------

    def core_regs(self):
        values = {"rst": self.core_reset.active(), "reg_rst_core": self.reg_reset_core.active()}
        values.update(self.lookup.regs())
        values.update(self.miss.regs())
        values.update(self.tracker.regs())
        values.update(self.registers.core_regs())
        return values

    def core_outputs(self):
        values = self.core_regs()

        # Each ready is its flop gated by the synchronized reset, so it is low
        # in the first reset cycle too.
        running = 1 - values["rst"]
        return {
            "bat_ready": values["bat_ready"] & running,
            "rel_valid": values["rel_valid"],
            "rel_data": values["rel_data"],
            "l2_req_valid": values["l2_req_valid"],
            "l2_req_data": values["l2_req_data"],
            "mmu_req_valid": values["mmu_req_valid"],
            "mmu_req_data": values["mmu_req_data"],
            "mmu_rsp_ready": values["mmu_rsp_ready"] & running,
            "mmu_inv_ready": values["mmu_inv_ready"] & running,
            "mmu_inv_done": values["mmu_inv_done"],
            "scan_out": 0,
        }

    def core_values(self, inputs):
        """Every unit output and internal net of the current cycle."""
        values = self.core_regs()
        for name in CORE_INPUTS:
            values[name] = inputs.get(name, 0)
        values.update(self.lookup.comb(values))
        values.update(self.miss.comb(values))
        values.update(self.tracker.comb(values))
        values.update(self.registers.core_comb(values))
        return values

    def core_edge(self, inputs, reg_rst_n):
        """One clk edge. reg_rst_n is the register reset pin as it stands at
        this edge, which the core clock's own synchronizer samples."""
        values = self.core_values(inputs)
        self.lookup.clock(values)
        self.miss.clock(values)
        self.tracker.clock(values)
        self.registers.core_clock(values)
        self.core_reset.clock(values["rst_n"])
        self.reg_reset_core.clock(reg_rst_n)
        self.core_cycle += 1

    # ------------------------------------------------------------------------
    # reg_clk domain
    # ------------------------------------------------------------------------

    def reg_outputs(self):
        values = self.registers.reg_regs()
        return {"reg_ack": values["reg_ack"], "reg_rdata": values["reg_rdata"]}

    def reg_edge(self, inputs):
        values = {"reg_rst": self.reg_reset.active()}
        values.update(self.registers.reg_regs())
        for name in REG_INPUTS:
            values[name] = inputs.get(name, 0)
        values.update(self.registers.reg_comb(values))
        self.registers.reg_clock(values)
        self.reg_reset.clock(values["reg_rst_n"])
        self.reg_cycle += 1
