# ============================================================================
# tracker_model.py: batch tracker and release port
# ============================================================================

SLOTS = 128


def _lanes_of(value, index, width):
    """Field of a packed port value, or element of a list."""
    if isinstance(value, (list, tuple)):
        return value[index]
    return (value >> (width * index)) & ((1 << width) - 1)


class BatchTrackerModel:
    """128 slots in arrival order, released oldest first.

    Marks given in a cycle take effect at its end, and the head slot is
    judged on the state that results, one cycle later. done_slot and
    done_lanes may be lists of four or packed values (lane i at 7i and 4i).
    """

    def __init__(self):
        self.pending = [0] * SLOTS
        self.batch = [0] * SLOTS
        self.fault = [0] * SLOTS
        self.head = 0
        self.track_slot = 0
        self.track_free = SLOTS
        self.rel_valid = 0
        self.rel_data = 0
        self.skid_valid = 0
        self.skid_data = 0

    def regs(self):
        return {
            "track_slot": self.track_slot,
            "track_free": self.track_free,
            "rel_valid": self.rel_valid,
            "rel_data": self.rel_data,
        }

    def comb(self, ins):
        return {}

    def _marks(self, ins):
        marks = []
        for lane in range(4):
            if (ins["done_valid"] >> lane) & 1:
                slot = _lanes_of(ins["done_slot"], lane, 7)
                lanes = _lanes_of(ins["done_lanes"], lane, 4)
                marks.append((slot, lanes, 0))
        if ins["fault_hit_valid"]:
            marks.append((ins["fault_hit_slot"], ins["fault_hit_lanes"], 1))
        if ins["fault_rep_valid"]:
            marks.append((ins["fault_rep_slot"], ins["fault_rep_lanes"], 1))
        return marks

    def clock(self, ins):
        if ins["rst"]:
            self.head = 0
            self.track_slot = 0
            self.track_free = SLOTS
            self.rel_valid = 0
            self.rel_data = 0
            self.skid_valid = 0
            return

        alloc = ins["track_alloc"]
        assert not (alloc and self.track_free == 0), "allocation with no free slot"

        # release pick on the current slot state
        occupied = self.track_free < SLOTS
        push = occupied and self.pending[self.head] == 0 and not self.skid_valid
        word = (self.fault[self.head] << 15) | self.batch[self.head]

        # slot updates
        for slot, lanes, fault in self._marks(ins):
            self.pending[slot] &= ~lanes & 0xF
            self.fault[slot] |= fault
        if alloc:
            slot = self.track_slot
            self.pending[slot] = ins["track_lanes"] & 0xF
            self.batch[slot] = ins["track_batch"] & 0x7FFF
            self.fault[slot] = 0

        # pointers
        if push:
            self.head = (self.head + 1) % SLOTS
            self.skid_data = word
        if alloc:
            self.track_slot = (self.track_slot + 1) % SLOTS
        self.track_free += int(push) - int(bool(alloc))

        # output register and skid buffer
        if not self.rel_valid or ins["rel_ready"]:
            if self.skid_valid:
                self.rel_valid = 1
                self.rel_data = self.skid_data
                self.skid_valid = 0
            elif push:
                self.rel_valid = 1
                self.rel_data = word
            else:
                self.rel_valid = 0
        elif push:
            self.skid_valid = 1
