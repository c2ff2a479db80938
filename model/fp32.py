import struct
import sys

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
MAX_FINITE = 0x7F7FFFFF

MANTISSA_BITS = 24
MIN_EXPONENT = -126
MAX_EXPONENT = 127


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_infinite(x):
    return (x & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_finite(x):
    return (x & 0x7F800000) != 0x7F800000


def is_zero(x):
    # subnormals count as zero
    return (x & 0x7F800000) == 0


def is_positive(x):
    return not is_nan(x) and not is_zero(x) and (x & SIGN_BIT) == 0


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


def _sign(x):
    return (x >> 31) & 1


def _significand(x):
    # value = mantissa * 2**exponent for a normal operand
    biased = (x >> 23) & 0xFF
    return (x & 0x007FFFFF) | 0x00800000, biased - 150


def _zero(sign):
    return SIGN_BIT if sign else 0


def _infinity(sign):
    return (SIGN_BIT if sign else 0) | POSITIVE_INFINITY


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP32."""
    length = magnitude.bit_length()
    if length > MANTISSA_BITS:
        shift = length - MANTISSA_BITS
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> MANTISSA_BITS:
            quotient >>= 1
            shift += 1
        exponent += shift
    else:
        quotient = magnitude << (MANTISSA_BITS - length)
        exponent -= MANTISSA_BITS - length

    # quotient is now in [2**23, 2**24)
    unbiased = exponent + MANTISSA_BITS - 1
    if unbiased < MIN_EXPONENT:
        return _zero(sign)
    if unbiased > MAX_EXPONENT:
        return _infinity(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (quotient & 0x007FFFFF)


def fma(a, b, c, negate_product=False, negate_addend=False):
    """Correctly rounded a*b + c, with optional negation of the product and addend."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = _sign(a) ^ _sign(b) ^ int(bool(negate_product))
    addend_sign = _sign(c) ^ int(bool(negate_addend))

    # infinities
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinite(c) and addend_sign != product_sign:
            return CANONICAL_NAN
        return _infinity(product_sign)
    if is_infinite(c):
        return _infinity(addend_sign)

    # exact sum over a common exponent
    product_zero = is_zero(a) or is_zero(b)
    addend_zero = is_zero(c)
    if product_zero and addend_zero:
        return _zero(product_sign & addend_sign)

    terms = []
    if not product_zero:
        mantissa_a, exponent_a = _significand(a)
        mantissa_b, exponent_b = _significand(b)
        terms.append((product_sign, mantissa_a * mantissa_b, exponent_a + exponent_b))
    if not addend_zero:
        mantissa_c, exponent_c = _significand(c)
        terms.append((addend_sign, mantissa_c, exponent_c))

    base = min(exponent for _, _, exponent in terms)
    total = 0
    for sign, magnitude, exponent in terms:
        aligned = magnitude << (exponent - base)
        total += -aligned if sign else aligned

    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), base)


def recip(x):
    """Correctly rounded 1/x."""
    if is_nan(x):
        return CANONICAL_NAN
    sign = _sign(x)
    if is_zero(x):
        return _infinity(sign)
    if is_infinite(x):
        return _zero(sign)

    # 1/(m * 2**e) = (2**s / m) * 2**(-e-s), with two guard bits and a sticky bit
    mantissa, exponent = _significand(x)
    scale = 2 * MANTISSA_BITS + 2
    quotient, remainder = divmod(1 << scale, mantissa)
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return round_pack(sign, magnitude, -exponent - scale - 1)


def add(a, b):
    return fma(a, 0x3F800000, b)


def multiply(a, b):
    return fma(a, b, 0)


def _self_test():
    one = 0x3F800000
    two = 0x40000000
    three = 0x40400000
    minimum_normal = 0x00800000
    cases = [
        # plain values and negation
        ("2*3+1", fma(two, three, one), 0x40E00000),
        ("2*3-1", fma(two, three, one, negate_addend=True), 0x40A00000),
        ("-(2*3)+1", fma(two, three, one, negate_product=True), 0xC0A00000),

        # one rounding only: (1+2**-12)**2 - (1+2**-11) is exactly 2**-24
        ("fused", fma(0x3F800800, 0x3F800800, 0xBF801000), 0x33800000),

        # ties to even
        ("tie down", fma(one, one, 0x33800000), one),
        ("tie up", fma(0x3F800001, one, 0x33800000), 0x3F800002),
        ("above tie", fma(one, one, 0x33800001), 0x3F800001),

        # overflow
        ("overflow", fma(MAX_FINITE, two, 0), POSITIVE_INFINITY),
        ("negative overflow", fma(MAX_FINITE, two, 0, negate_product=True), 0xFF800000),

        # flush to zero
        ("flush", fma(minimum_normal, 0x3F000000, 0), 0),
        ("flush negative", fma(minimum_normal | SIGN_BIT, 0x3F000000, 0), SIGN_BIT),
        ("rounds up to normal", fma(0x00800001, 0x3F7FFFFE, 0), minimum_normal),
        ("stays below normal", fma(minimum_normal, 0x3F7FFFFF, 0), 0),

        # subnormal operands
        ("subnormal product", fma(0x00400000, 0x71800000, 0), 0),
        ("subnormal addend", fma(one, one, 0x80400000), one),
        ("subnormal negative zero", fma(0x80000001, one, SIGN_BIT), SIGN_BIT),

        # signed zeros
        ("zero sum of zeros", fma(0, 0xBF800000, SIGN_BIT), SIGN_BIT),
        ("mixed zeros", fma(0, 0xBF800000, 0), 0),
        ("cancellation", fma(one, one, 0xBF800000), 0),
        ("negative cancellation", fma(0xBF800000, one, one), 0),
        ("negated zero product", fma(0, one, SIGN_BIT, negate_product=True), SIGN_BIT),
        ("negative zeros squared", fma(SIGN_BIT, SIGN_BIT, SIGN_BIT), 0),

        # special values
        ("nan operand", fma(0x7F800001, one, one), CANONICAL_NAN),
        ("nan addend", fma(one, one, 0xFFC00123), CANONICAL_NAN),
        ("inf times zero", fma(POSITIVE_INFINITY, 0, one), CANONICAL_NAN),
        ("inf minus inf", fma(POSITIVE_INFINITY, one, 0xFF800000), CANONICAL_NAN),
        ("inf plus inf", fma(POSITIVE_INFINITY, one, POSITIVE_INFINITY), POSITIVE_INFINITY),
        ("finite minus inf", fma(one, one, 0xFF800000), 0xFF800000),
        ("negated inf addend", fma(one, one, POSITIVE_INFINITY, negate_addend=True), 0xFF800000),

        # reciprocal
        ("1/2", recip(two), 0x3F000000),
        ("1/3", recip(three), 0x3EAAAAAB),
        ("1/-3", recip(three | SIGN_BIT), 0xBEAAAAAB),
        ("1/+0", recip(0), POSITIVE_INFINITY),
        ("1/-0", recip(SIGN_BIT), 0xFF800000),
        ("1/subnormal", recip(0x00000001), POSITIVE_INFINITY),
        ("1/+inf", recip(POSITIVE_INFINITY), 0),
        ("1/-inf", recip(0xFF800000), SIGN_BIT),
        ("1/nan", recip(0x7FC00001), CANONICAL_NAN),
        ("1/2**126", recip(0x7E800000), minimum_normal),
        ("1/above 2**126", recip(0x7E800001), 0),
        ("1/max", recip(MAX_FINITE | SIGN_BIT), SIGN_BIT),
        ("1/min normal", recip(minimum_normal), 0x7E800000),
        ("1/7", recip(0x40E00000), 0x3E124925),
    ]
    failures = 0
    for name, got, expected in cases:
        if got != expected:
            failures += 1
            print(f"FAIL {name}: got {got:08X}, expected {expected:08X}")
    print(f"{len(cases) - failures} of {len(cases)} cases pass")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if _self_test() else 1)
