# FP32 arithmetic of the solver
#
# Values are Python ints holding the 32-bit pattern. Every operation rounds
# to nearest even, flushes subnormal inputs and results to zero of the same
# sign and returns the canonical NaN.

import math

NAN = 0x7FC00000
POS_INF = 0x7F800000
ONE = 0x3F800000
NEG_ZERO = 0x80000000


# Field access

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def flush(x):
    """Return x with a subnormal value replaced by a zero of the same sign."""
    x &= 0xFFFFFFFF
    if exponent_of(x) == 0:
        return x & 0x80000000
    return x


def is_zero(x):
    return exponent_of(x) == 0


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Rounding

def round_pack(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale (magnitude > 0) to FP32.

    The significand is rounded to 24 bits, ties to even, as if the exponent
    range were unbounded. A biased exponent above 254 gives infinity, one
    below 1 gives zero.
    """
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = scale + shift + 23 + 127
    if biased >= 255:
        return pack(sign, 255, 0)
    if biased <= 0:
        return pack(sign, 0, 0)
    return pack(sign, biased, kept & 0x7FFFFF)


def _significand(x):
    return fraction_of(x) | 0x800000


# Arithmetic

def mul(a, b):
    a = flush(a)
    b = flush(b)
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return pack(sign, 255, 0)
    if is_zero(a) or is_zero(b):
        return pack(sign, 0, 0)
    scale = exponent_of(a) + exponent_of(b) - 300
    return round_pack(sign, _significand(a) * _significand(b), scale)


def add(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return pack(sign_of(a) & sign_of(b), 0, 0)
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    low = min(exponent_of(a), exponent_of(b))
    total = 0
    for x in (a, b):
        term = _significand(x) << (exponent_of(x) - low)
        total += -term if sign_of(x) else term
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low - 150)


def madd(a, b, c, negate=False):
    """Return c + a*b, or c - a*b, with the product rounded first."""
    product = mul(a, b)
    if negate and not is_nan(product):
        product ^= 0x80000000
    return add(product, c)


# Conversions

def int_to_fp32_scaled(value, shift):
    """Return the FP32 value of value * 2**-shift, rounded to nearest even."""
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), -shift)


def fp32_to_fixed(x, shift, low, high):
    """Return (n, flag): x * 2**shift rounded to nearest even, clipped to
    low..high. NaN gives 0. The flag marks a clip or a NaN."""
    x = flush(x)
    if is_nan(x):
        return 0, True
    if is_inf(x):
        return (low, True) if sign_of(x) else (high, True)
    if is_zero(x):
        return 0, False
    scale = exponent_of(x) - 150 + shift
    magnitude = _significand(x)
    if scale >= 0:
        rounded = magnitude << scale
    else:
        drop = -scale
        rounded = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (rounded & 1)):
            rounded += 1
    value = -rounded if sign_of(x) else rounded
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


# Reciprocal square root

RSQRT_INDEX_BITS = 6
RSQRT_STEP_BITS = 11


def _rsqrt_table():
    table = []
    for odd in (0, 1):
        width = (2.0 if odd else 1.0) / 64
        for index in range(64):
            start = (2.0 if odd else 1.0) + index * width
            end = start + width
            first = 1.0 / math.sqrt(start)
            last = 1.0 / math.sqrt(end)
            middle = 1.0 / math.sqrt(start + width / 2)
            sag = (first + last) / 2 - middle
            base = round((first - sag / 2) * 2**18)
            slope = round((first - last) * 2**18)
            table.append((base, slope))
    return table


RSQRT_TABLE = _rsqrt_table()


def _floor_shift(value, shift):
    return value >> shift


def rsqrt_steps(x):
    """Return the intermediate integers of rsqrt for a positive normal x."""
    exponent = exponent_of(x)
    fraction = fraction_of(x)
    odd = 1 if exponent % 2 == 0 else 0
    operand = (0x800000 | fraction) << odd
    base, slope = RSQRT_TABLE[odd * 64 + (fraction >> 17)]
    step = (fraction >> 6) & 0x7FF
    seed = _floor_shift((base << 11) - slope * step, 11)
    root = _floor_shift(operand * seed, 13)
    error = _floor_shift(root * seed - (1 << 46), 16)
    correction = ~error
    refined = _floor_shift((seed << 31) + seed * correction, 19)
    return dict(odd=odd, operand=operand, base=base, slope=slope, step=step,
                seed=seed, root=root, error=error, refined=refined)


def rsqrt(x):
    """Return 1/sqrt(x) for a positive normal x or +infinity.

    Other inputs (zero, negative, NaN) return +0; the solver never uses them.
    """
    x = flush(x)
    if sign_of(x) or is_zero(x) or is_nan(x) or is_inf(x):
        return 0
    steps = rsqrt_steps(x)
    refined = steps['refined']
    biased = (380 - exponent_of(x)) >> 1
    if refined >= 1 << 30:
        significand = (refined + (1 << 6)) >> 7
        biased += 1
    else:
        significand = (refined + (1 << 5)) >> 6
    if significand >= 1 << 24:
        significand >>= 1
        biased += 1
    return pack(0, biased, significand & 0x7FFFFF)


# Host conversion for tests

def from_float(value):
    import struct
    return struct.unpack('<I', struct.pack('<f', value))[0]


def to_float(x):
    import struct
    return struct.unpack('<f', struct.pack('<I', x & 0xFFFFFFFF))[0]
