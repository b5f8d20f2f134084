"""Element operations of the model"""

import random
from fractions import Fraction

import numpy as np
import pytest

from model.elements import (
    OP_ADD, OP_MAX, OP_MIN, TYPE_INT32, TYPE_FP32, TYPE_BF16, FP32, BF16,
    combine, combine_beat, beat_from_elements, bf16_pack, fp32_from_parts, bf16_from_parts,
    fp32_from_ratio, bf16_from_ratio, fp32_to_bf16, fp_is_nan,
)

# FP32 constants typed in from the binary32 layout
ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
MINUS_ONE = 0xBF800000
MINUS_TWO = 0xC0000000
HALF_ULP_OF_ONE = 0x33800000
JUST_OVER_HALF_ULP_OF_ONE = 0x33800001
ONE_ULP_OF_ONE = 0x34000000
ONE_PLUS_ULP = 0x3F800001
ONE_PLUS_TWO_ULP = 0x3F800002
ALMOST_TWO = 0x3FFFFFFF
ALMOST_ONE = 0x3F7FFFFF
SMALLEST_SUBNORMAL = 0x00000001
LARGEST_SUBNORMAL = 0x007FFFFF
SMALLEST_NORMAL = 0x00800000
LARGEST_FINITE = 0x7F7FFFFF
HALF_ULP_OF_LARGEST = 0x73000000
BELOW_HALF_ULP_OF_LARGEST = 0x72FFFFFF
INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
QUIET_NAN = 0x7FC00000
SIGNALLING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFFFFFFF
PAYLOAD_NAN = 0x7FA5A5A5

FP32_ADD_CASES = [
    ("1 + 2", ONE, TWO, THREE),
    ("1 + 2^-24 ties to even, down", ONE, HALF_ULP_OF_ONE, ONE),
    ("2^-24 + 1 ties to even, down", HALF_ULP_OF_ONE, ONE, ONE),
    ("(1 + ulp) + 2^-24 ties to even, up", ONE_PLUS_ULP, HALF_ULP_OF_ONE, ONE_PLUS_TWO_ULP),
    ("1 + just over half ulp rounds up", ONE, JUST_OVER_HALF_ULP_OF_ONE, ONE_PLUS_ULP),
    ("1 + smallest subnormal is 1", ONE, SMALLEST_SUBNORMAL, ONE),
    ("carry into the exponent", ALMOST_TWO, HALF_ULP_OF_ONE, TWO),
    ("exact carry into the exponent", ALMOST_TWO, ONE_ULP_OF_ONE, TWO),
    ("cancellation is exact", ONE, 0xBF7FFFFF, HALF_ULP_OF_ONE),
    ("1 - (1 - 2^-24)", ONE, ALMOST_ONE | 0x80000000, HALF_ULP_OF_ONE),
    ("largest subnormal + smallest", LARGEST_SUBNORMAL, SMALLEST_SUBNORMAL, SMALLEST_NORMAL),
    ("smallest subnormal twice", SMALLEST_SUBNORMAL, SMALLEST_SUBNORMAL, 0x00000002),
    ("smallest normal less smallest subnormal", SMALLEST_NORMAL, 0x80000001, LARGEST_SUBNORMAL),
    ("subnormals kept in a sum", 0x00400000, 0x00200000, 0x00600000),
    ("largest finite twice overflows", LARGEST_FINITE, LARGEST_FINITE, INFINITY),
    ("negative overflow", 0xFF7FFFFF, 0xFF7FFFFF, MINUS_INFINITY),
    ("largest + half ulp ties up to infinity", LARGEST_FINITE, HALF_ULP_OF_LARGEST, INFINITY),
    ("largest + below half ulp stays", LARGEST_FINITE, BELOW_HALF_ULP_OF_LARGEST, LARGEST_FINITE),
    ("infinity + 1", INFINITY, ONE, INFINITY),
    ("-infinity + largest", MINUS_INFINITY, LARGEST_FINITE, MINUS_INFINITY),
    ("infinity + infinity", INFINITY, INFINITY, INFINITY),
    ("infinity + -infinity", INFINITY, MINUS_INFINITY, QUIET_NAN),
    ("-infinity + infinity", MINUS_INFINITY, INFINITY, QUIET_NAN),
    ("signalling NaN + 1", SIGNALLING_NAN, ONE, QUIET_NAN),
    ("1 + negative NaN", ONE, NEGATIVE_NAN, QUIET_NAN),
    ("NaN payload not kept", PAYLOAD_NAN, PLUS_ZERO, QUIET_NAN),
    ("NaN + infinity", PAYLOAD_NAN, INFINITY, QUIET_NAN),
    ("-0 + -0", MINUS_ZERO, MINUS_ZERO, MINUS_ZERO),
    ("-0 + +0", MINUS_ZERO, PLUS_ZERO, PLUS_ZERO),
    ("+0 + -0", PLUS_ZERO, MINUS_ZERO, PLUS_ZERO),
    ("1 + -1", ONE, MINUS_ONE, PLUS_ZERO),
    ("-1 + 1", MINUS_ONE, ONE, PLUS_ZERO),
    ("subnormal x + -x", 0x00000005, 0x80000005, PLUS_ZERO),
    ("-0 + 1", MINUS_ZERO, ONE, ONE),
    ("-0 + -1", MINUS_ZERO, MINUS_ONE, MINUS_ONE),
    ("-1 + -2", MINUS_ONE, MINUS_TWO, 0xC0400000),
]

FP32_MAX_MIN_CASES = [
    ("-0 and +0", MINUS_ZERO, PLUS_ZERO, PLUS_ZERO, MINUS_ZERO),
    ("+0 and -0", PLUS_ZERO, MINUS_ZERO, PLUS_ZERO, MINUS_ZERO),
    ("1 and 2", ONE, TWO, TWO, ONE),
    ("-1 and -2", MINUS_ONE, MINUS_TWO, MINUS_ONE, MINUS_TWO),
    ("-1 and 1", MINUS_ONE, ONE, ONE, MINUS_ONE),
    ("subnormal and +0", SMALLEST_SUBNORMAL, PLUS_ZERO, SMALLEST_SUBNORMAL, PLUS_ZERO),
    ("negative subnormal and -0", 0x80000001, MINUS_ZERO, MINUS_ZERO, 0x80000001),
    ("infinities", MINUS_INFINITY, INFINITY, INFINITY, MINUS_INFINITY),
    ("-infinity and -largest", MINUS_INFINITY, 0xFF7FFFFF, 0xFF7FFFFF, MINUS_INFINITY),
    ("NaN first", PAYLOAD_NAN, ONE, QUIET_NAN, QUIET_NAN),
    ("NaN second", ONE, NEGATIVE_NAN, QUIET_NAN, QUIET_NAN),
    ("NaN and infinity", INFINITY, SIGNALLING_NAN, QUIET_NAN, QUIET_NAN),
]

# BF16 constants typed in from the bfloat16 layout
BF_ONE = 0x3F80
BF_TWO = 0x4000
BF_HALF_ULP_OF_ONE = 0x3B80
BF_ONE_PLUS_ULP = 0x3F81
BF_ONE_PLUS_TWO_ULP = 0x3F82
BF_LARGEST_SUBNORMAL = 0x007F
BF_SMALLEST_NORMAL = 0x0080
BF_LARGEST_FINITE = 0x7F7F
BF_HALF_ULP_OF_LARGEST = 0x7B00
BF_INFINITY = 0x7F80
BF_MINUS_INFINITY = 0xFF80
BF_MINUS_ZERO = 0x8000
BF_NAN = 0x7FC0

BF16_ADD_CASES = [
    ("1 + 1", BF_ONE, BF_ONE, BF_TWO),
    ("1 + 2^-8 ties to even, down", BF_ONE, BF_HALF_ULP_OF_ONE, BF_ONE),
    ("(1 + ulp) + 2^-8 ties to even, up", BF_ONE_PLUS_ULP, BF_HALF_ULP_OF_ONE, BF_ONE_PLUS_TWO_ULP),
    ("1 + just over half ulp", BF_ONE, 0x3B81, BF_ONE_PLUS_ULP),
    ("carry into the exponent", 0x3FFF, BF_HALF_ULP_OF_ONE, BF_TWO),
    ("largest subnormal + smallest", BF_LARGEST_SUBNORMAL, 0x0001, BF_SMALLEST_NORMAL),
    ("smallest normal less smallest subnormal", BF_SMALLEST_NORMAL, 0x8001, BF_LARGEST_SUBNORMAL),
    ("largest twice overflows", BF_LARGEST_FINITE, BF_LARGEST_FINITE, BF_INFINITY),
    ("largest + half ulp ties up to infinity", BF_LARGEST_FINITE, BF_HALF_ULP_OF_LARGEST, BF_INFINITY),
    ("largest + below half ulp stays", BF_LARGEST_FINITE, 0x7AFF, BF_LARGEST_FINITE),
    ("infinity + -infinity", BF_INFINITY, BF_MINUS_INFINITY, BF_NAN),
    ("NaN + 1", 0x7F81, BF_ONE, BF_NAN),
    ("negative NaN", 0xFFFF, BF_ONE, BF_NAN),
    ("-0 + -0", BF_MINUS_ZERO, BF_MINUS_ZERO, BF_MINUS_ZERO),
    ("-0 + +0", BF_MINUS_ZERO, 0x0000, 0x0000),
    ("1 + -1", BF_ONE, 0xBF80, 0x0000),
]

BF16_MAX_MIN_CASES = [
    ("-0 and +0", BF_MINUS_ZERO, 0x0000, 0x0000, BF_MINUS_ZERO),
    ("1 and 2", BF_ONE, BF_TWO, BF_TWO, BF_ONE),
    ("-1 and -2", 0xBF80, 0xC000, 0xBF80, 0xC000),
    ("NaN", 0x7F81, BF_ONE, BF_NAN, BF_NAN),
]


def fp_value(fmt, bits):
    """Exact value of a finite encoding as a Fraction."""
    exponent_field = bits >> fmt.fraction_bits & fmt.exponent_max
    fraction = bits & fmt.fraction_mask
    if exponent_field == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** fmt.quantum_min
    else:
        magnitude = Fraction(fraction | 1 << fmt.fraction_bits) * Fraction(2) ** (exponent_field - fmt.bias - fmt.fraction_bits)
    return -magnitude if bits >> (fmt.width - 1) else magnitude


def fp_nearest(fmt, value):
    """Nearest encoding of a nonzero Fraction, found by stepping exponents."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    exponent = max(exponent, 1 - fmt.bias)
    unit = Fraction(2) ** (exponent - fmt.fraction_bits)
    count = magnitude / unit
    whole = count.numerator // count.denominator
    rest = count - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << (fmt.fraction_bits + 1):
        whole >>= 1
        exponent += 1
    if exponent > fmt.bias:
        return sign << (fmt.width - 1) | fmt.infinity
    if whole < 1 << fmt.fraction_bits:
        return sign << (fmt.width - 1) | whole
    field = exponent + fmt.bias
    return sign << (fmt.width - 1) | field << fmt.fraction_bits | (whole & fmt.fraction_mask)


def random_pair(rng, fmt):
    """Two random encodings, half of them with close exponents so that rounding matters."""
    a = rng.getrandbits(fmt.width)
    if rng.random() < 0.5:
        b = a ^ rng.getrandbits(fmt.fraction_bits + 3) ^ (rng.getrandbits(1) << (fmt.width - 1))
    else:
        b = rng.getrandbits(fmt.width)
    return a, b


@pytest.mark.parametrize("name, a, b, expected", FP32_ADD_CASES, ids=[case[0] for case in FP32_ADD_CASES])
def test_fp32_add_known(name, a, b, expected):
    assert combine(OP_ADD, TYPE_FP32, a, b) == expected


@pytest.mark.parametrize("name, a, b, maximum, minimum", FP32_MAX_MIN_CASES, ids=[case[0] for case in FP32_MAX_MIN_CASES])
def test_fp32_max_min_known(name, a, b, maximum, minimum):
    assert combine(OP_MAX, TYPE_FP32, a, b) == maximum
    assert combine(OP_MIN, TYPE_FP32, a, b) == minimum


@pytest.mark.parametrize("name, a, b, expected", BF16_ADD_CASES, ids=[case[0] for case in BF16_ADD_CASES])
def test_bf16_add_known(name, a, b, expected):
    assert combine(OP_ADD, TYPE_BF16, a, b) == expected
    assert combine(OP_ADD, TYPE_BF16, a << 16, b << 16) == expected << 16


@pytest.mark.parametrize("name, a, b, maximum, minimum", BF16_MAX_MIN_CASES, ids=[case[0] for case in BF16_MAX_MIN_CASES])
def test_bf16_max_min_known(name, a, b, maximum, minimum):
    assert combine(OP_MAX, TYPE_BF16, a, b) == maximum
    assert combine(OP_MIN, TYPE_BF16, a << 16, b << 16) == minimum << 16


def test_bf16_halves_are_separate():
    stored = bf16_pack(BF_ONE, 0x7F81)
    incoming = bf16_pack(BF_ONE, BF_ONE)
    assert combine(OP_ADD, TYPE_BF16, stored, incoming) == bf16_pack(BF_TWO, BF_NAN)
    assert combine(OP_ADD, TYPE_BF16, bf16_pack(0x007F, BF_LARGEST_FINITE), bf16_pack(0x0001, BF_LARGEST_FINITE)) == 0x7F800080
    assert combine(OP_MAX, TYPE_BF16, bf16_pack(BF_MINUS_ZERO, BF_ONE), bf16_pack(0x0000, 0xBF80)) == bf16_pack(0x0000, BF_ONE)


INT32_CASES = [
    ("add wraps at the top", OP_ADD, 0x7FFFFFFF, 0x00000001, 0x80000000),
    ("add wraps to zero", OP_ADD, 0xFFFFFFFF, 0x00000001, 0x00000000),
    ("add of two negatives", OP_ADD, 0x80000000, 0x80000000, 0x00000000),
    ("signed max of -1 and 1", OP_MAX, 0xFFFFFFFF, 0x00000001, 0x00000001),
    ("signed max of -1 and 0", OP_MAX, 0xFFFFFFFF, 0x00000000, 0x00000000),
    ("signed min of extremes", OP_MIN, 0x80000000, 0x7FFFFFFF, 0x80000000),
    ("signed min of -1 and -2", OP_MIN, 0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFE),
]


@pytest.mark.parametrize("name, op, a, b, expected", INT32_CASES, ids=[case[0] for case in INT32_CASES])
def test_int32_known(name, op, a, b, expected):
    assert combine(op, TYPE_INT32, a, b) == expected


def test_reserved_codes_refused():
    with pytest.raises(ValueError):
        combine(3, TYPE_INT32, 0, 0)
    with pytest.raises(ValueError):
        combine(OP_ADD, 3, 0, 0)


def test_builders():
    assert fp32_from_parts(0, 127, 0) == ONE
    assert fp32_from_parts(1, 255, 0) == MINUS_INFINITY
    assert bf16_from_parts(0, 127, 0) == BF_ONE
    assert fp32_from_ratio(3) == THREE
    assert fp32_from_ratio(-1, 2) == 0xBF000000
    assert fp32_from_ratio(1, 10) == 0x3DCCCCCD
    assert fp32_from_ratio(1, 1 << 149) == SMALLEST_SUBNORMAL
    assert fp32_from_ratio(1, 1 << 150) == PLUS_ZERO
    assert fp32_from_ratio(3, 1 << 151) == SMALLEST_SUBNORMAL
    assert bf16_from_ratio(1, 3) == 0x3EAB
    assert fp32_to_bf16(0x3F808000) == BF_ONE
    assert fp32_to_bf16(0x3F818000) == BF_ONE_PLUS_TWO_ULP
    assert fp32_to_bf16(PAYLOAD_NAN) == BF_NAN


def test_combine_beat_places_elements():
    stored = beat_from_elements([ONE, TWO, MINUS_ZERO, INFINITY, 5, 0xFFFFFFFF, PAYLOAD_NAN, LARGEST_SUBNORMAL])
    incoming = beat_from_elements([ONE, ONE, MINUS_ZERO, MINUS_INFINITY, 7, 1, ONE, SMALLEST_SUBNORMAL])
    expected = beat_from_elements([TWO, THREE, MINUS_ZERO, QUIET_NAN, 0x0000000C, QUIET_NAN, QUIET_NAN, SMALLEST_NORMAL])
    assert combine_beat(OP_ADD, TYPE_FP32, stored, incoming) == expected
    integers = beat_from_elements(range(8))
    assert combine_beat(OP_ADD, TYPE_INT32, integers, integers) == beat_from_elements([2 * e for e in range(8)])
    assert combine_beat(OP_MAX, TYPE_INT32, integers, beat_from_elements([0xFFFFFFFF] * 8)) == integers


def test_fp32_add_matches_numpy():
    rng = random.Random(20240)
    compared = 0
    with np.errstate(all="ignore"):
        for _ in range(20000):
            a, b = random_pair(rng, FP32)
            operands = np.array([a, b], dtype=np.uint32).view(np.float32)
            total = np.float32(operands[0] + operands[1])
            if np.isnan(total):
                assert combine(OP_ADD, TYPE_FP32, a, b) == QUIET_NAN
                continue
            assert combine(OP_ADD, TYPE_FP32, a, b) == int(np.array([total]).view(np.uint32)[0]), (hex(a), hex(b))
            compared += 1
    print(f"compared {compared} FP32 sums with numpy")
    assert compared > 19000


@pytest.mark.parametrize("fmt, dtype, shift", [(FP32, TYPE_FP32, 0), (BF16, TYPE_BF16, 0), (BF16, TYPE_BF16, 16)], ids=["fp32", "bf16-low", "bf16-high"])
def test_fp_ops_match_exact_fractions(fmt, dtype, shift):
    rng = random.Random(77 + shift)
    for _ in range(5000):
        a, b = random_pair(rng, fmt)
        results = [combine(op, dtype, a << shift, b << shift) >> shift for op in (OP_ADD, OP_MAX, OP_MIN)]
        if fp_is_nan(fmt, a) or fp_is_nan(fmt, b):
            assert results == [fmt.quiet_nan] * 3
            continue
        finite = all((x & fmt.magnitude_mask) < fmt.infinity for x in (a, b))
        if finite:
            exact = fp_value(fmt, a) + fp_value(fmt, b)
            if exact != 0:
                assert results[0] == fp_nearest(fmt, exact), (hex(a), hex(b))
            low, high = sorted((a, b), key=lambda x: (fp_value(fmt, x), -(x >> (fmt.width - 1))))
            assert results[1] == high and results[2] == low, (hex(a), hex(b))
