"""Combine operations on elements"""

OP_ADD = 0
OP_MAX = 1
OP_MIN = 2

TYPE_INT32 = 0
TYPE_FP32 = 1
TYPE_BF16 = 2

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

ELEMENTS = 8
MASK32 = 0xFFFFFFFF
MASK256 = (1 << 256) - 1


class Format:
    """Binary floating-point format given by its exponent and fraction widths."""

    def __init__(self, exponent_bits, fraction_bits, quiet_nan):
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.width = 1 + exponent_bits + fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.exponent_max = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.magnitude_mask = (1 << (self.width - 1)) - 1
        self.sign_bit = 1 << (self.width - 1)
        self.quiet_nan = quiet_nan
        self.infinity = self.exponent_max << fraction_bits

        # lowest exponent of one unit in the last place, that of subnormals
        self.quantum_min = 1 - self.bias - fraction_bits


FP32 = Format(8, 23, FP32_NAN)
BF16 = Format(8, 7, BF16_NAN)


# Field access

def fp_sign(fmt, bits):
    """Sign bit of an encoding."""
    return bits >> (fmt.width - 1) & 1


def fp_is_nan(fmt, bits):
    """True for any NaN encoding, quiet or signalling."""
    return (bits & fmt.magnitude_mask) > fmt.infinity


def fp_is_inf(fmt, bits):
    """True for either infinity."""
    return (bits & fmt.magnitude_mask) == fmt.infinity


def fp_decode(fmt, bits):
    """Finite encoding as (sign, integer significand, exponent of its last bit)."""
    sign = fp_sign(fmt, bits)
    exponent = bits >> fmt.fraction_bits & fmt.exponent_max
    fraction = bits & fmt.fraction_mask
    if exponent == 0:
        return sign, fraction, fmt.quantum_min
    significand = fraction | (1 << fmt.fraction_bits)
    return sign, significand, exponent - fmt.bias - fmt.fraction_bits


def fp_encode(fmt, sign, significand, exponent):
    """Encoding of sign * significand * 2^exponent, rounded to nearest even."""
    if significand == 0:
        return sign << (fmt.width - 1)

    # pick the quantum of the result
    top = exponent + significand.bit_length() - 1
    quantum = max(top, 1 - fmt.bias) - fmt.fraction_bits

    # round to nearest, ties to even
    shift = quantum - exponent
    if shift <= 0:
        rounded = significand << -shift
    else:
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    # renormalize after a carry out of the significand
    if rounded >> (fmt.fraction_bits + 1):
        rounded >>= 1
        quantum += 1

    # pack subnormal, normal or overflow
    if rounded >> fmt.fraction_bits == 0:
        field = 0
    else:
        field = quantum + fmt.fraction_bits + fmt.bias
    if field >= fmt.exponent_max:
        return (sign << (fmt.width - 1)) | fmt.infinity
    return (sign << (fmt.width - 1)) | (field << fmt.fraction_bits) | (rounded & fmt.fraction_mask)


def fp_from_parts(fmt, sign, exponent_field, fraction):
    """Encoding from raw sign, biased exponent field and fraction field."""
    return ((sign & 1) << (fmt.width - 1)) | ((exponent_field & fmt.exponent_max) << fmt.fraction_bits) | (fraction & fmt.fraction_mask)


def fp32_from_parts(sign, exponent_field, fraction):
    """FP32 encoding from sign, biased exponent field and 23-bit fraction."""
    return fp_from_parts(FP32, sign, exponent_field, fraction)


def bf16_from_parts(sign, exponent_field, fraction):
    """BF16 encoding from sign, biased exponent field and 7-bit fraction."""
    return fp_from_parts(BF16, sign, exponent_field, fraction)


def fp_from_ratio(fmt, numerator, denominator=1):
    """Encoding of an exact rational value, rounded to nearest even."""
    sign = 1 if numerator < 0 else 0
    numerator = abs(numerator)
    if numerator == 0:
        return 0

    # scale so that the integer part carries enough bits to round
    exponent = 0
    while numerator < denominator << (fmt.fraction_bits + 2):
        numerator <<= 1
        exponent -= 1
    while numerator >= denominator << (fmt.fraction_bits + 3):
        denominator <<= 1
        exponent += 1

    # keep a sticky bit for the discarded remainder
    quotient, remainder = divmod(numerator, denominator)
    significand = quotient << 1 | (remainder != 0)
    return fp_encode(fmt, sign, significand, exponent - 1)


def fp32_from_ratio(numerator, denominator=1):
    """FP32 encoding of numerator / denominator, rounded to nearest even."""
    return fp_from_ratio(FP32, numerator, denominator)


def bf16_from_ratio(numerator, denominator=1):
    """BF16 encoding of numerator / denominator, rounded to nearest even."""
    return fp_from_ratio(BF16, numerator, denominator)


# Floating-point operations

def fp_add(fmt, a, b):
    """Sum of two encodings with the engine's NaN, infinity and zero rules."""
    if fp_is_nan(fmt, a) or fp_is_nan(fmt, b):
        return fmt.quiet_nan

    # infinities
    if fp_is_inf(fmt, a) and fp_is_inf(fmt, b):
        return a if a == b else fmt.quiet_nan
    if fp_is_inf(fmt, a):
        return a
    if fp_is_inf(fmt, b):
        return b

    # exact sum on a common exponent
    sign_a, significand_a, exponent_a = fp_decode(fmt, a)
    sign_b, significand_b, exponent_b = fp_decode(fmt, b)
    exponent = min(exponent_a, exponent_b)
    total = (-1) ** sign_a * (significand_a << (exponent_a - exponent))
    total += (-1) ** sign_b * (significand_b << (exponent_b - exponent))

    # zero is -0 only when both operands are negative
    if total == 0:
        return (sign_a & sign_b) << (fmt.width - 1)
    return fp_encode(fmt, 1 if total < 0 else 0, abs(total), exponent)


def fp_order_key(fmt, bits):
    """Integer that orders non-NaN encodings numerically, with -0 below +0."""
    magnitude = bits & fmt.magnitude_mask
    if fp_sign(fmt, bits):
        return -magnitude - 1
    return magnitude


def fp_max(fmt, a, b):
    """Maximum of two encodings, the quiet NaN if either is a NaN."""
    if fp_is_nan(fmt, a) or fp_is_nan(fmt, b):
        return fmt.quiet_nan
    return a if fp_order_key(fmt, a) >= fp_order_key(fmt, b) else b


def fp_min(fmt, a, b):
    """Minimum of two encodings, the quiet NaN if either is a NaN."""
    if fp_is_nan(fmt, a) or fp_is_nan(fmt, b):
        return fmt.quiet_nan
    return a if fp_order_key(fmt, a) <= fp_order_key(fmt, b) else b


FP_OPERATIONS = {OP_ADD: fp_add, OP_MAX: fp_max, OP_MIN: fp_min}


# Integer operations

def int32_signed(value):
    """Two's complement reading of a 32-bit word."""
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def int32_bits(value):
    """32-bit word of a Python integer, wrapped modulo 2^32."""
    return value & MASK32


def int32_combine(op, a, b):
    """INT32 add, maximum or minimum of two 32-bit words."""
    if op == OP_ADD:
        return (a + b) & MASK32
    if op == OP_MAX:
        return a if int32_signed(a) >= int32_signed(b) else b
    return a if int32_signed(a) <= int32_signed(b) else b


# BF16 packing

def bf16_pack(low, high):
    """Element holding two BF16 values, low in bits 15:0 and high in 31:16."""
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def bf16_unpack(element):
    """Pair (low, high) of BF16 values of one element."""
    return element & 0xFFFF, element >> 16 & 0xFFFF


def fp32_to_bf16(bits):
    """BF16 value of an FP32 encoding, rounded to nearest even."""
    if fp_is_nan(FP32, bits):
        return BF16_NAN
    if fp_is_inf(FP32, bits):
        return (bits >> 16) & 0xFF80
    sign, significand, exponent = fp_decode(FP32, bits)
    return fp_encode(BF16, sign, significand, exponent)


# Element and beat combine

def check_codes(op, dtype):
    """Raise ValueError for a reserved or unknown op or type code."""
    if op not in (OP_ADD, OP_MAX, OP_MIN):
        raise ValueError(f"reserved op code {op}")
    if dtype not in (TYPE_INT32, TYPE_FP32, TYPE_BF16):
        raise ValueError(f"reserved type code {dtype}")


def combine(op, dtype, stored, incoming):
    """Combine one 32-bit element of an incoming chunk into the stored one."""
    check_codes(op, dtype)
    stored &= MASK32
    incoming &= MASK32
    if dtype == TYPE_INT32:
        return int32_combine(op, stored, incoming)
    operation = FP_OPERATIONS[op]
    if dtype == TYPE_FP32:
        return operation(FP32, stored, incoming)

    # combine the two halves separately
    stored_low, stored_high = bf16_unpack(stored)
    incoming_low, incoming_high = bf16_unpack(incoming)
    low = operation(BF16, stored_low, incoming_low)
    high = operation(BF16, stored_high, incoming_high)
    return bf16_pack(low, high)


def beat_elements(payload):
    """List of the eight 32-bit elements of a 256-bit payload, element 0 first."""
    return [payload >> (32 * e) & MASK32 for e in range(ELEMENTS)]


def beat_from_elements(elements):
    """256-bit payload from eight 32-bit elements, element 0 first."""
    if len(elements) != ELEMENTS:
        raise ValueError(f"a beat holds {ELEMENTS} elements, not {len(elements)}")
    payload = 0
    for e, element in enumerate(elements):
        payload |= (element & MASK32) << (32 * e)
    return payload


def combine_beat(op, dtype, stored, incoming):
    """Combine a 256-bit incoming payload into the stored one, element by element."""
    check_codes(op, dtype)
    pairs = zip(beat_elements(stored & MASK256), beat_elements(incoming & MASK256))
    return beat_from_elements([combine(op, dtype, s, i) for s, i in pairs])
