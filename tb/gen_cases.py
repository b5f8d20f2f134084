#!/usr/bin/env python3
"""Engine testbench cases"""

import argparse
import copy
import functools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

import model as m  # noqa: E402
from model.elements import FP32, BF16, fp_encode, fp_from_parts  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tb/gen_cases.py"

MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1

END, NOTE, BEAT, EXPECT, SYNC, WRITE, READ, WAIT, IRQ, POLICY = range(10)
RESET, RELEASE, ARM, SETTLE, SPACE, MEASURE, LATENCY, SCAN, POLL, FLAG = range(10, 20)
GAP = 20

OPS = (m.OP_ADD, m.OP_MAX, m.OP_MIN)
TYPES = (m.TYPE_INT32, m.TYPE_FP32, m.TYPE_BF16)
OP_NAMES = {m.OP_ADD: "add", m.OP_MAX: "max", m.OP_MIN: "min"}
TYPE_NAMES = {m.TYPE_INT32: "int32", m.TYPE_FP32: "fp32", m.TYPE_BF16: "bf16"}

RESET_MIN_NS = 40
SLICE_DROPS = ("OP_MISMATCH", "SLOT_CONFLICT", "REPEATED_CHILD")
RELEASE_GAP = 200
SCRIPT_WORDS = 1 << 17


class Script:
    """Command words for one run, with the model that gives every expected value."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.branches = [(0, m.Engine("A0"))]
        self.next_base = 0

    # words

    def emit(self, cmd, arg=0, b=0, p=0):
        self.words.append(cmd << 344 | (arg & 0xFFFFFF) << 320 | (b & MASK64) << 256 | (p & MASK256))

    def note(self, text):
        print(f"  {self.name}: {text}")
        data = text.encode()
        if len(data) > 32:
            raise ValueError(f"note {text!r} is longer than 32 characters")
        self.emit(NOTE, p=int.from_bytes(data, "big"))

    def policy(self, idle=0, gap=0, idle_max=3, gap_max=4, ready=100):
        idle = idle if isinstance(idle, (list, tuple)) else [idle] * 4
        ready = ready if isinstance(ready, (list, tuple)) else [ready] * 4
        b = sum(value << (8 * c) for c, value in enumerate(idle)) | gap << 32 | idle_max << 40 | gap_max << 48
        p = sum(value << (8 * q) for q, value in enumerate(ready))
        self.emit(POLICY, b=b, p=p)

    def sync(self, quiet=32):
        self.emit(SYNC, arg=quiet)

    def wait_clk(self, cycles):
        self.emit(WAIT, arg=cycles)

    def wait_pclk(self, cycles):
        self.emit(WAIT, arg=1 << 16 | cycles)

    def space(self):
        self.emit(SPACE)

    def flag(self, state):
        self.emit(FLAG, arg=state)

    def end(self):
        self.emit(END)

    # model branches

    @property
    def engine(self):
        if len(self.branches) != 1:
            raise RuntimeError("the script holds two outcomes")
        return self.branches[0][1]

    def each(self, action):
        return [(cond, action(engine)) for cond, engine in self.branches]

    def fork(self, first, second):
        """Hold two outcomes, told apart later by the bench's flag."""
        engine = self.engine
        one = copy.deepcopy(engine)
        two = copy.deepcopy(engine)
        first(one)
        second(two)
        self.branches = [(1, one), (2, two)]

    def join(self, cond):
        self.branches = [(0, engine) for branch, engine in self.branches if branch == cond]

    # registers

    def write(self, addr, data):
        results = self.each(lambda engine: engine.write(addr, data)[1])
        if len({error for _, error in results}) == 1:
            self.emit(WRITE, arg=results[0][1], b=addr << 32 | data)
        else:
            for cond, error in results:
                self.emit(WRITE, arg=cond << 6 | error, b=addr << 32 | data)

    def write_recorded(self, addr, data):
        """Write whose pslverr the bench keeps as its flag, 1 for an error and 2 for none."""
        self.emit(WRITE, arg=2, b=addr << 32 | data)

    def write_unchecked(self, addr, data):
        self.emit(WRITE, arg=4, b=addr << 32 | data)

    def read(self, addr, mask=0xFFFFFFFF):
        results = self.each(lambda engine: engine.read(addr))
        if len({value for _, value in results}) == 1:
            data, error = results[0][1]
            self.emit(READ, arg=error, b=addr << 32 | data, p=mask)
        else:
            for cond, (data, error) in results:
                self.emit(READ, arg=cond << 6 | error, b=addr << 32 | data, p=mask)

    def check_irq(self):
        results = self.each(lambda engine: engine.irq())
        if len({level for _, level in results}) == 1:
            self.emit(IRQ, arg=results[0][1])
        else:
            for cond, level in results:
                self.emit(IRQ, arg=cond << 6 | level)

    def poll(self, addr, value, mask, tries=40):
        self.emit(POLL, arg=tries, b=addr << 32 | value, p=mask)

    def group(self, index, expected, ports, child, base, window_log2, valid=1):
        self.write(m.group_map_addr(index), m.group_map_value(base, window_log2))
        self.write(m.group_ctrl_addr(index), m.group_ctrl_value(valid, expected, ports, child))

    def window(self, window_log2):
        """Base of a fresh window of slot indexes, kept apart from every other group's."""
        size = 1 << window_log2
        if self.next_base + size > m.SLOT_INDEXES:
            self.next_base = 0
        base = self.next_base
        self.next_base += size
        return base

    def release(self, slice_index, slot):
        self.write(m.ADDR_SLOT_RELEASE, m.slot_release_value(slice_index, slot))

    def enter_gap(self, channel, before, delay):
        """Wait until a channel has taken `before` beats of its chunk, then `delay` clk cycles more."""
        self.emit(GAP, arg=channel | delay << 8, b=before | (4 - before) << 8)

    def release_in_gap(self, slice_index, slot):
        """SLOT_RELEASE that the bench requires to end within six pclk cycles while the chunk idles in its gap."""
        data = m.slot_release_value(slice_index, slot)
        error = self.engine.write(m.ADDR_SLOT_RELEASE, data)[1]
        self.emit(WRITE, arg=error | 1 << 3, b=m.ADDR_SLOT_RELEASE << 32 | data)

    def check_errors(self, first=True):
        """Read the error registers and the interrupt, then clear them."""
        self.wait_pclk(12)
        self.read(m.ADDR_ERR_STATUS)
        self.read(m.ADDR_ERR_FIRST, 0xFFFFFFFF if first else 0)
        self.check_irq()
        pending = self.each(lambda engine: engine.err_status | engine.err_first)
        if any(value for _, value in pending):
            self.write(m.ADDR_ERR_STATUS, 0xFFFFFFFF)
            self.write(m.ADDR_ERR_FIRST, 1 << 31)
            self.read(m.ADDR_ERR_STATUS)

    # traffic

    def beats(self, channel, header, payloads, count=4, gaps=None, mark=False, no_idle=False, reserved=False,
              drop_slice=None):
        for beat in range(count):
            noise = self.rng.getrandbits(24) << 40 if reserved else 0
            gap = gaps[beat] if gaps else 0
            final = beat == count - 1
            arg = channel | final << 2 | (mark and final) << 3 | no_idle << 4 | min(gap, 255) << 8
            if drop_slice is not None:
                arg |= drop_slice << 16 | 1 << 19
            self.emit(BEAT, arg=arg, b=header | noise, p=payloads[beat])

    def expect(self, outcomes, maybe=False):
        egress = [(cond, [event for event in events if event[0] == "egress"]) for cond, events in outcomes]
        if len({repr(events) for _, events in egress}) == 1:
            egress = [(0, egress[0][1])]
        for cond, events in egress:
            for _, port, header, result in events:
                arg = port | maybe << 4 | cond << 6
                self.emit(EXPECT, arg=arg, b=header, p=result[0])
                for beat in range(1, 4):
                    self.emit(EXPECT, arg=arg, b=header, p=result[beat])

    def chunk(self, channel, header, payloads, gaps=None, mark=False, no_idle=False, maybe=False, reserved=False):
        self.beats(channel, header, payloads, 4, gaps, mark, no_idle, reserved)
        self.expect(self.each(lambda engine: engine.chunk(channel, header, payloads)), maybe)

    def marked_chunk(self, channel, header, payloads):
        """Chunk whose beats tell the bench which slice drops it, if its slice does."""
        check = self.engine.ingress_check(channel, header)
        dropped = not check.cause and self.engine.classify(header) in SLICE_DROPS
        self.beats(channel, header, payloads, no_idle=True, drop_slice=check.slice_index if dropped else None)
        self.expect(self.each(lambda engine: engine.chunk(channel, header, payloads)))

    def accept(self, channel, header, payloads):
        """Model and expected results of a chunk whose beats are already in the script."""
        self.expect(self.each(lambda engine: engine.chunk(channel, header, payloads)))

    def short(self, channel, header, payloads, count, gaps=None):
        self.beats(channel, header, payloads, count, gaps)
        self.expect(self.each(lambda engine: engine.short_chunk(channel, header, count)))

    def same_cycle_chunks(self, chunks):
        """Chunks whose beat 0 meets ingress in one cycle on four idle channels."""
        for channel, header, payloads in chunks:
            self.beats(channel, header, payloads, 4, no_idle=True)

        def accept(engine):
            events = []
            with engine.one_cycle():
                for channel, header, payloads in chunks:
                    events += engine.chunk(channel, header, payloads)
            return events

        self.expect(self.each(accept))

    # resets

    def reset(self, core=False, apb=False, length_ns=0, trigger_beats=None, probe=False, in_drops=False):
        arg = core | apb << 1 | probe << 2 | (trigger_beats is not None) << 3 | in_drops << 4
        self.emit(RESET, arg=arg, b=length_ns << 32 | (trigger_beats or 0))
        self.model_reset(core, apb)

    def model_reset(self, core=False, apb=False):
        for _, engine in self.branches:
            if core:
                engine.set_core_reset(True)
            if apb:
                engine.reset_apb()

    def release_resets(self, core=False, apb=False):
        self.emit(RELEASE, arg=core | apb << 1)

    def core_ready(self):
        """Wait for STATUS.CORE_RESET to fall after a core reset."""
        self.poll(m.ADDR_STATUS, 0, 1)
        for _, engine in self.branches:
            engine.set_core_reset(False)

    def arm(self, core, apb, pclk_delay, clk_delay, length_ns=RESET_MIN_NS):
        self.emit(ARM, arg=core | apb << 1, b=length_ns << 32 | clk_delay << 16 | pclk_delay)

    def settle(self, pclk_cycles=4):
        self.emit(SETTLE, arg=pclk_cycles)

    def write_file(self):
        if len(self.words) > SCRIPT_WORDS:
            raise ValueError(f"{self.name} has {len(self.words)} words, more than the bench holds ({SCRIPT_WORDS})")
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// Generated by {COMMAND} from the reference model; do not edit.\n")
            for word in self.words:
                handle.write(f"{word:088x}\n")
        return path


# Element values

def random_fp32(rng, low=-30, high=30):
    sign = rng.getrandbits(1)
    exponent = rng.randint(127 + low, 127 + high)
    return m.fp32_from_parts(sign, exponent, rng.getrandbits(23))


def random_bf16(rng, low=-20, high=20):
    sign = rng.getrandbits(1)
    exponent = rng.randint(127 + low, 127 + high)
    return m.bf16_from_parts(sign, exponent, rng.getrandbits(7))


def random_element(rng, dtype):
    if dtype == m.TYPE_INT32:
        return rng.getrandbits(32)
    if dtype == m.TYPE_FP32:
        return random_fp32(rng)
    return m.bf16_pack(random_bf16(rng), random_bf16(rng))


def exact_values(rng, dtype, children):
    """Element values of several children whose sum is exact in any order."""
    if dtype == m.TYPE_INT32:
        return [rng.getrandbits(32) for _ in range(children)]
    if dtype == m.TYPE_FP32:
        exponent = rng.randint(-60, 60)
        values = []
        for _ in range(children):
            k = rng.randint(-(1 << 18), 1 << 18)
            values.append(fp_encode(FP32, int(k < 0), abs(k), exponent) if k else 0)
        return values
    halves = []
    for _ in range(2):
        exponent = rng.randint(-40, 40)
        column = []
        for _ in range(children):
            k = rng.randint(-15, 15)
            column.append(fp_encode(BF16, int(k < 0), abs(k), exponent) if k else 0)
        halves.append(column)
    return [m.bf16_pack(low, high) for low, high in zip(*halves)]


def exact_chunks(rng, dtype, children):
    """Payloads for several children, each a list of four beats, with exact sums."""
    grid = [[exact_values(rng, dtype, children) for _ in range(8)] for _ in range(4)]
    return [[m.beat_from_elements([grid[beat][e][child] for e in range(8)]) for beat in range(4)]
            for child in range(children)]


def random_chunks(rng, dtype, children):
    return [[m.beat_from_elements([random_element(rng, dtype) for _ in range(8)]) for _ in range(4)]
            for _ in range(children)]


def pair_chunks(pairs):
    """Two chunks whose element k holds pair k, 32 pairs at most."""
    pairs = list(pairs)[:32]
    while len(pairs) < 32:
        pairs.append(pairs[len(pairs) % max(1, len(pairs))])
    first = [m.beat_from_elements([pairs[8 * beat + e][0] for e in range(8)]) for beat in range(4)]
    second = [m.beat_from_elements([pairs[8 * beat + e][1] for e in range(8)]) for beat in range(4)]
    return first, second


FP32_ROUNDING = [
    (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001), (0x3F800000, 0x337FFFFF),
    (0x3F800000, 0xB3000000), (0x3F800000, 0xB3800000), (0x4B7FFFFF, 0x3F000000), (0x4B800000, 0x3F800000),
    (0x4B800001, 0x3F800000), (0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF), (0xFF7FFFFF, 0xF3000000),
    (0x00400000, 0x00400000), (0x00800001, 0x80800000), (0x00000001, 0x80000001), (0x80000000, 0x80000000),
    (0x80000000, 0x00000000), (0x3F800000, 0xBF800000), (0x7F800000, 0xFF800000), (0x7F800000, 0x3F800000),
    (0xFF800000, 0x7F7FFFFF), (0x7F800001, 0x3F800000), (0xFFC00123, 0x00000000), (0x3F800000, 0x7FFFFFFF),
    (0x3FFFFFFF, 0x3F800000), (0x00000003, 0x3F800000), (0x4F000000, 0xCEFFFFFF), (0x007FFFFF, 0x00000001),
    (0x807FFFFF, 0x80000001), (0x3F7FFFFF, 0x33000000), (0xC0490FDB, 0x3F800001), (0x00000000, 0x00000000),
]

FP32_COMPARE = [
    (0x00000000, 0x80000000), (0x80000000, 0x00000000), (0x7FC00000, 0x3F800000), (0x3F800000, 0x7F800001),
    (0xFF800000, 0x7F800000), (0x00000001, 0x80000001), (0x007FFFFF, 0x00800000), (0xBF800000, 0xBF800001),
    (0x3F800000, 0x3F800001), (0xFFFFFFFF, 0x00000000), (0x7F7FFFFF, 0x7F800000), (0xFF7FFFFF, 0xFF800000),
    (0x80000001, 0x00000000), (0x4B000000, 0xCB000000), (0x12345678, 0x12345679), (0x92345678, 0x92345679),
]

BF16_ROUNDING = [
    (0x3F80, 0x3B80), (0x3F81, 0x3B80), (0x3F80, 0x3B81), (0x3F80, 0x3B7F), (0x3F80, 0xBB00), (0x3F80, 0xBB80),
    (0x437F, 0x3F00), (0x4380, 0x3F80), (0x4381, 0x3F80), (0x7F7F, 0x7B00), (0x7F7F, 0x7AFF), (0xFF7F, 0xFB00),
    (0x0040, 0x0040), (0x0081, 0x8080), (0x0001, 0x8001), (0x8000, 0x8000), (0x8000, 0x0000), (0x3F80, 0xBF80),
    (0x7F80, 0xFF80), (0x7F80, 0x3F80), (0xFF80, 0x7F7F), (0x7F81, 0x3F80), (0xFFC1, 0x0000), (0x3F80, 0x7FFF),
    (0x3FFF, 0x3F80), (0x0003, 0x3F80), (0x4F00, 0xCEFF), (0x007F, 0x0001), (0x807F, 0x8001), (0x3F7F, 0x3B00),
    (0xC049, 0x3F81), (0x0000, 0x0000),
]

BF16_COMPARE = [
    (0x0000, 0x8000), (0x8000, 0x0000), (0x7FC0, 0x3F80), (0x3F80, 0x7F81), (0xFF80, 0x7F80), (0x0001, 0x8001),
    (0x007F, 0x0080), (0xBF80, 0xBF81), (0x3F80, 0x3F81), (0xFFFF, 0x0000), (0x7F7F, 0x7F80), (0xFF7F, 0xFF80),
    (0x8001, 0x0000), (0x4B00, 0xCB00), (0x1234, 0x1235), (0x9234, 0x9235),
]

INT32_PAIRS = [
    (0x7FFFFFFF, 0x00000001), (0xFFFFFFFF, 0x00000001), (0x80000000, 0x80000000), (0x80000000, 0x7FFFFFFF),
    (0xFFFFFFFF, 0x00000000), (0x00000000, 0x00000000), (0x12345678, 0x87654321), (0xFFFFFFFE, 0xFFFFFFFF),
    (0x00000001, 0xFFFFFFFF), (0x7FFFFFFF, 0x80000000), (0x40000000, 0x40000000), (0xDEADBEEF, 0xDEADBEEF),
]

PASSTHROUGH_FP32 = [0x7F800001, 0xFFC00123, 0x7FBFFFFF, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000000,
                    0x7F800000, 0xFF800000, 0x7FC00000, 0x00000000, 0x3F800001, 0x80000001, 0x7F7FFFFF, 0x7FC00001]
PASSTHROUGH_BF16 = [0x7F81, 0xFFC1, 0x7FBF, 0xFFFF, 0x0001, 0x807F, 0x0040, 0x8000,
                    0x7F80, 0xFF80, 0x7FC0, 0x0000, 0x3F81, 0x8001, 0x7F7F, 0x7FC1]


def bf16_pairs(pairs):
    """Element pairs from BF16 pairs, two to an element."""
    result = []
    for k in range(0, len(pairs) - 1, 2):
        (a0, b0), (a1, b1) = pairs[k], pairs[k + 1]
        result.append((m.bf16_pack(a0, a1), m.bf16_pack(b0, b1)))
    return result


def passthrough_chunk(rng, dtype):
    elements = []
    for k in range(32):
        if dtype == m.TYPE_FP32:
            elements.append(PASSTHROUGH_FP32[k % 16] if k < 16 else random_fp32(rng, -140, 120))
        elif dtype == m.TYPE_BF16:
            elements.append(m.bf16_pack(PASSTHROUGH_BF16[k % 16], PASSTHROUGH_BF16[(k + 5) % 16]))
        else:
            elements.append(PASSTHROUGH_FP32[k % 16] ^ rng.getrandbits(32) if k >= 16 else PASSTHROUGH_FP32[k])
    return [m.beat_from_elements(elements[8 * beat:8 * beat + 8]) for beat in range(4)]


# Element cases for every lane

FP32_NANS = [0x7F800001, 0xFF800001, 0x7F800100, 0x7F802000, 0x7F808000, 0x7F810000, 0x7F840000, 0x7FA00000,
             0x7FC00000, 0xFFC00000, 0x7FC00001, 0x7FFFFFFF, 0xFFFFFFFF, 0xFF8000FF]
FP32_PARTNERS = [0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x7F7FFFFF, 0x807FFFFF]
BF16_NANS = [0x7F81, 0xFF81, 0x7F82, 0x7F84, 0x7F88, 0x7F90, 0x7FA0, 0x7FC0, 0xFFC0, 0x7FC1, 0x7FFF, 0xFFFF]
BF16_PARTNERS = [0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x0000, 0x8000, 0x7F7F, 0x807F]
INT32_PATTERNS = [0x7F810000, 0xFF812345, 0x7FC00000, 0xFF80FFFF, 0x7F800001, 0x00007F81, 0x0000FF81, 0x7F807F81,
                  0xFF80FF80, 0x80000000, 0x7FFFFFFF, 0x00000000]


def swapped(rng, pair):
    return pair if rng.getrandbits(1) else (pair[1], pair[0])


def distance_cover(threshold, bits):
    """Distances that tell every stuck bit of a shift distance apart at one compare against threshold."""
    limit = (1 << bits) - 1
    groups = []
    for bit in range(bits):
        for value in (0, 1):
            hits = {d for d in range(1, limit + 1)
                    if (d > threshold) != (((d & ~(1 << bit)) | value << bit) > threshold)}
            if hits:
                groups.append(hits)
    chosen = set()
    while groups:
        best = max(range(1, limit + 1), key=lambda d: (sum(d in hits for hits in groups), -abs(d - threshold)))
        chosen.add(best)
        groups = [hits for hits in groups if best not in hits]
    return chosen


def sticky_case(rng, fmt, lost, distance, subtract):
    """Pair whose smaller operand holds the round bit and one bit that alignment may shift out."""
    bits = fmt.fraction_bits
    encode = functools.partial(fp_from_parts, fmt)
    exponent = rng.randint(60, 190)
    fraction = (1 << (distance - 1) if distance - 1 < bits else 0) | (1 << lost if lost < bits else 0)
    significand = fraction | 1 << bits
    big_fraction = rng.getrandbits(bits - 2)
    if not subtract:
        big_fraction = (big_fraction & ~1) | (significand >> distance & 1)
    elif rng.randrange(4) == 0:
        big_fraction = 0
    sign = rng.getrandbits(1)
    big = encode(sign, exponent, big_fraction)
    small = encode(sign ^ subtract, max(0, exponent - distance), fraction & fmt.fraction_mask)
    return swapped(rng, (big, small))


def sticky_cases(rng, fmt, compares):
    """Sticky cases over every shifted-out bit, at the distances that decide each (offset, width) compare."""
    bits = fmt.fraction_bits
    cases = []
    for lost in range(bits + 1):
        distances = {lost + 2, lost + 3, lost + 4, 40}
        for offset, width in compares:
            distances |= distance_cover(lost + offset, width)
        for distance in sorted(distances):
            for subtract in (0, 1):
                cases.append(sticky_case(rng, fmt, lost, distance, subtract))
    return cases


def subnormal_sticky_cases(rng, fmt):
    """Sums of a normal and a subnormal operand over a range of distances."""
    bits = fmt.fraction_bits
    encode = functools.partial(fp_from_parts, fmt)
    cases = []
    for distance in range(1, bits + 6):
        small = encode(rng.getrandbits(1), 0, rng.getrandbits(bits) | 1)
        big = encode(rng.getrandbits(1), distance + 1, rng.getrandbits(bits))
        cases.append(swapped(rng, (big, small)))
    return cases


def cancel_cases(rng, fmt):
    """Differences that leave every count of leading zeros, and that reach the smallest exponents."""
    bits = fmt.fraction_bits
    encode = functools.partial(fp_from_parts, fmt)
    cases = []

    # equal exponents
    for top in range(bits):
        for _ in range(2):
            difference = 1 << top | rng.getrandbits(top) if top else 1
            first = rng.randrange(difference, 1 << bits)
            sign = rng.getrandbits(1)
            exponent = rng.randint(bits + 8, 220)
            cases.append(swapped(rng, (encode(sign, exponent, first), encode(sign ^ 1, exponent, first - difference))))

    # exponents one apart
    for top in range(bits + 1):
        difference = 1 << top | rng.getrandbits(top) if top else 1
        extra = rng.randrange(0, max(1, difference // 2))
        difference = min(difference, (1 << bits) + 2 * extra)
        smaller = (1 << (bits + 1)) + 2 * extra - difference
        sign = rng.getrandbits(1)
        exponent = rng.randint(bits + 8, 220)
        larger = encode(sign, exponent, extra)
        cases.append(swapped(rng, (larger, encode(sign ^ 1, exponent - 1, smaller - (1 << bits)))))

    # results held at the smallest exponents
    for exponent in range(1, 30):
        for spread in (1, 0):
            first = rng.randrange(1 << (bits - 1), 1 << bits)
            difference = 1 if spread else rng.randrange(1, 1 << min(bits - 1, max(1, 24 - exponent)))
            sign = rng.getrandbits(1)
            second = encode(sign ^ 1, exponent - rng.getrandbits(1) if exponent == 1 else exponent, first - difference)
            cases.append(swapped(rng, (encode(sign, exponent, first), second)))
    return cases


def special_cases(rng, nans, partners, near):
    """NaN, infinity and near-NaN pairs in both orders."""
    cases = []
    for nan in nans:
        for partner in partners:
            cases.append((nan, partner))
            cases.append((partner, nan))
        cases.append((nan, rng.choice(nans)))
    for value in near:
        for partner in partners[:4]:
            cases.append(swapped(rng, (value, partner)))
    for first in partners[:6]:
        for second in partners[:6]:
            cases.append((first, second))
    return cases


def near_nans(fmt):
    """Values one exponent bit short of a NaN, and largest finite values, of both signs."""
    bits = fmt.fraction_bits
    values = []
    for bit in range(8):
        exponent = 0xFF ^ (1 << bit)
        fraction = fmt.fraction_mask if bit % 2 else 1 << (bit % bits)
        for sign in (0, 1):
            values.append(fp_from_parts(fmt, sign, exponent, fraction))
    return values


def neighbour_cases(rng, width, make):
    """Pairs that differ in one bit, for every bit, of both signs."""
    cases = []
    for bit in range(width):
        for sign in (0, 1):
            value = make(sign)
            cases.append(swapped(rng, (value, value ^ (1 << bit))))
    return cases


def bf16_halves(rng, upper, lower):
    """Element pairs that carry one list of BF16 pairs in the upper halves and another in the lower."""
    count = max(len(upper), len(lower))
    lower = rng.sample(lower, len(lower))
    result = []
    for k in range(count):
        high = upper[k % len(upper)]
        low = lower[k % len(lower)]
        result.append((m.bf16_pack(low[0], high[0]), m.bf16_pack(low[1], high[1])))
    return result


def lane_case_sets(rng):
    """Element pairs for each op and type, to be put into every element position of every slice."""
    fp32_near = near_nans(FP32)
    bf16_near = near_nans(BF16)
    fp32_special = special_cases(rng, FP32_NANS, FP32_PARTNERS, fp32_near)
    bf16_special = special_cases(rng, BF16_NANS, BF16_PARTNERS, bf16_near)
    fp32_neighbour = neighbour_cases(rng, 31, lambda sign: random_fp32(rng) | sign << 31)
    bf16_neighbour = neighbour_cases(rng, 15, lambda sign: random_bf16(rng) | sign << 15)
    int32_neighbour = neighbour_cases(rng, 32, lambda sign: rng.getrandbits(31) | sign << 31)
    int32_pattern = [(value, rng.choice(INT32_PATTERNS + [rng.getrandbits(32)])) for value in INT32_PATTERNS]
    int32_pattern += [(b, a) for a, b in int32_pattern]
    bf16_sums = (sticky_cases(rng, BF16, [(3, 4), (2, 5)]) + subnormal_sticky_cases(rng, BF16) + cancel_cases(rng, BF16)
                 + bf16_special + bf16_neighbour)
    bf16_order = bf16_special + bf16_neighbour + bf16_neighbour
    sets = []
    sets.append(("fp32 add", m.OP_ADD, m.TYPE_FP32,
                 sticky_cases(rng, FP32, [(3, 5)]) + subnormal_sticky_cases(rng, FP32) + cancel_cases(rng, FP32)
                 + fp32_special + fp32_neighbour))
    for op in (m.OP_MAX, m.OP_MIN):
        sets.append((f"fp32 {OP_NAMES[op]}", op, m.TYPE_FP32, fp32_special + fp32_neighbour))
    sets.append(("bf16 add", m.OP_ADD, m.TYPE_BF16, bf16_halves(rng, bf16_sums, rng.sample(bf16_sums, len(bf16_sums)))))
    for op in (m.OP_MAX, m.OP_MIN):
        sets.append((f"bf16 {OP_NAMES[op]}", op, m.TYPE_BF16, bf16_halves(rng, bf16_order, bf16_order)))
    for op in OPS:
        sets.append((f"int32 {OP_NAMES[op]}", op, m.TYPE_INT32, int32_neighbour + int32_pattern))
    return sets


# Common steps

def start(script, title):
    script.note(title)
    script.policy()
    script.read(m.ADDR_ID)
    script.read(m.ADDR_CONFIG, 0xFFFFFFF0)
    script.read(m.ADDR_STATUS)

    # Read the error registers late enough that any event left from the start state would show.
    script.wait_pclk(12)
    script.read(m.ADDR_ERR_STATUS)
    script.read(m.ADDR_ERR_FIRST)
    script.check_irq()


def finish(script):
    script.sync()
    script.check_errors()
    script.end()
    return script


def header(collective, sequence, child, op, dtype, reserved=0):
    return m.make_header(collective, sequence, child, op, dtype, reserved)


class Group:
    """One group entry, its window and its next sequence."""

    def __init__(self, script, index, children, ports, egress_child, window_log2=6, collective=None, base=None,
                 sequence=0):
        self.script = script
        self.index = index
        self.collective = index if collective is None else collective
        self.children = list(children)
        self.expected = sum(1 << child for child in self.children)
        self.ports = ports
        self.window_log2 = window_log2
        self.egress_child = egress_child
        self.base = script.window(window_log2) if base is None else base
        self.sequence = sequence
        self.write()

    def write(self):
        self.script.group(self.index, self.expected, self.ports, self.egress_child, self.base, self.window_log2)

    def take(self, count=1):
        first = self.sequence
        self.sequence = (self.sequence + count) & 0xFFFF
        return first

    def header(self, sequence, child, op, dtype, reserved=0):
        return header(self.collective, sequence, child, op, dtype, reserved)

    def slot(self, sequence):
        return m.map_slot(self.base, self.window_log2, sequence)

    def one_per_slice(self):
        """Next sequences of the group, one mapped to each slice in slice order."""
        found = {}
        while len(found) < m.SLICES:
            sequence = self.take()
            found.setdefault(self.slot(sequence)[0], sequence)
        return [found[k] for k in range(m.SLICES)]


def sweep_lanes(s, groups, op, dtype, pairs):
    """Send pairs so that each one meets every element position of every slice, in some beat."""
    pairs = list(pairs)
    pairs += pairs[:(-len(pairs)) % 4]
    rounds = len(pairs) // 4
    done = [0] * m.SLICES
    starts = [group.sequence for group in groups]
    sent = 0
    turn = 0
    while min(done) < rounds:
        index = turn % len(groups)
        group = groups[index]
        turn += 1
        sequence = group.take()
        slice_index, _ = group.slot(sequence)
        if done[slice_index] >= rounds:
            continue

        # Keep within the window, because sequences s and s + w share a slot.
        if (sequence - starts[index]) & 0xFFFF >= 1 << group.window_log2:
            s.sync(4)
            starts = [sequence if k == index else other.sequence for k, other in enumerate(groups)]
        round_index = done[slice_index]
        done[slice_index] += 1

        # Rotate each lane's pairs, so that every pair reaches every lane over the rounds of a slice.
        chunks = ([], [])
        for beat in range(4):
            elements = ([], [])
            for lane in range(8):
                place = (round_index + lane * (rounds // 8 + 1) + slice_index * 7) % rounds
                pair = pairs[4 * place + (beat + lane + slice_index) % 4]
                elements[0].append(pair[0])
                elements[1].append(pair[1])
            for k in range(2):
                chunks[k].append(m.beat_from_elements(elements[k]))
        channel = sent % 4
        sent += 1
        for child, payloads in zip(group.children, chunks):
            s.chunk(channel, group.header(sequence, child, op, dtype), payloads, no_idle=True)
    s.sync()


# Runs

def build_apb():
    s = Script("apb", 11)
    start(s, "register reset values")
    for addr in (m.ADDR_ERR_STATUS, m.ADDR_ERR_FIRST, m.ADDR_IRQ_ENABLE, m.ADDR_SLOT_RELEASE, 0x400, 0x404, 0x5F8,
                 0x5FC, 0x00C, 0x01C, 0x024, 0x3FC, 0x600, 0x800, 0xFFC):
        s.read(addr)
    s.check_irq()

    s.note("read-only and unlisted writes")
    for addr in (m.ADDR_ID, m.ADDR_CONFIG, m.ADDR_STATUS, 0x00C, 0x01C, 0x024, 0x3FC, 0x600, 0xFFC):
        s.write(addr, 0xFFFFFFFF)
    s.read(m.ADDR_ID)
    s.read(m.ADDR_CONFIG, 0xFFFFFFF0)
    s.read(m.ADDR_STATUS)
    s.read(0x00C)

    s.note("IRQ_ENABLE read and write")
    for value in (1, 0xFFFFFFFF, 0xFFFFFFFE, 0, 1, 0):
        s.write(m.ADDR_IRQ_ENABLE, value)
        s.read(m.ADDR_IRQ_ENABLE)
    s.write(m.ADDR_ERR_STATUS, 0xFFFFFFFF)
    s.write(m.ADDR_ERR_FIRST, 0xFFFFFFFF)
    s.read(m.ADDR_ERR_STATUS)
    s.read(m.ADDR_ERR_FIRST)

    s.note("pslverr on GROUP_MAP and release")
    for window_log2, base in ((9, 0), (15, 5), (0, 384), (3, 511), (8, 383), (0, 0)):
        s.write(m.group_map_addr(7), m.group_map_value(base, window_log2))
    for slice_index in (6, 7, 5, 0):
        s.write(m.ADDR_SLOT_RELEASE, m.slot_release_value(slice_index, 9))
    s.read(m.group_map_addr(7))
    s.read(m.group_ctrl_addr(7))
    s.read(m.ADDR_SLOT_RELEASE)
    s.check_errors()

    s.note("rejected GROUP_MAP kept out")
    rng = s.rng
    s.write(m.group_map_addr(3), m.group_map_value(100, 0))
    s.write(m.group_ctrl_addr(1), m.group_ctrl_value(1, 0b11, 0b0001, 2))
    s.write(m.group_map_addr(5), m.group_map_value(100, 9))
    s.write(m.group_map_addr(5), m.group_map_value(400, 0))
    s.write(m.group_ctrl_addr(2), m.group_ctrl_value(1, 0b11, 0b0010, 4))
    s.write(m.group_map_addr(9), m.group_map_value(101, 0))
    s.write(m.group_ctrl_addr(3), m.group_ctrl_value(1, 0b11, 0b0100, 6))
    payloads = random_chunks(rng, m.TYPE_INT32, 6)
    s.chunk(0, header(1, 0, 0, m.OP_ADD, m.TYPE_INT32), payloads[0])
    s.sync()
    s.chunk(1, header(2, 5, 1, m.OP_ADD, m.TYPE_INT32), payloads[1])
    s.chunk(2, header(3, 0, 1, m.OP_ADD, m.TYPE_INT32), payloads[2])
    s.sync()
    s.check_errors()
    s.chunk(3, header(1, 0, 1, m.OP_ADD, m.TYPE_INT32), payloads[3])
    s.chunk(3, header(3, 0, 0, m.OP_ADD, m.TYPE_INT32), payloads[4])
    s.sync()
    s.check_errors()

    s.note("release of slice 6 or 7")
    s.write(m.group_map_addr(0), m.group_map_value(6 * 9, 0))
    s.write(m.group_ctrl_addr(4), m.group_ctrl_value(1, 0b11, 0b1000, 8))
    s.chunk(1, header(4, 0, 0, m.OP_MAX, m.TYPE_INT32), payloads[5])
    s.sync()
    for slice_index in (6, 7):
        s.write(m.ADDR_SLOT_RELEASE, m.slot_release_value(slice_index, 9))
    s.chunk(2, header(4, 0, 1, m.OP_MAX, m.TYPE_INT32), payloads[0])
    s.sync()

    s.note("mapping of base and window")
    groups = []
    for index, (base, window_log2) in enumerate(((383, 1), (200, 8), (17, 4), (0, 0)), start=10):
        s.write(m.group_map_addr(index), m.group_map_value(base, window_log2))
        s.write(m.group_ctrl_addr(index), m.group_ctrl_value(1, 0b101, 0b0011, 15 - index))
        groups.append((index, base, window_log2))
    for index, base, window_log2 in groups:
        for sequence in rng.sample(range(1 << 16), 3):
            s.chunk(rng.randrange(4), header(index, sequence, 0, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
            s.sync()
            other = (sequence + (1 << window_log2)) & 0xFFFF
            s.chunk(rng.randrange(4), header(index, other, 2, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
            s.sync()
            s.check_errors()
            s.chunk(rng.randrange(4), header(index, sequence, 2, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
            s.sync()

    s.note("GROUP_CTRL takes effect at once")
    s.write(m.group_map_addr(0), m.group_map_value(300, 2))
    for round_index in range(4):
        ports = 1 << round_index
        s.write(m.group_ctrl_addr(20), m.group_ctrl_value(1, 1 << round_index, ports, round_index + 3))
        s.chunk(round_index, header(20, round_index, round_index, m.OP_MIN, m.TYPE_FP32), random_chunks(rng, 1, 1)[0])
        s.sync()
    s.write(m.group_ctrl_addr(20), m.group_ctrl_value(0, 0xFFFF, 0xF, 0))
    s.chunk(0, header(20, 9, 0, m.OP_MIN, m.TYPE_FP32), random_chunks(rng, 1, 1)[0])
    s.sync()
    s.check_errors()
    s.write(m.group_ctrl_addr(20), m.group_ctrl_value(1, 0x0001, 0x0, 0))
    s.chunk(0, header(20, 10, 0, m.OP_MIN, m.TYPE_FP32), random_chunks(rng, 1, 1)[0])
    s.sync()

    s.note("entry rewritten mid-collective")
    s.write(m.group_map_addr(26), m.group_map_value(260, 3))
    s.write(m.group_ctrl_addr(26), m.group_ctrl_value(1, 0b111, 0b0001, 1))
    values = random_chunks(rng, m.TYPE_BF16, 3)
    s.chunk(1, header(26, 4, 0, m.OP_MAX, m.TYPE_BF16), values[0])
    s.sync()
    s.write(m.group_map_addr(26), m.group_map_value(260, 3))
    s.write(m.group_ctrl_addr(26), m.group_ctrl_value(1, 0b011, 0b1010, 9))
    s.chunk(2, header(26, 4, 1, m.OP_MAX, m.TYPE_BF16), values[1])
    s.sync()
    s.chunk(0, header(26, 5, 2, m.OP_MAX, m.TYPE_BF16), values[2])
    s.sync()
    s.check_errors()

    s.note("interrupt and ERR_FIRST")
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.check_irq()
    s.chunk(2, header(40, 0, 0, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
    s.sync()
    s.wait_pclk(12)
    s.check_irq()
    s.chunk(1, header(20, 11, 5, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
    s.sync()
    s.wait_pclk(12)
    s.read(m.ADDR_ERR_STATUS)
    s.read(m.ADDR_ERR_FIRST)
    s.write(m.ADDR_IRQ_ENABLE, 0)
    s.check_irq()
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.check_irq()
    s.write(m.ADDR_ERR_STATUS, 1 << 10)
    s.read(m.ADDR_ERR_STATUS)
    s.check_irq()
    s.write(m.ADDR_ERR_FIRST, 0x7FFFFFFF)
    s.read(m.ADDR_ERR_FIRST)
    s.write(m.ADDR_ERR_FIRST, 1 << 31)
    s.read(m.ADDR_ERR_FIRST)
    s.write(m.ADDR_ERR_STATUS, 1 << 9)
    s.read(m.ADDR_ERR_STATUS)
    s.check_irq()
    s.chunk(3, header(20, 12, 0, 3, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
    s.sync()
    s.wait_pclk(12)
    s.read(m.ADDR_ERR_FIRST)
    s.check_irq()
    s.write(m.ADDR_IRQ_ENABLE, 0)
    s.check_errors()

    # Write each entry twice with complementary fields, so that every stored bit is seen at 0 and at 1.
    s.note("every group entry")
    port_patterns = (0b0101, 0b1010, 0b0011, 0b1100, 0b1001, 0b0110)
    for round_index in range(2):
        flip = 0xF if round_index else 0
        for index in range(m.GROUPS):
            child = (index + 8 * round_index) % 16
            base = 6 * index + index % 6
            if s.engine.slot_state(*m.map_slot(base, 0, 0))["state"] == m.FILLING:
                s.release(*m.map_slot(base, 0, 0))
            s.write(m.group_map_addr(index), m.group_map_value(base, 0))
            s.write(m.group_ctrl_addr(index),
                    m.group_ctrl_value(1, 1 << child, port_patterns[index % 6] ^ flip, (5 * index + 3) % 16 ^ flip))
            s.chunk(index % 4, header(index, round_index, child, OPS[index % 3], TYPES[index % 3]),
                    random_chunks(rng, TYPES[index % 3], 1)[0])
        s.sync()
        s.check_errors()
    return finish(s)


def build_ops():
    s = Script("ops", 12)
    rng = s.rng
    start(s, "every op and type")
    s.policy(idle=10, gap=20, ready=100)
    pair_sets = {
        (m.TYPE_INT32, m.OP_ADD): INT32_PAIRS, (m.TYPE_INT32, m.OP_MAX): INT32_PAIRS,
        (m.TYPE_INT32, m.OP_MIN): INT32_PAIRS,
        (m.TYPE_FP32, m.OP_ADD): FP32_ROUNDING, (m.TYPE_FP32, m.OP_MAX): FP32_COMPARE + FP32_ROUNDING,
        (m.TYPE_FP32, m.OP_MIN): FP32_COMPARE + FP32_ROUNDING,
        (m.TYPE_BF16, m.OP_ADD): bf16_pairs(BF16_ROUNDING + BF16_ROUNDING[::-1]),
        (m.TYPE_BF16, m.OP_MAX): bf16_pairs(BF16_COMPARE + BF16_ROUNDING),
        (m.TYPE_BF16, m.OP_MIN): bf16_pairs(BF16_COMPARE[::-1] + BF16_ROUNDING),
    }
    pairs_group = Group(s, 1, [3, 12], 0b0001, 6)
    chain_group = Group(s, 2, [0, 1, 2, 5, 9], 0b0110, 10)
    spaced_group = Group(s, 3, [4, 7, 8], 0b1000, 1)
    wide_group = Group(s, 4, range(8), 0b1111, 0)
    single_groups = [Group(s, 5 + k, [child], 1 << k, 15 - child) for k, child in enumerate((0, 6, 11, 15))]

    for dtype in TYPES:
        for op in OPS:
            name = f"{TYPE_NAMES[dtype]} {OP_NAMES[op]}"
            s.note(f"{name} pairs, one channel")
            channel = rng.randrange(4)
            first, second = pair_chunks(pair_sets[(dtype, op)])
            sequence = pairs_group.take()
            if rng.getrandbits(1):
                first, second = second, first
            s.chunk(channel, pairs_group.header(sequence, 3, op, dtype), first)
            s.chunk(channel, pairs_group.header(sequence, 12, op, dtype), second)
            s.sync()

            s.note(f"{name} chain of five")
            channel = rng.randrange(4)
            sequence = chain_group.take()
            for child, payloads in zip(rng.sample(chain_group.children, 5), random_chunks(rng, dtype, 5)):
                s.chunk(channel, chain_group.header(sequence, child, op, dtype), payloads)
            s.sync()

            s.note(f"{name} spaced over channels")
            sequence = spaced_group.take()
            channels = rng.sample(range(4), 3)
            for child, channel, payloads in zip(spaced_group.children, channels, random_chunks(rng, dtype, 3)):
                s.chunk(channel, spaced_group.header(sequence, child, op, dtype), payloads)
                s.space()
            s.sync()

            s.note(f"{name} eight children")
            sequence = wide_group.take()
            values = exact_chunks(rng, dtype, 8) if op == m.OP_ADD else random_chunks(rng, dtype, 8)
            for child, payloads in enumerate(values):
                s.chunk(rng.randrange(4), wide_group.header(sequence, child, op, dtype), payloads)
            s.sync()

            s.note(f"{name} one child passes")
            for group in single_groups:
                sequence = group.take()
                s.chunk(rng.randrange(4), group.header(sequence, group.children[0], op, dtype),
                        passthrough_chunk(rng, dtype))
            s.sync()
    s.check_errors()

    s.note("rounding chains on one channel")
    for dtype in (m.TYPE_FP32, m.TYPE_BF16):
        for _ in range(3):
            sequence = chain_group.take()
            channel = rng.randrange(4)
            values = []
            for _child in range(5):
                if dtype == m.TYPE_FP32:
                    elements = [random_fp32(rng, -3, 3) for _ in range(32)]
                else:
                    elements = [m.bf16_pack(random_bf16(rng, -3, 3), random_bf16(rng, -3, 3)) for _ in range(32)]
                values.append([m.beat_from_elements(elements[8 * b:8 * b + 8]) for b in range(4)])
            for child, payloads in zip(chain_group.children, values):
                s.chunk(channel, chain_group.header(sequence, child, m.OP_ADD, dtype), payloads)
            s.sync()

    s.note("reserved header bits ignored")
    s.policy(idle=30, gap=30, ready=60)
    for _ in range(6):
        dtype = rng.choice(TYPES)
        op = rng.choice(OPS)
        sequence = wide_group.take()
        values = exact_chunks(rng, dtype, 8)
        for child, payloads in enumerate(values):
            s.chunk(rng.randrange(4), wide_group.header(sequence, child, op, dtype), payloads, reserved=True)
    s.sync()
    s.check_errors()

    # Give the sweep three disjoint windows that fill the slot space, with one egress port each.
    s.policy(ready=100)
    sweep_groups = [Group(s, 60 + k, [2, 13], 1 << k, 8 + k, window_log2=7, base=128 * k) for k in range(3)]
    for name, op, dtype, pairs in lane_case_sets(rng):
        s.note(f"{name} cases in every lane")
        sweep_lanes(s, sweep_groups, op, dtype, pairs)
    return finish(s)


def build_traffic():
    s = Script("traffic", 13)
    rng = s.rng
    start(s, "out-of-order traffic")
    big = Group(s, 8, range(16), 0b0101, 9, window_log2=5)
    mid = Group(s, 9, [1, 4, 6, 10, 13], 0b1111, 2, window_log2=4)
    small = Group(s, 10, [2, 7, 14], 0b0010, 12, window_log2=3)
    pair = Group(s, 11, [0, 15], 0b1000, 5, window_log2=3)

    s.note("16 children over four channels")
    s.policy(idle=25, gap=25, idle_max=4, gap_max=6, ready=[70, 45, 85, 60])
    chunks = []
    for _ in range(8):
        sequence = big.take()
        dtype = rng.choice(TYPES)
        op = rng.choice(OPS)
        values = exact_chunks(rng, dtype, 16) if op == m.OP_ADD else random_chunks(rng, dtype, 16)
        for child in range(16):
            chunks.append((big.header(sequence, child, op, dtype), values[child]))
    rng.shuffle(chunks)
    for head, payloads in chunks:
        s.chunk(rng.randrange(4), head, payloads, reserved=rng.getrandbits(1))
    s.sync()

    s.note("multicast with back-pressure")
    s.policy(idle=15, gap=10, idle_max=3, gap_max=8, ready=[35, 80, 55, 25])
    chunks = []
    for group, count in ((mid, 10), (small, 6), (pair, 6), (big, 2)):
        for _ in range(count):
            sequence = group.take()
            dtype = rng.choice(TYPES)
            op = rng.choice(OPS)
            values = exact_chunks(rng, dtype, len(group.children))
            for child, payloads in zip(group.children, values):
                chunks.append((group.header(sequence, child, op, dtype), payloads))
    rng.shuffle(chunks)
    for head, payloads in chunks:
        s.chunk(rng.randrange(4), head, payloads)
    s.sync()
    s.check_errors()

    s.note("egress port held not ready")
    s.policy(idle=5, gap=5, ready=[0, 90, 100, 80])
    chunks = []
    for group, count in ((mid, 8), (pair, 6), (big, 1)):
        for _ in range(count):
            sequence = group.take()
            dtype = rng.choice(TYPES)
            values = exact_chunks(rng, dtype, len(group.children))
            for child, payloads in zip(group.children, values):
                chunks.append((group.header(sequence, child, m.OP_ADD, dtype), payloads))
    rng.shuffle(chunks)
    for head, payloads in chunks:
        s.chunk(rng.randrange(4), head, payloads)
    s.wait_clk(700)
    s.policy(idle=5, gap=5, ready=[100, 30, 100, 80])
    s.sync()
    s.check_errors()
    waiting_result(s)

    s.note("two collectives at two speeds")
    fast = Group(s, 12, [0, 1], 0b0011, 3, window_log2=5)
    slow = Group(s, 13, [2, 3], 0b1100, 4, window_log2=4)
    s.policy(idle=[0, 0, 70, 70], gap=0, idle_max=8, ready=100)
    for _ in range(32):
        sequence = fast.take()
        values = random_chunks(rng, m.TYPE_INT32, 2)
        s.chunk(0, fast.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
        s.chunk(1, fast.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
    for _ in range(16):
        sequence = slow.take()
        values = random_chunks(rng, m.TYPE_INT32, 2)
        s.chunk(2, slow.header(sequence, 2, m.OP_MAX, m.TYPE_INT32), values[0])
        s.chunk(3, slow.header(sequence, 3, m.OP_MAX, m.TYPE_INT32), values[1])
    s.sync()
    s.check_errors()

    s.note("window across sequence 65535")
    wrap = Group(s, 14, [0, 1, 2], 0b0110, 8, window_log2=3, base=380, sequence=0xFFFC)
    s.policy(idle=10, gap=10, ready=75)
    sequences = [wrap.take() for _ in range(8)]
    values = {sequence: exact_chunks(rng, m.TYPE_FP32, 3) for sequence in sequences}
    chunks = [(sequence, child) for sequence in sequences for child in range(2)]
    rng.shuffle(chunks)
    for sequence, child in chunks:
        s.chunk(rng.randrange(4), wrap.header(sequence, child, m.OP_ADD, m.TYPE_FP32), values[sequence][child])
    s.sync()
    s.check_errors()
    s.note("sequence s plus window conflicts")
    s.chunk(1, wrap.header(7, 0, m.OP_ADD, m.TYPE_FP32), values[sequences[3]][0])
    s.sync()
    s.check_errors()
    for sequence in sequences:
        s.chunk(rng.randrange(4), wrap.header(sequence, 2, m.OP_ADD, m.TYPE_FP32), values[sequence][2])
    s.sync()
    s.check_errors()
    return finish(s)


def waiting_result(s):
    """Chunks that make no result go on through each slice at full rate while a result there waits."""

    # Draw from a generator of its own and place the windows by hand, so that later sections stay as they were.
    rng = random.Random(21)
    blocker = Group(s, 15, [7], 0b0001, 1, window_log2=6, base=0)
    partial = [Group(s, 16 + k, [3, 11], 0b0010, 4, window_log2=6, base=64 * (k + 1)) for k in range(3)]
    for busy in range(m.SLICES):
        s.note(f"slice {busy} beside a held result")
        s.policy(ready=[0, 100, 100, 100])

        # Fill egress port 0 and the other slices' result entries, then leave one result waiting in the busy slice.
        window = [(blocker.sequence + k) & 0xFFFF for k in range(64)]
        held = [sequence for sequence in window if blocker.slot(sequence)[0] != busy][:10]
        held.append(next(sequence for sequence in window if blocker.slot(sequence)[0] == busy))
        for k, sequence in enumerate(held):
            if k == len(held) - 1:
                s.wait_clk(200)
            s.chunk(k % 4, blocker.header(sequence, 7, m.OP_ADD, m.TYPE_INT32),
                    random_chunks(rng, m.TYPE_INT32, 1)[0], no_idle=True)
        held_tag = blocker.header(held[-1], 7, m.OP_ADD, m.TYPE_INT32) & 0xFFFFFFFF
        blocker.take(64)
        s.wait_clk(100)

        # Send first chunks only, so that each one claims a result entry and gives it back in S2.
        firsts = []
        for group in partial:
            for k in range(64):
                sequence = (group.sequence + k) & 0xFFFF
                if group.slot(sequence)[0] == busy:
                    firsts.append((group, sequence))
        values = {(group.index, sequence): random_chunks(rng, m.TYPE_INT32, 2) for group, sequence in firsts}
        s.emit(MEASURE, arg=3 | busy << 8 | 1 << 11, b=4 * len(firsts), p=held_tag)
        for k, (group, sequence) in enumerate(firsts):
            s.chunk(k % 4, group.header(sequence, 3, m.OP_ADD, m.TYPE_INT32), values[(group.index, sequence)][0],
                    no_idle=True)
        s.wait_clk(4 * len(firsts) + 40)
        s.emit(MEASURE, arg=1 << 2)

        # Release port 0 and complete the partial results.
        s.policy(ready=100)
        for k, (group, sequence) in enumerate(firsts):
            s.chunk(k % 4, group.header(sequence, 11, m.OP_ADD, m.TYPE_INT32), values[(group.index, sequence)][1])
        for group in partial:
            group.take(64)
        s.sync()
        s.check_errors()


def build_errors():
    s = Script("errors", 14)
    rng = s.rng
    start(s, "error causes")
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.policy(idle=10, gap=10, ready=80)
    duo = Group(s, 16, [0, 1], 0b0011, 7, window_log2=4)
    trio = Group(s, 17, [0, 1, 2], 0b0100, 11, window_log2=4)
    other = Group(s, 18, [4, 5, 6, 7], 0b1001, 6, window_log2=5)
    s.write(m.group_map_addr(19), m.group_map_value(0, 0))
    s.write(m.group_ctrl_addr(19), m.group_ctrl_value(0, 0xFFFF, 0xF, 0))

    def other_traffic(count, channels=(0, 1, 2, 3)):
        for _ in range(count):
            sequence = other.take()
            dtype = rng.choice(TYPES)
            values = exact_chunks(rng, dtype, 4)
            for child, payloads in zip(other.children, values):
                s.chunk(rng.choice(channels), other.header(sequence, child, m.OP_ADD, dtype), payloads)

    for cause, make in (("GROUP_INVALID", lambda: header(19, 3, 2, m.OP_ADD, m.TYPE_INT32)),
                        ("GROUP_INVALID unwritten", lambda: header(45, 3, 2, m.OP_ADD, m.TYPE_INT32)),
                        ("CHILD_UNEXPECTED", lambda: duo.header(duo.sequence, 5, m.OP_ADD, m.TYPE_INT32)),
                        ("BAD_OPCODE op", lambda: duo.header(duo.sequence, 0, 3, m.TYPE_INT32)),
                        ("BAD_OPCODE type", lambda: duo.header(duo.sequence, 1, m.OP_MAX, 3))):
        s.note(cause)
        channel = rng.randrange(4)
        s.chunk(channel, make(), random_chunks(rng, 0, 1)[0])
        s.sync()
        s.check_errors()
        other_traffic(1)
        s.sync()
        s.check_errors()

    s.note("errors in one cycle")
    s.same_cycle_chunks([(3, header(19, 4, 0, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0]),
                         (1, duo.header(duo.sequence, 9, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0]),
                         (2, duo.header(duo.sequence, 0, m.OP_ADD, 3), random_chunks(rng, 0, 1)[0])])
    s.sync()
    s.check_errors()

    s.note("OP_MISMATCH then SLOT_RELEASE")
    sequence = duo.take()
    values = random_chunks(rng, m.TYPE_INT32, 2)
    s.chunk(0, duo.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.sync()
    s.chunk(2, duo.header(sequence, 1, m.OP_MAX, m.TYPE_INT32), values[1])
    s.sync()
    s.check_errors()
    s.chunk(1, duo.header(sequence, 1, m.OP_ADD, m.TYPE_FP32), values[1])
    s.sync()
    s.check_errors()
    s.release(*duo.slot(sequence))
    s.chunk(3, duo.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
    s.sync()
    s.chunk(0, duo.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.sync()
    s.check_errors()

    s.note("SLOT_CONFLICT in mid-traffic")
    sequence = duo.take()
    values = random_chunks(rng, m.TYPE_FP32, 2)
    s.chunk(1, duo.header(sequence, 0, m.OP_MIN, m.TYPE_FP32), values[0])
    s.sync()
    other_traffic(3)
    conflict = (sequence + 16) & 0xFFFF
    s.chunk(2, duo.header(conflict, 1, m.OP_MIN, m.TYPE_FP32), values[1])
    other_traffic(3)
    s.sync()
    s.check_errors()
    s.chunk(3, duo.header(sequence, 1, m.OP_MIN, m.TYPE_FP32), values[1])
    other_traffic(2)
    s.sync()
    s.chunk(0, duo.header(conflict, 0, m.OP_MIN, m.TYPE_FP32), values[1])
    s.chunk(0, duo.header(conflict, 1, m.OP_MIN, m.TYPE_FP32), values[0])
    s.sync()
    duo.take(16)
    s.check_errors()

    s.note("replay after completion, A0")
    sequence = trio.take()
    values = random_chunks(rng, m.TYPE_INT32, 3)
    for child in range(3):
        s.chunk(child, trio.header(sequence, child, m.OP_ADD, m.TYPE_INT32), values[child])
    s.sync()
    s.chunk(3, trio.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
    s.sync()
    s.check_errors()
    s.chunk(3, trio.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.chunk(3, trio.header(sequence, 2, m.OP_ADD, m.TYPE_INT32), values[2])
    s.sync()
    s.check_errors()

    s.note("repeated child in a filling slot")
    sequence = trio.take()
    values = random_chunks(rng, m.TYPE_INT32, 3)
    s.chunk(2, trio.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.chunk(2, trio.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.chunk(2, trio.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
    s.chunk(2, trio.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[2])
    s.chunk(2, trio.header(sequence, 2, m.OP_ADD, m.TYPE_INT32), values[2])
    s.sync()
    s.check_errors()

    s.note("short last chunk after idle")
    sequence = duo.take()
    values = random_chunks(rng, m.TYPE_INT32, 2)
    s.chunk(0, duo.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.sync()
    s.short(1, duo.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1], 3, gaps=[0, 6, 9])
    s.wait_clk(60)
    other_traffic(1, channels=(1,))
    s.sync()
    s.check_errors()
    resent = random_chunks(rng, m.TYPE_INT32, 1)[0]
    s.chunk(2, duo.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
    s.sync()
    s.chunk(1, duo.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), resent)
    s.sync()
    s.check_errors()

    s.note("short last chunk of 1 or 2 beats")
    for count in (1, 2):
        sequence = trio.take()
        values = random_chunks(rng, m.TYPE_INT32, 4)
        s.chunk(0, trio.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
        s.chunk(0, trio.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
        s.sync()
        s.short(3, trio.header(sequence, 2, m.OP_ADD, m.TYPE_INT32), values[2], count, gaps=[0, 3, 3])
        s.wait_clk(30)
        other_traffic(1, channels=(3,))
        s.sync()
        s.check_errors()
        for child, payloads in ((2, values[2]), (1, values[1]), (0, values[3])):
            s.chunk(child, trio.header(sequence, child, m.OP_ADD, m.TYPE_INT32), payloads)
        s.sync()
        s.check_errors()

    s.note("short chunk mid-stream")
    s.policy(idle=20, gap=0, ready=70)
    for joined in (False, True):
        sequence = trio.take()
        values = random_chunks(rng, m.TYPE_INT32, 3)
        if joined:
            s.chunk(1, trio.header(sequence, 1, m.OP_MIN, m.TYPE_INT32), values[1])
            s.sync()
        lost = trio.header(sequence, 0, m.OP_MIN, m.TYPE_INT32)
        s.beats(2, lost, [values[0][0], values[0][2], values[0][3]], 3)
        s.expect(s.each(lambda engine: engine.short_chunk(2, lost, 3)))
        follow = other.take()
        follow_values = exact_chunks(rng, m.TYPE_BF16, 4)
        for child, payloads in zip(other.children, follow_values):
            s.chunk(2, other.header(follow, child, m.OP_ADD, m.TYPE_BF16), payloads)
        s.sync()
        s.check_errors()
        for child in (2, 1, 0):
            s.chunk(2, trio.header(sequence, child, m.OP_MIN, m.TYPE_INT32), values[child])
        s.sync()
        s.check_errors()

    s.note("drops and aborts in every slice")
    for sequence in duo.one_per_slice():
        values = random_chunks(rng, m.TYPE_INT32, 2)
        s.chunk(rng.randrange(4), duo.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
        s.sync()
        s.chunk(rng.randrange(4), duo.header(sequence, 1, m.OP_MIN, m.TYPE_INT32), values[1])
        s.sync()
        s.check_errors()
        s.chunk(rng.randrange(4), duo.header((sequence + 16) & 0xFFFF, 1, m.OP_ADD, m.TYPE_INT32), values[1])
        s.sync()
        s.check_errors()
        s.chunk(rng.randrange(4), duo.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
        s.sync()
    duo.take(16)
    for sequence in trio.one_per_slice():
        values = random_chunks(rng, m.TYPE_INT32, 3)
        s.chunk(0, trio.header(sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
        s.sync()
        s.short(1, trio.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0], 3)
        s.wait_clk(20)
        other_traffic(1, channels=(1,))
        s.sync()
        s.check_errors()
        for child in (0, 1, 2):
            s.chunk(rng.randrange(4), trio.header(sequence, child, m.OP_ADD, m.TYPE_INT32), values[child])
        s.sync()
        s.check_errors()
    trio.take(16)

    s.note("clean traffic after errors")
    s.policy(idle=10, gap=10, ready=90)
    other_traffic(6)
    s.sync()
    release_cases(s)
    s.write(m.ADDR_IRQ_ENABLE, 0)
    return finish(s)


def fill(s, group, sequence, dtype, values, children):
    for channel, child in enumerate(children):
        s.chunk(channel, group.header(sequence, child, m.OP_ADD, dtype), values[child], no_idle=True)
    s.sync()


def gap_chunk(s, group, sequence, dtype, values, before, delay, released):
    """Child 2's chunk idles after beat `before` while SLOT_RELEASE of `released` is written."""
    head = group.header(sequence, 2, m.OP_ADD, dtype)
    slot = s.engine.slot_state(*group.slot(sequence))
    complete = (slot["mask"] | 1 << 2) == group.expected

    # Derive the outcome from the slot first, then hold the model to it.
    expected = []
    if complete:
        result = [functools.reduce(lambda a, b: m.combine_beat(m.OP_ADD, dtype, a, b),
                                   [values[child][beat] for child in (0, 1, 2)]) for beat in range(4)]
        expected = [("egress", port, group.header(sequence, group.egress_child, m.OP_ADD, dtype), result)
                    for port in range(4) if group.ports >> port & 1]
        s.emit(LATENCY, arg=group.ports)
    gaps = [0, 0, 0, 0]
    gaps[before + 1] = RELEASE_GAP
    s.beats(2, head, values[2], gaps=gaps, mark=complete, no_idle=True)
    events = s.engine.chunk(2, head, values[2])
    if events != expected:
        raise AssertionError(f"model gives {events} for the chunk ahead of the release, not {expected}")
    s.expect([(0, events)])

    s.enter_gap(2, before + 1, delay)
    s.release_in_gap(*released)
    if s.engine.slot_state(*released)["state"] != m.FREE:
        raise AssertionError("model leaves the released slot in use")
    s.sync()
    s.check_errors()


def resend(s, group, sequence, dtype, values):
    """Every child sends again, which must give one result with each child counted once."""
    slot = group.slot(sequence)

    # Hold back the last child until the others are in, because a slot left filling would
    # otherwise complete correctly if that child came first.
    *first, last = group.children
    for k, child in enumerate(first):
        s.chunk((k + 3) % 4, group.header(sequence, child, m.OP_ADD, dtype), values[child], no_idle=True)
    s.sync()
    s.chunk(2, group.header(sequence, last, m.OP_ADD, dtype), values[last], no_idle=True)
    if s.engine.slot_state(*slot)["state"] != m.DONE:
        raise AssertionError("model does not complete the resent chunks")
    s.sync()
    s.check_errors()


def release_cases(s):
    """SLOT_RELEASE written while a chunk of the same slice idles between its beats."""
    rng = s.rng
    s.policy(ready=100)
    trio = Group(s, 28, [0, 1, 2], 0b1010, 3, window_log2=4)
    quad = Group(s, 29, [0, 1, 2, 3], 0b0101, 12, window_log2=4)
    for k, (before, delay) in enumerate(((1, 4), (0, 30), (2, 60))):
        for group in (trio, quad):
            dtype = TYPES[k]
            s.note(f"release after beat {before}, {len(group.children)} children")
            sequence = group.take()
            values = exact_chunks(rng, dtype, len(group.children))
            fill(s, group, sequence, dtype, values, (0, 1))
            gap_chunk(s, group, sequence, dtype, values, before, delay, group.slot(sequence))
            resend(s, group, sequence, dtype, values)

        # Find a second sequence in the same slice, so that one release names the other slot.
        s.note(f"other slot released, beat {before}")
        sequence = trio.take()
        other = trio.take()
        while trio.slot(other)[0] != trio.slot(sequence)[0]:
            other = trio.take()
        dtype = TYPES[(k + 1) % 3]
        values = exact_chunks(rng, dtype, 3)
        other_values = exact_chunks(rng, dtype, 3)
        fill(s, trio, other, dtype, other_values, (0, 1))
        fill(s, trio, sequence, dtype, values, (0, 1))
        gap_chunk(s, trio, sequence, dtype, values, before, delay, trio.slot(other))
        resend(s, trio, other, dtype, other_values)


def core_side_probe(s, group):
    """Accesses during a core reset, of which the core-side ones must end with pslverr."""
    s.wait_pclk(6)
    s.read(m.ADDR_STATUS)
    s.write(m.group_ctrl_addr(group.index), m.group_ctrl_value(1, 0xFFFF, 0xF, 1))
    s.write(m.ADDR_SLOT_RELEASE, m.slot_release_value(2, 5))
    s.read(m.group_ctrl_addr(group.index))
    s.read(m.ADDR_SLOT_RELEASE)
    s.write(m.group_map_addr(group.index), m.group_map_value(group.base, group.window_log2))
    s.read(m.ADDR_ID)


def build_resets():
    s = Script("resets", 15)
    rng = s.rng
    start(s, "core reset in mid-traffic")
    s.write(m.ADDR_IRQ_ENABLE, 1)
    wide = Group(s, 21, range(8), 0b1011, 4, window_log2=4)
    single = Group(s, 22, [3], 0b0100, 13, window_log2=2)
    spare = Group(s, 23, [9], 0b0001, 2, window_log2=2)

    def traffic(sequences, maybe=False):
        chunks = []
        for sequence in sequences:
            dtype = TYPES[sequence % 3]
            values = traffic_values[sequence]
            for child in range(8):
                chunks.append((wide.header(sequence, child, OPS[sequence % 3], dtype), values[child]))
        order = random.Random(sequences[0]).sample(chunks, len(chunks))
        for head, payloads in order:
            s.chunk(rng.randrange(4), head, payloads, maybe=maybe)

    traffic_values = {}
    first = wide.take(12)
    sequences = [(first + k) & 0xFFFF for k in range(12)]
    for sequence in sequences:
        traffic_values[sequence] = exact_chunks(rng, TYPES[sequence % 3], 8)
    # Hold egress back, so that the reset meets full FIFOs and offered beats.
    s.policy(idle=15, gap=15, ready=0)
    traffic(sequences, maybe=True)
    s.wait_clk(400)
    s.reset(core=True)
    core_side_probe(s, spare)

    # Queue a chunk in the reset so that it is offered in the first cycle after it.
    s.note("beat and APB access at release")
    lone = random_chunks(rng, m.TYPE_INT32, 2)
    pending = single.header(single.take(), 3, m.OP_ADD, m.TYPE_INT32)
    s.beats(1, pending, lone[0], no_idle=True)
    s.release_resets(core=True)
    s.engine.core_in_reset = False
    s.accept(1, pending, lone[0])
    s.engine.core_in_reset = True

    spare_ctrl = m.group_ctrl_value(1, spare.expected, spare.ports, 2)
    s.write_recorded(m.group_ctrl_addr(spare.index), spare_ctrl)

    def failed(engine):
        engine.write(m.group_ctrl_addr(spare.index), spare_ctrl)

    def taken(engine):
        engine.core_in_reset = False
        engine.write(m.group_ctrl_addr(spare.index), spare_ctrl)

    s.fork(failed, taken)
    s.policy(idle=15, gap=15, ready=[60, 90, 40, 75])
    s.core_ready()
    s.chunk(3, spare.header(spare.take(), 9, m.OP_MAX, m.TYPE_INT32), lone[1])
    s.sync()
    s.check_errors()
    s.join(2)
    s.read(m.ADDR_IRQ_ENABLE)

    s.note("core reset with traffic flowing")
    for group in (wide, single, spare):
        group.write()
    traffic(sequences, maybe=True)
    s.reset(core=True, length_ns=RESET_MIN_NS + 21, trigger_beats=150)
    s.core_ready()

    s.note("traffic resent after core reset")
    for group in (wide, single, spare):
        group.write()
    traffic(sequences)
    s.sync()
    s.check_errors()

    s.note("APB reset in mid-traffic")
    s.chunk(0, header(50, 0, 0, m.OP_ADD, m.TYPE_INT32), lone[0])
    s.sync()
    s.wait_pclk(12)
    s.check_irq()
    first = wide.take(12)
    sequences = [(first + k) & 0xFFFF for k in range(12)]
    for sequence in sequences:
        traffic_values[sequence] = exact_chunks(rng, TYPES[sequence % 3], 8)
    traffic(sequences)
    s.reset(apb=True, length_ns=RESET_MIN_NS + 13, trigger_beats=120, probe=True)
    s.chunk(2, single.header(single.take(), 3, m.OP_MIN, m.TYPE_FP32), lone[1], no_idle=True)
    s.read(m.ADDR_ID)
    for addr in (m.ADDR_ERR_STATUS, m.ADDR_ERR_FIRST, m.ADDR_IRQ_ENABLE, m.ADDR_STATUS):
        s.read(addr)
    s.check_irq()
    s.sync()

    s.note("traffic resent after APB reset")
    for sequence in sequences:
        s.release(*wide.slot(sequence))
    traffic(sequences)
    s.sync()
    s.check_errors()

    s.note("APB reset clears the staging")
    s.write(m.group_map_addr(0), m.group_map_value(301, 5))
    s.reset(apb=True, length_ns=RESET_MIN_NS)
    s.write(m.group_ctrl_addr(24), m.group_ctrl_value(1, 0b11, 0b0010, 1))
    s.write(m.group_map_addr(0), m.group_map_value(0, 0))
    s.write(m.group_ctrl_addr(25), m.group_ctrl_value(1, 0b11, 0b0100, 2))
    values = random_chunks(rng, m.TYPE_INT32, 3)
    s.chunk(0, header(24, 40, 0, m.OP_ADD, m.TYPE_INT32), values[0])
    s.sync()
    s.chunk(1, header(25, 77, 0, m.OP_ADD, m.TYPE_INT32), values[1])
    s.sync()
    s.check_errors()
    s.chunk(2, header(24, 40, 1, m.OP_ADD, m.TYPE_INT32), values[2])
    s.sync()
    s.check_errors()

    s.note("core reset at minimum length")
    wide.write()
    sequence = wide.take()
    values = exact_chunks(rng, m.TYPE_FP32, 8)
    for child in range(4):
        s.chunk(child, wide.header(sequence, child, m.OP_ADD, m.TYPE_FP32), values[child])
    s.sync()
    s.reset(core=True, length_ns=RESET_MIN_NS)
    s.core_ready()
    wide.write()
    for child in range(4, 8):
        s.chunk(child % 4, wide.header(sequence, child, m.OP_ADD, m.TYPE_FP32), values[child])
    s.sync()
    s.check_errors()
    for child in range(4):
        s.chunk(child, wide.header(sequence, child, m.OP_ADD, m.TYPE_FP32), values[child])
    s.sync()
    s.check_errors()

    s.note("both resets at minimum length")
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.chunk(0, header(50, 1, 0, m.OP_ADD, m.TYPE_INT32), lone[0])
    s.sync()
    s.reset(core=True, apb=True, length_ns=RESET_MIN_NS)
    s.core_ready()
    for addr in (m.ADDR_ERR_STATUS, m.ADDR_ERR_FIRST, m.ADDR_IRQ_ENABLE):
        s.read(addr)
    s.chunk(1, wide.header(wide.take(), 0, m.OP_ADD, m.TYPE_INT32), lone[1])
    s.sync()
    s.check_errors()

    lost_events(s)

    s.note("every slot combines")
    s.reset(core=True, length_ns=RESET_MIN_NS)
    s.core_ready()
    s.policy(ready=100)
    halves = [Group(s, 40 + k, [5, 10], 1 << k, 3 + k, window_log2=8 - k, base=256 * k) for k in range(2)]
    slots = [(group, sequence) for group in halves for sequence in range(1 << group.window_log2)]

    def every_slot(child, shift=0):
        for k, (group, sequence) in enumerate(slots):
            head = group.header(sequence + (shift << group.window_log2), child, m.OP_ADD, m.TYPE_INT32)
            s.chunk(k % 4, head, random_chunks(rng, m.TYPE_INT32, 1)[0], no_idle=True)

    every_slot(5)
    every_slot(10)
    s.sync()
    s.check_errors()

    # Fill every slot, then check that the reset left each one free for another op or another tag.
    s.note("core reset, every slot filling")
    every_slot(5, shift=1)
    s.sync()
    s.reset(core=True, length_ns=RESET_MIN_NS)
    s.core_ready()
    for group in halves:
        group.write()
    tags = [(group, sequence + (1 << group.window_log2) * (1 + k % 2), m.OP_MAX if k % 2 == 0 else m.OP_ADD)
            for k, (group, sequence) in enumerate(slots)]
    for child in (5, 10):
        for k, (group, sequence, op) in enumerate(tags):
            s.chunk(k % 4, group.header(sequence, child, op, m.TYPE_INT32), random_chunks(rng, m.TYPE_INT32, 1)[0],
                    no_idle=True)
    s.sync()
    s.check_errors()
    drop_resets(s, 44, 8, 23)
    return finish(s)


def drop_resets(s, index, rounds, seed):
    """Core resets that come while the slices drop chunks, each at another point of the stream."""
    rng = random.Random(seed)
    group = Group(s, index, [0, 1], 0b0001, 6, window_log2=4, base=16 * (index % 8))
    for round_index in range(rounds):
        s.note(f"core reset in drops, round {round_index}")
        s.policy(ready=100)

        # Leave every slot of the window filling with child 0.
        first = group.take(16)
        sequences = [(first + k) & 0xFFFF for k in range(16)]
        values = {sequence: random_chunks(rng, m.TYPE_INT32, 2) for sequence in sequences}
        for k, sequence in enumerate(sequences):
            s.chunk(k % 4, group.header(sequence, 0, m.OP_ADD, m.TYPE_INT32), values[sequence][0], no_idle=True)
        s.sync(8)

        # Stream mismatched ops, other tags and repeats of child 0, which B0 drops too.
        for k in range(24):
            sequence = rng.choice(sequences)
            kind = k % 3
            if kind == 0:
                head = group.header(sequence, 1, rng.choice((m.OP_MAX, m.OP_MIN)), m.TYPE_INT32)
            elif kind == 1:
                head = group.header((sequence + 16) & 0xFFFF, rng.randrange(2), m.OP_ADD, m.TYPE_INT32)
            else:
                head = group.header(sequence, 0, m.OP_ADD, m.TYPE_INT32)
            s.marked_chunk(k % 4, head, random_chunks(rng, m.TYPE_INT32, 1)[0])
        s.reset(core=True, length_ns=RESET_MIN_NS + rng.randrange(30), trigger_beats=rng.randrange(8, 80),
                in_drops=True)
        s.core_ready()
        group.write()

        # Drops under way in the reset may or may not have reached the error registers, so clear them unread.
        s.write(m.ADDR_ERR_STATUS, 0xFFFFFFFF)
        s.write(m.ADDR_ERR_FIRST, 1 << 31)
        s.read(m.ADDR_ERR_STATUS)
        s.read(m.ADDR_ERR_FIRST)
        s.check_irq()

        # Complete two of the slots that were filling, which the reset left free.
        for sequence in sequences[:2]:
            for child in range(2):
                s.chunk(child, group.header(sequence, child, m.OP_MAX, m.TYPE_INT32), values[sequence][child])
        s.sync()
        s.check_errors()


def lost_events(s):
    """Events still waiting to cross to pclk when a core reset comes are lost."""
    s.note("events waiting in a core reset")
    payloads = random_chunks(random.Random(22), m.TYPE_INT32, 3)

    # Hold the crossing with channel 0's event, so that channel 1's wait behind it until the reset.
    s.beats(0, header(46, 0, 0, m.OP_ADD, m.TYPE_INT32), payloads[0], no_idle=True)
    s.beats(1, header(47, 0, 0, m.OP_ADD, m.TYPE_INT32), payloads[1], gaps=[6, 0, 0, 0], no_idle=True)
    s.beats(1, header(47, 1, 0, m.OP_ADD, m.TYPE_INT32), payloads[2], no_idle=True)
    s.reset(core=True, length_ns=RESET_MIN_NS, trigger_beats=12)
    s.core_ready()

    # Channel 0's event may have crossed before the reset, so read channel 1's bit alone.
    s.wait_pclk(12)
    s.read(m.ADDR_ERR_STATUS, 1 << 9)
    s.write(m.ADDR_ERR_STATUS, 0xFFFFFFFF)
    s.write(m.ADDR_ERR_FIRST, 1 << 31)
    s.read(m.ADDR_ERR_STATUS)
    s.read(m.ADDR_ERR_FIRST)


def build_reset_sweep():
    s = Script("reset_sweep", 16)
    rng = s.rng
    start(s, "reset sweep over handshakes")
    s.policy(ready=100)
    old_ctrl = m.group_ctrl_value(1, 1 << 0, 0b0001, 3)
    new_ctrl = m.group_ctrl_value(1, 1 << 1, 0b0010, 5)
    release_ctrl = m.group_ctrl_value(1, 0b11, 0b0100, 7)
    table = {30: (old_ctrl, 0, 2), 31: (release_ctrl, 4, 2)}
    sequence = 0

    def write_entry(index):
        ctrl, base, window_log2 = table[index]
        s.write(m.group_map_addr(index), m.group_map_value(base, window_log2))
        s.write(m.group_ctrl_addr(index), ctrl)

    write_entry(30)
    write_entry(31)
    for core, apb in ((1, 0), (0, 1), (1, 1)):
        for transfer in ("GROUP_CTRL", "SLOT_RELEASE"):
            s.note(f"{'core ' if core else ''}{'apb ' if apb else ''}reset in {transfer}")
            for pclk_delay in range(6):
                for clk_delay in range(0, 12, 3):
                    values = random_chunks(rng, m.TYPE_INT32, 3)
                    sequence += 1
                    if transfer == "SLOT_RELEASE":
                        s.chunk(sequence % 4, header(31, sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
                        s.sync(8)
                        addr = m.ADDR_SLOT_RELEASE
                        data = m.slot_release_value(*m.map_slot(4, 2, sequence))
                    else:
                        s.write(m.group_map_addr(30), m.group_map_value(0, 2))
                        addr = m.group_ctrl_addr(30)
                        data = new_ctrl
                    s.arm(core, apb, pclk_delay, clk_delay)
                    s.write_unchecked(addr, data)
                    s.settle()
                    if core:
                        s.model_reset(core=True, apb=bool(apb))
                        s.core_ready()
                        s.chunk(rng.randrange(4), header(30, sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
                        s.sync(8)
                        s.check_errors()
                        write_entry(30)
                        write_entry(31)
                        continue

                    # The APB reset alone leaves the access whole or undone, so the results pick the outcome.
                    def undone(engine):
                        engine.reset_apb()

                    def whole(engine, addr=addr, data=data):
                        engine.write(addr, data)
                        engine.reset_apb()

                    s.flag(0)
                    s.fork(undone, whole)
                    if transfer == "GROUP_CTRL":
                        s.chunk(0, header(30, sequence, 0, m.OP_ADD, m.TYPE_INT32), values[0])
                        s.chunk(1, header(30, sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
                        s.sync(8)
                        s.check_errors(first=False)
                        s.join(1)
                        write_entry(30)
                    else:
                        s.chunk(2, header(31, sequence, 1, m.OP_ADD, m.TYPE_INT32), values[1])
                        s.chunk(2, header(31, sequence, 0, m.OP_ADD, m.TYPE_INT32), values[2])
                        s.sync(8)
                        s.write(addr, data)
                        s.join(1)
                        s.check_errors()
                    s.flag(0)
    drop_resets(s, 45, 3, 24)
    return finish(s)


def build_scan():
    s = Script("scan", 17)
    rng = s.rng
    start(s, "scan shift then reset")
    groups = [Group(s, index, range(4 * (index % 4) + 1), 0b1111, index, window_log2=5) for index in range(8)]
    s.policy(idle=10, gap=10, ready=90)
    for group in groups:
        sequence = group.take()
        values = exact_chunks(rng, m.TYPE_FP32, len(group.children))
        for child, payloads in zip(group.children, values):
            s.chunk(rng.randrange(4), group.header(sequence, child, m.OP_ADD, m.TYPE_FP32), payloads)
    s.sync()
    s.write(m.ADDR_IRQ_ENABLE, 1)
    s.emit(SCAN, arg=400)
    s.reset(core=True, apb=True, length_ns=RESET_MIN_NS)
    s.core_ready()
    s.note("reset values after scan")
    for addr in (m.ADDR_ID, m.ADDR_STATUS, m.ADDR_ERR_STATUS, m.ADDR_ERR_FIRST, m.ADDR_IRQ_ENABLE):
        s.read(addr)
    s.check_irq()
    s.chunk(0, groups[1].header(groups[1].sequence, 0, m.OP_ADD, m.TYPE_INT32), random_chunks(rng, 0, 1)[0])
    s.sync()
    s.check_errors()

    s.note("functional test after scan")
    for group in groups:
        group.write()
    s.policy(idle=15, gap=15, ready=70)
    chunks = []
    for group in groups:
        for _ in range(4):
            sequence = group.take()
            dtype = rng.choice(TYPES)
            op = rng.choice(OPS)
            values = exact_chunks(rng, dtype, len(group.children))
            for child, payloads in zip(group.children, values):
                chunks.append((group.header(sequence, child, op, dtype), payloads))
    rng.shuffle(chunks)
    for head, payloads in chunks:
        s.chunk(rng.randrange(4), head, payloads)
    return finish(s)


def build_workload():
    s = Script("workload", 18)
    rng = s.rng
    start(s, "sustained workload")
    group = Group(s, 33, range(16), 0b1111, 0, window_log2=7)
    s.policy(ready=100)
    count = 96
    total = count * 16 * 4
    first = group.take(count)
    s.emit(MEASURE, arg=1, b=total)
    per_channel = [[] for _ in range(4)]
    for k in range(count):
        sequence = (first + k) & 0xFFFF
        dtype = TYPES[k % 3]
        op = OPS[(k // 3) % 3]
        values = exact_chunks(rng, dtype, 16) if op == m.OP_ADD else random_chunks(rng, dtype, 16)
        for channel in range(4):
            for child in range(4 * channel, 4 * channel + 4):
                per_channel[channel].append((group.header(sequence, child, op, dtype), values[child]))
    for k in range(len(per_channel[0])):
        for channel in range(4):
            head, payloads = per_channel[channel][k]
            s.chunk(channel, head, payloads, no_idle=True)
    s.sync()
    s.emit(MEASURE, arg=1 << 2)
    return finish(s)


def build_multicast():
    s = Script("multicast", 19)
    rng = s.rng
    start(s, "four-child groups to four ports")
    groups = [Group(s, 40 + c, range(4), 0b1111, c, window_log2=6, base=65 * c) for c in range(4)]
    s.policy(ready=100)
    count = 40
    total = count * 4 * 4 * 4
    s.emit(MEASURE, arg=2, b=total)
    for _ in range(count):
        for channel, group in enumerate(groups):
            sequence = group.take()
            dtype = rng.choice(TYPES)
            values = exact_chunks(rng, dtype, 4)
            for child in range(4):
                s.chunk(channel, group.header(sequence, child, m.OP_ADD, dtype), values[child], no_idle=True)
    s.sync()
    s.emit(MEASURE, arg=1 << 2)
    return finish(s)


def build_latency():
    s = Script("latency", 20)
    rng = s.rng
    start(s, "latency, four-port group")
    pair = Group(s, 50, [2, 9], 0b1111, 1, window_log2=4)
    single = Group(s, 51, [6], 0b1111, 2, window_log2=4)
    s.policy(ready=100)
    for k in range(12):
        sequence = pair.take()
        dtype = TYPES[k % 3]
        values = random_chunks(rng, dtype, 2)
        s.chunk((k + 1) % 4, pair.header(sequence, 2, m.OP_ADD, dtype), values[0], no_idle=True)
        s.sync(40)
        s.emit(LATENCY, arg=0b1111)
        s.chunk(k % 4, pair.header(sequence, 9, m.OP_ADD, dtype), values[1], mark=True, no_idle=True)
        s.sync(40)
    for k in range(6):
        sequence = single.take()
        s.emit(LATENCY, arg=0b1111)
        s.chunk(k % 4, single.header(sequence, 6, m.OP_MAX, TYPES[k % 3]), random_chunks(rng, TYPES[k % 3], 1)[0],
                mark=True, no_idle=True)
        s.sync(40)
    s.emit(LATENCY, arg=1 << 8)
    return finish(s)


BUILDERS = {
    "apb": build_apb,
    "ops": build_ops,
    "traffic": build_traffic,
    "errors": build_errors,
    "resets": build_resets,
    "reset_sweep": build_reset_sweep,
    "scan": build_scan,
    "workload": build_workload,
    "multicast": build_multicast,
    "latency": build_latency,
}


def main():
    parser = argparse.ArgumentParser(description="Write the engine testbench's case files into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in args.runs or BUILDERS:
        print(f"writing {name}")
        script = BUILDERS[name]()
        path = script.write_file()
        print(f"  {len(script.words)} words in {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
