"""All-reduce engine reference model"""

from .elements import (
    OP_ADD, OP_MAX, OP_MIN, TYPE_INT32, TYPE_FP32, TYPE_BF16, FP32_NAN, BF16_NAN,
    combine, combine_beat, beat_elements, beat_from_elements,
    fp32_from_parts, bf16_from_parts, fp32_from_ratio, bf16_from_ratio,
    bf16_pack, bf16_unpack, fp32_to_bf16, int32_bits, int32_signed,
)
from .reduce_model import (
    SLICES, SLOTS, SLOT_INDEXES, CHANNELS, PORTS, CHILDREN, GROUPS, BEATS,
    FREE, FILLING, DONE, ALLOCATE, ALLOCATE_LAST, COMBINE, LAST,
    GROUP_INVALID, CHILD_UNEXPECTED, BAD_OPCODE, SHORT_CHUNK, OP_MISMATCH,
    SLOT_CONFLICT, REPEATED_CHILD, CAUSE_NAMES, INGRESS_SOURCE,
    ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERR_STATUS, ADDR_ERR_FIRST,
    ADDR_IRQ_ENABLE, ADDR_SLOT_RELEASE, ADDR_GROUP_BASE, ID_VALUE, NO_FREE_SLOT_BIT,
    group_ctrl_addr, group_map_addr, group_ctrl_value, group_map_value,
    slot_release_value, err_first_value, error_source,
    map_slot, make_header, parse_header, GroupEntry, Slot, Engine,
)
