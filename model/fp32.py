# FP32 arithmetic of the lanes

import struct
import sys

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
FIX_MAX = (1 << 23) - 1
FIX_MIN = -(1 << 23)

NAN = 0
INFINITY = 1
ZERO = 2
NORMAL = 3


def from_float(value):
    """Bit pattern of a Python float rounded to FP32 by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def decode(a):
    # Denormals read as zero of the same sign.
    sign = (a >> 31) & 1
    exponent = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    if exponent == 0xFF:
        return (NAN if fraction else INFINITY), sign, exponent, fraction
    if exponent == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, exponent, fraction


def zero(sign):
    return sign << 31


def infinity(sign):
    return POSITIVE_INFINITY | (sign << 31)


def round_pack(sign, mantissa, scale):
    """Round sign * mantissa * 2^scale to 24 bits, ties to even, then pack."""
    width = mantissa.bit_length()
    shift = width - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = mantissa << -shift

    # kept is in [2^23, 2^24), so the value is kept * 2^(scale + shift)
    biased = scale + shift + 23 + 127
    if biased > 254:
        return infinity(sign)
    if biased < 1:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fmul(a, b):
    kind_a, sign_a, exp_a, frac_a = decode(a)
    kind_b, sign_b, exp_b, frac_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITY or kind_b == INFINITY:
        if kind_a == ZERO or kind_b == ZERO:
            return CANONICAL_NAN
        return infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero(sign)
    mantissa = ((1 << 23) | frac_a) * ((1 << 23) | frac_b)
    return round_pack(sign, mantissa, exp_a + exp_b - 300)


def fadd(a, b):
    kind_a, sign_a, exp_a, frac_a = decode(a)
    kind_b, sign_b, exp_b, frac_b = decode(b)
    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN

    # infinities
    if kind_a == INFINITY and kind_b == INFINITY:
        return infinity(sign_a) if sign_a == sign_b else CANONICAL_NAN
    if kind_a == INFINITY:
        return infinity(sign_a)
    if kind_b == INFINITY:
        return infinity(sign_b)

    # zeros
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)
    if kind_b == ZERO:
        return a
    if kind_a == ZERO:
        return b

    # exact sum on a common scale
    low = min(exp_a, exp_b)
    value_a = ((1 << 23) | frac_a) << (exp_a - low)
    value_b = ((1 << 23) | frac_b) << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), low - 150)


def fneg(a):
    return a ^ SIGN_BIT


def fabs(a):
    return a & 0x7FFFFFFF


def order_key(a):
    """Integer with the order of the value, or None for NaN."""
    kind, sign, exponent, fraction = decode(a)
    if kind == NAN:
        return None
    if kind == ZERO:
        return 0
    magnitude = (exponent << 23) | fraction
    return -magnitude if sign else magnitude


def flt(a, b):
    key_a = order_key(a)
    key_b = order_key(b)
    if key_a is None or key_b is None:
        return False
    return key_a < key_b


def fgt(a, b):
    key_a = order_key(a)
    key_b = order_key(b)
    if key_a is None or key_b is None:
        return False
    return key_a > key_b


def fge(a, b):
    key_a = order_key(a)
    key_b = order_key(b)
    if key_a is None or key_b is None:
        return False
    return key_a >= key_b


def reciprocal_seed(index):
    """16-bit table entry: 2^25 / (513 + 2 index), rounded half up."""
    divisor = 513 + 2 * index
    return ((1 << 26) + divisor) // (2 * divisor)


RECIPROCAL_TABLE = [reciprocal_seed(index) for index in range(256)]


def frcp(a):
    kind, sign, exponent, fraction = decode(a)
    if kind == NAN:
        return CANONICAL_NAN
    if kind == ZERO:
        return infinity(sign)
    if kind == INFINITY:
        return zero(sign)

    # power of two
    if fraction == 0:
        biased = 254 - exponent
        if biased < 1:
            return zero(sign)
        return (sign << 31) | (biased << 23)

    # table seed and one Newton step, truncated
    seed = RECIPROCAL_TABLE[fraction >> 15]
    mantissa = (1 << 23) | fraction
    product = mantissa * seed
    error = (1 << 40) - product
    result = seed * (error >> 14)
    if (result >> 40) & 1:
        result_fraction = (result >> 17) & 0x7FFFFF
        biased = 253 - exponent
    else:
        result_fraction = (result >> 16) & 0x7FFFFF
        biased = 252 - exponent
    if biased < 1:
        return zero(sign)
    return (sign << 31) | (biased << 23) | result_fraction


def f2fix(a):
    """Signed 16.8 fixed point as a Python integer in [-2^23, 2^23 - 1]."""
    kind, sign, exponent, fraction = decode(a)
    if kind == NAN or kind == ZERO:
        return 0
    if kind == INFINITY:
        return FIX_MIN if sign else FIX_MAX

    # value * 256 = mantissa * 2^(exponent - 142)
    mantissa = (1 << 23) | fraction
    shift = 142 - exponent
    if shift <= 0:
        magnitude = 1 << 24
    else:
        magnitude = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
    if sign:
        return max(-magnitude, FIX_MIN)
    return min(magnitude, FIX_MAX)


OPERATIONS = {
    "fmul": (fmul, 2),
    "fadd": (fadd, 2),
    "fneg": (fneg, 1),
    "fabs": (fabs, 1),
    "flt": (flt, 2),
    "fgt": (fgt, 2),
    "fge": (fge, 2),
    "frcp": (frcp, 1),
    "f2fix": (f2fix, 1),
}


def main(arguments):
    if len(arguments) < 2 or arguments[0] not in OPERATIONS:
        print("usage: fp32.py {%s} HEXA [HEXB]" % ",".join(OPERATIONS), file=sys.stderr)
        return 2
    function, count = OPERATIONS[arguments[0]]
    if len(arguments) != count + 1:
        print("%s takes %d operand(s)" % (arguments[0], count), file=sys.stderr)
        return 2
    operands = [int(text, 16) & 0xFFFFFFFF for text in arguments[1:]]
    result = function(*operands)

    # comparisons print 0 or 1, f2fix its 24-bit two's complement
    if isinstance(result, bool):
        print(int(result))
    elif function is f2fix:
        print("%06x" % (result & 0xFFFFFF))
    else:
        print("%08x" % result)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
