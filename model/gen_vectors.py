# Bench vector generator

import argparse
import math
import os
import random
import sys
from fractions import Fraction

import afbin_model as am
import lane
from afbin_model import AfbinModel, Primitive
from fp32 import f2fix, fadd, fmul, frcp, from_float, to_float

COMMAND = "python3 model/gen_vectors.py"
NUM_LANES = 2
APB_CYCLES = 33
# Bound on each run's estimated cycles, which keeps every bench run short. The latency run's
# estimate is 23,910 cycles with its culled-pair cases.
CYCLE_LIMIT = 24000
LATENCY_LIMIT = 30
EOB = lane.FLAG_EOB
CULL_BACK = lane.FLAG_CULL_BACK
CULL_FRONT = lane.FLAG_CULL_FRONT
NAN = 0x7FC00000


def standard_planes():
    """Four lens quadrants per eye. Non-dyadic A and B make w' round."""
    planes = []
    for viewport in range(8):
        eye = viewport >> 2
        qx = 1 if viewport & 1 else -1
        qy = 1 if viewport & 2 else -1
        planes.append(lane.make_plane(0.3 * qx + 0.02 * eye, 0.2 * qy - 0.01 * eye,
                                      512.0, 512.0, 512.0 + 3.5 * eye, 512.0 - 2.25 * eye))
    return planes


def clip_vertex(plane, px, py, w=1.0, z=0.5):
    """Clip-space vertex that projects near pixel (px, py) of the plane's viewport."""
    a, b, sx, sy, ox, oy = (to_float(value) for value in
                            (plane.a, plane.b, plane.sx, plane.sy, plane.ox, plane.oy))
    u = (px - ox) / sx
    v = (py - oy) / sy
    wp = w / (1.0 - a * u - b * v)
    return (from_float(u * wp), from_float(v * wp), from_float(z * wp), from_float(w))


def pixel_primitive(plane, points, primitive_id, mask, flags=0, z=0.5):
    vertices = tuple(clip_vertex(plane, px, py, z=z) for px, py in points)
    return Primitive(vertices, primitive_id & 0xFFFF, mask, flags)


def near_primitive(primitive_id, mask, flags=0):
    """Vertices of the near-plane case DR-02, w = 1, 1 and -0.5."""
    vertices = ((from_float(-1.0), from_float(-1.0), from_float(0.5), from_float(1.0)),
                (from_float(1.0), from_float(-1.0), from_float(0.5), from_float(1.0)),
                (from_float(0.0), from_float(1.0), from_float(0.5), from_float(-0.5)))
    return Primitive(vertices, primitive_id & 0xFFFF, mask, flags)


def pair_result(plane, primitive, viewport, guard=am.GUARD_RESET):
    return lane.setup_pair(primitive.vertices, plane, guard, guard, primitive.flags,
                           primitive.primitive_id, viewport, False)


def classify(model, primitive, viewport):
    return lane.setup_pair(primitive.vertices, model.plane(model.active, viewport),
                           model.guard_x, model.guard_y, primitive.flags,
                           primitive.primitive_id, viewport, False)


def one_bin_primitive(generator, plane, bx, by, primitive_id, mask, flags=0, size=12):
    x = 64 * bx + generator.randint(18, 46 - size)
    y = 64 * by + generator.randint(18, 46 - size)
    points = [(x, y),
              (x + size, y + generator.randint(0, 3)),
              (x + generator.randint(0, 3), y + size)]
    return pixel_primitive(plane, points, primitive_id, mask, flags)


def workload_primitives():
    """600 one-bin primitives, mask 0x11, three batches of 200."""
    generator = random.Random(1001)
    planes = standard_planes()
    stream = []
    while len(stream) < 600:
        index = len(stream)
        flags = EOB if index % 200 == 199 else 0
        primitive = one_bin_primitive(generator, planes[0], generator.randrange(16),
                                      generator.randrange(16), index, 0x11, flags)
        results = [pair_result(planes[viewport], primitive, viewport) for viewport in (0, 4)]
        if all(result.kind == "ordinary" and len(result.hits) == 1 and result.reserve == 1
               for result in results):
            stream.append(primitive)
    return stream


class Run:

    def __init__(self, name, planes=None):
        self.name = name
        self.model = AfbinModel()
        self.lines = []
        self.cycles = 0
        self.released_beats = 0
        self.planes = planes or standard_planes()

    # stimulus lines

    def comment(self, text):
        self.lines.append("# " + text)

    def write(self, address, data):
        refused = self.model.apb_write(address, data)
        self.lines.append("%s %03x %08x" % ("E" if refused else "W", address, data))
        self.cycles += APB_CYCLES
        self.count_release()
        return refused

    def refused_write(self, address, data):
        if not self.write(address, data):
            raise AssertionError("%s: write to %03x was not refused" % (self.name, address))

    def accepted_write(self, address, data):
        if self.write(address, data):
            raise AssertionError("%s: write to %03x was refused" % (self.name, address))

    def read(self, address, mask=0xFFFFFFFF):
        value = self.model.apb_read(address)
        self.lines.append("R %03x %08x %08x" % (address, value & mask, mask))
        self.cycles += APB_CYCLES

    def delay(self, cycles):
        self.lines.append("D %04x" % cycles)
        self.cycles += cycles

    def primitive(self, primitive, expect=None):
        """expect: the lane result of each pair, a kind or a null reason."""
        self.model.accept(primitive)
        if expect is not None:
            outcome = [pair.reason or pair.kind for pair in self.model.last_pairs]
            if outcome != list(expect):
                raise AssertionError("%s: primitive %04x gave %s, not %s"
                                     % (self.name, primitive.primitive_id, outcome, list(expect)))
        self.lines.append("G %0104x" % primitive.encode())
        self.cycles += self.binning_cycles(self.model.last_pairs)
        self.count_release()

    def wait_beats(self):
        self.comment("expect %d beats" % len(self.model.beats))
        self.lines.append("Q")
        self.cycles += 100

    def quiesce(self):
        self.wait_beats()
        for address in (am.PRIMS, am.PAIRS, am.BEATS, am.BATCHES):
            self.read(address)

    def probe_limit(self, cycles):
        """The count of the PROBE_CYCLES read before must be valid and at most cycles."""
        self.lines.append("P %04x" % cycles)

    def flush(self, enable=True):
        self.accepted_write(am.CTRL, am.CTRL_FLUSH | (am.CTRL_ENABLE if enable else 0))

    # estimates

    def binning_cycles(self, pairs):
        lane_cycles = 3 * len(pairs) / NUM_LANES
        walk = 0
        appends = 0
        for pair in pairs:
            if pair.kind == "null":
                continue
            width = pair.box[1] - pair.box[0] + 1
            height = pair.box[3] - pair.box[2] + 1
            walk += math.ceil(width / 2) * math.ceil(height / 2)
            appends = max(appends, len(pair.hits))
        return max(1, math.ceil(max(lane_cycles, walk / NUM_LANES, appends)))

    def count_release(self):
        released = len(self.model.beats) - self.released_beats
        if released:
            self.cycles += released + 16
        self.released_beats = len(self.model.beats)

    # sequences

    def load_tables(self, planes, viewports=range(8)):
        self.comment("plane tables into the shadow buffer")
        for viewport in viewports:
            for address, data in am.plane_writes(viewport, planes[viewport]):
                self.accepted_write(address, data)

    def commit(self, check_refusal=False):
        self.accepted_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        if check_refusal:
            self.comment("the write right after the commit is refused")
            self.refused_write(am.PLANE_BASE, 0xDEADBEEF)
        self.model.complete_commit()
        self.lines.append("C %x" % self.model.active)
        self.cycles += 150
        self.read(am.STATUS, 0x2F)

    def prologue(self, refuse_first=False):
        self.comment("run %s" % self.name)
        if refuse_first:
            self.comment("PLANE write before STATUS was read is refused")
            self.refused_write(am.PLANE_BASE, 0x12345678)
        self.delay(0x100)
        self.read(am.STATUS, 0x2F)
        self.read(am.STATUS, 0x2F)
        self.load_tables(self.planes)
        self.commit(check_refusal=refuse_first)

    def epilogue(self):
        self.quiesce()
        self.delay(0x100)
        for address in (am.PRIMS, am.PAIRS, am.BEATS, am.BATCHES):
            self.read(address)
        self.read(am.STATUS, 0x3F)
        self.lines.append("X")

    def save(self, directory):
        header = "# generated file, do not edit: written by %s" % COMMAND
        with open(os.path.join(directory, self.name + ".stim"), "w") as stim:
            stim.write(header + "\n")
            stim.write("\n".join(self.lines) + "\n")
        with open(os.path.join(directory, self.name + ".exp"), "w") as expected:
            expected.write(header + "\n")
            for beat in self.model.beats:
                expected.write("%068x\n" % beat)

    def causes(self):
        return [batch.cause for batch in self.model.released]


# runs

def run_workload():
    run = Run("workload")
    run.prologue()
    run.comment("600 one-bin primitives, one quadrant per eye, input held valid")
    for primitive in workload_primitives():
        run.primitive(primitive)
    run.epilogue()
    assert run.causes() == ["eob"] * 3
    return run


def latency_cases(run):
    """(text, primitive, intended lane result) for isolated primitives."""
    plane = run.planes[0]
    cases = []

    # slivers whose first walked group misses
    slivers = [
        [(1000, 10), (1010, 20), (20, 1000)],
        [(1020, 300), (1010, 312), (300, 1020)],
        [(700, 5), (705, 10), (5, 700)],
        [(10, 1000), (20, 1010), (1000, 20)],
        [(1015, 3), (1020, 3), (3, 1020)],
        [(600, 40), (610, 40), (40, 600)],
    ]
    for points in slivers:
        cases.append(("sliver", pixel_primitive(plane, points, 0, 0x01), "ordinary"))

    # vertex-less overlaps: no vertex in the viewport
    overlaps = [
        [(-300, 2000), (2000, -300), (2000, 2000)],
        [(-250, -250), (1250, -250), (-250, 1250)],
        [(1200, -300), (1200, 1300), (-200, 1300)],
        [(-300, 500), (1300, -200), (1300, 1200)],
    ]
    for points in overlaps:
        cases.append(("vertex-less overlap", pixel_primitive(plane, points, 0, 0x01), "ordinary"))

    # near-plane and guard-band pairs
    cases.append(("near-plane pair", near_primitive(0, 0x01), "extended"))
    behind = Primitive((clip_vertex(plane, 300, 300), clip_vertex(plane, 700, 300),
                        (from_float(0.2), from_float(0.1), from_float(0.5), from_float(-1.0))),
                       0, 0x01, 0)
    cases.append(("vertex behind the eye", behind, "extended"))
    guard = Primitive((clip_vertex(plane, 300, 300), clip_vertex(plane, 700, 300),
                       (from_float(9.0), from_float(0.2), from_float(0.5), from_float(1.0))),
                      0, 0x01, 0)
    cases.append(("guard-band pair", guard, "extended"))

    # first pair rejected in viewport 0, kept in viewport 1
    rejected = [
        [(1.10, 0.00), (1.30, 0.05), (1.15, 0.20)],
        [(1.20, -0.30), (1.40, -0.20), (1.25, -0.05)],
        [(1.05, 0.30), (1.35, 0.30), (1.20, 0.10)],
    ]
    for points in rejected:
        vertices = tuple((from_float(x), from_float(y), from_float(0.5), from_float(1.0))
                         for x, y in points)
        cases.append(("first pair rejected", Primitive(vertices, 0, 0x03, 0), "rejected_first"))

    # small triangles for reference
    generator = random.Random(1002)
    for bx, by in ((0, 0), (15, 15), (7, 9)):
        cases.append(("one-bin pair", one_bin_primitive(generator, plane, bx, by, 0, 0x01),
                      "ordinary"))

    cases.append(("corner bin behind a rejected pair", corner_bin_primitive(run.planes),
                  "rejected_first"))
    return cases


def corner_bin_primitive(planes):
    """Case SR-6. In viewport 1 the box covers the whole viewport and only bin (15, 15) is hit,
    so the walker's descent ends in the last group. In viewport 0 every vertex lies beyond the
    far plane (z > w'), so that pair is rejected ahead of it on the same lane."""
    points = [(30, 2450), (1700, 10), (2000, 2000)]
    depths = [0.8, 0.05, 0.05]
    vertices = []
    for (px, py), z in zip(points, depths):
        x, y, _, w = clip_vertex(planes[1], px, py)
        vertices.append((x, y, from_float(z), w))
    return Primitive(tuple(vertices), 0, 0x03, 0)


def run_latency():
    run = Run("latency")
    run.prologue()
    for index, (text, primitive, intent) in enumerate(latency_cases(run)):
        primitive = Primitive(primitive.vertices, 0x100 + index, primitive.mask, primitive.flags)
        results = [classify(run.model, primitive, viewport)
                   for viewport in range(8) if primitive.mask >> viewport & 1]
        if intent == "rejected_first":
            assert results[0].reason == "reject" and results[1].hits, text
        else:
            assert results[0].kind == intent and results[0].hits, (text, results[0].kind)
        if text == "corner bin behind a rejected pair":
            assert results[1].box == (0, 15, 0, 15) and results[1].hits == (255,), text
            assert lane.first_hit_descent(results[1].edges, results[1].box) == ((14, 14), 3), text
        if text == "sliver":
            bx0, by0 = results[0].box[0], results[0].box[2]
            first_group = {bx0 + dx + 16 * (by0 + dy) for dx in (0, 1) for dy in (0, 1)}
            assert not first_group & set(results[0].hits), text
        if text == "vertex-less overlap":
            inside = [vertex for vertex in results[0].vertices
                      if 0 <= vertex.fx < lane.VIEWPORT_SIZE
                      and 0 <= vertex.fy < lane.VIEWPORT_SIZE]
            assert not inside, text
        run.comment("probe %s, ID %04x" % (text, primitive.primitive_id))
        run.accepted_write(am.PROBE_ID, primitive.primitive_id)
        run.delay(0x40)
        run.primitive(Primitive(primitive.vertices, primitive.primitive_id, primitive.mask, EOB))
        run.cycles += 30
        run.quiesce()
        run.delay(0x40)
        run.read(am.PROBE_CYCLES, 0x80000000)
        if text == "corner bin behind a rejected pair":
            run.probe_limit(LATENCY_LIMIT)
    latency_culled(run)
    run.epilogue()
    assert run.causes() == ["eob"] * len(run.model.released)
    return run


def latency_culled(run):
    """Lone primitives whose first pairs are culled. Viewports 0 to 6 lie 1e5 px off the screen,
    so their pairs become null pairs, and only the pair of viewport 7 hits. Masks 0x80 to 0xFF
    put 0 to 7 culled pairs ahead of it on the lane. Each count is taken for a one-bin pair and
    for a pair of 17 bins, which takes 2 cycles more; the corner-bin case of SR-6 comes
    behind seven. No limit line follows these reads: the goal judges their counts."""
    planes = [lane.make_plane(0.0, 0.0, 512.0, 512.0, -1.0e5, -1.0e5) for _ in range(7)]
    planes.append(lane.make_plane(0.0, 0.0, 512.0, 512.0, 512.0, 512.0))
    run.comment("plane tables with viewports 0 to 6 off the screen")
    run.load_tables(planes)
    run.commit()
    generator = random.Random(1004)
    cases = []
    for ahead in range(8):
        mask = 0x80 | ((1 << ahead) - 1)
        cases.append(("one-bin pair", ahead,
                      one_bin_primitive(generator, planes[7], 7, 7, 0x200 + ahead, mask, EOB)))
    for ahead in range(8):
        mask = 0x80 | ((1 << ahead) - 1)
        cases.append(("pair of several bins", ahead,
                      pixel_primitive(planes[7], [(650, 500), (425, 630), (425, 370)],
                                      0x210 + ahead, mask, EOB)))
    # case SR-6: the whole-viewport box that hits only bin (15, 15), behind seven culled pairs
    corner = [(30, 2450), (1700, 10), (2000, 2000)]
    cases.append(("corner bin", 7, pixel_primitive(planes[7], corner, 0x220, 0xFF, EOB)))
    for text, ahead, primitive in cases:
        results = [classify(run.model, primitive, viewport)
                   for viewport in range(8) if primitive.mask >> viewport & 1]
        assert all(result.kind == "null" for result in results[:-1]), [r.kind for r in results]
        assert results[-1].kind == "ordinary", results[-1].kind
        several = len(results[-1].hits) > 1
        assert several == (text == "pair of several bins"), (text, results[-1].hits)
        if text == "corner bin":
            assert results[-1].box == (0, 15, 0, 15) and results[-1].hits == (255,), text
        run.comment("probe %s behind %d culled pairs, ID %04x"
                    % (text, ahead, primitive.primitive_id))
        run.accepted_write(am.PROBE_ID, primitive.primitive_id)
        run.delay(0x40)
        run.primitive(primitive)
        run.cycles += 30
        # the beats without the counter reads of quiesce, to stay within CYCLE_LIMIT
        run.wait_beats()
        run.delay(0x40)
        run.read(am.PROBE_CYCLES, 0x80000000)


def run_dr01():
    run = Run("dr01")
    run.prologue()
    plane = run.planes[0]
    generator = random.Random(1003)
    front = [(100, 100), (140, 100), (100, 140)]
    back = [(100, 100), (100, 140), (140, 100)]
    zero_hit = [(-100, 50), (50, -100), (-100, -100)]
    next_id = iter(range(1, 1000))

    def rejected(mask=0x01, flags=0):
        """Left of every viewport's left plane."""
        vertices = tuple((from_float(x), from_float(y), from_float(0.5), from_float(1.0))
                         for x, y in [(-2.0, 0.1), (-2.2, 0.2), (-2.1, 0.4)])
        return Primitive(vertices, next(next_id), mask, flags)

    def bin_one(bx, by, mask=0x01, flags=0):
        return one_bin_primitive(generator, plane, bx, by, next(next_id), mask, flags)

    run.comment("back-facing last primitive with EOB")
    run.primitive(bin_one(1, 1), expect=["ordinary"])
    run.primitive(pixel_primitive(plane, back, next(next_id), 0x01, EOB | CULL_BACK),
                  expect=["cull"])
    run.comment("culled primitive with EOB alone gives an empty batch")
    run.primitive(pixel_primitive(plane, front, next(next_id), 0x01, EOB | CULL_FRONT),
                  expect=["cull"])
    run.comment("mask 0 with EOB")
    run.primitive(bin_one(2, 2, mask=0x00, flags=EOB), expect=["mask"])
    run.primitive(bin_one(2, 2), expect=["ordinary"])
    run.primitive(bin_one(2, 2, mask=0x00, flags=EOB), expect=["mask"])
    run.comment("rejected pair with EOB")
    run.primitive(bin_one(3, 3), expect=["ordinary"])
    run.primitive(rejected(flags=EOB), expect=["reject"])
    run.comment("zero-hit pair with EOB")
    run.primitive(bin_one(4, 4), expect=["ordinary"])
    run.primitive(pixel_primitive(plane, zero_hit, next(next_id), 0x01, EOB), expect=["ordinary"])
    assert not run.model.last_pairs[0].hits
    run.comment("EOB on a rejected last pair after a kept pair")
    vertices = tuple((from_float(x), from_float(y), from_float(0.5), from_float(1.0))
                     for x, y in [(1.10, 0.00), (1.30, 0.05), (1.15, 0.20)])
    run.primitive(Primitive(vertices, next(next_id), 0x06, EOB), expect=["ordinary", "reject"])
    run.comment("culled, rejected, zero-hit and mask-0 tokens between appends to one bin")
    run.primitive(bin_one(5, 5), expect=["ordinary"])
    run.primitive(pixel_primitive(plane, back, next(next_id), 0x01, CULL_BACK), expect=["cull"])
    run.primitive(bin_one(5, 5), expect=["ordinary"])
    run.primitive(rejected(), expect=["reject"])
    run.primitive(bin_one(5, 5), expect=["ordinary"])
    run.primitive(pixel_primitive(plane, zero_hit, next(next_id), 0x01), expect=["ordinary"])
    assert not run.model.last_pairs[0].hits
    run.primitive(bin_one(5, 5, mask=0x00), expect=["mask"])
    run.primitive(bin_one(5, 5, flags=EOB), expect=["ordinary"])
    run.quiesce()
    run.comment("two culled primitives on both lanes, EOB on the second")
    run.primitive(pixel_primitive(plane, back, next(next_id), 0x01, CULL_BACK), expect=["cull"])
    run.primitive(pixel_primitive(plane, back, next(next_id), 0x01, CULL_BACK | EOB),
                  expect=["cull"])
    run.epilogue()
    empties = sum(1 for batch in run.model.released if not batch.beats or
                  am.decode_beat(batch.beats[0])["flags"] & am.OUT_EMPTY)
    assert len(run.model.released) == 9 and empties == 3, (run.causes(), empties)
    return run


def record_limit_fill(run, generator, count, mask, start_id):
    """Central bins, so every viewport keeps the pair and each pair takes one record ID."""
    plane = run.planes[0]
    pairs = bin(mask).count("1")
    for index in range(count):
        primitive = one_bin_primitive(generator, plane, generator.randint(5, 10),
                                      generator.randint(5, 10), start_id + index, mask)
        run.primitive(primitive, expect=["ordinary"] * pairs)


def run_dr02_dr03():
    planes = standard_planes()
    planes[1] = lane.make_plane(0.0, 0.0, 512.0, -512.0, 512.0, 512.0)
    run = Run("dr02_dr03", planes)
    run.prologue()
    generator = random.Random(1004)

    run.comment("near-plane pair of DR-02 under back-face culling, viewport 1 mirrored")
    run.primitive(near_primitive(1, 0x03, CULL_BACK | EOB), expect=["extended", "extended"])
    run.quiesce()

    run.comment("guard band at 2.0 in x, extended pairs between ordinary pairs in one bin")
    run.accepted_write(am.GUARD_X, from_float(2.0))
    run.delay(0x80)
    plane = planes[0]
    run.primitive(one_bin_primitive(generator, plane, 6, 6, 2, 0x01))
    guard = Primitive((clip_vertex(plane, 300, 300), clip_vertex(plane, 420, 400),
                       (from_float(1.5), from_float(0.0), from_float(0.5), from_float(1.0))),
                      3, 0x01, CULL_FRONT | 0xF8)
    assert pair_result(plane, guard, 0).kind == "ordinary"
    run.primitive(guard, expect=["extended"])
    run.primitive(one_bin_primitive(generator, plane, 6, 6, 4, 0x01))
    run.comment("NaN vertex is extended, three NaN vertices are rejected")
    nan_vertex = Primitive((clip_vertex(plane, 300, 300), clip_vertex(plane, 420, 400),
                            (NAN, from_float(0.0), from_float(0.5), from_float(1.0))), 5, 0x01, 0)
    run.primitive(nan_vertex, expect=["extended"])
    run.primitive(Primitive(((NAN,) * 4,) * 3, 6, 0x01, 0), expect=["reject"])
    run.primitive(one_bin_primitive(generator, plane, 6, 6, 7, 0x01, EOB))
    run.accepted_write(am.GUARD_X, 0x40800000)
    run.quiesce()
    run.delay(0x80)

    # A zero gy must give a zero gy * w', not 2^-127 * w' from the mantissa's hidden bit. The
    # smallest normal y lies between the two when w' is 4, so only a zero product makes it extended.
    run.comment("guard band at 0 in y: the smallest normal y is outside it")
    run.accepted_write(am.GUARD_Y, 0x00000000)
    run.delay(0x80)
    tiny = Primitive(((from_float(0.0), 0x00800000, from_float(0.5), from_float(4.0)),
                      (from_float(1.0), from_float(0.0), from_float(0.5), from_float(4.0)),
                      (from_float(0.0), from_float(0.0), from_float(0.5), from_float(4.0))),
                     8, 0x01, EOB)
    assert pair_result(plane, tiny, 0).kind == "null"
    run.primitive(tiny, expect=["extended"])
    run.accepted_write(am.GUARD_Y, 0x40800000)
    run.quiesce()
    run.delay(0x80)

    run.comment("511 records, then an extended pair closes the batch in front of itself")
    record_limit_fill(run, generator, 63, 0xFF, 0x100)
    record_limit_fill(run, generator, 1, 0x7F, 0x200)
    run.primitive(near_primitive(0x201, 0x01))
    run.comment("extended first, then exactly 512 records, then an ordinary pair closes")
    record_limit_fill(run, generator, 63, 0xFF, 0x300)
    record_limit_fill(run, generator, 1, 0x3F, 0x400)
    run.primitive(one_bin_primitive(generator, plane, 9, 9, 0x401, 0x01, EOB))
    run.epilogue()
    released = run.model.released
    assert run.causes() == ["eob", "eob", "eob", "record_full", "record_full", "eob"], run.causes()
    assert released[2].ids_used == 2
    assert [batch.ids_used for batch in released[3:]] == [511, 512, 1]
    return run


def quad_triangles(plane, primitive_id, mask, low, high):
    first = pixel_primitive(plane, [(low, low), (high, low), (high, high)], primitive_id, mask)
    second = pixel_primitive(plane, [(low, low), (high, high), (low, high)], primitive_id + 1, mask)
    return first, second


def run_dr08():
    run = Run("dr08")
    run.prologue()
    plane = run.planes[0]
    run.comment("large quads, two triangles each, to viewports 0 and 1")
    for index in range(6):
        for primitive in quad_triangles(plane, 2 * index, 0x03, -100 + 7 * index, 1124 - 5 * index):
            assert classify(run.model, primitive, 0).reserve == 256
            run.primitive(primitive)
    run.primitive(one_bin_primitive(random.Random(1005), plane, 3, 3, 99, 0x01, EOB))
    run.epilogue()
    released = run.model.released
    assert "pool_short" in run.causes(), run.causes()
    assert released[0].pairs >= 5 * 2 and released[0].chunks_used[0] > 256, released[0]
    return run


def run_append_same_bin():
    run = Run("append_same_bin")
    run.prologue()
    generator = random.Random(1006)
    run.comment("240 back-to-back appends to bin 0x57 of viewport 3")
    for index in range(240):
        run.primitive(one_bin_primitive(generator, run.planes[3], 7, 5, index, 0x08,
                                        EOB if index == 239 else 0))
    run.comment("200 appends to one bin of viewports 2 and 3")
    plane = run.planes[2]
    for index in range(200):
        primitive = one_bin_primitive(generator, plane, 4, 4, 0x1000 + index, 0x0C,
                                      EOB if index == 199 else 0, size=8)
        run.primitive(primitive)
    run.epilogue()
    assert run.causes() == ["eob", "eob"]
    assert run.model.released[0].chunks_used[3] == 1 + 240 // 5
    return run


def run_record_full():
    run = Run("record_full")
    run.prologue()
    generator = random.Random(1007)
    run.comment("7 pairs a primitive, the batch closes in the middle of primitive 74")
    record_limit_fill(run, generator, 79, 0x7F, 0)
    run.primitive(one_bin_primitive(generator, run.planes[0], 8, 8, 79, 0x7F, EOB))
    run.epilogue()
    assert run.causes() == ["record_full", "eob"]
    assert run.model.released[0].ids_used == 512
    return run


def run_pool_short():
    run = Run("pool_short")
    run.prologue()
    generator = random.Random(1008)
    plane = run.planes[5]
    pool = run.model
    next_id = iter(range(1, 1000))

    def full(points):
        primitive = pixel_primitive(plane, points, next(next_id), 0x20)
        assert classify(pool, primitive, 5).reserve == 256
        return primitive

    def side_pair():
        return one_bin_primitive(generator, run.planes[6], generator.randrange(16),
                                 generator.randrange(16), next(next_id), 0x40)

    run.comment("a quad touches every bin of viewport 5, 256 chunks")
    for primitive in quad_triangles(plane, next(next_id), 0x20, -100, 1124):
        run.primitive(primitive, expect=["ordinary"])
        run.primitive(side_pair())
    assert pool.batch.chunks_used[5] == 256

    run.comment("256 chunks used and 256 reserved fit exactly")
    run.primitive(full([(1124, 1124), (-300, 1124), (1124, -300)]), expect=["ordinary"])
    assert pool.batch.chunks_used[5] == 256 and not pool.released

    run.comment("one-bin pairs into bin 0x33 until a fifth entry takes chunk 257")
    while pool.batch.chunks_used[5] == 256:
        run.primitive(one_bin_primitive(generator, plane, 3, 3, next(next_id), 0x20))
        run.primitive(side_pair())
    assert pool.batch.chunks_used[5] == 257

    run.comment("five more into bin 0x33 fill chunk 256, the first chunk of the second pool")
    while pool.batch.chunks_used[5] == 257:
        run.primitive(one_bin_primitive(generator, plane, 3, 3, next(next_id), 0x20))
    assert pool.batch.chunks_used[5] == 258

    run.comment("the next whole-viewport pair closes the batch, viewport 6 goes on")
    run.primitive(full([(1200, 1150), (-250, 1200), (1150, -250)]), expect=["ordinary"])
    assert run.causes() == ["pool_short"]
    run.primitive(side_pair())

    run.comment("same again, then a primitive to viewports 4 and 5 is split by the close")
    for primitive in quad_triangles(plane, next(next_id), 0x20, -100, 1124):
        run.primitive(primitive, expect=["ordinary"])
    while pool.batch.chunks_used[5] < 257:
        run.primitive(one_bin_primitive(generator, plane, 3, 3, next(next_id), 0x20))
    split = pixel_primitive(plane, [(1050, 1050), (10, 1050), (1050, 10)], next(next_id), 0x30)
    assert classify(pool, split, 4).kind == "ordinary" and classify(pool, split, 5).reserve == 256
    before = len(pool.released)
    run.primitive(split, expect=["ordinary", "ordinary"])
    assert pool.released[before].beats and pool.batch.pairs == 1
    run.primitive(one_bin_primitive(generator, plane, 1, 1, next(next_id), 0x20, EOB))
    run.epilogue()
    assert run.causes() == ["pool_short", "pool_short", "eob"], run.causes()
    return run


def run_commit():
    run = Run("commit")
    run.prologue(refuse_first=True)
    generator = random.Random(1009)
    stream = [one_bin_primitive(generator, run.planes[0], generator.randrange(16),
                                generator.randrange(16), index, 0x0F) for index in range(12)]

    run.comment("batch on the first tables")
    for primitive in stream:
        run.primitive(primitive)
    run.primitive(near_primitive(0x20, 0x01, EOB))
    run.quiesce()

    run.comment("unmapped and read-only addresses, PLANE reads")
    run.accepted_write(0x400, 0x55555555)
    run.read(0x400)
    run.accepted_write(am.STATUS, 0xFFFFFFFF)
    run.read(am.PLANE_BASE)
    run.read(am.GUARD_X)
    run.read(am.CTRL)

    run.comment("second tables into the other buffer, commit between batches")
    second = [lane.make_plane(0.0, 0.0, 480.0, 500.0, 530.0, 490.0 + viewport)
              for viewport in range(8)]
    run.load_tables(second)
    run.commit(check_refusal=True)
    for primitive in stream:
        run.primitive(primitive)
    run.comment("extended record before a commit in the middle of a batch")
    run.primitive(near_primitive(0x21, 0x01))
    run.quiesce()

    run.comment("viewport 2 changed only, other words keep the first tables")
    changed = list(run.planes)
    changed[2] = lane.make_plane(0.1, 0.1, 400.0, 400.0, 500.0, 500.0)
    run.load_tables(changed, viewports=[2])
    run.commit(check_refusal=True)
    run.primitive(near_primitive(0x22, 0x01))
    for primitive in stream:
        run.primitive(primitive)
    run.primitive(one_bin_primitive(generator, run.planes[0], 0, 0, 0x23, 0x01, EOB))
    run.epilogue()
    assert run.causes() == ["eob", "eob"]
    return run


def random_primitive(generator, planes, primitive_id):
    mask = 0
    while mask == 0 and generator.random() < 0.95:
        mask = sum(1 << viewport for viewport in range(8) if generator.random() < 0.22)
    flags = generator.getrandbits(8) & ~EOB
    if generator.random() < 0.6:
        flags &= ~(CULL_BACK | CULL_FRONT)
    if generator.random() < 1 / 35:
        flags |= EOB
    plane = planes[generator.randrange(8)]
    kind = generator.random()
    if kind < 0.015:
        return near_primitive(primitive_id, mask, flags)
    if kind < 0.03:
        vertex = generator.choice([NAN, 0x00000005, 0x80400000])
        base = pixel_primitive(plane, [(200, 200), (260, 210), (220, 280)], primitive_id, mask,
                               flags)
        vertices = list(base.vertices)
        vertices[1] = (vertex, vertices[1][1], vertices[1][2], vertices[1][3])
        return Primitive(tuple(vertices), primitive_id, mask, flags)
    size = generator.choice([4, 16, 30, 30, 60, 120, 300])
    x = generator.uniform(-size, 1024)
    y = generator.uniform(-size, 1024)
    points = [(x + generator.uniform(0, size), y + generator.uniform(0, size)) for _ in range(3)]
    z = generator.uniform(-0.05, 1.05)
    return pixel_primitive(plane, points, primitive_id, mask, flags, z=z)


def underflow_vertex(plane):
    """w + A*x lands between 0 and the smallest normal, so the first w' add underflows."""
    w = 0x04000000
    x = from_float(-to_float(w) / to_float(plane.a))
    for step in range(-64, 65):
        candidate = x + step
        product = fmul(plane.a, candidate)
        exact = to_float(w) + to_float(product)
        if exact != 0.0 and abs(exact) < 2.0 ** -126:
            return (candidate, 0, from_float(0.5), w)
    raise AssertionError("no underflowing vertex found")


def on_axis(u, w, vertical):
    """Vertex at x = u, or y = u if vertical, with z = 0.5."""
    return (0, u, from_float(0.5), w) if vertical else (u, 0, from_float(0.5), w)


def rounding_limit_vertex(plane, vertical=False):
    """w' is exactly 1 and x * sx + ox (y * sy + oy if vertical) is 0x46FFFFFF, which rounds up
    to 2^23 in 16.8."""
    if vertical:
        lens, scale, offset = plane.b, plane.sy, plane.oy
    else:
        lens, scale, offset = plane.a, plane.sx, plane.ox
    u = from_float((to_float(0x46FFFFFF) - to_float(offset)) / to_float(scale))
    w = fadd(from_float(1.0), fmul(lens, u) ^ 0x80000000)
    for step in range(-8, 9):
        candidate = w + step
        wp = fadd(candidate, fmul(lens, u))
        if wp == from_float(1.0) and fadd(fmul(fmul(u, scale), frcp(wp)), offset) == 0x46FFFFFF:
            return on_axis(u, candidate, vertical)
    raise AssertionError("no vertex at the rounding limit found")


def guard_tie_vertex(plane, vertical=False):
    """x (y if vertical) is exactly 4 w', the guard band at reset, with a clear last bit, so the
    vertex lies on the band and one unit more would leave it."""
    lens = plane.b if vertical else plane.a
    four = from_float(4.0)
    for step in range(-4096, 4096, 2):
        u = four + step
        w = fadd(from_float(1.0), fmul(lens, u) ^ 0x80000000)
        for nudge in range(-4, 5):
            if fmul(four, fadd(w + nudge, fmul(lens, u))) == u:
                return on_axis(u, w + nudge, vertical)
    raise AssertionError("no vertex on the guard band found")


def projection_tie_vertex(plane):
    """x * sx * (1/w') is an exact tie between two FP32 values, and 1/w' has no set bit below
    bit 19 of its fraction, so only the trailing zeros of both mantissas make the sticky bit.
    Rounding the tie up would move X by one unit. Found by search for viewport 0."""
    x, w = 0x40AAC0F0, 0x40288444
    wp = fadd(fadd(w, fmul(plane.a, x)), fmul(plane.b, 0))
    scaled = fmul(x, plane.sx)
    reciprocal = frcp(wp)
    product = fmul(scaled, reciprocal)
    exact = Fraction(to_float(scaled)) * Fraction(to_float(reciprocal))
    assert reciprocal & 0xFFFFF == 0x80000
    assert exact - Fraction(to_float(product)) == Fraction(to_float(product + 1)) - exact > 0
    assert f2fix(fadd(product, plane.ox)) != f2fix(fadd(product + 1, plane.ox))
    return on_axis(x, w, False)


def special_primitives(planes, first_id):
    """Infinities, overflow, underflow, w' of 0 and of near the largest exponent, and 16.8
    saturation, each in viewport 0 (A < 0) and viewport 1 (A > 0)."""
    plane = planes[0]
    half = from_float(0.5)
    one = from_float(1.0)
    inf = 0x7F800000
    big = from_float(3.0e38)
    normal = clip_vertex(plane, 500, 500)
    vertex_lists = [
        [(inf, 0, half, one), (0, 0, half, inf), normal],
        [(inf | 0x80000000, one, half, one), (0, 0, half, inf | 0x80000000), normal],
        [(big, 0, half, big), (big | 0x80000000, 0, half, big), (0, 0, half, 0)],
        [(0, 0, half, 0x7F000000), (0, 0, half, from_float(1.5 * 2.0 ** 126)), normal],
        [underflow_vertex(plane), underflow_vertex(planes[1]), normal],
        [rounding_limit_vertex(plane), (one, 0, half, from_float(0.3001)),
         (one | 0x80000000, 0, half, from_float(-0.2999))],
    ]
    return [Primitive(tuple(vertices), first_id + index, 0x03, 0)
            for index, vertices in enumerate(vertex_lists)]


def saturating_primitives(planes, first_id):
    """Ordinary pairs with one vertex beyond +-32768 pixels in x or y, inside a guard band of 128.
    Each goes to a viewport whose lens plane keeps w' positive out there."""
    cases = [(0, [(500, 500), (33024, 600), (600, 700)]),
             (1, [(500, 500), (-33500, 600), (600, 700)]),
             (0, [(500, 500), (600, 33024), (700, 600)]),
             (2, [(500, 500), (600, -33500), (700, 600)])]
    return [(viewport, pixel_primitive(planes[viewport], points, first_id + index, 1 << viewport, EOB))
            for index, (viewport, points) in enumerate(cases)]


def rounding_primitives(planes, first_id):
    """Ordinary pairs in viewport 0 with a vertex at the 16.8 rounding limit in x or y, or at a
    rounding tie of the projection, inside a guard band of 128."""
    plane = planes[0]
    inside = [clip_vertex(plane, 500, 500), clip_vertex(plane, 600, 700)]
    vertices = [rounding_limit_vertex(plane), rounding_limit_vertex(plane, vertical=True),
                projection_tie_vertex(plane)]
    return [Primitive(tuple([vertex] + inside), first_id + index, 0x01, EOB)
            for index, vertex in enumerate(vertices)]


def rejected_primitives(planes, first_id):
    """All three vertices beyond one plane, one of them outside the guard band of 4, so only
    the trivial reject keeps the pair from being extended: L, R, D, U, F, then N. Each goes
    to a viewport whose lens plane keeps w' positive out there."""
    cases = [(1, [(-300, 300), (-600, 500), (-2500, 400)]),
             (0, [(1300, 300), (1600, 500), (3500, 400)]),
             (2, [(300, -300), (500, -600), (400, -2500)]),
             (0, [(300, 1300), (500, 1600), (400, 3700)])]
    primitives = [pixel_primitive(planes[viewport], points, first_id + index, 1 << viewport, EOB)
                  for index, (viewport, points) in enumerate(cases)]
    far = pixel_primitive(planes[0], [(300, 300), (500, 600), (3000, 400)], first_id + 4, 0x01,
                          EOB, z=2.0)
    behind = Primitive(tuple((from_float(x), from_float(y), from_float(0.5), from_float(-1.0))
                             for x, y in [(0.1, 0.1), (0.3, 0.2), (5.0, 0.1)]),
                       first_id + 5, 0x01, EOB)
    return primitives + [far, behind]


def run_random():
    run = Run("random")
    run.prologue()
    run.comment("special FP32 values, one batch each, closed by a mask-0 primitive")
    for primitive in special_primitives(run.planes, 0x8000):
        run.primitive(primitive)
        run.primitive(Primitive(((0, 0, 0, 0),) * 3, primitive.primitive_id, 0, EOB))
    run.quiesce()

    run.comment("x and y exactly on the guard band of 4, so the pair stays ordinary")
    plane = run.planes[0]
    vertices = (guard_tie_vertex(plane), guard_tie_vertex(plane, vertical=True),
                clip_vertex(plane, 500, 500))
    tie = Primitive(vertices, 0x8010, 0x01, EOB)
    run.primitive(tie, expect=["ordinary"])
    run.quiesce()

    run.comment("guard band at 128, 16.8 saturation and rounding in ordinary records")
    run.accepted_write(am.GUARD_X, from_float(128.0))
    run.accepted_write(am.GUARD_Y, from_float(128.0))
    run.delay(0x80)
    for viewport, primitive in saturating_primitives(run.planes, 0x8100):
        assert classify(run.model, primitive, viewport).kind == "ordinary"
        run.primitive(primitive)
    for primitive in rounding_primitives(run.planes, 0x8110):
        run.primitive(primitive, expect=["ordinary"])
    run.quiesce()
    run.accepted_write(am.GUARD_X, 0x40800000)
    run.accepted_write(am.GUARD_Y, 0x40800000)
    run.delay(0x80)

    run.comment("trivial reject by each plane of pairs that would be extended")
    for primitive in rejected_primitives(run.planes, 0x8200):
        run.primitive(primitive, expect=["reject"])
    run.quiesce()
    generator = random.Random(1010)
    for index in range(260):
        run.primitive(random_primitive(generator, run.planes, index))
        if generator.random() < 0.05:
            run.delay(generator.randint(1, 40))
    run.primitive(Primitive(((0, 0, 0, 0),) * 3, 0xFFFF, 0, EOB))
    run.epilogue()
    assert len(run.model.released) >= 5
    return run


def run_flush():
    run = Run("flush")
    run.prologue()
    generator = random.Random(1011)
    plane = run.planes[0]

    run.comment("flush on an empty batch")
    run.flush()
    run.quiesce()

    run.comment("flush behind a few primitives")
    for index in range(5):
        run.primitive(one_bin_primitive(generator, plane, index, 2, index, 0x01))
    run.delay(0x20)
    run.flush()
    run.quiesce()

    run.comment("flush behind queued primitives of eight pairs each")
    for index in range(40):
        run.primitive(one_bin_primitive(generator, plane, index % 16, 3, 0x100 + index, 0xFF))
    run.delay(0x20)
    run.flush()
    run.quiesce()

    run.comment("EOB, then a flush on the empty batch, then two flushes")
    run.primitive(one_bin_primitive(generator, plane, 5, 5, 0x200, 0x01, EOB))
    run.delay(0x20)
    run.flush()
    run.flush()
    run.flush()
    run.quiesce()

    run.comment("flush together with disable, then enable again")
    run.primitive(one_bin_primitive(generator, plane, 6, 6, 0x300, 0x01))
    run.delay(0x20)
    run.flush(enable=False)
    run.read(am.CTRL)
    run.accepted_write(am.CTRL, am.CTRL_ENABLE)
    run.delay(0x40)
    run.primitive(one_bin_primitive(generator, plane, 7, 7, 0x301, 0x01, EOB))
    run.epilogue()
    assert run.causes() == ["flush", "flush", "flush", "eob", "flush", "flush", "flush",
                            "flush", "eob"], run.causes()
    return run


def run_flush_eob():
    run = Run("flush_eob")
    run.prologue()
    generator = random.Random(1012)
    plane = run.planes[0]

    run.comment("end-of-batch primitive, then a flush write right behind it")
    for index in range(3):
        run.primitive(one_bin_primitive(generator, plane, 4 + index, 6, 0x500 + index, 0x01),
                      expect=["ordinary"])
    run.primitive(one_bin_primitive(generator, plane, 8, 6, 0x503, 0x01, EOB), expect=["ordinary"])
    run.flush()
    run.quiesce()

    run.comment("flush on the empty batch, then an end-of-batch primitive 64 cycles later")
    run.flush()
    run.delay(0x40)
    run.primitive(one_bin_primitive(generator, plane, 9, 6, 0x504, 0x01, EOB), expect=["ordinary"])
    run.epilogue()
    assert run.causes() == ["eob", "flush", "flush", "eob"], run.causes()
    return run


def run_flush_commit():
    run = Run("flush_commit")
    run.prologue()
    generator = random.Random(1013)
    second = [lane.make_plane(0.0, 0.0, 480.0, 500.0, 530.0 + viewport, 490.0)
              for viewport in range(8)]

    run.comment("second tables into the shadow buffer of viewports 0 and 1")
    run.load_tables(second, viewports=[0, 1])
    run.comment("open batch on the first tables, then flush and commit in one CTRL write")
    for index in range(4):
        run.primitive(one_bin_primitive(generator, run.planes[0], 3 + 2 * index, 7, 0x600 + index,
                                        0x03), expect=["ordinary", "ordinary"])
    run.delay(0x40)
    run.accepted_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_FLUSH | am.CTRL_COMMIT)
    run.model.complete_commit()
    run.lines.append("C %x" % run.model.active)
    run.cycles += 150
    run.read(am.STATUS, 0x2F)

    run.comment("batch on the second tables")
    for index in range(4):
        run.primitive(one_bin_primitive(generator, second[0], 3 + 2 * index, 9, 0x604 + index, 0x03,
                                        EOB if index == 3 else 0), expect=["ordinary", "ordinary"])
    run.epilogue()
    assert run.causes() == ["flush", "eob"], run.causes()
    assert run.model.active == 0
    return run


def run_snapshot():
    run = Run("snapshot")
    run.prologue()
    run.comment("extended pairs in viewports 0 to 3 hit every bin, so the release sends 2048 beats")
    run.accepted_write(am.PROBE_ID, 0x700)
    run.delay(0x40)
    run.primitive(near_primitive(0x700, 0x0F, EOB), expect=["extended"] * 4)
    assert all(len(pair.hits) == 256 for pair in run.model.last_pairs)
    run.quiesce()
    run.read(am.PROBE_CYCLES, 0x80000000)
    run.epilogue()
    assert len(run.model.beats) == 2048
    return run


def run_after_core_reset():
    """Replayed after each core reset of the reset rules, so it writes viewport 0 alone."""
    run = Run("after_core_reset")
    run.comment("run after_core_reset, after a core reset with the APB side kept")
    run.delay(0x100)
    run.read(am.STATUS, 0x2F)
    run.read(am.STATUS, 0x2F)
    run.load_tables(run.planes, viewports=[0])
    run.commit()
    run.comment("one batch; the counters show that it is the only one since the reset")
    generator = random.Random(1014)
    for index in range(3):
        run.primitive(one_bin_primitive(generator, run.planes[0], 5 + index, 5, 0x800 + index, 0x01,
                                        EOB if index == 2 else 0), expect=["ordinary"])
    run.quiesce()
    run.read(am.STATUS, 0x3F)
    run.lines.append("X")
    assert run.causes() == ["eob"]
    return run


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "dr01": run_dr01,
    "dr02_dr03": run_dr02_dr03,
    "dr08": run_dr08,
    "append_same_bin": run_append_same_bin,
    "record_full": run_record_full,
    "pool_short": run_pool_short,
    "commit": run_commit,
    "random": run_random,
    "flush": run_flush,
    "flush_eob": run_flush_eob,
    "flush_commit": run_flush_commit,
    "snapshot": run_snapshot,
    "after_core_reset": run_after_core_reset,
}


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the bench vectors from the model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)
    total = 0
    for name in options.runs:
        run = RUNS[name]()
        run.save(options.out)
        primitives = sum(1 for line in run.lines if line.startswith("G"))
        print("%-16s %5d primitives %6d beats %3d batches  about %6d cycles"
              % (name, primitives, len(run.model.beats), len(run.model.released), run.cycles))
        if run.cycles > CYCLE_LIMIT:
            raise SystemExit("%s: about %d cycles, over %d" % (name, run.cycles, CYCLE_LIMIT))
        total += run.cycles
    print("total about %d cycles" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
