#!/usr/bin/env python3
# Lane bench vectors from the reference model

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lane  # noqa: E402

FOUR = 0x40800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_plane(generator):
    """One viewport's table entry: lens tilt, scale and offset in pixels (1024 px a side)."""
    lens = generator.random()
    if lens < 0.3:
        a = b = 0.0
    else:
        a = generator.uniform(-0.4, 0.4)
        b = generator.uniform(-0.4, 0.4)
    half = 512.0
    sx = half * generator.uniform(0.5, 1.5)
    sy = half * generator.uniform(0.5, 1.5) * generator.choice([1, 1, -1])
    ox = half + generator.uniform(-8, 8)
    oy = half + generator.uniform(-8, 8)
    if generator.random() < 0.1:
        ox = generator.choice([-4096.0, 4096.0])
    return lane.Plane(bits(a), bits(b), bits(sx), bits(sy), bits(ox), bits(oy))


def clip_vertex(generator, w_low=0.5, w_high=4.0, reach=1.0):
    w = generator.uniform(w_low, w_high)
    x = generator.uniform(-reach, reach) * w
    y = generator.uniform(-reach, reach) * w
    z = generator.uniform(0.0, 1.0) * w
    return [x, y, z, w]


def special_value(generator):
    return generator.choice([0x7FC00000, 0x7F800000, 0xFF800000, 0x00000001, 0x80000000,
                             0x00000000, 0x807FFFFF, 0x7F7FFFFF, 0xFF7FFFFF])


def pair_corners(generator, kind):
    """Three (x, y, z, w) FP32 tuples of one class."""
    if kind == "ordinary":
        vertices = [clip_vertex(generator) for _ in range(3)]
    elif kind == "small":
        base = clip_vertex(generator)
        vertices = [base] + [[base[0] + generator.uniform(-1e-4, 1e-4) * base[3],
                              base[1] + generator.uniform(-1e-4, 1e-4) * base[3], base[2], base[3]]
                             for _ in range(2)]
    elif kind == "sliver":
        first = clip_vertex(generator)
        second = clip_vertex(generator)
        t = generator.uniform(0.2, 0.8)
        third = [first[i] * (1 - t) + second[i] * t for i in range(4)]
        third[0] += generator.uniform(-1e-5, 1e-5)
        vertices = [first, second, third]
    elif kind == "repeat":
        first = clip_vertex(generator)
        second = clip_vertex(generator)
        vertices = generator.choice([[first, first, second], [first, second, second], [first, first, first]])
    elif kind == "reject":
        vertices = [clip_vertex(generator) for _ in range(3)]
        axis = generator.randint(0, 5)
        for vertex in vertices:
            if axis == 0:
                vertex[0] = -vertex[3] * generator.uniform(1.1, 3.0)
            elif axis == 1:
                vertex[0] = vertex[3] * generator.uniform(1.1, 3.0)
            elif axis == 2:
                vertex[1] = -vertex[3] * generator.uniform(1.1, 3.0)
            elif axis == 3:
                vertex[1] = vertex[3] * generator.uniform(1.1, 3.0)
            elif axis == 4:
                vertex[2] = -generator.uniform(0.1, 2.0)
            else:
                vertex[2] = vertex[3] * generator.uniform(1.1, 2.0)
    elif kind == "near":
        vertices = [clip_vertex(generator) for _ in range(3)]
        victim = generator.randint(0, 2)
        vertices[victim][3] = generator.uniform(-2.0, 0.05)
        if generator.random() < 0.5:
            vertices[victim][2] = -generator.uniform(0.0, 1.0)
    elif kind == "guard":
        vertices = [clip_vertex(generator) for _ in range(3)]
        victim = generator.randint(0, 2)
        vertices[victim][generator.randint(0, 1)] = vertices[victim][3] * generator.uniform(3.0, 30.0) * generator.choice([1, -1])
    elif kind == "wide":
        vertices = [clip_vertex(generator, reach=3.9) for _ in range(3)]
    else:
        raise ValueError(kind)
    corners = [tuple(bits(value) for value in vertex) for vertex in vertices]
    if kind == "special" or generator.random() < 0.02:
        corners = [list(vertex) for vertex in corners]
        corners[generator.randint(0, 2)][generator.randint(0, 3)] = special_value(generator)
        corners = [tuple(vertex) for vertex in corners]
    return corners


KINDS = ["ordinary"] * 8 + ["small", "sliver", "repeat", "reject", "near", "guard", "wide"]


def expectation(result, probe, viewport):
    """One expected line: null, probe, extended, eob, viewport, box, reserve, edges, record."""
    if result.kind == "null":
        return "N %d %d %d" % (probe, int(result.eob), viewport)
    extended = int(result.kind == "extended")
    if extended:
        edges = ((0, 0, 0),) * 3
        record = result.records[0] | (result.records[1] << 256)
    else:
        edges = result.edges
        record = result.records[0]
    edge_text = " ".join("%07x %07x %013x" % (a & ((1 << 25) - 1), b & ((1 << 25) - 1), c & ((1 << 51) - 1))
                         for a, b, c in edges)
    return "S %d %d %d %d %x %x %x %x %03x %s %0128x" % (
        probe, extended, int(result.eob), viewport, result.box[0], result.box[1], result.box[2],
        result.box[3], result.reserve, edge_text, record)


def pair_line(null_pair, probe, buffer, viewport, last, flags, primitive_id, corners):
    vertex_text = " ".join("%08x" % value for vertex in corners for value in vertex)
    return "P %d %d %d %d %d %02x %04x %s" % (null_pair, probe, buffer, viewport, last, flags, primitive_id,
                                             vertex_text)


def single_pairs(arguments, generator, planes, guard_x, guard_y, stimulus, expected, totals):
    """Pairs that are each the whole of their primitive, so every pair is marked last."""
    for _ in range(arguments.pairs):
        null_pair = generator.random() < 0.03
        kind = "null" if null_pair else generator.choice(KINDS)
        probe = generator.getrandbits(1)
        buffer = generator.getrandbits(1)
        viewport = generator.randint(0, 7)
        flags = generator.getrandbits(8)
        if generator.random() < 0.5:
            flags &= ~0x06
        primitive_id = generator.getrandbits(16)
        corners = pair_corners(generator, "ordinary" if null_pair else kind)
        stimulus.append(pair_line(null_pair, probe, buffer, viewport, 1, flags, primitive_id, corners))

        if null_pair:
            result = lane.null_token(viewport, bool(flags & 1), "mask")
        else:
            result = lane.setup_pair(corners, planes[buffer][viewport], guard_x, guard_y, flags,
                                     primitive_id, viewport, bool(flags & 1))
        totals[result.kind] = totals.get(result.kind, 0) + 1
        expected.append(expectation(result, probe, viewport))


def mask_of(generator):
    """Viewport mask: 0 for 3 % of primitives, one viewport for 10 %, else 2 to 8 viewports."""
    draw = generator.random()
    if draw < 0.03:
        return 0
    count = 1 if draw < 0.13 else generator.randint(2, 8)
    return sum(1 << viewport for viewport in generator.sample(range(8), count))


def whole_primitives(arguments, generator, planes, guard_x, guard_y, stimulus, expected, totals):
    """Primitives of several pairs, expanded as the specification's replicator does.

    One pair per set mask bit, lowest viewport first, each with the primitive's vertices, ID,
    flags, probe and buffer; the last pair is marked last. A mask of 0 gives one null token for
    viewport 0, marked last. The expected end of batch is the primitive's flag on its last pair
    only (specification, Replication and null tokens); the extended record still carries the
    primitive's flags, EOB included, on every pair (specification, Extended record).
    """
    pairs = 0
    changed = None
    while pairs < arguments.pairs:
        mask = mask_of(generator)
        kind = generator.choice(KINDS)
        probe = generator.getrandbits(1)
        buffer = generator.getrandbits(1)
        flags = generator.getrandbits(8)
        if generator.random() < 0.5:
            flags &= ~0x06
        flags = (flags & ~lane.FLAG_EOB) | int(generator.random() < arguments.eob_share)
        primitive_id = generator.getrandbits(16)
        corners = pair_corners(generator, kind)
        eob = bool(flags & lane.FLAG_EOB)
        viewports = [viewport for viewport in range(8) if mask >> viewport & 1]
        totals["primitives"] = totals.get("primitives", 0) + 1
        totals["eob primitives"] = totals.get("eob primitives", 0) + int(eob)

        if not viewports:
            stimulus.append(pair_line(1, probe, buffer, 0, 1, flags, primitive_id, corners))
            result = lane.null_token(0, eob, "mask")
            totals[result.kind] = totals.get(result.kind, 0) + 1
            expected.append(expectation(result, probe, 0))
            pairs += 1
            continue

        for viewport in viewports:
            last = viewport == viewports[-1]
            stimulus.append(pair_line(0, probe, buffer, viewport, int(last), flags, primitive_id, corners))
            result = lane.setup_pair(corners, planes[buffer][viewport], guard_x, guard_y, flags,
                                     primitive_id, viewport, eob and last)
            totals[result.kind] = totals.get(result.kind, 0) + 1
            if not last:
                totals["not last"] = totals.get("not last", 0) + 1
            if not last and eob:
                totals["not last with EOB flag"] = totals.get("not last with EOB flag", 0) + 1
                key = "%s not last with EOB flag" % result.kind
                totals[key] = totals.get(key, 0) + 1

            # bad input: the first pair that is not last, of a primitive with EOB, expects EOB
            if arguments.bad_last and not last and eob and changed is None:
                result.eob = True
                changed = len(expected)
            expected.append(expectation(result, probe, viewport))
            pairs += 1
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--primitives", action="store_true",
                        help="whole primitives of 0 to 8 pairs instead of single pairs")
    parser.add_argument("--eob-share", type=float, default=0.4,
                        help="share of primitives with end of batch, with --primitives")
    parser.add_argument("--bad-last", action="store_true",
                        help="bad input: expect end of batch on one pair that is not last, with --primitives")
    arguments = parser.parse_args()
    if arguments.bad_last and not arguments.primitives:
        parser.error("--bad-last needs --primitives")
    generator = random.Random(arguments.seed)

    planes = [[random_plane(generator) for _ in range(8)] for _ in range(2)]
    guard_x = FOUR if generator.random() < 0.7 else bits(generator.uniform(1.0, 40.0))
    guard_y = FOUR if generator.random() < 0.7 else bits(generator.uniform(1.0, 40.0))

    stimulus = []
    expected = []
    stimulus.append("G %08x %08x" % (guard_x, guard_y))
    for buffer in range(2):
        for viewport in range(8):
            plane = planes[buffer][viewport]
            words = [plane.a | (plane.b << 32), plane.sx | (plane.sy << 32), plane.ox | (plane.oy << 32)]
            for word, value in enumerate(words):
                stimulus.append("T %02x %016x" % ((buffer << 5) | (viewport << 2) | word, value))

    totals = {}
    if arguments.primitives:
        changed = whole_primitives(arguments, generator, planes, guard_x, guard_y, stimulus, expected, totals)
    else:
        single_pairs(arguments, generator, planes, guard_x, guard_y, stimulus, expected, totals)
    if arguments.bad_last:
        if changed is None:
            sys.exit("lane_vectors: --bad-last found no pair to change")
        print("lane_vectors: bad input, result %d expects end of batch on a pair that is not last" % changed)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "lane.stim"), "w") as handle:
        handle.write("\n".join(stimulus) + "\nX\n")
    with open(os.path.join(arguments.out, "lane.exp"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print("lane_vectors: %d pairs, %s" % (len(expected), ", ".join("%s %d" % item for item in sorted(totals.items()))))


if __name__ == "__main__":
    main()
