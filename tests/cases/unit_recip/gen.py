import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import fp32

SEED = 20261
END_MARKER = 0x80
HERE = os.path.dirname(os.path.abspath(__file__))


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def operands(rng):
    values = []

    # wide and narrow exponent ranges
    for _ in range(800):
        values.append(pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)))
    for _ in range(600):
        values.append(pack(rng.getrandbits(1), rng.randint(110, 144), rng.getrandbits(23)))

    # significands at the ends of the range and with short patterns
    edges = [0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x555555, 0x2AAAAA, 0x124925, 0x0CCCCD]
    for fraction in edges:
        for exponent in (1, 2, 126, 127, 128, 200, 252, 253, 254):
            values.append(pack(rng.getrandbits(1), exponent, fraction))
    for _ in range(400):
        bits = rng.randint(1, 12)
        values.append(pack(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(bits) << (23 - bits)))

    # results at the flush boundary: 1/x near 2^-126
    for _ in range(300):
        values.append(pack(rng.getrandbits(1), rng.choice([252, 253, 254]), rng.getrandbits(23)))
    for fraction in range(0, 64):
        values.append(pack(0, 253, fraction))

    # results that round up to a power of two
    for _ in range(100):
        values.append(pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(4)))

    # zeros, subnormals, infinities and NaNs
    values += [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
               0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF]
    for _ in range(100):
        values.append(pack(rng.getrandbits(1), rng.choice([0, 255]), rng.getrandbits(23)))

    # random bit patterns
    for _ in range(300):
        values.append(rng.getrandbits(32))
    return values


def lines():
    rng = random.Random(SEED)
    text = [f"00{x:08X}{fp32.recip(x):08X}" for x in operands(rng)]
    text.append(f"{END_MARKER:02X}" + "0" * 16)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the reciprocal unit vectors from the reference model")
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
