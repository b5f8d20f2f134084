#!/usr/bin/env python3
"""Combine lane test vectors."""

import argparse
import random
from pathlib import Path

OP_ADD, OP_MAX, OP_MIN = 0, 1, 2
TYPE_INT32, TYPE_FP32, TYPE_BF16 = 0, 1, 2

GROUPS = ["directed", "random INT32", "random FP32", "random BF16", "pass"]

FP32_FRACTION = 23
BF16_FRACTION = 7
MASK32 = 0xFFFFFFFF

SCRIPT = "tests/lanes/lane_vectors.py"
DEFAULT_OUTPUT = Path(__file__).resolve().parents[1] / "cases" / "lanes" / "combine_lane.hex"


# float fields

def width(fraction):
    return fraction + 9


def sign_of(bits, fraction):
    return (bits >> (fraction + 8)) & 1


def exponent_of(bits, fraction):
    return (bits >> fraction) & 0xFF


def fraction_of(bits, fraction):
    return bits & ((1 << fraction) - 1)


def is_nan(bits, fraction):
    return exponent_of(bits, fraction) == 0xFF and fraction_of(bits, fraction) != 0


def is_infinite(bits, fraction):
    return exponent_of(bits, fraction) == 0xFF and fraction_of(bits, fraction) == 0


def quiet_nan(fraction):
    return (0xFF << fraction) | (1 << (fraction - 1))


def infinity(sign, fraction):
    return (sign << (fraction + 8)) | (0xFF << fraction)


def pack(sign, exponent, mantissa, fraction):
    return (sign << (fraction + 8)) | (exponent << fraction) | mantissa


def scaled(bits, fraction):
    """Finite value as a signed integer count of the smallest subnormal."""
    exponent = exponent_of(bits, fraction)
    significand = fraction_of(bits, fraction)
    if exponent:
        significand |= 1 << fraction
    magnitude = significand << (max(exponent, 1) - 1)
    return -magnitude if sign_of(bits, fraction) else magnitude


# exact rounding

def round_to_format(sign, magnitude, fraction):
    """Round a positive integer count of the smallest subnormal to nearest even."""
    shift = max(magnitude.bit_length() - (fraction + 1), 0)
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    if shift:
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    if quotient == 1 << (fraction + 1):
        quotient >>= 1
        shift += 1
    if quotient < 1 << fraction:
        return pack(sign, 0, quotient, fraction)
    exponent = shift + 1
    if exponent >= 0xFF:
        return infinity(sign, fraction)
    return pack(sign, exponent, quotient - (1 << fraction), fraction)


def float_add(left, right, fraction):
    if is_nan(left, fraction) or is_nan(right, fraction):
        return quiet_nan(fraction)
    left_infinite = is_infinite(left, fraction)
    right_infinite = is_infinite(right, fraction)
    if left_infinite and right_infinite:
        if sign_of(left, fraction) != sign_of(right, fraction):
            return quiet_nan(fraction)
        return left
    if left_infinite:
        return left
    if right_infinite:
        return right
    total = scaled(left, fraction) + scaled(right, fraction)
    if total == 0:
        return pack(sign_of(left, fraction) & sign_of(right, fraction), 0, 0, fraction)
    return round_to_format(1 if total < 0 else 0, abs(total), fraction)


def order_key(bits, fraction):
    """Numeric order with -0 below +0."""
    if is_infinite(bits, fraction):
        value = 1 << 400
        if sign_of(bits, fraction):
            value = -value
    else:
        value = scaled(bits, fraction)
    return (value, 0 if sign_of(bits, fraction) else 1)


def float_order(left, right, fraction, maximum):
    if is_nan(left, fraction) or is_nan(right, fraction):
        return quiet_nan(fraction)
    left_key = order_key(left, fraction)
    right_key = order_key(right, fraction)
    if maximum:
        return left if left_key >= right_key else right
    return left if left_key <= right_key else right


def float_combine(op, left, right, fraction):
    if op == OP_ADD:
        return float_add(left, right, fraction)
    return float_order(left, right, fraction, op == OP_MAX)


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def combine(op, dtype, passing, stored, incoming):
    """Expected lane result for one element."""
    if passing:
        return incoming
    if dtype == TYPE_INT32:
        if op == OP_ADD:
            return (stored + incoming) & MASK32
        if op == OP_MAX:
            return stored if signed32(stored) >= signed32(incoming) else incoming
        return stored if signed32(stored) <= signed32(incoming) else incoming
    if dtype == TYPE_FP32:
        return float_combine(op, stored, incoming, FP32_FRACTION)
    upper = float_combine(op, stored >> 16, incoming >> 16, BF16_FRACTION)
    lower = float_combine(op, stored & 0xFFFF, incoming & 0xFFFF, BF16_FRACTION)
    return (upper << 16) | lower


# operand choice

def special_values(fraction):
    top = 0xFF << fraction
    largest_fraction = (1 << fraction) - 1
    values = [
        0,
        1,
        largest_fraction,
        1 << (fraction - 1),
        1 << fraction,
        (1 << fraction) | 1,
        (0xFE << fraction) | largest_fraction,
        (0xFE << fraction),
        (0x7F << fraction),
        (0x7F << fraction) | 1,
        top,
        top | (1 << (fraction - 1)),
        top | 1,
        top | largest_fraction,
    ]
    sign = 1 << (fraction + 8)
    return values + [value | sign for value in values]


def random_float(generator, fraction, partner=None):
    """A float drawn to reach the corners of the adder often."""
    bits = width(fraction)
    largest_fraction = (1 << fraction) - 1
    sign = generator.getrandbits(1)
    mantissa = generator.getrandbits(fraction)
    kind = generator.randrange(16)
    if partner is not None and kind < 6:
        exponent = exponent_of(partner, fraction)
        if kind < 3:
            exponent += generator.randrange(-2, 3)
        else:
            exponent -= generator.randrange(fraction - 1, fraction + 5)
        exponent = min(max(exponent, 0), 0xFE)
        if kind == 1:
            mantissa = fraction_of(partner, fraction) ^ generator.getrandbits(3)
        if kind == 4:
            mantissa = 0
        if kind == 5:
            mantissa = generator.choice([0, largest_fraction, 1 << (fraction - 1)])
        return pack(sign, exponent, mantissa, fraction)
    if kind < 8:
        return generator.getrandbits(bits)
    if kind < 10:
        return pack(sign, generator.randrange(0, 3), mantissa, fraction)
    if kind < 12:
        return pack(sign, generator.randrange(0xFC, 0xFF), mantissa, fraction)
    if kind < 13:
        return generator.choice(special_values(fraction))
    if kind < 14:
        return pack(sign, generator.randrange(0x70, 0x90), mantissa & ~0xF, fraction)
    return pack(sign, generator.randrange(1, 0xFF), generator.choice([0, largest_fraction, mantissa]), fraction)


def random_pair(generator, dtype):
    if dtype == TYPE_INT32:
        choices = [0, 1, 0x7FFFFFFF, 0x80000000, MASK32, 0x80000001, 0xFFFFFFFE]
        kind = generator.randrange(8)
        stored = generator.choice(choices) if kind == 0 else generator.getrandbits(32)
        incoming = generator.choice(choices) if kind == 1 else generator.getrandbits(32)
        if kind == 2:
            incoming = stored
        if kind == 3:
            incoming = (-stored) & MASK32
        if kind == 4:
            incoming = stored ^ generator.getrandbits(4)
        return stored, incoming
    if dtype == TYPE_FP32:
        stored = random_float(generator, FP32_FRACTION)
        incoming = random_float(generator, FP32_FRACTION, stored)
        if generator.randrange(2):
            stored, incoming = incoming, stored
        return stored, incoming
    halves = []
    for _ in range(2):
        left = random_float(generator, BF16_FRACTION)
        right = random_float(generator, BF16_FRACTION, left)
        if generator.randrange(2):
            left, right = right, left
        halves.append((left, right))
    stored = (halves[0][0] << 16) | halves[1][0]
    incoming = (halves[0][1] << 16) | halves[1][1]
    return stored, incoming


# directed cases

def directed_cases():
    cases = []

    def add_case(op, dtype, stored, incoming):
        cases.append((op, dtype, 0, stored, incoming))

    # INT32 wrap and signed order
    for stored, incoming in [
        (0x7FFFFFFF, 0x00000001),
        (0xFFFFFFFF, 0x00000001),
        (0x80000000, 0x80000000),
        (0x80000000, 0x7FFFFFFF),
        (0xFFFFFFFF, 0x00000000),
        (0x12345678, 0x12345678),
        (0x00000000, 0x80000000),
    ]:
        for op in (OP_ADD, OP_MAX, OP_MIN):
            add_case(op, TYPE_INT32, stored, incoming)
            add_case(op, TYPE_INT32, incoming, stored)

    # FP32 add corners
    fp32_pairs = [
        (0x7FC00000, 0x3F800000),
        (0x3F800000, 0x7F800001),
        (0xFFBFFFFF, 0x7F800000),
        (0x7FA00000, 0xFFC00001),
        (0x7F800000, 0xFF800000),
        (0xFF800000, 0x7F800000),
        (0x7F800000, 0x7F800000),
        (0xFF800000, 0xFF800000),
        (0x7F800000, 0xFF7FFFFF),
        (0x00000001, 0xFF800000),
        (0x00000000, 0x80000000),
        (0x80000000, 0x00000000),
        (0x80000000, 0x80000000),
        (0x00000000, 0x00000000),
        (0x3F800000, 0xBF800000),
        (0x80000001, 0x00000001),
        (0x00400000, 0x00400000),
        (0x007FFFFF, 0x00000001),
        (0x00000003, 0x00000005),
        (0x807FFFFF, 0x00000001),
        (0x00800001, 0x80800000),
        (0x00800000, 0x80000001),
        (0x00FFFFFF, 0x80800000),
        (0x01000000, 0x80FFFFFF),
        (0x3F800000, 0x33800000),
        (0x3F800001, 0x33800000),
        (0x3F800000, 0x33800001),
        (0x3F800000, 0xB3800000),
        (0x3F800000, 0xB3000000),
        (0x3F800001, 0xB3800000),
        (0x3FFFFFFF, 0x34000000),
        (0x4B7FFFFF, 0x3F000000),
        (0x4B7FFFFF, 0x3F000001),
        (0x7F7FFFFF, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x73000000),
        (0x7F7FFFFF, 0x72FFFFFF),
        (0xFF7FFFFF, 0xF3800000),
        (0x7F000000, 0x7F000000),
        (0x3F800000, 0x00000001),
        (0xBF800000, 0x00000001),
        (0x3F800000, 0x3F800001),
        (0x3F800001, 0xBF800000),
        (0x3FC00000, 0xBF800001),
        (0x40000000, 0xBFFFFFFF),
        (0x4C000000, 0xBF800000),
        (0x4C000000, 0xBF800001),
        (0x4C000001, 0xBF800000),
        (0x7F7FFFFF, 0xFF7FFFFE),
        (0x00800000, 0x00800000),
        (0x7F000000, 0xFE800000),
        (0x3F800000, 0x3F800000),
        (0x3F7FFFFF, 0x33800000),
    ]
    for stored, incoming in fp32_pairs:
        add_case(OP_ADD, TYPE_FP32, stored, incoming)
        add_case(OP_ADD, TYPE_FP32, incoming, stored)

    # FP32 order corners
    fp32_order = [
        (0x00000000, 0x80000000),
        (0x80000000, 0x00000000),
        (0x7FC00000, 0x3F800000),
        (0xBF800000, 0x7F800001),
        (0x7F800000, 0x7F7FFFFF),
        (0xFF800000, 0xFF7FFFFF),
        (0xBF800000, 0xBF800001),
        (0x3F800000, 0x3F800001),
        (0x00000001, 0x80000001),
        (0x00000001, 0x00000000),
        (0x80000001, 0x80000000),
        (0x3F800000, 0xBF800000),
        (0x12345678, 0x12345678),
        (0x807FFFFF, 0x80800000),
        (0xFFFFFFFF, 0x7F800000),
    ]
    for stored, incoming in fp32_order:
        for op in (OP_MAX, OP_MIN):
            add_case(op, TYPE_FP32, stored, incoming)
            add_case(op, TYPE_FP32, incoming, stored)

    # BF16 corners, with unlike cases in the two halves
    bf16_pairs = [
        (0x7FC0, 0x3F80),
        (0x3F80, 0x7F81),
        (0x7F80, 0xFF80),
        (0x7F80, 0x7F80),
        (0xFF80, 0x3F80),
        (0x0000, 0x8000),
        (0x8000, 0x8000),
        (0x3F80, 0xBF80),
        (0x0040, 0x0040),
        (0x007F, 0x0001),
        (0x0081, 0x8080),
        (0x0080, 0x8001),
        (0x3F80, 0x3B80),
        (0x3F81, 0x3B80),
        (0x3F80, 0x3B81),
        (0x3F80, 0xBB80),
        (0x3F81, 0xBB80),
        (0x7F7F, 0x7F7F),
        (0x7F7F, 0x7300),
        (0x7F7F, 0x7380),
        (0x3F80, 0x0001),
        (0xBF80, 0x0001),
        (0x4000, 0xBFFF),
        (0x4380, 0xBF80),
        (0x4380, 0xBF81),
        (0x007F, 0x8080),
        (0x0080, 0x0080),
        (0x3F80, 0x3F80),
    ]
    for index, (upper_left, upper_right) in enumerate(bf16_pairs):
        lower_left, lower_right = bf16_pairs[(index * 7 + 3) % len(bf16_pairs)]
        stored = (upper_left << 16) | lower_left
        incoming = (upper_right << 16) | lower_right
        for op in (OP_ADD, OP_MAX, OP_MIN):
            add_case(op, TYPE_BF16, stored, incoming)
            add_case(op, TYPE_BF16, incoming, stored)

    # BF16 halves stay apart
    for stored, incoming in [
        (0x3F807F7F, 0x3F807F7F),
        (0x3F80FF80, 0xBF807F80),
        (0x00018001, 0x80010001),
        (0x7FC00000, 0x00007FC0),
        (0x0000FFFF, 0x0000FFFF),
        (0x80008000, 0x00000000),
    ]:
        for op in (OP_ADD, OP_MAX, OP_MIN):
            add_case(op, TYPE_BF16, stored, incoming)
            add_case(op, TYPE_BF16, incoming, stored)

    # max and min of signed zeros in each half
    for stored, incoming in [(0x00008000, 0x80000000), (0x80000000, 0x00008000)]:
        for op in (OP_MAX, OP_MIN):
            add_case(op, TYPE_BF16, stored, incoming)

    # pass keeps NaN payloads and subnormals
    for dtype in (TYPE_INT32, TYPE_FP32, TYPE_BF16):
        for op in (OP_ADD, OP_MAX, OP_MIN):
            for incoming in (0x7F800001, 0xFFBFFFFF, 0x00000001, 0x80000001, 0x7FC17FC1, 0x7F81FF81, 0x80000000):
                cases.append((op, dtype, 1, 0x3F800000, incoming))
    return cases


# vector file

def gap(generator):
    kind = generator.randrange(10)
    if kind < 6:
        return 0
    if kind < 9:
        return generator.randrange(1, 4)
    return generator.randrange(4, 16)


def build(seed, count):
    generator = random.Random(seed)
    rows = []

    def emit(group, op, dtype, passing, stored, incoming):
        expected = combine(op, dtype, passing, stored, incoming)
        control = (group << 5) | (passing << 4) | (op << 2) | dtype
        rows.append((gap(generator), control, stored, incoming, expected))

    for op, dtype, passing, stored, incoming in directed_cases():
        emit(0, op, dtype, passing, stored, incoming)

    for group, dtype in ((1, TYPE_INT32), (2, TYPE_FP32), (3, TYPE_BF16)):
        for op in (OP_ADD, OP_MAX, OP_MIN):
            for _ in range(count):
                stored, incoming = random_pair(generator, dtype)
                emit(group, op, dtype, 0, stored, incoming)

    for _ in range(count):
        dtype = generator.choice((TYPE_INT32, TYPE_FP32, TYPE_BF16))
        op = generator.choice((OP_ADD, OP_MAX, OP_MIN))
        stored, incoming = random_pair(generator, dtype)
        emit(4, op, dtype, 1, stored, incoming)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2500, help="random cases per op and type")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    rows = build(arguments.seed, arguments.count)
    print(f"lane vectors: {len(rows)} cases, seed {arguments.seed}")
    counts = {}
    for row in rows:
        name = GROUPS[row[1] >> 5]
        counts[name] = counts.get(name, 0) + 1
    for name in GROUPS:
        print(f"  {name}: {counts.get(name, 0)}")

    lines = [f"// generated by {SCRIPT} --seed {arguments.seed} --count {arguments.count}; do not edit"]
    lines.append("// gap, control (group, pass, op, type), stored, incoming, expected")
    for idle, control, stored, incoming, expected in rows:
        lines.append(f"{idle:01x}{control:02x}{stored:08x}{incoming:08x}{expected:08x}")
    lines.append("f" * 27)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
