import math
import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import penticton_model as m  # noqa: E402


def reference_round(value, bits, min_exponent):
    """Nearest-even rounding of a Fraction to the given significand width, by search over its binade."""
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    quantum = Fraction(2) ** (exponent - bits + 1)
    rounded = round(magnitude / quantum) * quantum
    if rounded < Fraction(2) ** min_exponent:
        return Fraction(0)
    return rounded if value > 0 else -rounded


def fp32_value(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def fp32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


class Requantization(unittest.TestCase):

    def test_against_fractions(self):
        rng = random.Random(1)
        cases = [(-(1 << 31), 32767, 0), ((1 << 31) - 1, -32768, 127), (5, 1, 1), (-5, 1, 1), (-3, 1, 1), (3, 1, 1)]
        cases += [(rng.randrange(-(1 << 31), 1 << 31), rng.randrange(-32768, 32768), rng.randrange(0, 128))
                  for _ in range(20000)]
        for acc, mult, shift in cases:
            exact = Fraction(acc * mult, 1 << shift)
            expected = max(-128, min(127, math.floor(exact + Fraction(1, 2)) if shift else acc * mult))
            self.assertEqual(m.requant(acc, mult, shift), expected, (acc, mult, shift))

    def test_wrap_and_saturation(self):
        self.assertEqual(m.wrap32(1 << 31), -(1 << 31))
        self.assertEqual(m.wrap32(-(1 << 31) - 1), (1 << 31) - 1)
        self.assertEqual(m.sat8(200), 127)
        self.assertEqual(m.sat8(-200), -128)

    def test_weight_pass_against_big_integers(self):
        rng = np.random.default_rng(3)
        params = m.Parameters(
            weights=[rng.integers(-128, 128, (m.LANES, columns)) for _, _, columns, _ in m.PASSES],
            bias=rng.integers(-32768, 32768, (m.PASS_COUNT, m.LANES)),
            mult=rng.integers(-32768, 32768, (m.PASS_COUNT, m.LANES)),
            bias_shift=rng.integers(0, 32, m.PASS_COUNT),
            out_shift=rng.integers(0, 64, m.PASS_COUNT),
            pv_shift=7, score_scale=0x3C00)
        model = m.PentictonModel(m.build_image(params))
        for index, (_, _, columns, _) in enumerate(m.PASSES):
            activations = [int(v) for v in rng.integers(-128, 128, columns)]
            result = model.weight_pass(index, activations)
            for row in range(m.LANES):
                acc = int(params.bias[index, row]) * 2 ** int(params.bias_shift[index])
                for column in range(columns):
                    acc += int(params.weights[index][row, column]) * activations[column]
                acc = (acc + 2 ** 31) % 2 ** 32 - 2 ** 31
                self.assertEqual(result.accumulators[row], acc)
                shift = int(params.out_shift[index])
                exact = Fraction(acc * int(params.mult[index, row]), 2 ** shift)
                expected = math.floor(exact + Fraction(1, 2)) if shift else acc * int(params.mult[index, row])
                self.assertEqual(int(result.outputs[row]), max(-128, min(127, expected)))


class GateFunctions(unittest.TestCase):

    def test_sigmoid_close_to_exact(self):
        worst = max(abs(m.sigmoid8(x) - 128 / (1 + math.exp(-x / 16))) for x in range(-128, 128))
        self.assertLess(worst, 2.0)
        self.assertEqual(m.sigmoid8(0), 64)
        self.assertTrue(all(0 <= m.sigmoid8(x) <= 127 for x in range(-128, 128)))

    def test_tanh_close_to_exact(self):
        worst = max(abs(m.tanh8(x) - 128 * math.tanh(x / 32)) for x in range(-128, 128))
        self.assertLess(worst, 4.0)
        self.assertEqual(m.tanh8(0), 0)
        self.assertTrue(all(-127 <= m.tanh8(x) <= 127 for x in range(-128, 128)))

    def test_monotonic(self):
        for function in (m.sigmoid8, m.tanh8):
            values = [function(x) for x in range(-128, 128)]
            self.assertEqual(values, sorted(values))

    def test_gru_element_against_float(self):
        rng = random.Random(5)
        worst = 0.0
        for _ in range(5000):
            rp, zp, nx, nh, h = (rng.randrange(-128, 128) for _ in range(5))
            r = 1 / (1 + math.exp(-rp / 16))
            z = 1 / (1 + math.exp(-zp / 16))
            npre = max(-128, min(127, nx + r * nh))
            n = math.tanh(npre / 32)
            expected = max(-128, min(127, z * h + (1 - z) * 128 * n))
            worst = max(worst, abs(m.gru_element(rp, zp, nx, nh, h) - expected))
        self.assertLess(worst, 10.0)

    def test_gru_products_round_to_nearest(self):
        rng = random.Random(11)
        for _ in range(5000):
            rp, zp, nx, nh, h = (rng.randrange(-128, 128) for _ in range(5))
            r = m.sigmoid8(rp)
            z = m.sigmoid8(zp)
            npre = max(-128, min(127, math.floor(nx + Fraction(r * nh, 128) + Fraction(1, 2))))
            n = m.tanh8(npre)
            exact = Fraction(z * h + (128 - z) * n, 128)
            self.assertEqual(m.gru_element(rp, zp, nx, nh, h), max(-128, min(127, math.floor(exact + Fraction(1, 2)))))

    def test_vector_equals_scalar(self):
        rng = np.random.default_rng(6)
        inputs = rng.integers(-128, 128, (5, 4096))
        vector = m.gru_vector(*inputs)
        scalar = [m.gru_element(*(int(v) for v in inputs[:, k])) for k in range(inputs.shape[1])]
        self.assertEqual([int(v) for v in vector], scalar)


class BFloat16(unittest.TestCase):

    def test_round_against_fractions(self):
        rng = random.Random(7)
        for _ in range(20000):
            numerator = rng.randrange(-(1 << 40), 1 << 40) >> rng.randrange(0, 40)
            denominator = rng.randrange(1, 1 << 20)
            exponent = rng.randrange(-60, 30)
            value = Fraction(numerator, denominator) * Fraction(2) ** exponent
            bits = m.bf16_round(numerator, denominator, exponent)
            self.assertEqual(m.bf16_to_fraction(bits), reference_round(value, 8, -126), (numerator, denominator, exponent))

    def test_ties_to_even(self):
        self.assertEqual(m.bf16_round(257), 0x4380)       # 257 lies between 256 and 258, even is 256
        self.assertEqual(m.bf16_round(259), 0x4382)       # 259 lies between 258 and 260, even is 260
        self.assertEqual(m.bf16_round(0), 0x0000)

    def test_subtract_and_compare(self):
        rng = random.Random(8)
        values = [m.bf16_round(rng.randrange(-(1 << 20), 1 << 20), 1, rng.randrange(-20, 0)) for _ in range(3000)]
        for a, b in zip(values, values[1:]):
            exact = m.bf16_to_fraction(a) - m.bf16_to_fraction(b)
            self.assertEqual(m.bf16_to_fraction(m.bf16_sub(a, b)), reference_round(exact, 8, -126))
            self.assertEqual(m.bf16_greater(a, b), m.bf16_to_fraction(a) > m.bf16_to_fraction(b))

    def test_exponential_within_one_ulp(self):
        checked = 0
        for magnitude in range(0, 0x7F80):
            d = 0x8000 | magnitude if magnitude else 0
            value = m.bf16_to_fraction(d)
            if value < -200:
                break
            e = m.bf16_exp(d)
            exact = math.exp(float(value))
            result = float(m.bf16_to_fraction(e))
            if e == 0:
                self.assertLess(exact, 2.0 ** -63, hex(d))
                continue
            ulp = 2.0 ** (math.floor(math.log2(exact)) - 7)
            self.assertLessEqual(abs(result - exact), ulp, hex(d))
            checked += 1
        self.assertGreater(checked, 10000)

    def test_probability_rounding(self):
        self.assertEqual(m.probability(m.BF16_ONE), 127)
        self.assertEqual(m.probability(0x0000), 0)
        for magnitude in range(0x3000, 0x3F81):
            expected = min(127, math.floor(m.bf16_to_fraction(magnitude) * 128 + Fraction(1, 2)))
            self.assertEqual(m.probability(magnitude), expected)


class Float32(unittest.TestCase):

    def test_add_matches_numpy(self):
        rng = np.random.default_rng(9)
        a = (rng.standard_normal(40000) * 2.0 ** rng.integers(-30, 30, 40000)).astype(np.float32)
        b = (rng.standard_normal(40000) * 2.0 ** rng.integers(-30, 30, 40000)).astype(np.float32)
        b[:5000] = -a[:5000] * np.float32(1 + 2 ** -20)
        b[5000:6000] = -a[5000:6000]
        with np.errstate(over="ignore"):
            expected = a + b
        compared = 0
        for x, y, z in zip(a, b, expected):
            if z != 0 and abs(z) < np.finfo(np.float32).tiny:
                continue
            self.assertEqual(m.fp32_add(fp32_bits(x), fp32_bits(y)), fp32_bits(z), (x, y))
            compared += 1
        self.assertGreater(compared, 39000)

    def test_exponential_sums_match_numpy(self):
        rng = random.Random(10)
        for _ in range(200):
            terms = [m.bf16_exp(m.bf16_round(-rng.randrange(0, 1 << 12), 1, -8)) for _ in range(64)]
            total = m.FP32_ZERO
            reference = np.float32(0)
            for e in terms:
                total = m.fp32_add(total, m.bf16_to_fp32(e))
                reference = np.float32(reference + np.float32(float(m.bf16_to_fraction(e))))
            self.assertEqual(total, fp32_bits(reference))

    def test_softmax_head_order(self):
        rng = random.Random(12)
        scale = m.bf16_round(3, 1, -12)
        for count in (1, 2, 37, 63, 64, 64, 64):
            scores = [rng.randrange(-(1 << 14), 1 << 14) for _ in range(64)]
            scaled = [float(m.bf16_to_fraction(m.bf16_scale(s, scale))) for s in scores]
            maximum = max(scaled[:count])
            even = np.float32(0)
            odd = np.float32(0)
            expected = []
            for slot in range(64):
                e = 0.0
                if slot < count:
                    d = m.bf16_round(int((scaled[slot] - maximum) * 2 ** 40), 1, -40)
                    e = float(m.bf16_to_fraction(m.bf16_exp(d)))
                expected.append(min(127, math.floor(e * 128 + 0.5)))
                if slot % 2:
                    odd = np.float32(odd + np.float32(e))
                else:
                    even = np.float32(even + np.float32(e))
            total = fp32_bits(np.float32(even + odd))
            probabilities, reciprocal, exponent = m.softmax_head(scores, count, scale)
            self.assertEqual(probabilities, expected)
            self.assertEqual((reciprocal, exponent), m.fp32_reciprocal(total))

    def test_reciprocal(self):
        for value in (1.0, 1.5, 2.0, 3.99, 63.9, 64.0):
            reciprocal, exponent = m.fp32_reciprocal(fp32_bits(value))
            self.assertTrue(8192 <= reciprocal <= 16384)
            self.assertAlmostEqual(reciprocal / 2 ** (14 + exponent), 1 / np.float32(value), delta=2 ** -13 / value)
        self.assertEqual(m.fp32_reciprocal(fp32_bits(1.0)), (16384, 0))
        self.assertEqual(m.fp32_reciprocal(0x3FFFFFFF)[0], 8192)
        with self.assertRaises(ValueError):
            m.fp32_reciprocal(fp32_bits(0.5))


if __name__ == "__main__":
    unittest.main()
