"""Engine behaviour of the model"""

import random

import pytest

from model import (
    OP_ADD, OP_MAX, OP_MIN, TYPE_INT32, TYPE_FP32, TYPE_BF16,
    Engine, map_slot, make_header, parse_header, combine_beat, beat_from_elements,
    FREE, FILLING, DONE,
    GROUP_INVALID, CHILD_UNEXPECTED, BAD_OPCODE, SHORT_CHUNK, OP_MISMATCH, SLOT_CONFLICT, REPEATED_CHILD,
    ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERR_STATUS, ADDR_ERR_FIRST, ADDR_IRQ_ENABLE, ADDR_SLOT_RELEASE,
    ID_VALUE, NO_FREE_SLOT_BIT, group_ctrl_addr, group_map_addr, group_ctrl_value, group_map_value,
    slot_release_value, err_first_value,
)

GROUP = 5
COLLECTIVE = 0x1200 | GROUP


def random_chunk(rng):
    """Four random 256-bit payloads."""
    return [rng.getrandbits(256) for _ in range(4)]


def int_chunk(value):
    """Four payloads whose every element is one integer."""
    return [beat_from_elements([value + beat] * 8) for beat in range(4)]


def engine_with_group(revision="A0", expected=0b0111, ports=0b0101, egress_child=9, base=0, window_log2=4):
    """Engine with one valid group entry written directly."""
    engine = Engine(revision=revision)
    engine.write_group(GROUP, 1, expected, ports, egress_child, base, window_log2)
    return engine


def header(child, sequence=3, op=OP_ADD, dtype=TYPE_INT32, collective=COLLECTIVE):
    """Header of a chunk of the test collective."""
    return make_header(collective, sequence, child, op, dtype)


def test_header_round_trip():
    value = make_header(0xBEEF, 0xCAFE, 13, OP_MIN, TYPE_BF16, reserved=0xABCDEF)
    assert value == 0xABCDEFADCAFEBEEF
    assert parse_header(value) == {"collective": 0xBEEF, "sequence": 0xCAFE, "child": 13, "op": OP_MIN, "dtype": TYPE_BF16, "reserved": 0xABCDEF}


def test_map_slot_formula():
    assert map_slot(0, 0, 12345) == (0, 0)
    assert map_slot(0, 3, 9) == (1, 0)
    assert map_slot(10, 4, 5) == (3, 2)
    assert map_slot(380, 3, 6) == (2, 0)
    assert map_slot(383, 8, 255) == (2, 42)


def test_allocate_combine_last():
    engine = engine_with_group()
    slice_index, slot = engine.slot_of(header(0))
    print(f"sequence 3 maps to slice {slice_index} slot {slot}")

    # allocate, combine, then last
    assert engine.chunk(0, header(0), int_chunk(100)) == []
    state = engine.slot_state(slice_index, slot)
    assert state["state"] == FILLING and state["mask"] == 0b001
    assert state["data"] == int_chunk(100)
    assert engine.chunk(1, header(2), int_chunk(20)) == []
    assert engine.slot_state(slice_index, slot)["mask"] == 0b101
    events = engine.chunk(3, header(1), int_chunk(3))

    # expect the result on ports 0 and 2 with the egress child
    result = [combine_beat(OP_ADD, TYPE_INT32, combine_beat(OP_ADD, TYPE_INT32, a, b), c)
              for a, b, c in zip(int_chunk(100), int_chunk(20), int_chunk(3))]
    egress_header = make_header(COLLECTIVE, 3, 9, OP_ADD, TYPE_INT32)
    assert events == [("egress", 0, egress_header, result), ("egress", 2, egress_header, result)]
    assert result[0] == beat_from_elements([123] * 8)
    state = engine.slot_state(slice_index, slot)
    assert state["state"] == DONE and state["mask"] == 0b111
    assert engine.read(ADDR_ERR_STATUS) == (0, 0)


def test_egress_header_drops_reserved_bits():
    engine = engine_with_group(expected=0b1)
    events = engine.chunk(2, header(0) | 0xFFFFFF << 40, int_chunk(1))
    assert events[0][2] >> 40 == 0
    assert parse_header(events[0][2])["child"] == 9


def test_port_mask_zero_discards_result():
    engine = engine_with_group(expected=0b1, ports=0)
    assert engine.chunk(0, header(0), int_chunk(1)) == []
    assert engine.slot_state(*engine.slot_of(header(0)))["state"] == DONE


@pytest.mark.parametrize("op", [OP_ADD, OP_MAX, OP_MIN])
@pytest.mark.parametrize("dtype", [TYPE_INT32, TYPE_FP32, TYPE_BF16])
def test_group_of_one_child_passes_unchanged(op, dtype):
    engine = engine_with_group(expected=0b1000_0000_0000_0000, ports=0b1111)
    payloads = [beat_from_elements([0x7F800001, 0x00000001, 0x80000000, 0xFFFFFFFF, 0x7FA00000, 0x007FFFFF, 0x0001FFC1, 0x12345678])] * 4
    events = engine.chunk(1, header(15, op=op, dtype=dtype), payloads)
    assert [event[1] for event in events] == [0, 1, 2, 3]
    assert all(event[3] == payloads for event in events)


@pytest.mark.parametrize("op", [OP_ADD, OP_MAX, OP_MIN])
@pytest.mark.parametrize("dtype", [TYPE_INT32, TYPE_FP32, TYPE_BF16])
def test_sixteen_children_fold_in_order(op, dtype):
    rng = random.Random(op * 3 + dtype)
    engine = engine_with_group(expected=0xFFFF, ports=0b1000)
    children = list(range(16))
    rng.shuffle(children)
    chunks = {child: random_chunk(rng) for child in children}

    # fold the chunks in acceptance order
    expected = chunks[children[0]]
    for child in children[1:]:
        expected = [combine_beat(op, dtype, a, b) for a, b in zip(expected, chunks[child])]
    for child in children[:-1]:
        assert engine.chunk(child % 4, header(child, op=op, dtype=dtype), chunks[child]) == []
    events = engine.chunk(0, header(children[-1], op=op, dtype=dtype), chunks[children[-1]])
    assert events == [("egress", 3, make_header(COLLECTIVE, 3, 9, op, dtype), expected)]


def test_op_mismatch_keeps_slot():
    engine = engine_with_group()
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    before = engine.slot_state(slice_index, slot)
    assert engine.chunk(1, header(1, op=OP_MAX), int_chunk(2)) == [("error", slice_index, OP_MISMATCH)]
    assert engine.chunk(1, header(1, dtype=TYPE_FP32), int_chunk(2)) == [("error", slice_index, OP_MISMATCH)]
    assert engine.slot_state(slice_index, slot) == before
    assert engine.read(ADDR_ERR_STATUS) == (1 << slice_index, 0)
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(slice_index, OP_MISMATCH), 0)


@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_slot_conflict(revision):
    engine = engine_with_group(revision=revision, window_log2=0)
    slice_index, slot = engine.slot_of(header(0, sequence=7))
    engine.chunk(0, header(0, sequence=7), int_chunk(1))
    assert engine.slot_of(header(0, sequence=8)) == (slice_index, slot)
    assert engine.chunk(2, header(0, sequence=8), int_chunk(2)) == [("error", slice_index, SLOT_CONFLICT)]
    assert engine.slot_state(slice_index, slot)["sequence"] == 7
    no_free_slot = NO_FREE_SLOT_BIT if revision == "B0" else 0
    assert engine.read(ADDR_ERR_STATUS) == ((1 << slice_index) | no_free_slot, 0)

    # clear the no-free-slot bit by writing 1
    engine.write(ADDR_ERR_STATUS, NO_FREE_SLOT_BIT)
    assert engine.read(ADDR_ERR_STATUS) == (1 << slice_index, 0)


def test_conflict_by_full_sequence_in_window():
    engine = engine_with_group(window_log2=2)
    engine.chunk(0, header(0, sequence=1), int_chunk(1))
    assert engine.slot_of(header(0, sequence=5)) == engine.slot_of(header(0, sequence=1))
    assert engine.chunk(0, header(1, sequence=5), int_chunk(1))[0][2] == SLOT_CONFLICT


def test_done_slot_taken_by_other_tag():
    engine = engine_with_group(expected=0b1, window_log2=0)
    engine.chunk(0, header(0, sequence=1), int_chunk(1))
    assert len(engine.chunk(0, header(0, sequence=2), int_chunk(2))) == 2
    state = engine.slot_state(*engine.slot_of(header(0, sequence=2)))
    assert state["state"] == DONE and state["sequence"] == 2


def test_replay_after_completion_a0_reopens():
    engine = engine_with_group(expected=0b11)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    assert len(engine.chunk(0, header(1), int_chunk(2))) == 2

    # replay child 1, which opens the slot again
    assert engine.chunk(1, header(1), int_chunk(5)) == []
    state = engine.slot_state(slice_index, slot)
    assert state["state"] == FILLING and state["mask"] == 0b10 and state["data"] == int_chunk(5)
    assert engine.read(ADDR_ERR_STATUS) == (0, 0)


def test_replay_after_completion_b0_dropped():
    engine = engine_with_group(revision="B0", expected=0b11)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    engine.chunk(0, header(1), int_chunk(2))
    before = engine.slot_state(slice_index, slot)
    assert engine.chunk(1, header(1), int_chunk(5)) == [("error", slice_index, REPEATED_CHILD)]
    assert engine.slot_state(slice_index, slot) == before
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(slice_index, REPEATED_CHILD), 0)
    assert engine.read(ADDR_ERR_STATUS) == (1 << slice_index, 0)


def test_repeated_child_in_filling_slot():
    for revision in ("A0", "B0"):
        engine = engine_with_group(revision=revision)
        slice_index, slot = engine.slot_of(header(0))
        engine.chunk(0, header(0), int_chunk(10))
        events = engine.chunk(0, header(0), int_chunk(10))
        state = engine.slot_state(slice_index, slot)
        assert state["mask"] == 0b1
        if revision == "A0":
            assert events == [] and state["data"] == [beat_from_elements([2 * (10 + beat)] * 8) for beat in range(4)]
        else:
            assert events == [("error", slice_index, REPEATED_CHILD)] and state["data"] == int_chunk(10)
        print(f"{revision}: repeated child gives {events}")


def test_b0_done_slot_other_child_reopens():
    engine = engine_with_group(revision="B0", expected=0b1)
    engine.chunk(0, header(0), int_chunk(1))
    engine.write_group(GROUP, 1, 0b11, 0b1, 9, 0, 4)
    assert engine.chunk(0, header(1), int_chunk(2)) == []
    assert engine.slot_state(*engine.slot_of(header(1)))["state"] == FILLING


def test_repeat_ahead_of_op_mismatch():
    for revision, cause in (("A0", OP_MISMATCH), ("B0", REPEATED_CHILD)):
        engine = engine_with_group(revision=revision)
        slice_index, _ = engine.slot_of(header(0))
        engine.chunk(0, header(0), int_chunk(1))
        assert engine.chunk(0, header(0, op=OP_MIN), int_chunk(1)) == [("error", slice_index, cause)]


def test_ingress_errors():
    engine = engine_with_group(expected=0b0110)
    cases = [
        (header(1, collective=COLLECTIVE + 1), GROUP_INVALID),
        (header(0), CHILD_UNEXPECTED),
        (header(1, op=3), BAD_OPCODE),
        (header(2, dtype=3), BAD_OPCODE),
        (header(0, op=3), CHILD_UNEXPECTED),
        (header(0, collective=COLLECTIVE + 2, dtype=3), GROUP_INVALID),
    ]
    for chunk_header, cause in cases:
        assert engine.chunk(3, chunk_header, int_chunk(0)) == [("error", 11, cause)]
    assert engine.read(ADDR_ERR_STATUS) == (1 << 11, 0)
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(11, GROUP_INVALID), 0)
    assert all(engine.slot_state(s, t)["state"] == FREE for s in range(6) for t in range(64))


def test_group_index_is_low_bits_of_collective():
    engine = engine_with_group(expected=0b1)
    assert len(engine.chunk(0, header(0, collective=0xFFC0 | GROUP), int_chunk(1))) == 2


SHORT_CASES = [
    ("allocate", [], 0b011),
    ("allocate-last", [], 0b001),
    ("combine", [1], 0b111),
    ("last", [1], 0b011),
]


@pytest.mark.parametrize("revision", ["A0", "B0"])
@pytest.mark.parametrize("beats_sent", [1, 2, 3])
@pytest.mark.parametrize("name, earlier, expected", SHORT_CASES, ids=[case[0] for case in SHORT_CASES])
def test_short_chunk_releases_joined_slot(revision, beats_sent, name, earlier, expected):
    engine = engine_with_group(revision=revision, expected=expected)
    slice_index, slot = engine.slot_of(header(0))
    for child in earlier:
        engine.chunk(0, header(child), int_chunk(child))
    assert engine.classify(header(0)) == name
    assert engine.short_chunk(2, header(0), beats_sent) == [("error", 10, SHORT_CHUNK)]
    assert engine.slot_state(slice_index, slot)["state"] == FREE
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(10, SHORT_CHUNK), 0)
    assert engine.read(ADDR_ERR_STATUS) == (1 << 10, 0)


def test_short_chunk_on_done_slot_a0_frees_it():
    engine = engine_with_group(expected=0b1)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    assert engine.short_chunk(0, header(0), 2) == [("error", 8, SHORT_CHUNK)]
    assert engine.slot_state(slice_index, slot)["state"] == FREE


def test_short_chunk_dropped_at_slice_keeps_slot():
    for revision, second, cause in (("A0", header(1, sequence=19), SLOT_CONFLICT),
                                    ("A0", header(1, op=OP_MAX), OP_MISMATCH),
                                    ("B0", header(0), REPEATED_CHILD)):
        engine = engine_with_group(revision=revision)
        slice_index, slot = engine.slot_of(header(0))
        engine.chunk(0, header(0), int_chunk(1))
        before = engine.slot_state(slice_index, slot)
        events = engine.short_chunk(1, second, 1)
        assert events == [("error", slice_index, cause), ("error", 9, SHORT_CHUNK)]
        assert engine.slot_state(slice_index, slot) == before
        assert engine.read(ADDR_ERR_FIRST) == (err_first_value(slice_index, cause), 0)
        assert engine.read(ADDR_ERR_STATUS) == ((1 << slice_index) | (1 << 9), 0)


def test_short_chunk_dropped_at_ingress_raises_one_error():
    engine = engine_with_group(expected=0b1)
    assert engine.short_chunk(0, header(1), 3) == [("error", 8, CHILD_UNEXPECTED)]


def test_short_chunk_then_resend_completes():
    engine = engine_with_group(expected=0b11)
    engine.chunk(0, header(0), int_chunk(1))
    engine.short_chunk(1, header(1), 2)
    assert engine.chunk(1, header(1), int_chunk(2)) == []
    assert len(engine.chunk(0, header(0), int_chunk(1))) == 2


def test_release_frees_slot():
    engine = engine_with_group(expected=0b11)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    engine.release(slice_index, slot)
    assert engine.slot_state(slice_index, slot)["state"] == FREE

    # release by register after a dropped chunk left the slot filling
    engine.chunk(0, header(0), int_chunk(1))
    assert engine.write(ADDR_SLOT_RELEASE, slot_release_value(slice_index, slot)) == (0, 0)
    assert engine.slot_state(slice_index, slot)["state"] == FREE
    engine.chunk(0, header(1), int_chunk(7))
    events = engine.chunk(0, header(0), int_chunk(1))
    assert events[0][3][0] == beat_from_elements([8] * 8)


def test_release_of_done_slot_allows_reuse_in_b0():
    engine = engine_with_group(revision="B0", expected=0b1)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    assert engine.chunk(0, header(0), int_chunk(1))[0][2] == REPEATED_CHILD
    engine.release(slice_index, slot)
    assert len(engine.chunk(0, header(0), int_chunk(1))) == 2


def test_mapping_wraps_across_sequence_65535():
    base = 300
    sequences = [(65536 - 128 + k) % 65536 for k in range(256)]
    places = {map_slot(base, 8, s) for s in sequences}
    assert len(places) == 256
    assert map_slot(base, 8, 65535) == (3, 28)
    assert map_slot(base, 8, 0) == (0, 50)
    assert map_slot(base, 8, 1) == (1, 50)

    # complete every sequence across the wrap with two children
    engine = Engine()
    engine.write_group(GROUP, 1, 0b11, 0b1, 0, base, 8)
    for s in sequences:
        assert engine.chunk(0, header(0, sequence=s), int_chunk(s)) == []
    for s in sequences:
        events = engine.chunk(1, header(1, sequence=s), int_chunk(1))
        assert len(events) == 1 and events[0][3][0] == beat_from_elements([s + 1] * 8)
    print(f"completed {len(sequences)} sequences across the wrap")


def test_disjoint_windows_never_meet():
    rng = random.Random(5)
    engine = Engine()
    groups = {3: (0, 7), 4: (128, 7), 40: (320, 6)}
    for group, (base, window_log2) in groups.items():
        engine.write_group(group, 1, 0b1111, 0b1, group & 0xF, base, window_log2)
    next_sequence = {group: rng.randrange(65536) for group in groups}
    pending = []
    completed = 0

    # start a sequence only within one window of the oldest in flight
    for _ in range(3000):
        group = rng.choice(list(groups))
        in_flight = [(next_sequence[group] - s) % 65536 for g, s, _ in pending if g == group]
        if max(in_flight, default=0) < 1 << groups[group][1] and rng.random() < 0.3:
            sequence = next_sequence[group]
            next_sequence[group] = (sequence + 1) % 65536
            for child in range(4):
                pending.append((group, sequence, child))
        if not pending:
            continue
        group, sequence, child = pending.pop(rng.randrange(len(pending)))
        events = engine.chunk(rng.randrange(4), make_header(group, sequence, child, OP_ADD, TYPE_INT32), int_chunk(child))
        assert all(event[0] == "egress" for event in events)
        if events:
            completed += 1
            assert events[0][3][0] == beat_from_elements([6] * 8)
            assert parse_header(events[0][2])["sequence"] == sequence
    print(f"completed {completed} results with no conflict")
    assert completed > 100
    assert engine.read(ADDR_ERR_STATUS) == (0, 0)


def test_fp_add_in_acceptance_order():
    tie = 0x33800000
    engine = engine_with_group(expected=0b111)
    ones = [beat_from_elements([0x3F800000] * 8)] * 4
    ties = [beat_from_elements([tie] * 8)] * 4
    engine.chunk(0, header(0, dtype=TYPE_FP32), ones)
    engine.chunk(0, header(1, dtype=TYPE_FP32), ties)
    events = engine.chunk(0, header(2, dtype=TYPE_FP32), ties)
    assert events[0][3][0] == beat_from_elements([0x3F800000] * 8)

    # sum the two halves first, which gives one ulp more
    engine = engine_with_group(expected=0b111)
    engine.chunk(0, header(1, dtype=TYPE_FP32), ties)
    engine.chunk(0, header(2, dtype=TYPE_FP32), ties)
    events = engine.chunk(0, header(0, dtype=TYPE_FP32), ones)
    assert events[0][3][0] == beat_from_elements([0x3F800001] * 8)


def test_first_error_rule():
    engine = engine_with_group(expected=0b1)
    engine.write(ADDR_IRQ_ENABLE, 1)
    assert engine.irq() == 0

    # keep the first of two serial errors
    engine.chunk(2, header(3), int_chunk(0))
    engine.chunk(1, header(0, op=3), int_chunk(0))
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(10, CHILD_UNEXPECTED), 0)
    assert engine.read(ADDR_ERR_STATUS) == ((1 << 10) | (1 << 9), 0)
    assert engine.irq() == 1

    # clear, then take the lowest source of one cycle
    engine.write(ADDR_ERR_FIRST, 1 << 31)
    assert engine.read(ADDR_ERR_FIRST) == (0, 0)
    engine.chunk(0, header(0), int_chunk(0))
    engine.write_group(GROUP, 1, 0b11, 0b1, 0, 0, 4)
    slice_index, _ = engine.slot_of(header(0, sequence=4))
    engine.chunk(0, header(0, sequence=4), int_chunk(0))
    with engine.one_cycle():
        engine.chunk(3, header(0, collective=7), int_chunk(0))
        engine.chunk(0, header(1, sequence=4, op=OP_MAX), int_chunk(0))
        assert engine.read(ADDR_ERR_FIRST) == (0, 0)
    assert engine.read(ADDR_ERR_FIRST) == (err_first_value(slice_index, OP_MISMATCH), 0)

    # clear the sticky bits and the interrupt
    engine.write(ADDR_ERR_STATUS, 0xFFFFFFFF)
    assert engine.read(ADDR_ERR_STATUS) == (0, 0)
    assert engine.irq() == 0
    assert engine.read(ADDR_ERR_FIRST)[0] >> 31 == 1


def test_irq_needs_enable():
    engine = engine_with_group(expected=0b1)
    engine.chunk(0, header(1), int_chunk(0))
    assert engine.irq() == 0
    engine.write(ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    assert engine.read(ADDR_IRQ_ENABLE) == (1, 0)
    assert engine.irq() == 1


def test_fixed_registers():
    assert Engine().read(ADDR_ID) == (ID_VALUE, 0)
    assert Engine().read(ADDR_CONFIG) == (0x4068, 0)
    assert Engine(lanes=4).read(ADDR_CONFIG) == (0x4064, 0)
    assert Engine().read(ADDR_STATUS) == (0, 0)
    for addr in (0x00C, 0x01C, 0x024, 0x3FC, 0x600, 0xFFC):
        assert Engine().read(addr) == (0, 0)
        assert Engine().write(addr, 0xFFFFFFFF) == (0, 0)
    assert Engine().write(ADDR_ID, 0) == (0, 0)
    assert Engine().read(ADDR_ID) == (ID_VALUE, 0)


def test_group_table_by_registers():
    engine = Engine()
    assert engine.write(group_map_addr(17), group_map_value(200, 3)) == (0, 0)
    assert engine.write(group_ctrl_addr(GROUP), group_ctrl_value(1, 0b11, 0b1010, 4)) == (0, 0)
    entry = engine.group(GROUP)
    assert (entry.valid, entry.expected_mask, entry.port_mask, entry.egress_child, entry.base, entry.window_log2) == (1, 0b11, 0b1010, 4, 200, 3)
    assert engine.read(group_ctrl_addr(GROUP)) == (0, 0)
    assert engine.read(group_map_addr(GROUP)) == (0, 0)

    # refuse out-of-range maps and keep the staging register
    assert engine.write(group_map_addr(0), group_map_value(384, 3)) == (0, 1)
    assert engine.write(group_map_addr(0), group_map_value(0, 9)) == (0, 1)
    assert engine.write(group_map_addr(0), group_map_value(383, 8)) == (0, 0)
    assert engine.write(group_map_addr(0), group_map_value(5, 15)) == (0, 1)
    engine.write(group_ctrl_addr(63), group_ctrl_value(1, 1, 1, 0))
    assert (engine.group(63).base, engine.group(63).window_log2) == (383, 8)


def test_slot_release_range():
    engine = engine_with_group(expected=0b11)
    slice_index, slot = engine.slot_of(header(0))
    engine.chunk(0, header(0), int_chunk(1))
    assert engine.write(ADDR_SLOT_RELEASE, slot_release_value(6, slot)) == (0, 1)
    assert engine.write(ADDR_SLOT_RELEASE, slot_release_value(7, slot)) == (0, 1)
    assert engine.slot_state(slice_index, slot)["state"] == FILLING
    assert engine.read(ADDR_SLOT_RELEASE) == (0, 0)


def test_core_reset_window():
    engine = engine_with_group(expected=0b11)
    engine.chunk(0, header(0), int_chunk(1))
    engine.chunk(0, header(1, collective=0), int_chunk(1))
    engine.write(ADDR_IRQ_ENABLE, 1)
    engine.set_core_reset(True)
    assert engine.read(ADDR_STATUS) == (1, 0)
    assert engine.write(group_ctrl_addr(GROUP), group_ctrl_value(1, 1, 1, 0)) == (0, 1)
    assert engine.write(ADDR_SLOT_RELEASE, 0) == (0, 1)
    assert engine.read(ADDR_SLOT_RELEASE) == (0, 1)
    assert engine.read(group_ctrl_addr(3)) == (0, 1)
    assert engine.write(group_map_addr(3), group_map_value(1, 1)) == (0, 0)
    with pytest.raises(RuntimeError):
        engine.chunk(0, header(0), int_chunk(1))
    engine.set_core_reset(False)

    # registers kept, slots free and groups invalid
    assert engine.read(ADDR_STATUS) == (0, 0)
    assert engine.read(ADDR_ERR_STATUS) == (1 << 8, 0)
    assert engine.irq() == 1
    assert engine.group(GROUP).valid == 0
    assert engine.chunk(0, header(0), int_chunk(1)) == [("error", 8, GROUP_INVALID)]
    assert all(engine.slot_state(s, t)["state"] == FREE for s in range(6) for t in range(64))


def test_apb_reset_keeps_traffic():
    engine = engine_with_group(expected=0b11)
    engine.write(group_map_addr(0), group_map_value(7, 2))
    engine.chunk(0, header(0), int_chunk(1))
    engine.chunk(0, header(0, collective=0), int_chunk(1))
    engine.write(ADDR_IRQ_ENABLE, 1)
    engine.reset_apb()
    assert engine.irq() == 0
    for addr in (ADDR_ERR_STATUS, ADDR_ERR_FIRST, ADDR_IRQ_ENABLE):
        assert engine.read(addr) == (0, 0)
    engine.write(group_ctrl_addr(1), group_ctrl_value(1, 1, 1, 0))
    assert (engine.group(1).base, engine.group(1).window_log2) == (0, 0)
    assert len(engine.chunk(0, header(1), int_chunk(1))) == 2


def test_ordered_spacing():
    assert Engine().ordered_spacing() == 80
    assert Engine(lanes=2).ordered_spacing() == 320
    with pytest.raises(ValueError):
        Engine(lanes=1)
    with pytest.raises(ValueError):
        Engine(revision="C0")
