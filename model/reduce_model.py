"""Reference model of the all-reduce engine"""

from contextlib import contextmanager
from dataclasses import dataclass, field, replace

from .elements import MASK256, combine_beat

# Engine geometry
SLICES = 6
SLOTS = 64
SLOT_INDEXES = SLICES * SLOTS
CHANNELS = 4
PORTS = 4
CHILDREN = 16
GROUPS = 64
BEATS = 4
WINDOW_LOG2_MAX = 8

# Slot states
FREE = "free"
FILLING = "filling"
DONE = "done"

# Chunk classes at the slice
ALLOCATE = "allocate"
ALLOCATE_LAST = "allocate-last"
COMBINE = "combine"
LAST = "last"

# Error causes
GROUP_INVALID = 1
CHILD_UNEXPECTED = 2
BAD_OPCODE = 3
SHORT_CHUNK = 4
OP_MISMATCH = 5
SLOT_CONFLICT = 6
REPEATED_CHILD = 7

CAUSE_NAMES = {
    GROUP_INVALID: "GROUP_INVALID",
    CHILD_UNEXPECTED: "CHILD_UNEXPECTED",
    BAD_OPCODE: "BAD_OPCODE",
    SHORT_CHUNK: "SHORT_CHUNK",
    OP_MISMATCH: "OP_MISMATCH",
    SLOT_CONFLICT: "SLOT_CONFLICT",
    REPEATED_CHILD: "REPEATED_CHILD",
}

# Error sources above the slices
INGRESS_SOURCE = 8

# Register addresses
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_STATUS = 0x008
ADDR_ERR_STATUS = 0x010
ADDR_ERR_FIRST = 0x014
ADDR_IRQ_ENABLE = 0x018
ADDR_SLOT_RELEASE = 0x020
ADDR_GROUP_BASE = 0x400
ADDR_GROUP_END = ADDR_GROUP_BASE + 8 * GROUPS

ID_VALUE = 0x41524501
NO_FREE_SLOT_BIT = 1 << 16
ERR_SOURCE_BITS = 0x0F3F
ERR_FIRST_VALID = 1 << 31

REVISIONS = ("A0", "B0")


def group_ctrl_addr(group):
    """APB address of GROUP_CTRL of a group entry."""
    return ADDR_GROUP_BASE + 8 * group


def group_map_addr(group):
    """APB address of GROUP_MAP of a group entry."""
    return ADDR_GROUP_BASE + 8 * group + 4


def group_ctrl_value(valid, expected_mask, port_mask, egress_child):
    """GROUP_CTRL write data from its fields."""
    return (valid & 1) << 31 | (port_mask & 0xF) << 24 | (egress_child & 0xF) << 16 | (expected_mask & 0xFFFF)


def group_map_value(base, window_log2):
    """GROUP_MAP write data from its fields."""
    return (window_log2 & 0xF) << 16 | (base & 0x1FF)


def slot_release_value(slice_index, slot):
    """SLOT_RELEASE write data from its fields."""
    return (slot & 0x3F) << 8 | (slice_index & 0x7)


def err_first_value(source, cause):
    """ERR_FIRST read data of a captured error."""
    return ERR_FIRST_VALID | (source & 0xF) << 8 | (cause & 0x7)


def error_source(kind, index):
    """Source code of a slice ("slice") or an ingress channel ("ingress")."""
    if kind == "slice":
        return index
    return INGRESS_SOURCE + index


def map_slot(base, window_log2, sequence):
    """Slice and slot of a chunk sequence in a group's window."""
    index = (base + (sequence % (1 << window_log2))) % SLOT_INDEXES
    return index % SLICES, index // SLICES


def make_header(collective, sequence, child, op, dtype, reserved=0):
    """64-bit beat header from its fields."""
    return ((reserved & 0xFFFFFF) << 40 | (dtype & 3) << 38 | (op & 3) << 36
            | (child & 0xF) << 32 | (sequence & 0xFFFF) << 16 | (collective & 0xFFFF))


def parse_header(header):
    """Fields of a 64-bit beat header as a dict."""
    return {
        "collective": header & 0xFFFF,
        "sequence": header >> 16 & 0xFFFF,
        "child": header >> 32 & 0xF,
        "op": header >> 36 & 3,
        "dtype": header >> 38 & 3,
        "reserved": header >> 40 & 0xFFFFFF,
    }


@dataclass
class GroupEntry:
    """One entry of the group table."""

    valid: int = 0
    expected_mask: int = 0
    port_mask: int = 0
    egress_child: int = 0
    base: int = 0
    window_log2: int = 0


@dataclass
class Slot:
    """State of one slot: tag, op and type, child mask and four beats."""

    state: str = FREE
    collective: int = 0
    sequence: int = 0
    op: int = 0
    dtype: int = 0
    mask: int = 0
    data: list = field(default_factory=lambda: [0] * BEATS)


@dataclass
class Ingress:
    """Result of the ingress checks of one chunk."""

    channel: int
    fields: dict
    cause: int = 0
    group: GroupEntry = None
    slice_index: int = 0
    slot: int = 0


class Engine:
    """Transaction-level model of reduce_engine, one chunk at a time in acceptance order."""

    def __init__(self, revision="A0", lanes=8):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        if not 2 <= lanes <= 8:
            raise ValueError(f"lanes {lanes} outside 2 to 8")
        self.revision = revision
        self.lanes = lanes
        self.core_in_reset = False
        self.cycle_errors = None
        self.reset_apb()
        self.reset_core()

    # Resets

    def reset_core(self):
        """Core reset alone: every slot free, every group entry invalid, APB registers kept."""
        self.slots = [[Slot() for _ in range(SLOTS)] for _ in range(SLICES)]
        self.groups = [GroupEntry() for _ in range(GROUPS)]
        self.cycle_errors = None

    def set_core_reset(self, asserted):
        """Hold or end the window in which STATUS.CORE_RESET reads 1."""
        if asserted:
            self.reset_core()
        self.core_in_reset = bool(asserted)

    def reset_apb(self):
        """APB reset alone: every register to 0, group table and slots kept."""
        self.err_status = 0
        self.err_first = 0
        self.irq_enable = 0
        self.staging_base = 0
        self.staging_window_log2 = 0

    # Group table and slots

    def write_group(self, index, valid, expected_mask, port_mask, egress_child, base, window_log2):
        """Write one group entry directly, as a GROUP_MAP and GROUP_CTRL pair would."""
        if not 0 <= index < GROUPS:
            raise ValueError(f"group {index} outside 0 to {GROUPS - 1}")
        if not 0 <= base < SLOT_INDEXES:
            raise ValueError(f"base {base} outside 0 to {SLOT_INDEXES - 1}")
        if not 0 <= window_log2 <= WINDOW_LOG2_MAX:
            raise ValueError(f"window_log2 {window_log2} outside 0 to {WINDOW_LOG2_MAX}")
        self.groups[index] = GroupEntry(
            valid=valid & 1,
            expected_mask=expected_mask & 0xFFFF,
            port_mask=port_mask & 0xF,
            egress_child=egress_child & 0xF,
            base=base,
            window_log2=window_log2,
        )

    def group(self, index):
        """Copy of one group entry."""
        return replace(self.groups[index])

    def slot_of(self, header):
        """Slice and slot that a chunk header maps to through its group entry."""
        fields = parse_header(header)
        entry = self.groups[fields["collective"] % GROUPS]
        return map_slot(entry.base, entry.window_log2, fields["sequence"])

    def release(self, slice_index, slot):
        """Free one slot from any state, as SLOT_RELEASE does."""
        if not 0 <= slice_index < SLICES:
            raise ValueError(f"slice {slice_index} outside 0 to {SLICES - 1}")
        if not 0 <= slot < SLOTS:
            raise ValueError(f"slot {slot} outside 0 to {SLOTS - 1}")
        self.slots[slice_index][slot] = Slot()

    def slot_state(self, slice_index, slot):
        """Copy of one slot's state as a dict (state, tag, op, dtype, mask, data)."""
        entry = self.slots[slice_index][slot]
        return {
            "state": entry.state,
            "collective": entry.collective,
            "sequence": entry.sequence,
            "op": entry.op,
            "dtype": entry.dtype,
            "mask": entry.mask,
            "data": list(entry.data),
        }

    # Errors

    def raise_error(self, source, cause):
        """Record one error event in ERR_STATUS and ERR_FIRST, or in the open cycle."""
        if self.cycle_errors is not None:
            self.cycle_errors.append((source, cause))
        else:
            self.latch_errors([(source, cause)])
        return ("error", source, cause)

    def latch_errors(self, errors):
        """Apply the errors of one clk cycle to the APB registers."""
        for source, cause in errors:
            self.err_status |= 1 << source
            if cause == SLOT_CONFLICT and self.revision == "B0":
                self.err_status |= NO_FREE_SLOT_BIT

        # keep the lowest source of the cycle when nothing is captured yet
        if errors and not self.err_first & ERR_FIRST_VALID:
            source, cause = min(errors, key=lambda error: error[0])
            self.err_first = err_first_value(source, cause)

    @contextmanager
    def one_cycle(self):
        """Treat every error raised inside the block as raised in one clk cycle."""
        if self.cycle_errors is not None:
            raise RuntimeError("one_cycle blocks do not nest")
        self.cycle_errors = []
        try:
            yield
        finally:
            errors = self.cycle_errors
            self.cycle_errors = None
            if errors:
                self.latch_errors(errors)

    def irq(self):
        """Level of the error interrupt."""
        return int(bool(self.irq_enable & 1 and self.err_status & ERR_SOURCE_BITS))

    # Traffic

    def ingress_check(self, channel, header):
        """Ingress checks of a chunk at its beat 0, lowest cause first."""
        if not 0 <= channel < CHANNELS:
            raise ValueError(f"channel {channel} outside 0 to {CHANNELS - 1}")
        if self.core_in_reset:
            raise RuntimeError("no chunk is accepted while the core is in reset")
        fields = parse_header(header)
        result = Ingress(channel=channel, fields=fields)
        entry = self.groups[fields["collective"] % GROUPS]
        if not entry.valid:
            result.cause = GROUP_INVALID
        elif not entry.expected_mask >> fields["child"] & 1:
            result.cause = CHILD_UNEXPECTED
        elif fields["op"] == 3 or fields["dtype"] == 3:
            result.cause = BAD_OPCODE
        else:
            result.group = replace(entry)
            result.slice_index, result.slot = map_slot(entry.base, entry.window_log2, fields["sequence"])
        return result

    def slice_class(self, slot, fields, expected):
        """Class of a chunk against its slot's state, or the cause that drops it."""
        bit = 1 << fields["child"]
        same_tag = (slot.state != FREE and slot.collective == fields["collective"]
                    and slot.sequence == fields["sequence"])

        # filling slot: conflict, repeat, mismatch, combine or last
        if slot.state == FILLING:
            if not same_tag:
                return SLOT_CONFLICT
            if self.revision == "B0" and slot.mask & bit:
                return REPEATED_CHILD
            if slot.op != fields["op"] or slot.dtype != fields["dtype"]:
                return OP_MISMATCH
            # A mask that covers the chunk's expected mask completes the slot, so a
            # group rewritten to fewer children mid-reduction still finishes.
            if (slot.mask | bit) & expected == expected:
                return LAST
            return COMBINE

        # free or done slot: allocate unless B0 sees a repeat
        if self.revision == "B0" and slot.state == DONE and same_tag and slot.mask & bit:
            return REPEATED_CHILD
        if bit & expected == expected:
            return ALLOCATE_LAST
        return ALLOCATE

    def classify(self, header):
        """Class or drop cause that a chunk would meet now, without any effect."""
        check = self.ingress_check(0, header)
        if check.cause:
            return CAUSE_NAMES[check.cause]
        slot = self.slots[check.slice_index][check.slot]
        outcome = self.slice_class(slot, check.fields, check.group.expected_mask)
        return CAUSE_NAMES.get(outcome, outcome)

    def chunk(self, channel, header, payloads):
        """Accept one whole chunk of four payloads and return its egress and error events."""
        if len(payloads) != BEATS:
            raise ValueError(f"a chunk has {BEATS} payloads, not {len(payloads)}")
        payloads = [payload & MASK256 for payload in payloads]
        check = self.ingress_check(channel, header)
        if check.cause:
            return [self.raise_error(error_source("ingress", channel), check.cause)]

        fields = check.fields
        slot = self.slots[check.slice_index][check.slot]
        outcome = self.slice_class(slot, fields, check.group.expected_mask)
        if isinstance(outcome, int):
            return [self.raise_error(error_source("slice", check.slice_index), outcome)]

        # update the slot
        bit = 1 << fields["child"]
        if outcome in (ALLOCATE, ALLOCATE_LAST):
            slot.collective = fields["collective"]
            slot.sequence = fields["sequence"]
            slot.op = fields["op"]
            slot.dtype = fields["dtype"]
            slot.mask = bit
            slot.data = list(payloads)
        else:
            slot.data = [combine_beat(fields["op"], fields["dtype"], stored, incoming)
                         for stored, incoming in zip(slot.data, payloads)]
            slot.mask |= bit
        if outcome in (ALLOCATE, COMBINE):
            slot.state = FILLING
            return []
        slot.state = DONE
        return self.multicast(fields, list(slot.data))

    def multicast(self, fields, result):
        """Egress events of a completed result, one per port of the group's mask."""
        entry = self.groups[fields["collective"] % GROUPS]
        header = make_header(fields["collective"], fields["sequence"], entry.egress_child,
                             fields["op"], fields["dtype"])
        return [("egress", port, header, list(result))
                for port in range(PORTS) if entry.port_mask >> port & 1]

    def short_chunk(self, channel, header, beats_sent):
        """Accept a chunk that ingress ended short after 1 to 3 beats and return its error events."""
        if not 1 <= beats_sent < BEATS:
            raise ValueError(f"a short chunk has 1 to {BEATS - 1} beats, not {beats_sent}")
        check = self.ingress_check(channel, header)

        # An ingress drop already raised the chunk's one error at beat 0.
        if check.cause:
            return [self.raise_error(error_source("ingress", channel), check.cause)]

        # The slice classifies at beat 0, so a slice drop is raised before the abort.
        events = []
        slot = self.slots[check.slice_index][check.slot]
        outcome = self.slice_class(slot, check.fields, check.group.expected_mask)
        if isinstance(outcome, int):
            events.append(self.raise_error(error_source("slice", check.slice_index), outcome))
        else:
            self.slots[check.slice_index][check.slot] = Slot()
        events.append(self.raise_error(error_source("ingress", channel), SHORT_CHUNK))
        return events

    # Registers

    def config_value(self):
        """CONFIG read data: lanes, slices and slots per slice."""
        return (self.lanes & 0xF) | SLICES << 4 | SLOTS << 8

    def err_status_mask(self):
        """Implemented bits of ERR_STATUS in this revision."""
        return ERR_SOURCE_BITS | (NO_FREE_SLOT_BIT if self.revision == "B0" else 0)

    def read(self, addr):
        """APB read: (prdata, pslverr)."""
        if addr & 3:
            return 0, 0
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE, 0
        if addr == ADDR_CONFIG:
            return self.config_value(), 0
        if addr == ADDR_STATUS:
            return int(self.core_in_reset), 0
        if addr == ADDR_ERR_STATUS:
            return self.err_status & self.err_status_mask(), 0
        if addr == ADDR_ERR_FIRST:
            return self.err_first, 0
        if addr == ADDR_IRQ_ENABLE:
            return self.irq_enable, 0

        # write-only registers, but core-side ones fail during a core reset
        if addr == ADDR_SLOT_RELEASE or (ADDR_GROUP_BASE <= addr < ADDR_GROUP_END and not addr & 4):
            return 0, int(self.core_in_reset)
        return 0, 0

    def write(self, addr, data):
        """APB write: (0, pslverr)."""
        if addr & 3:
            return 0, 0
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_ERR_STATUS:
            self.err_status &= ~data
            return 0, 0
        if addr == ADDR_ERR_FIRST:
            if data & ERR_FIRST_VALID:
                self.err_first = 0
            return 0, 0
        if addr == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 1
            return 0, 0
        if addr == ADDR_SLOT_RELEASE:
            return 0, self.write_slot_release(data)
        if ADDR_GROUP_BASE <= addr < ADDR_GROUP_END:
            group = (addr - ADDR_GROUP_BASE) // 8
            if addr & 4:
                return 0, self.write_group_map(data)
            return 0, self.write_group_ctrl(group, data)
        return 0, 0

    def write_slot_release(self, data):
        """SLOT_RELEASE write, returning pslverr."""
        slice_index = data & 0x7
        slot = data >> 8 & 0x3F
        if self.core_in_reset or slice_index >= SLICES:
            return 1
        self.release(slice_index, slot)
        return 0

    def write_group_map(self, data):
        """GROUP_MAP write into the staging register, returning pslverr."""
        base = data & 0x1FF
        window_log2 = data >> 16 & 0xF
        if base >= SLOT_INDEXES or window_log2 > WINDOW_LOG2_MAX:
            return 1
        self.staging_base = base
        self.staging_window_log2 = window_log2
        return 0

    def write_group_ctrl(self, group, data):
        """GROUP_CTRL write of one entry with the staging register, returning pslverr."""
        if self.core_in_reset:
            return 1
        self.write_group(
            group,
            valid=data >> 31 & 1,
            expected_mask=data & 0xFFFF,
            port_mask=data >> 24 & 0xF,
            egress_child=data >> 16 & 0xF,
            base=self.staging_base,
            window_log2=self.staging_window_log2,
        )
        return 0

    # Ordering

    def ordered_spacing(self):
        """Cycles from beat 3 of one chunk to beat 0 of the next beyond which a slot combines them in order."""
        return -(-80 * 8 // self.lanes)

