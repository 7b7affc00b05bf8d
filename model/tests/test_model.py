# Block model tests

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import afbin_model as am  # noqa: E402
import lane  # noqa: E402
from afbin_model import AfbinModel, ModelError, Primitive  # noqa: E402
from fp32 import from_float as f  # noqa: E402

IDENTITY = lane.make_plane(0.0, 0.0, 512.0, 512.0, 512.0, 512.0)
EOB = lane.FLAG_EOB
CULL_BACK = lane.FLAG_CULL_BACK


def pixel_vertex(px, py, z=0.5):
    return (f((px - 512.0) / 512.0), f((py - 512.0) / 512.0), f(z), f(1.0))


def triangle(points, primitive_id=1, mask=0x01, flags=0):
    return Primitive(tuple(pixel_vertex(px, py) for px, py in points), primitive_id, mask, flags)


def bin_triangle(bx, by, primitive_id=1, mask=0x01, flags=0):
    """Small front-facing triangle inside bin (bx, by)."""
    x = 64 * bx + 8
    y = 64 * by + 8
    return triangle([(x, y), (x + 40, y), (x, y + 40)], primitive_id, mask, flags)


def back_triangle(primitive_id=1, mask=0x01, flags=0):
    return triangle([(100, 100), (100, 140), (140, 100)], primitive_id, mask, flags)


def near_triangle(primitive_id=1, mask=0x01, flags=0):
    """The near-plane case of DR-02: w' = 1, 1, -0.5."""
    vertices = ((f(-1.0), f(-1.0), f(0.5), f(1.0)),
                (f(1.0), f(-1.0), f(0.5), f(1.0)),
                (f(0.0), f(1.0), f(0.5), f(-0.5)))
    return Primitive(vertices, primitive_id, mask, flags)


def full_triangle(primitive_id=1, mask=0x01, flags=0, flip=False):
    """Triangle inside the guard band that covers the whole viewport (box 16 x 16)."""
    points = [(-200, -200), (2400, -200), (-200, 2400)]
    if flip:
        points = [(1224, 1224), (-976, 1224), (1224, -976)]
    return triangle(points, primitive_id, mask, flags)


def load_tables(model, planes):
    for viewport, plane in enumerate(planes):
        for address, data in am.plane_writes(viewport, plane):
            if model.apb_write(address, data):
                raise AssertionError("plane write refused")


def ready_model(planes=None):
    model = AfbinModel()
    model.apb_read(am.STATUS)
    load_tables(model, planes or [IDENTITY] * 8)
    model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
    model.complete_commit()
    return model


def beats(model):
    return [am.decode_beat(beat) for beat in model.beats]


def primitive_ids(model):
    """Primitive ID of each ordinary beat, in output order."""
    return [beat["record"] >> 240 for beat in beats(model)
            if not beat["flags"] & (am.OUT_EMPTY | am.OUT_CONTINUED)]


class ReplicatorTest(unittest.TestCase):

    def test_order_and_eob(self):
        print("model: pairs lowest viewport first, EOB on the last pair only")
        model = ready_model()
        model.accept(bin_triangle(2, 3, primitive_id=5, mask=0x92, flags=EOB))
        out = beats(model)
        self.assertEqual([beat["viewport"] for beat in out], [1, 4, 7])
        self.assertEqual([beat["bin"] for beat in out], [50, 50, 50])
        self.assertEqual([beat["flags"] for beat in out],
                         [am.OUT_FIRST | am.OUT_LAST] * 2
                         + [am.OUT_FIRST | am.OUT_LAST | am.OUT_EOB])
        self.assertEqual(len(model.released), 1)
        self.assertEqual(model.released[0].pairs, 3)

    def test_geo_ready(self):
        print("model: geo_ready needs enable and a committed table")
        model = AfbinModel()
        self.assertFalse(model.geo_ready())
        with self.assertRaises(ModelError):
            model.accept(bin_triangle(0, 0))
        model.apb_read(am.STATUS)
        load_tables(model, [IDENTITY] * 8)
        model.apb_write(am.CTRL, am.CTRL_ENABLE)
        self.assertFalse(model.geo_ready())
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        self.assertTrue(model.geo_ready())
        model.apb_write(am.CTRL, 0)
        self.assertFalse(model.geo_ready())


class ReleaseTest(unittest.TestCase):

    def test_release_order(self):
        print("model: release by viewport, bin, then append order, with first and last flags")
        model = ready_model()
        model.accept(bin_triangle(3, 0, primitive_id=1, mask=0x02))
        model.accept(bin_triangle(1, 0, primitive_id=2, mask=0x03))
        model.accept(bin_triangle(3, 0, primitive_id=3, mask=0x02))
        model.accept(bin_triangle(1, 0, primitive_id=4, mask=0x01, flags=EOB))
        out = beats(model)
        order = [(beat["viewport"], beat["bin"], beat["record"] >> 240, beat["flags"])
                 for beat in out]
        self.assertEqual(order, [
            (0, 1, 2, am.OUT_FIRST),
            (0, 1, 4, am.OUT_LAST),
            (1, 1, 2, am.OUT_FIRST | am.OUT_LAST),
            (1, 3, 1, am.OUT_FIRST),
            (1, 3, 3, am.OUT_LAST | am.OUT_EOB),
        ])
        self.assertEqual(model.apb_read(am.BEATS), 5)
        self.assertEqual(model.apb_read(am.BATCHES), 1)
        self.assertEqual(model.apb_read(am.PAIRS), 5)
        self.assertEqual(model.apb_read(am.PRIMS), 4)

    def test_chunk_accounting(self):
        print("model: a bin with n entries uses 1 + n // 5 chunks")
        model = ready_model()
        for count in range(1, 23):
            model.accept(bin_triangle(4, 4, primitive_id=count))
            self.assertEqual(model.batch.chunks_used[0], 1 + count // 5)
        model.accept(bin_triangle(5, 4, primitive_id=99, flags=EOB))
        self.assertEqual(model.released[0].chunks_used[0], 1 + 22 // 5 + 1)
        self.assertEqual(primitive_ids(model), list(range(1, 23)) + [99])


class ReviewFindingsTest(unittest.TestCase):

    def test_dr01_null_tokens(self):
        print("DR-01: culled, rejected, mask-0 and zero-hit pairs carry EOB and keep order")

        # back-facing last primitive with EOB closes the batch
        model = ready_model()
        model.accept(bin_triangle(0, 0, primitive_id=1))
        model.accept(back_triangle(primitive_id=2, flags=EOB | CULL_BACK))
        self.assertEqual(len(model.released), 1)
        self.assertEqual(primitive_ids(model), [1])

        # culled pair in the middle: order in the bin is kept
        model = ready_model()
        model.accept(bin_triangle(1, 1, primitive_id=1))
        model.accept(back_triangle(primitive_id=2, flags=CULL_BACK))
        model.accept(bin_triangle(1, 1, primitive_id=3, flags=EOB))
        self.assertEqual(primitive_ids(model), [1, 3])

        # rejected pair with EOB
        model = ready_model()
        model.accept(bin_triangle(1, 1, primitive_id=1))
        model.accept(triangle([(-600, 10), (-700, 20), (-800, 300)], primitive_id=2, flags=EOB))
        self.assertEqual(len(model.released), 1)

        # mask 0 with EOB on an empty batch gives one empty beat
        model = ready_model()
        model.accept(bin_triangle(1, 1, primitive_id=1, mask=0x00, flags=EOB))
        self.assertEqual(beats(model), [{"record": 0, "bin": 0, "viewport": 0,
                                         "flags": am.OUT_EOB | am.OUT_EMPTY}])
        self.assertEqual(model.apb_read(am.PAIRS), 0)

        # zero-hit pair with EOB closes the batch and still takes its record ID
        model = ready_model()
        model.accept(bin_triangle(1, 1, primitive_id=1))
        model.accept(triangle([(-100, 50), (50, -100), (-100, -100)], primitive_id=2, flags=EOB))
        self.assertEqual(model.released[0].ids_used, 2)
        self.assertEqual(model.released[0].pairs, 2)
        self.assertEqual(primitive_ids(model), [1])

        # a batch of zero-hit pairs only gives one empty beat
        model = ready_model()
        model.accept(triangle([(-100, 50), (50, -100), (-100, -100)], primitive_id=2, flags=EOB))
        self.assertEqual(beats(model)[0]["flags"], am.OUT_EOB | am.OUT_EMPTY)

    def test_dr02_near_plane_kept(self):
        print("DR-02: the near-plane pair is kept under back-face culling")
        model = ready_model()
        model.accept(near_triangle(primitive_id=9, flags=EOB | CULL_BACK))
        out = beats(model)
        self.assertEqual(len(out), 512)
        self.assertEqual(model.released[0].ids_used, 2)
        first, second = out[0], out[1]
        self.assertEqual(first["flags"], am.OUT_FIRST | am.OUT_CONTINUED)
        self.assertEqual(second["flags"], am.OUT_LAST)
        self.assertEqual((second["record"] >> 128) & 0xFFFF, 9)
        self.assertEqual(out[-1]["flags"], am.OUT_LAST | am.OUT_EOB)
        self.assertEqual(sorted({beat["bin"] for beat in out}), list(range(256)))

    def test_dr03_record_limit_counts_two(self):
        print("DR-03: 512-record limit counts an extended pair as two")

        # 63 x 8 + 5 = 509 ordinary records, an extended pair makes 511, the next one closes
        model = ready_model()
        for index in range(63):
            model.accept(bin_triangle(index % 16, 5, primitive_id=index, mask=0xFF))
        model.accept(bin_triangle(3, 7, primitive_id=100, mask=0x1F))
        model.accept(near_triangle(primitive_id=101, mask=0x20))
        self.assertEqual(model.batch.ids_used, 511)
        model.accept(near_triangle(primitive_id=102, mask=0x40))
        self.assertEqual(len(model.released), 1)
        self.assertEqual(model.released[0].cause, "record_full")
        self.assertEqual(model.released[0].ids_used, 511)
        self.assertEqual(model.batch.ids_used, 2)

        # exactly 512 with an extended pair last, then an ordinary pair closes in front
        model = ready_model()
        for index in range(63):
            model.accept(bin_triangle(index % 16, 5, primitive_id=index, mask=0xFF))
        model.accept(bin_triangle(3, 7, primitive_id=100, mask=0x3F))
        model.accept(near_triangle(primitive_id=101, mask=0x80))
        self.assertEqual(model.batch.ids_used, 512)
        self.assertEqual(len(model.released), 0)
        model.accept(bin_triangle(0, 0, primitive_id=400, flags=EOB))
        self.assertEqual([batch.ids_used for batch in model.released], [512, 1])
        self.assertEqual([batch.cause for batch in model.released], ["record_full", "eob"])

    def test_dr04_presetn_alone(self):
        print("DR-04: presetn alone after a commit makes no false commit and refuses writes")
        model = ready_model()
        active = model.active
        self.assertEqual(active, 1)
        model.reset_apb()
        self.assertEqual(model.active, active)
        self.assertTrue(model.tables_valid)
        self.assertFalse(model.geo_ready())
        self.assertTrue(model.apb_write(0x800, 0x12345678))
        self.assertIsNone(model.tables[0][0][0])
        self.assertEqual(model.apb_read(am.STATUS) & 0x0F, 0x02 | active)
        self.assertFalse(model.apb_write(0x800, 0x12345678))
        self.assertEqual(model.tables[0][0][0], 0x12345678)
        self.assertEqual(model.tables[1][0][0], IDENTITY.a)
        self.assertEqual(model.guard_x, am.GUARD_RESET)

    def test_dr04_rst_n_alone(self):
        print("DR-04: rst_n alone after an odd number of flushes makes no false flush")
        model = ready_model()
        for _ in range(3):
            model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_FLUSH)
        self.assertEqual(len(model.beats), 3)
        model.reset_core()
        self.assertEqual(len(model.beats), 3)
        self.assertEqual(model.apb_read(am.BATCHES), 0)

    def test_dr05_reset_mid_batch(self):
        print("DR-05: a core reset mid-batch leaves no list state behind")
        stream = [bin_triangle(bx % 16, 2, primitive_id=bx) for bx in range(40)]
        stream.append(bin_triangle(2, 2, primitive_id=77, flags=EOB))
        reference = ready_model()
        for primitive in stream:
            reference.accept(primitive)

        model = ready_model()
        for bx in range(30):
            model.accept(bin_triangle(bx % 16, 2, primitive_id=1000 + bx))
        model.reset_core()
        self.assertEqual(model.beats, [])
        with self.assertRaises(ModelError):
            model.accept(stream[0])
        model.apb_read(am.STATUS)
        load_tables(model, [IDENTITY] * 8)
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        model.complete_commit()
        for primitive in stream:
            model.accept(primitive)
        self.assertEqual(model.beats, reference.beats)

    def test_dr06_latency_cases_append(self):
        print("DR-06: latency cases each reach a first append")
        cases = [
            triangle([(1000, 10), (1010, 20), (20, 1000)], primitive_id=1, mask=0x02),
            triangle([(-400, 1700), (1700, -400), (1700, 1700)], primitive_id=2, mask=0x02),
            near_triangle(primitive_id=3, mask=0x02),
            Primitive(triangle([(10, 10), (50, 10), (10, 50)]).vertices, 4, 0x03, 0),
        ]
        planes = [lane.make_plane(0.0, 0.0, 512.0, 512.0, 2000.0, 512.0)] + [IDENTITY] * 7
        model = ready_model(planes)
        for primitive in cases:
            model.apb_write(am.PROBE_ID, primitive.primitive_id)
            self.assertEqual(model.apb_read(am.PROBE_CYCLES) >> 31, 0)
            model.accept(primitive)
            self.assertEqual(model.apb_read(am.PROBE_CYCLES) >> 31, 1, primitive.primitive_id)

        # the vertex-less overlap first hits bin (15, 4), no vertex lies in the viewport
        result = lane.setup_pair(cases[1].vertices, IDENTITY, am.GUARD_RESET, am.GUARD_RESET,
                                 0, 2, 0, False)
        self.assertEqual(result.box, (0, 15, 0, 15))
        self.assertEqual(min(result.hits), 4 * 16 + 15)

        # the first pair of the last case is outside its viewport
        result = lane.setup_pair(cases[3].vertices, planes[0], am.GUARD_RESET, am.GUARD_RESET,
                                 0, 4, 0, False)
        self.assertEqual(result.kind, "null")

        # a probed primitive without any hit never sets valid
        model.apb_write(am.PROBE_ID, 50)
        model.accept(back_triangle(primitive_id=50, flags=CULL_BACK))
        self.assertEqual(model.apb_read(am.PROBE_CYCLES), 0)

    def test_dr07_workload_premise(self):
        print("DR-07: workload primitives are one-bin pairs and batches close only on EOB")
        import gen_vectors
        stream = gen_vectors.workload_primitives()
        model = ready_model(gen_vectors.standard_planes())
        for primitive in stream:
            self.assertEqual(primitive.mask, 0x11)
            for viewport in (0, 4):
                result = lane.setup_pair(primitive.vertices, model.plane(model.active, viewport),
                                         model.guard_x, model.guard_y, primitive.flags,
                                         primitive.primitive_id, viewport, False)
                self.assertEqual(result.kind, "ordinary")
                self.assertEqual(result.reserve, 1)
                self.assertEqual(len(result.hits), 1)
            model.accept(primitive)
        self.assertEqual([batch.cause for batch in model.released], ["eob"] * 3)
        self.assertEqual(model.apb_read(am.PAIRS), 2 * len(stream))

    def test_dr08_true_shortfall(self):
        print("DR-08: large pairs close the batch only on a true pool shortfall")
        model = ready_model()
        for index in range(5):
            model.accept(full_triangle(primitive_id=index))
        self.assertEqual(len(model.released), 0)
        self.assertEqual(model.batch.chunks_used[0], 512)

        # the sixth full-viewport pair does not fit 512 chunks, other viewports still do
        model.accept(full_triangle(primitive_id=10, mask=0x02))
        self.assertEqual(len(model.released), 0)
        model.accept(full_triangle(primitive_id=5))
        self.assertEqual(len(model.released), 1)
        self.assertEqual(model.released[0].cause, "pool_short")
        self.assertEqual(model.released[0].pairs, 6)
        self.assertEqual(model.batch.chunks_used[0], 256)

        # two quads made of complementary triangles share bins on the diagonal only
        model = ready_model()
        model.accept(full_triangle(primitive_id=1))
        model.accept(full_triangle(primitive_id=2, flip=True))
        self.assertLess(model.batch.chunks_used[0], 512)
        self.assertEqual(len(model.released), 0)


class SecondReviewTest(unittest.TestCase):

    def test_sr1_mirrored_extended_not_culled(self):
        print("SR-1: extended pairs under a mirrored viewport are kept for either cull flag")
        mirrored = lane.make_plane(0.0, 0.0, 512.0, -512.0, 512.0, 512.0)
        model = ready_model([mirrored] * 8)
        model.accept(near_triangle(primitive_id=1, flags=CULL_BACK))
        model.accept(near_triangle(primitive_id=2, flags=lane.FLAG_CULL_FRONT | EOB))
        self.assertEqual(model.released[0].ids_used, 4)
        self.assertEqual(len(model.beats), 4 * 256)

    def test_sr2_core_reset_needs_commit(self):
        print("SR-2: after a core reset geo_ready stays low until write and commit")
        model = ready_model()
        model.reset_core()
        self.assertFalse(model.tables_valid)
        self.assertEqual(model.active, 0)
        self.assertTrue(model.enable)
        self.assertFalse(model.geo_ready())
        self.assertTrue(model.apb_write(0x800, 0))
        self.assertEqual(model.apb_read(am.STATUS) & 0x1F, 0x10)
        load_tables(model, [IDENTITY] * 8)
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        model.complete_commit()
        self.assertTrue(model.geo_ready())
        self.assertEqual(model.apb_read(am.STATUS) & 0x1F, 0x1B)

    def test_sr3_flush_is_in_order(self):
        print("SR-3: a flush closes the batch behind every queued primitive")
        model = ready_model()
        for index in range(20):
            model.accept(bin_triangle(index % 16, 1, primitive_id=index, mask=0xFF))
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_FLUSH)
        self.assertEqual(len(model.released), 1)
        self.assertEqual(model.released[0].cause, "flush")
        self.assertEqual(model.released[0].pairs, 160)
        self.assertEqual(len(model.beats), 160)

        # a flush on an empty batch gives one empty beat, and is not a primitive
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_FLUSH)
        self.assertEqual(am.decode_beat(model.beats[-1])["flags"], am.OUT_EOB | am.OUT_EMPTY)
        self.assertEqual(model.apb_read(am.PRIMS), 20)
        self.assertEqual(model.apb_read(am.BATCHES), 2)

    def test_sr4_extended_record_survives_commit(self):
        print("SR-4: an extended record keeps the transform it was set up with")
        model = ready_model()
        model.accept(near_triangle(primitive_id=1))
        moved = lane.make_plane(0.0, 0.0, 256.0, 256.0, 100.0, 100.0)
        load_tables(model, [moved] * 8)
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        model.complete_commit()
        model.accept(near_triangle(primitive_id=2, flags=EOB))
        out = beats(model)

        # v0 = (-1, -1, w' = 1): Xh = -512 + 512 before the commit, -256 + 100 after
        first_pair = [beat for beat in out if beat["bin"] == 0]
        self.assertEqual(first_pair[0]["record"] & 0xFFFFFFFF, f(0.0))
        self.assertEqual(first_pair[2]["record"] & 0xFFFFFFFF, f(-156.0))


class RegisterTest(unittest.TestCase):

    def test_refused_and_ignored(self):
        print("model APB: refused PLANE writes, aliases, unmapped and read-only addresses")
        model = AfbinModel()
        self.assertTrue(model.apb_write(0x800, 1))
        self.assertEqual(model.apb_read(am.STATUS), 0)
        self.assertEqual(model.apb_read(am.STATUS), 0x08)
        self.assertFalse(model.apb_write(0x9E4, 0xCAFE))
        self.assertEqual(model.tables[1][7][1], 0xCAFE)
        self.assertFalse(model.apb_write(0x904, 0xBEEF))
        self.assertEqual(model.tables[1][0][1], 0xBEEF)
        self.assertEqual(model.apb_read(0x904), 0)
        self.assertFalse(model.apb_write(0x400, 5))
        self.assertEqual(model.apb_read(0x400), 0)
        self.assertFalse(model.apb_write(am.STATUS, 0xFF))
        self.assertEqual(model.apb_read(am.STATUS), 0x08)
        self.assertEqual(model.apb_read(am.GUARD_X), 0x40800000)
        model.apb_write(am.CTRL, 0x7)
        self.assertEqual(model.apb_read(am.CTRL), 1)

        # the write after a commit is refused while it is pending
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        self.assertTrue(model.commit_pending)
        self.assertTrue(model.apb_write(0x800, 3))
        with self.assertRaises(ModelError):
            model.plane(model.active, 0)

    def test_unwritten_table(self):
        print("model APB: a pair that reads an unwritten table word is an error")
        model = AfbinModel()
        model.apb_read(am.STATUS)
        load_tables(model, [IDENTITY] * 4)
        model.apb_write(am.CTRL, am.CTRL_ENABLE | am.CTRL_COMMIT)
        model.complete_commit()
        model.accept(bin_triangle(0, 0, mask=0x0F))
        with self.assertRaises(ModelError):
            model.accept(bin_triangle(0, 0, mask=0x10))


class EncodingTest(unittest.TestCase):

    def test_primitive_round_trip(self):
        print("model: primitive and beat encodings")
        primitive = near_triangle(primitive_id=0xABCD, mask=0x5A, flags=0xE5)
        value = primitive.encode()
        self.assertEqual(value >> 408, 0xE5)
        self.assertEqual((value >> 400) & 0xFF, 0x5A)
        self.assertEqual((value >> 384) & 0xFFFF, 0xABCD)
        self.assertEqual((value >> 352) & 0xFFFFFFFF, f(-0.5))
        self.assertEqual(Primitive.decode(value), primitive)
        beat = am.encode_beat(1 << 255, 0xAB, 5, am.OUT_EOB | am.OUT_FIRST)
        self.assertEqual(beat >> 267, 0x05)
        self.assertEqual((beat >> 264) & 7, 5)
        self.assertEqual((beat >> 256) & 0xFF, 0xAB)


if __name__ == "__main__":
    unittest.main()
