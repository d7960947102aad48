import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stap_model import log2_floor, rshift, sat  # noqa: E402


class RoundingShift(unittest.TestCase):
    def test_zero_shift(self):
        for value in (-5, 0, 7):
            self.assertEqual(rshift(value, 0), value)

    def test_ties_to_even(self):
        cases = [(1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
                 (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
                 (2, 2, 0), (6, 2, 2), (10, 2, 2), (-2, 2, 0), (-6, 2, -2),
                 (-10, 2, -2), (2048, 12, 0), (6144, 12, 2), (-6144, 12, -2)]
        for value, shift, expected in cases:
            self.assertEqual(rshift(value, shift), expected, (value, shift))

    def test_nearest(self):
        cases = [(5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
                 (2049, 12, 1), (-2049, 12, -1), (-2047, 12, 0)]
        for value, shift, expected in cases:
            self.assertEqual(rshift(value, shift), expected, (value, shift))

    def test_against_fraction(self):
        from fractions import Fraction
        for value in range(-70, 71):
            for shift in range(1, 5):
                self.assertEqual(rshift(value, shift),
                                 round(Fraction(value, 1 << shift)))


class Saturation(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(sat(32767, 16), 32767)
        self.assertEqual(sat(32768, 16), 32767)
        self.assertEqual(sat(-32768, 16), -32768)
        self.assertEqual(sat(-32769, 16), -32768)
        self.assertEqual(sat(1 << 40, 26), (1 << 25) - 1)
        self.assertEqual(sat(-(1 << 40), 26), -(1 << 25))
        self.assertEqual(sat(-5, 12), -5)


class Logarithm(unittest.TestCase):
    def test_floor(self):
        self.assertEqual(log2_floor(0), 0)
        self.assertEqual(log2_floor(1), 0)
        self.assertEqual(log2_floor(2), 1)
        self.assertEqual(log2_floor(3), 1)
        self.assertEqual(log2_floor(4), 2)
        self.assertEqual(log2_floor((1 << 27) - 1), 26)
        self.assertEqual(log2_floor(1 << 27), 27)


if __name__ == "__main__":
    unittest.main()
