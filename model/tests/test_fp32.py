# FP32 arithmetic tests

import os
import random
import struct
import subprocess
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import fp32  # noqa: E402

NAN = 0x7FC00000
ONE = 0x3F800000
TWO = 0x40000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def host_round(value):
    """Round a double to float32 by the host, or None outside the normal range."""
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None
    exponent = (bits >> 23) & 0xFF
    if exponent == 0 or exponent == 0xFF:
        return None
    return bits


def random_normal(generator, low_exponent=1, high_exponent=254):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


class MultiplyTest(unittest.TestCase):

    def test_hand_values(self):
        print("fmul: hand-worked values")
        self.assertEqual(fp32.fmul(0x3FC00000, TWO), 0x40400000)
        self.assertEqual(fp32.fmul(0xBFC00000, TWO), 0xC0400000)
        self.assertEqual(fp32.fmul(ONE, 0x12345678), 0x12345678)

        # (1 - 2^-23)(1 + 2^-23) = 1 - 2^-46 rounds up to 1
        self.assertEqual(fp32.fmul(0x3F7FFFFE, 0x3F800001), ONE)

        # tie: (1 + 2^-23)(1 + 2^-1) = 1.5 + 1.5 * 2^-23, halfway, kept odd goes up
        self.assertEqual(fp32.fmul(0x3F800001, 0x3FC00000), 0x3FC00002)

    def test_specials(self):
        print("fmul: NaN, infinity, zero and denormal")
        self.assertEqual(fp32.fmul(0x7F800001, ONE), NAN)
        self.assertEqual(fp32.fmul(ONE, 0xFFC00000), NAN)
        self.assertEqual(fp32.fmul(0x7F800000, 0), NAN)
        self.assertEqual(fp32.fmul(0x80000000, 0xFF800000), NAN)
        self.assertEqual(fp32.fmul(0x7F800000, 0x00000001), NAN)
        self.assertEqual(fp32.fmul(0x7F800000, 0xC0000000), 0xFF800000)
        self.assertEqual(fp32.fmul(0xFF800000, 0xFF800000), 0x7F800000)
        self.assertEqual(fp32.fmul(0, 0xC0000000), 0x80000000)
        self.assertEqual(fp32.fmul(0x80000000, 0x80000000), 0)
        self.assertEqual(fp32.fmul(0x007FFFFF, ONE), 0)
        self.assertEqual(fp32.fmul(0x807FFFFF, ONE), 0x80000000)

    def test_range_limits(self):
        print("fmul: overflow and flush to zero after rounding")
        self.assertEqual(fp32.fmul(0x7F000000, TWO), 0x7F800000)
        self.assertEqual(fp32.fmul(0x7F000000, 0xC0000000), 0xFF800000)
        self.assertEqual(fp32.fmul(MAX_NORMAL, 0x3F800001), 0x7F800000)
        self.assertEqual(fp32.fmul(MIN_NORMAL, 0x3F000000), 0)
        self.assertEqual(fp32.fmul(0x80800000, 0x3F000000), 0x80000000)

        # 2^-126 (1 - 2^-46) rounds up into the normal range
        self.assertEqual(fp32.fmul(0x00800001, 0x3F7FFFFE), MIN_NORMAL)
        self.assertEqual(fp32.fmul(0x80800001, 0x3F7FFFFE), 0x80800000)

    def test_against_host(self):
        print("fmul: 20000 random normal products against host rounding")
        generator = random.Random(11)
        checked = 0
        while checked < 20000:
            a = random_normal(generator, 64, 190)
            b = random_normal(generator, 64, 190)
            expected = host_round(to_float(a) * to_float(b))
            if expected is None:
                continue
            self.assertEqual(fp32.fmul(a, b), expected, "%08x * %08x" % (a, b))
            checked += 1


class AddTest(unittest.TestCase):

    def test_hand_values(self):
        print("fadd: hand-worked values")
        self.assertEqual(fp32.fadd(ONE, ONE), TWO)
        self.assertEqual(fp32.fadd(0x40400000, 0xBF800000), TWO)

        # 1 + 2^-24 is halfway, ties to even keeps 1
        self.assertEqual(fp32.fadd(ONE, 0x33800000), ONE)

        # (1 + 2^-23) + 2^-24 is halfway, ties to even goes up
        self.assertEqual(fp32.fadd(0x3F800001, 0x33800000), 0x3F800002)

        # 1 + 2^-24 + 2^-47 is above half
        self.assertEqual(fp32.fadd(ONE, 0x33800001), 0x3F800001)

        # 1 - 2^-25 rounds back up to 1
        self.assertEqual(fp32.fadd(ONE, 0xB3000000), ONE)

    def test_zeros(self):
        print("fadd: zero signs")
        self.assertEqual(fp32.fadd(ONE, 0xBF800000), 0)
        self.assertEqual(fp32.fadd(0xBF800000, ONE), 0)
        self.assertEqual(fp32.fadd(0, 0), 0)
        self.assertEqual(fp32.fadd(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fadd(0, 0x80000000), 0)
        self.assertEqual(fp32.fadd(0x80000000, 0), 0)
        self.assertEqual(fp32.fadd(0xC0490FDB, 0x80000000), 0xC0490FDB)
        self.assertEqual(fp32.fadd(0, 0xC0490FDB), 0xC0490FDB)
        self.assertEqual(fp32.fadd(0xC0490FDB, 0x00000005), 0xC0490FDB)
        self.assertEqual(fp32.fadd(0x80000003, 0x80400000), 0x80000000)
        self.assertEqual(fp32.fadd(0x80000003, 0x00400000), 0)

    def test_specials(self):
        print("fadd: NaN and infinity")
        self.assertEqual(fp32.fadd(0x7F800001, 0), NAN)
        self.assertEqual(fp32.fadd(ONE, 0xFFFFFFFF), NAN)
        self.assertEqual(fp32.fadd(0x7F800000, 0xFF800000), NAN)
        self.assertEqual(fp32.fadd(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fp32.fadd(0xFF800000, MAX_NORMAL), 0xFF800000)
        self.assertEqual(fp32.fadd(0xC0000000, 0x7F800000), 0x7F800000)

    def test_range_limits(self):
        print("fadd: overflow and flush to zero after rounding")
        self.assertEqual(fp32.fadd(MAX_NORMAL, MAX_NORMAL), 0x7F800000)
        self.assertEqual(fp32.fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)

        # half an ulp at the top, tie to even rounds the odd maximum up to infinity
        self.assertEqual(fp32.fadd(MAX_NORMAL, 0x73000000), 0x7F800000)
        self.assertEqual(fp32.fadd(MAX_NORMAL, 0x72FFFFFF), MAX_NORMAL)

        # 2^-149 and -2^-149 flush with their sign
        self.assertEqual(fp32.fadd(0x00800001, 0x80800000), 0)
        self.assertEqual(fp32.fadd(0x80800001, 0x00800000), 0x80000000)
        self.assertEqual(fp32.fadd(0x00800002, 0x80800001), 0)

        # 2^-125 - 2^-126 = 2^-126 stays normal
        self.assertEqual(fp32.fadd(0x01000000, 0x80800000), MIN_NORMAL)

    def test_against_host(self):
        print("fadd: 20000 random normal sums against host rounding")
        generator = random.Random(12)
        checked = 0
        while checked < 20000:
            a = random_normal(generator, 100, 160)
            if generator.random() < 0.5:
                b = random_normal(generator, 100, 160)
            else:
                spread = generator.randint(-30, 30)
                exponent = min(max(((a >> 23) & 0xFF) + spread, 1), 254)
                b = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
            expected = host_round(to_float(a) + to_float(b))
            if expected is None:
                continue
            self.assertEqual(fp32.fadd(a, b), expected, "%08x + %08x" % (a, b))
            checked += 1


class SignTest(unittest.TestCase):

    def test_neg_abs(self):
        print("fneg, fabs: sign bit only")
        self.assertEqual(fp32.fneg(ONE), 0xBF800000)
        self.assertEqual(fp32.fneg(0x80000000), 0)
        self.assertEqual(fp32.fneg(0x7FC00000), 0xFFC00000)
        self.assertEqual(fp32.fabs(0xBF800000), ONE)
        self.assertEqual(fp32.fabs(0xFFC00001), 0x7FC00001)
        self.assertEqual(fp32.fabs(ONE), ONE)


class CompareTest(unittest.TestCase):

    def test_order(self):
        print("flt, fgt, fge: ordering, zeros, denormals, NaN")
        self.assertTrue(fp32.flt(0xBF800000, ONE))
        self.assertTrue(fp32.flt(ONE, TWO))
        self.assertTrue(fp32.flt(0xC0000000, 0xBF800000))
        self.assertTrue(fp32.flt(0xFF800000, 0xFF7FFFFF))
        self.assertTrue(fp32.fgt(0x7F800000, MAX_NORMAL))
        self.assertFalse(fp32.flt(ONE, ONE))
        self.assertTrue(fp32.fge(ONE, ONE))
        self.assertFalse(fp32.fgt(ONE, ONE))

        # zeros and denormals are equal
        self.assertFalse(fp32.flt(0x80000000, 0))
        self.assertFalse(fp32.fgt(0, 0x80000000))
        self.assertTrue(fp32.fge(0x80000000, 0))
        self.assertTrue(fp32.fge(0x807FFFFF, 0))
        self.assertFalse(fp32.fgt(0x00000001, 0))
        self.assertFalse(fp32.flt(0x80000001, 0))
        self.assertTrue(fp32.flt(0x00000001, MIN_NORMAL))

        # NaN makes every comparison false
        for nan in (0x7FC00000, 0xFFC00000, 0x7F800001):
            for other in (0, ONE, 0xFF800000):
                self.assertFalse(fp32.flt(nan, other))
                self.assertFalse(fp32.fgt(nan, other))
                self.assertFalse(fp32.fge(nan, other))
                self.assertFalse(fp32.flt(other, nan))
                self.assertFalse(fp32.fgt(other, nan))
                self.assertFalse(fp32.fge(other, nan))

    def test_against_host(self):
        print("flt, fgt, fge: 5000 random normal pairs against host order")
        generator = random.Random(13)
        for _ in range(5000):
            a = random_normal(generator, 120, 130)
            b = random_normal(generator, 120, 130) if generator.random() < 0.9 else a
            self.assertEqual(fp32.flt(a, b), to_float(a) < to_float(b))
            self.assertEqual(fp32.fgt(a, b), to_float(a) > to_float(b))
            self.assertEqual(fp32.fge(a, b), to_float(a) >= to_float(b))


class ReciprocalTest(unittest.TestCase):

    def test_table(self):
        print("frcp: seed table ends")
        self.assertEqual(fp32.RECIPROCAL_TABLE[0], 65408)
        self.assertEqual(fp32.RECIPROCAL_TABLE[128], 43634)
        self.assertEqual(fp32.RECIPROCAL_TABLE[255], 32800)
        self.assertLess(max(fp32.RECIPROCAL_TABLE), 1 << 16)

    def test_hand_values(self):
        print("frcp: hand-worked values")

        # 3.0: i = 128, T = 43634, P = 549042782208, E1 = 33597952, R = 0x155552FB400, R[40] = 1
        self.assertEqual(fp32.frcp(0x40400000), 0x3EAAAA97)
        self.assertEqual(fp32.frcp(0xC0400000), 0xBEAAAA97)

        # powers of two are exact
        self.assertEqual(fp32.frcp(ONE), ONE)
        self.assertEqual(fp32.frcp(TWO), 0x3F000000)
        self.assertEqual(fp32.frcp(0xBE800000), 0xC0800000)
        self.assertEqual(fp32.frcp(0x7E800000), MIN_NORMAL)
        self.assertEqual(fp32.frcp(0x7F000000), 0)
        self.assertEqual(fp32.frcp(0xFF000000), 0x80000000)
        self.assertEqual(fp32.frcp(MIN_NORMAL), 0x7E800000)

        # results below the normal range flush
        self.assertEqual(fp32.frcp(MAX_NORMAL), 0)
        self.assertEqual(fp32.frcp(0x7E800001), 0)

    def test_specials(self):
        print("frcp: NaN, zero, denormal, infinity")
        self.assertEqual(fp32.frcp(0x7F800001), NAN)
        self.assertEqual(fp32.frcp(0), 0x7F800000)
        self.assertEqual(fp32.frcp(0x80000000), 0xFF800000)
        self.assertEqual(fp32.frcp(0x00000001), 0x7F800000)
        self.assertEqual(fp32.frcp(0x807FFFFF), 0xFF800000)
        self.assertEqual(fp32.frcp(0x7F800000), 0)
        self.assertEqual(fp32.frcp(0xFF800000), 0x80000000)

    def test_iteration_range(self):
        # The exhaustive sweep over all 2^23 fractions (run once, 15 s) gave R[41] never set,
        # R[40] or R[39] always set, and a relative error of at most 3.85e-6. This test samples it.
        print("frcp: Newton product range and accuracy over sampled fractions")
        fractions = list(range(1, 1 << 23, 4093))
        for index in range(256):
            fractions.extend([index << 15, (index << 15) | 1, (index << 15) | 0x7FFF])
        for fraction in fractions:
            if fraction == 0:
                continue
            seed = fp32.RECIPROCAL_TABLE[fraction >> 15]
            mantissa = (1 << 23) | fraction
            result = seed * (((1 << 40) - mantissa * seed) >> 14)
            self.assertEqual(result >> 41, 0)
            self.assertTrue(result >> 39)
            bits = fp32.frcp((127 << 23) | fraction)
            true = 1.0 / to_float((127 << 23) | fraction)
            self.assertLess(abs(to_float(bits) - true) / true, 3.9e-6)
            self.assertLessEqual(to_float(bits), true)


class FixedTest(unittest.TestCase):

    def test_hand_values(self):
        print("f2fix: rounding ties to even")
        self.assertEqual(fp32.f2fix(ONE), 256)
        self.assertEqual(fp32.f2fix(0xBF800000), -256)
        self.assertEqual(fp32.f2fix(0x447A0000), 256000)

        # 2^-9 is 0.5 in 1/256 units, ties to 0; 3 * 2^-9 is 1.5, ties to 2
        self.assertEqual(fp32.f2fix(0x3B000000), 0)
        self.assertEqual(fp32.f2fix(0x3BC00000), 2)
        self.assertEqual(fp32.f2fix(0xBBC00000), -2)
        self.assertEqual(fp32.f2fix(0x3C200000), 2)
        self.assertEqual(fp32.f2fix(0x3B000001), 1)
        self.assertEqual(fp32.f2fix(0x3AFFFFFF), 0)

    def test_saturation(self):
        print("f2fix: saturation and specials")
        self.assertEqual(fp32.f2fix(0x46FFFFFE), (1 << 23) - 1)
        self.assertEqual(fp32.f2fix(0x47000000), (1 << 23) - 1)
        self.assertEqual(fp32.f2fix(0xC7000000), -(1 << 23))
        self.assertEqual(fp32.f2fix(0xC7000001), -(1 << 23))
        self.assertEqual(fp32.f2fix(0xC6FFFFFE), -(1 << 23) + 1)
        self.assertEqual(fp32.f2fix(MAX_NORMAL), (1 << 23) - 1)
        self.assertEqual(fp32.f2fix(0x7F800000), (1 << 23) - 1)
        self.assertEqual(fp32.f2fix(0xFF800000), -(1 << 23))
        self.assertEqual(fp32.f2fix(0x7FC00000), 0)
        self.assertEqual(fp32.f2fix(0x00400000), 0)
        self.assertEqual(fp32.f2fix(0x80000000), 0)

    def test_against_host(self):
        print("f2fix: 5000 random values against round() of the exact product")
        generator = random.Random(14)
        for _ in range(5000):
            a = random_normal(generator, 110, 145)
            exact = to_float(a) * 256.0
            expected = max(min(round(exact), (1 << 23) - 1), -(1 << 23))
            self.assertEqual(fp32.f2fix(a), expected, "%08x" % a)


class CommandLineTest(unittest.TestCase):

    def run_tool(self, *arguments):
        script = os.path.join(os.path.dirname(__file__), "..", "fp32.py")
        completed = subprocess.run([sys.executable, script] + list(arguments),
                                   capture_output=True, text=True)
        return completed.returncode, completed.stdout.strip()

    def test_command_line(self):
        print("fp32.py command line")
        self.assertEqual(self.run_tool("fmul", "3fc00000", "40000000"), (0, "40400000"))
        self.assertEqual(self.run_tool("frcp", "40400000"), (0, "3eaaaa97"))
        self.assertEqual(self.run_tool("f2fix", "bf800000"), (0, "ffff00"))
        self.assertEqual(self.run_tool("flt", "bf800000", "3f800000"), (0, "1"))
        self.assertEqual(self.run_tool("fadd", "3f800000")[0], 2)


if __name__ == "__main__":
    unittest.main()
