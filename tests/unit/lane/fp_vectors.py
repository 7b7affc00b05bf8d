#!/usr/bin/env python3
# FP32 unit vectors from the reference model

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # denormals
    0x00800000, 0x80800000, 0x00800001,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE,          # largest normals
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FC00000,
    0x40000000, 0x3F000000, 0x4B000000, 0x4B7FFFFF, 0x43800000,
    0x3B800000, 0x3B000000, 0x3AFFFFFF, 0x4AFFFFFF, 0x4B000001,
    0x1F800000, 0x5F800000, 0x20000000, 0x5F000000, 0x00FFFFFF,
]


def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


def operand(generator):
    """Mostly normals, with raw patterns and specials mixed in."""
    choice = generator.random()
    if choice < 0.05:
        return generator.choice(SPECIALS)
    if choice < 0.15:
        return generator.getrandbits(32)
    if choice < 0.30:
        return random_normal(generator, 100, 154)
    return random_normal(generator)


def near(generator, value):
    """An operand close to value: same or neighbouring exponent, few fraction bits changed."""
    exponent = (value >> 23) & 0xFF
    exponent = min(254, max(1, exponent + generator.randint(-2, 2)))
    fraction = value & 0x7FFFFF
    if generator.random() < 0.5:
        fraction ^= 1 << generator.randint(0, 22)
    else:
        fraction = (fraction + generator.randint(-3, 3)) & 0x7FFFFF
    sign = generator.getrandbits(1)
    return (sign << 31) | (exponent << 23) | fraction


def multiply_pairs(generator, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        kind = generator.random()
        a = operand(generator)
        if kind < 0.2:
            # exponent sum close to the range limits
            limit = generator.choice([1, 254])
            exponent_a = generator.randint(1, 254)
            exponent_b = min(254, max(1, limit + 127 - exponent_a + generator.randint(-2, 2)))
            a = (generator.getrandbits(1) << 31) | (exponent_a << 23) | generator.getrandbits(23)
            b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        elif kind < 0.3:
            # short fractions give exact products and ties
            a = (a & 0xFFFFF000)
            b = operand(generator) & 0xFFFF0000
        else:
            b = operand(generator)
        pairs.append((a, b))
    return pairs


def add_pairs(generator, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        kind = generator.random()
        a = operand(generator)
        if kind < 0.35:
            b = near(generator, a)
        elif kind < 0.45:
            b = a ^ 0x80000000
        elif kind < 0.6:
            exponent = (a >> 23) & 0xFF
            distance = generator.randint(0, 30)
            b = random_normal(generator, max(1, exponent - distance), max(1, exponent - distance))
        else:
            b = operand(generator)
        pairs.append((a, b))
    return pairs


def single_operands(generator, count, low, high):
    values = list(SPECIALS)
    for index in range(256):
        values.append((generator.randint(1, 254) << 23) | (index << 15) | generator.getrandbits(15))
    for exponent in list(range(1, 10)) + list(range(245, 255)) + [126, 127, 128]:
        values.append((exponent << 23))
        values.append((exponent << 23) | generator.getrandbits(23))
    for _ in range(count):
        choice = generator.random()
        if choice < 0.5:
            values.append(random_normal(generator, low, high))
        else:
            values.append(operand(generator))
    return values


def fix_operands(generator, count):
    values = single_operands(generator, count, 110, 150)
    # exact halves at every shift
    for exponent in range(118, 146):
        for _ in range(8):
            fraction = generator.getrandbits(23)
            values.append((generator.getrandbits(1) << 31) | (exponent << 23) | fraction)
            shift = 142 - exponent
            if 1 <= shift <= 23:
                half = 1 << (shift - 1)
                tie = (fraction & ~((1 << shift) - 1)) | half
                values.append((generator.getrandbits(1) << 31) | (exponent << 23) | (tie & 0x7FFFFF))
    return values


def compare_pairs(generator, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        a = operand(generator)
        kind = generator.random()
        if kind < 0.3:
            b = a
        elif kind < 0.6:
            b = near(generator, a)
        else:
            b = operand(generator)
        pairs.append((a, b))
    return pairs


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    print("fp_vectors: fmul")
    lines = ["%08x%08x%08x" % (a, b, fp32.fmul(a, b)) for a, b in multiply_pairs(generator, arguments.count)]
    write(os.path.join(arguments.out, "fmul.hex"), lines)
    counts = [len(lines)]

    print("fp_vectors: fadd")
    lines = ["%08x%08x%08x" % (a, b, fp32.fadd(a, b)) for a, b in add_pairs(generator, arguments.count)]
    write(os.path.join(arguments.out, "fadd.hex"), lines)
    counts.append(len(lines))

    print("fp_vectors: frcp")
    lines = ["%08x%08x" % (a, fp32.frcp(a)) for a in single_operands(generator, arguments.count, 1, 254)]
    write(os.path.join(arguments.out, "frcp.hex"), lines)
    counts.append(len(lines))

    print("fp_vectors: f2fix")
    lines = ["%08x%06x" % (a, fp32.f2fix(a) & 0xFFFFFF) for a in fix_operands(generator, arguments.count)]
    write(os.path.join(arguments.out, "f2fix.hex"), lines)
    counts.append(len(lines))

    print("fp_vectors: compare")
    lines = []
    for a, b in compare_pairs(generator, arguments.count):
        less = fp32.flt(a, b)
        greater = fp32.fgt(a, b)
        equal = fp32.fge(a, b) and not greater
        lines.append("%08x%08x%x" % (a, b, (less << 2) | (greater << 1) | int(equal)))
    write(os.path.join(arguments.out, "fcmp.hex"), lines)
    counts.append(len(lines))

    write(os.path.join(arguments.out, "counts.txt"), ["%d" % count for count in counts])
    print("fp_vectors: %s vectors in %s" % (" ".join(str(count) for count in counts), arguments.out))


if __name__ == "__main__":
    main()
