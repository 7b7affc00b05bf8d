# Lane algorithm tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import lane  # noqa: E402
from fp32 import from_float as f  # noqa: E402

IDENTITY = lane.make_plane(0.0, 0.0, 512.0, 512.0, 512.0, 512.0)
MIRRORED = lane.make_plane(0.0, 0.0, 512.0, -512.0, 512.0, 512.0)
GUARD = f(4.0)


def pixel_vertex(px, py, z=0.5):
    """Clip-space vertex with w = 1 that lands on pixel (px, py) through IDENTITY."""
    return (f((px - 512.0) / 512.0), f((py - 512.0) / 512.0), f(z), f(1.0))


def pixel_pair(points, flags=0, plane=IDENTITY, primitive_id=7):
    corners = [pixel_vertex(px, py) for px, py in points]
    return lane.setup_pair(corners, plane, GUARD, GUARD, flags, primitive_id, 0, False)


class VertexTest(unittest.TestCase):

    def test_projection(self):
        print("lane vertex: w', projection and homogeneous coordinates, hand-worked")
        plane = lane.make_plane(0.25, -0.5, 512.0, 512.0, 512.0, 512.0)

        # w' = 1 + 0.125 - 0.125 = 1, X = 256 + 512 = 768 px, Y = 128 + 512 = 640 px
        vertex = lane.setup_vertex(f(0.5), f(0.25), f(0.5), f(1.0), plane, GUARD, GUARD)
        self.assertEqual(vertex.wp, f(1.0))
        self.assertEqual(vertex.fx, 768 * 256)
        self.assertEqual(vertex.fy, 640 * 256)
        self.assertEqual(vertex.zs, f(0.5))
        self.assertEqual(vertex.xh, f(768.0))
        self.assertEqual(vertex.yh, f(640.0))
        self.assertFalse(any(vertex.codes.values()))
        self.assertFalse(vertex.guard)

        # w' = 3 + 0.5 + 0.5 = 4, r = 0.25, X = 128 + 512, Y = -128 + 512, Xh = 512 + 2048
        plane = lane.make_plane(0.5, -0.5, 512.0, 512.0, 512.0, 512.0)
        vertex = lane.setup_vertex(f(1.0), f(-1.0), f(2.0), f(3.0), plane, GUARD, GUARD)
        self.assertEqual(vertex.wp, f(4.0))
        self.assertEqual(vertex.reciprocal, f(0.25))
        self.assertEqual(vertex.fx, 640 * 256)
        self.assertEqual(vertex.fy, 384 * 256)
        self.assertEqual(vertex.zs, f(0.5))
        self.assertEqual(vertex.xh, f(2560.0))
        self.assertEqual(vertex.yh, f(1536.0))

    def test_outcodes(self):
        print("lane vertex: each outcode and the guard band")
        cases = [
            ((-1.5, 0.0, 0.5, 1.0), "L"),
            ((1.5, 0.0, 0.5, 1.0), "R"),
            ((0.0, -1.5, 0.5, 1.0), "D"),
            ((0.0, 1.5, 0.5, 1.0), "U"),
            ((0.0, 0.0, -0.5, 1.0), "N"),
            ((0.0, 0.0, 0.5, -1.0), "N"),
            ((0.0, 0.0, 1.5, 1.0), "F"),
        ]
        for (x, y, z, w), code in cases:
            vertex = lane.setup_vertex(f(x), f(y), f(z), f(w), IDENTITY, GUARD, GUARD)
            self.assertTrue(vertex.codes[code], code)

            # behind the eye, w' = -1 puts the origin outside every plane
            self.assertEqual(sum(vertex.codes.values()), 1 if w > 0 else 6, code)

        # x = w' is inside: the tests are strict
        vertex = lane.setup_vertex(f(1.0), f(-1.0), f(1.0), f(1.0), IDENTITY, GUARD, GUARD)
        self.assertFalse(any(vertex.codes.values()))

        # guard band at 4 w', strict
        edge = lane.setup_vertex(f(4.0), f(0.0), f(0.5), f(1.0), IDENTITY, GUARD, GUARD)
        out = lane.setup_vertex(f(4.0001), f(0.0), f(0.5), f(1.0), IDENTITY, GUARD, GUARD)
        self.assertFalse(edge.guard)
        self.assertTrue(out.guard)
        self.assertTrue(lane.setup_vertex(f(0.0), f(-9.0), f(0.5), f(1.0), IDENTITY,
                                          GUARD, GUARD).guard)

    def test_nan_vertex(self):
        print("lane vertex: NaN sets N and clears the rest")
        vertex = lane.setup_vertex(0x7FC00000, f(0.0), f(0.5), f(1.0), IDENTITY, GUARD, GUARD)
        self.assertEqual(vertex.wp, 0x7FC00000)
        self.assertTrue(vertex.codes["N"])
        self.assertEqual(sum(vertex.codes.values()), 1)
        self.assertFalse(vertex.guard)


class PairTest(unittest.TestCase):

    def test_ordinary_record(self):
        print("lane pair: ordinary record layout")
        result = pixel_pair([(100, 100), (200, 100), (100, 300)], primitive_id=0xBEEF)
        self.assertEqual(result.kind, "ordinary")
        record = result.records[0]
        fields = [(record >> (24 * k)) & 0xFFFFFF for k in range(6)]
        self.assertEqual(fields, [100 * 256, 100 * 256, 200 * 256, 100 * 256, 100 * 256, 300 * 256])
        self.assertEqual((record >> 144) & 0xFFFFFFFF, f(0.5))
        self.assertEqual((record >> 208) & 0xFFFFFFFF, f(0.5))
        self.assertEqual(record >> 240, 0xBEEF)

        # negative coordinates in two's complement
        result = pixel_pair([(-10, 20), (200, 100), (100, 300)])
        self.assertEqual(result.records[0] & 0xFFFFFF, (-10 * 256) & 0xFFFFFF)

    def test_area_box_edges(self):
        print("lane pair: area2, bin box, reserve, edge orientation")
        result = pixel_pair([(100, 100), (200, 100), (100, 300)])
        self.assertEqual(result.area2, (100 * 256) * (200 * 256))
        self.assertEqual(result.box, (1, 3, 1, 4))
        self.assertEqual(result.reserve, 12)
        centre = (133 * 256, 166 * 256)
        for a, b, c in result.edges:
            self.assertGreater(a * centre[0] + b * centre[1] + c, 0)
        self.assertEqual(result.hits, (17, 18, 19, 33, 34, 49, 50, 65))

        # the same triangle in the other winding gives the same hits
        reverse = pixel_pair([(100, 100), (100, 300), (200, 100)])
        self.assertLess(reverse.area2, 0)
        self.assertEqual(reverse.hits, result.hits)

    def test_null_reasons(self):
        print("lane pair: reject, zero area, cull, outside")
        self.assertEqual(pixel_pair([(-600, 10), (-700, 20), (-800, 300)]).reason, "reject")
        self.assertEqual(pixel_pair([(10, 10), (20, 20), (30, 30)]).reason, "zero_area")
        front = [(100, 100), (200, 100), (100, 300)]
        back = [(100, 100), (100, 300), (200, 100)]
        self.assertEqual(pixel_pair(back, lane.FLAG_CULL_BACK).reason, "cull")
        self.assertEqual(pixel_pair(front, lane.FLAG_CULL_BACK).kind, "ordinary")
        self.assertEqual(pixel_pair(front, lane.FLAG_CULL_FRONT).reason, "cull")
        self.assertEqual(pixel_pair(back, lane.FLAG_CULL_FRONT).kind, "ordinary")

        # inside the clip planes but projected past the viewport edge is impossible with
        # IDENTITY, so move the viewport
        shifted = lane.make_plane(0.0, 0.0, 512.0, 512.0, 1600.0, 512.0)
        self.assertEqual(pixel_pair(front, plane=shifted).reason, "outside")

    def test_mirrored_facing(self):
        print("lane pair: a mirrored viewport flips facing of ordinary pairs")
        front = [(100, 100), (200, 100), (100, 300)]
        corners = [pixel_vertex(px, py) for px, py in front]
        result = lane.setup_pair(corners, MIRRORED, GUARD, GUARD, 0, 1, 0, False)
        self.assertLess(result.area2, 0)

    def test_zero_hit_pair(self):
        print("lane pair: a box inside the viewport with no hit bin")
        result = pixel_pair([(-100, 50), (50, -100), (-100, -100)])
        self.assertEqual(result.kind, "ordinary")
        self.assertEqual(result.box, (0, 0, 0, 0))
        self.assertEqual(result.reserve, 1)
        self.assertEqual(result.hits, ())

    def test_extended(self):
        print("lane pair: extended pair record and whole-viewport box")
        corners = [pixel_vertex(100, 100), pixel_vertex(200, 100),
                   (f(0.0), f(0.5), f(-0.25), f(0.5))]
        flags = 0xFF
        result = lane.setup_pair(corners, IDENTITY, GUARD, GUARD, flags, 0x1234, 5, True)
        self.assertEqual(result.kind, "extended")
        self.assertEqual(result.reserve, 256)
        self.assertEqual(result.hits, lane.ALL_BINS)
        self.assertEqual(result.need, 2)
        first, second = result.records
        self.assertEqual(first & 0xFFFFFFFF, f(100.0))
        self.assertEqual((first >> 32) & 0xFFFFFFFF, f(100.0))
        self.assertEqual((first >> 64) & 0xFFFFFFFF, f(0.5))
        self.assertEqual((first >> 96) & 0xFFFFFFFF, f(1.0))
        self.assertEqual((first >> 128) & 0xFFFFFFFF, f(200.0))

        # v2: Xh = 0 + 512 * 0.5, Yh = 256 + 256, z as received, w' = 0.5
        self.assertEqual(second & 0xFFFFFFFF, f(256.0))
        self.assertEqual((second >> 32) & 0xFFFFFFFF, f(512.0))
        self.assertEqual((second >> 64) & 0xFFFFFFFF, f(-0.25))
        self.assertEqual((second >> 96) & 0xFFFFFFFF, f(0.5))
        self.assertEqual((second >> 128) & 0xFFFF, 0x1234)
        self.assertEqual((second >> 144) & 0xFF, 0x07)
        self.assertEqual(second >> 152, 0)

    def test_extended_by_guard_band(self):
        print("lane pair: guard band makes a pair extended, all out of one plane rejects")
        corners = [(f(5.0), f(0.0), f(0.5), f(1.0)), pixel_vertex(100, 100), pixel_vertex(200, 300)]
        self.assertEqual(lane.setup_pair(corners, IDENTITY, GUARD, GUARD, 0, 1, 0, False).kind,
                         "extended")
        corners = [(f(5.0), f(0.0), f(0.5), f(1.0)), (f(6.0), f(1.0), f(0.5), f(1.0)),
                   (f(1.5), f(0.5), f(0.5), f(1.0))]
        self.assertEqual(lane.setup_pair(corners, IDENTITY, GUARD, GUARD, 0, 1, 0, False).reason,
                         "reject")

    def test_all_nan_rejected(self):
        print("lane pair: three NaN vertices are rejected on N")
        nan = (0x7FC00000,) * 4
        result = lane.setup_pair([nan] * 3, IDENTITY, GUARD, GUARD, 0, 1, 0, False)
        self.assertEqual(result.reason, "reject")


class DescentTest(unittest.TestCase):

    def test_sliver(self):
        print("lane walk: sliver whose first walked group misses, descent in 3 steps")
        result = pixel_pair([(1000, 10), (1010, 20), (20, 1000)])
        self.assertEqual(result.box, (0, 15, 0, 15))
        row0 = [bin_number for bin_number in result.hits if bin_number < 16]
        self.assertEqual(row0, [14, 15])
        origin, steps = lane.first_hit_descent(result.edges, result.box)
        self.assertEqual(steps, 3)
        group = [(origin[0] + dx) + 16 * (origin[1] + dy) for dy in (0, 1) for dx in (0, 1)]
        self.assertTrue(set(group) & set(result.hits))

    def test_random_descent(self):
        print("lane walk: 3000 random pairs, descent never backtracks and finds a hit")
        generator = random.Random(21)
        found = 0
        for _ in range(3000):
            size = generator.choice([20, 200, 800, 1600])
            points = [(generator.randint(-size, 1024 + size), generator.randint(-size, 1024 + size))
                      for _ in range(3)]
            result = pixel_pair(points)
            if result.kind != "ordinary":
                continue
            descent = lane.first_hit_descent(result.edges, result.box)
            if not result.hits:
                self.assertIsNone(descent)
                continue
            origin, steps = descent
            group = [(origin[0] + dx) + 16 * (origin[1] + dy) for dy in (0, 1) for dx in (0, 1)]
            self.assertTrue(set(group) & set(result.hits))
            found += 1
        self.assertGreater(found, 1000)


if __name__ == "__main__":
    unittest.main()
