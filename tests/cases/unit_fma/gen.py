import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import fp32

SEED = 20260
END_MARKER = 0x80
HERE = os.path.dirname(os.path.abspath(__file__))

ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_mantissa(rng, exponent, bits):
    # a significand with only its top bits set, so that products are exact or ties
    fraction = rng.getrandbits(bits) << (23 - bits)
    return pack(rng.getrandbits(1), exponent, fraction)


def exponent_of(x):
    return (x >> 23) & 0xFF


def with_exponent(x, exponent):
    return (x & 0x807FFFFF) | (exponent << 23)


def cases(rng):
    vectors = []

    def add(a, b, c, negate_product=None, negate_addend=None):
        if negate_product is None:
            negate_product = rng.getrandbits(1)
        if negate_addend is None:
            negate_addend = rng.getrandbits(1)
        vectors.append((a, b, c, negate_product, negate_addend))

    # wide exponent range
    for _ in range(500):
        add(normal(rng), normal(rng), normal(rng))

    # narrow exponent range, products and addends of similar size
    for _ in range(500):
        add(normal(rng, 118, 136), normal(rng, 118, 136), normal(rng, 110, 144))

    # every alignment distance, from addend far above to addend far below
    for distance in range(-30, 110):
        for _ in range(4):
            a = normal(rng, 100, 150)
            b = normal(rng, 100, 150)
            exponent_c = exponent_of(a) + exponent_of(b) - 100 - distance
            if 1 <= exponent_c <= 254:
                add(a, b, with_exponent(normal(rng), exponent_c))

    # cancellation: the addend is close to minus the product
    for _ in range(600):
        a = normal(rng, 100, 150)
        b = normal(rng, 100, 150)
        product = fp32.fma(a, b, 0)
        if not fp32.is_finite(product) or fp32.is_zero(product):
            continue
        c = product ^ (rng.getrandbits(rng.randint(0, 12)))
        negate_product = rng.getrandbits(1)
        negate_addend = 1 - negate_product
        add(a, b, c, negate_product, negate_addend)

    # ties to even from short significands and from a half-unit addend
    for _ in range(300):
        bits = rng.randint(10, 13)
        add(short_mantissa(rng, rng.randint(110, 140), bits), short_mantissa(rng, rng.randint(110, 140), 25 - bits), 0)
    for _ in range(300):
        a = normal(rng, 110, 140)
        half_unit = pack(rng.getrandbits(1), exponent_of(a) - 24, 0)
        nudge = rng.choice([0, 0, 1, 0x7FFFFF])
        add(a, ONE, half_unit | nudge, 0, 0)

    # overflow and the largest finite results
    for _ in range(200):
        a = normal(rng, 190, 254)
        b = normal(rng, 190, 254)
        b = with_exponent(b, max(1, min(254, 254 + 127 - exponent_of(a) + rng.randint(-2, 1))))
        add(a, b, rng.choice([0, normal(rng), with_exponent(normal(rng), 254)]))
    for _ in range(50):
        add(MAX_FINITE | (rng.getrandbits(1) << 31), ONE, pack(rng.getrandbits(1), 103 + rng.randint(0, 2), rng.getrandbits(23)))

    # flush to zero around the smallest normal
    for _ in range(400):
        a = normal(rng, 1, 140)
        b = normal(rng)
        b = with_exponent(b, max(1, min(254, 127 + 1 - exponent_of(a) + rng.randint(-2, 1))))
        c = rng.choice([0, NEGATIVE_ZERO, pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))])
        add(a, b, c)
    for _ in range(100):
        a = pack(rng.getrandbits(1), rng.randint(1, 126), rng.getrandbits(23))
        b = pack(0, 126 - exponent_of(a) + 127, 0x7FFFFF - rng.randint(0, 3))
        add(a, b, 0)
    for _ in range(100):
        c = pack(rng.getrandbits(1), rng.randint(1, 2), rng.getrandbits(23))
        a = pack(rng.getrandbits(1), rng.randint(1, 10), rng.getrandbits(23))
        add(a, pack(0, rng.randint(100, 130), rng.getrandbits(23)), c)

    # subnormal operands read as zero
    for _ in range(200):
        operands = [normal(rng), normal(rng), normal(rng)]
        for index in range(3):
            if rng.random() < 0.5:
                operands[index] = pack(rng.getrandbits(1), 0, rng.getrandbits(23) | 1)
        add(*operands)

    # zeros of both signs
    zeros = [0, NEGATIVE_ZERO, 0x00000001, 0x80400000]
    for a in zeros + [ONE, 0xBF800000]:
        for b in zeros + [ONE]:
            for c in zeros + [0x40000000]:
                for negate_product in (0, 1):
                    for negate_addend in (0, 1):
                        add(a, b, c, negate_product, negate_addend)

    # infinities and NaNs
    specials = [INFINITY, INFINITY | NEGATIVE_ZERO, QUIET_NAN, SIGNALING_NAN, 0xFFFFFFFF, 0x7FA00000]
    ordinary = [0, NEGATIVE_ZERO, ONE, MAX_FINITE, 0x00000001]
    for _ in range(300):
        pool = specials + ordinary + [normal(rng)]
        add(rng.choice(pool), rng.choice(pool), rng.choice(pool))

    # random bit patterns
    for _ in range(300):
        add(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))

    return vectors


def lines():
    rng = random.Random(SEED)
    text = []
    for a, b, c, negate_product, negate_addend in cases(rng):
        expected = fp32.fma(a, b, c, negate_product=bool(negate_product), negate_addend=bool(negate_addend))
        flags = negate_product | (negate_addend << 1)
        text.append(f"{flags:02X}{a:08X}{b:08X}{c:08X}{expected:08X}")
    text.append(f"{END_MARKER:02X}" + "0" * 32)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the FMA unit vectors from the reference model")
    parser.add_argument("--check", action="store_true", help="compare with the committed vectors instead of writing")
    arguments = parser.parse_args()

    path = os.path.join(HERE, "vectors.hex")
    text = lines()
    if arguments.check:
        if not os.path.exists(path) or open(path).read() != text:
            print(f"differs {path}")
            return 1
        print(f"vectors match ({text.count(chr(10)) - 1} vectors)")
        return 0

    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {text.count(chr(10)) - 1} vectors to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
