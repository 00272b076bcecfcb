import os
import subprocess
import sys
import tempfile
import unittest

import numpy as np

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import penticton_model as m  # noqa: E402
from image import read_hex_lines, read_image_hex, write_image_hex  # noqa: E402

CASES = os.path.join(REPOSITORY, "tests", "cases")


def signed_byte(value):
    value = int(value)
    return value - 256 if value >= 128 else value


def case_frames(case):
    beats = read_hex_lines(os.path.join(CASES, case, "features.hex"))
    frames = []
    for start in range(0, len(beats), 8):
        data = b"".join(beat.to_bytes(16, "little") for beat in beats[start:start + 8])
        frames.append([signed_byte(b) for b in data])
    return frames


def case_masks(case):
    beats = read_hex_lines(os.path.join(CASES, case, "masks.hex"))
    masks = []
    for start in range(0, len(beats), 16):
        data = b"".join(beat.to_bytes(16, "little") for beat in beats[start:start + 16])
        masks.append([signed_byte(b) for b in data])
    return masks


class AddressedReference:
    """A second frame model that reads every operand from image addresses, in plain integers."""

    def __init__(self, image):
        self.image = [[int(b) for b in row] for row in image]
        self.state1 = [0] * 64
        self.state2 = [0] * 64
        self.keys = [[0] * 64 for _ in range(64)]
        self.values = [[0] * 64 for _ in range(64)]
        self.frames = 0

    def byte(self, address, index):
        return signed_byte(self.image[address][index])

    def layer(self, number, base, activations):
        constants = self.image[1476]
        bias_shift = constants[2 * number] & 31
        shift = constants[2 * number + 1] & 63
        outputs = []
        for row in range(64):
            parameters = [self.image[1408 + 4 * number + k][row] for k in range(4)]
            bias = m.sext(parameters[0] | parameters[1] << 8, 16)
            mult = m.sext(parameters[2] | parameters[3] << 8, 16)
            acc = bias << bias_shift
            for column, activation in enumerate(activations):
                acc += self.byte(base + column, row) * activation
            outputs.append(m.requant(m.wrap32(acc), mult, shift))
        return outputs

    def gru(self, first, state, inputs, base):
        r = self.layer(first, base, state + inputs)
        z = self.layer(first + 1, base + 128, state + inputs)
        nh = self.layer(first + 2, base + 256, state)
        nx = self.layer(first + 3, base + 320, inputs)
        return [m.gru_element(r[i], z[i], nx[i], nh[i], state[i]) for i in range(64)]

    def frame(self, features):
        x = self.layer(0, 0, features)
        self.state1 = self.gru(1, self.state1, x, 128)
        slot = self.frames % 64
        self.keys[slot] = self.layer(5, 512, self.state1)
        self.values[slot] = self.layer(6, 576, self.state1)
        query = self.layer(7, 640, self.state1)
        count = min(64, self.frames + 1)

        constants = self.image[1476]
        scale = constants[36] | constants[37] << 8
        attended = []
        for head in range(2):
            lanes = range(32 * head, 32 * head + 32)
            scores = [sum(query[i] * self.keys[j][i] for i in lanes) for j in range(64)]
            probabilities, reciprocal, exponent = m.softmax_head(scores, count, scale)
            for i in lanes:
                acc = sum(probabilities[j] * self.values[j][i] for j in range(count))
                attended.append(m.requant(acc, reciprocal, (constants[34] & 63) + 14 + exponent))

        o = self.layer(8, 704, attended)
        self.state2 = self.gru(9, self.state2, o, 768)
        self.frames += 1
        return sum((self.layer(13 + k, 1152 + 64 * k, self.state2) for k in range(4)), [])


class ImageLayout(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(20)
        self.params = m.Parameters(
            weights=[rng.integers(-128, 128, (64, columns)) for _, _, columns, _ in m.PASSES],
            bias=rng.integers(-32768, 32768, (17, 64)),
            mult=rng.integers(-32768, 32768, (17, 64)),
            bias_shift=rng.integers(0, 32, 17),
            out_shift=rng.integers(0, 64, 17),
            pv_shift=9, score_scale=0x3A5B)
        self.image = m.build_image(self.params)

    def test_fields_at_their_addresses(self):
        image = self.image.astype(np.int64)
        self.assertEqual(signed_byte(image[128 + 70, 5]), self.params.weights[1][5, 70])
        self.assertEqual(signed_byte(image[1344 + 63, 63]), self.params.weights[16][63, 63])
        bias = self.params.bias[4, 9] & 0xFFFF
        mult = self.params.mult[4, 9] & 0xFFFF
        self.assertEqual(image[1408 + 16, 9] | image[1409 + 16, 9] << 8, bias)
        self.assertEqual(image[1410 + 16, 9] | image[1411 + 16, 9] << 8, mult)
        self.assertEqual(image[1476, 2 * 12], self.params.bias_shift[12])
        self.assertEqual(image[1476, 2 * 12 + 1], self.params.out_shift[12])
        self.assertEqual(image[1476, 34], 9)
        self.assertEqual(image[1476, 36] | image[1476, 37] << 8, 0x3A5B)
        self.assertFalse(image[1477:].any())
        self.assertFalse(image[1476, 38:].any())

    def test_round_trip(self):
        parsed = m.parse_image(self.image)
        for index in range(17):
            np.testing.assert_array_equal(parsed.weights[index], self.params.weights[index])
        np.testing.assert_array_equal(parsed.bias, self.params.bias)
        np.testing.assert_array_equal(parsed.mult, self.params.mult)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "image.hex")
            write_image_hex(path, self.image, "test image")
            with open(path) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(len(lines), 1537)
            self.assertTrue(all(len(line) == 128 for line in lines[1:]))
            self.assertEqual(int(lines[1 + 1476][-2:], 16), self.image[1476, 0])
            np.testing.assert_array_equal(read_image_hex(path), self.image)

    def test_stream_beats(self):
        features = list(range(-64, 64))
        beats = m.feature_beats(features)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[0] & 0xFF, 0xC0)
        self.assertEqual((beats[7] >> 120) & 0xFF, 63)
        load = m.weight_load_beats(self.image, 1476, 1)
        self.assertEqual(load[2] & 0xFF, self.image[1476, 32])
        self.assertEqual((load[3] >> 120) & 0xFF, self.image[1476, 63])


class FrameBehaviour(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.image = read_image_hex(os.path.join(CASES, "workload", "image.hex"))
        cls.frames = case_frames("workload")

    def test_against_addressed_reference(self):
        model = m.PentictonModel(self.image)
        reference = AddressedReference(self.image)
        for number in list(range(4)) + list(range(62, 67)):
            while reference.frames < number:
                reference.frame(self.frames[reference.frames])
                model.run_frame(self.frames[model.frames])
            self.assertEqual([int(v) for v in model.run_frame(self.frames[number])],
                             reference.frame(self.frames[number]), f"frame {number}")

    def test_ring_wraps(self):
        model = m.PentictonModel(self.image)
        for number, features in enumerate(self.frames):
            trace = {}
            model.run_frame(features, trace)
            self.assertEqual(trace["slot"], number % 64)
            self.assertEqual(trace["ring_count"], min(64, number + 1))
        self.assertEqual(model.ring_pointer, len(self.frames) % 64)

    def test_zero_state_restarts(self):
        model = m.PentictonModel(self.image)
        for features in self.frames[:5]:
            model.run_frame(features)
        model.zero_state()
        fresh = m.PentictonModel(self.image)
        for features in self.frames[5:9]:
            np.testing.assert_array_equal(model.run_frame(features), fresh.run_frame(features))

    def test_load_image_keeps_state(self):
        model = m.PentictonModel(self.image)
        model.run_frame(self.frames[0])
        state = model.state1.copy()
        model.load_image(self.image)
        np.testing.assert_array_equal(model.state1, state)
        self.assertEqual(model.ring_count, 1)

    def test_attention_against_float_softmax(self):
        model = m.PentictonModel(self.image)
        scale = float(m.bf16_to_fraction(model.params.score_scale))
        worst_probability = 0.0
        worst_output = 0.0
        for number, features in enumerate(self.frames[:66]):
            trace = {}
            model.run_frame(features, trace)
            count = trace["ring_count"]
            query = trace["passes"]["Q"].outputs
            for head in range(2):
                lanes = slice(32 * head, 32 * head + 32)
                scores = model.ring_keys[:count, lanes] @ query[lanes]
                weights = np.exp(scores * scale - (scores * scale).max())
                softmax = weights / weights.sum()
                probabilities = trace["attention"]["heads"][head]["probabilities"][:count]
                worst_probability = max(worst_probability,
                                        np.abs(np.array(probabilities) - np.minimum(127, 128 * weights)).max())
                expected = softmax @ model.ring_values[:count, lanes] * 2 ** (7 - model.params.pv_shift)
                worst_output = max(worst_output, np.abs(trace["attended"][lanes] - expected).max())
        self.assertLess(worst_probability, 3.0)
        self.assertLess(worst_output, 2.0)

    def test_large_bias_needs_the_shift(self):
        # 1.0 at a weight scale of 0.25/127 and activations of 1/127 is 64,516 accumulator LSBs
        acc_lsb = 0.25 / 127 / 127
        out_lsb = 1 / 64
        shift = 20
        mult = round(acc_lsb / out_lsb * 2 ** shift)
        self.assertEqual(m.requant(m.wrap32(16129 << 2), mult, shift), 64)
        self.assertEqual(m.requant(m.wrap32(32767 << 0), mult, shift), 32)
        self.assertEqual(m.wrap32(m.sext(32767, 16) << 31), -(1 << 31))

    def test_large_bias_case_uses_the_shift(self):
        image = read_image_hex(os.path.join(CASES, "large_bias", "image.hex"))
        params = m.parse_image(image)
        index = m.PASS_INDEX["IN"]
        self.assertEqual((params.bias[index, 0], params.bias_shift[index]), (16129, 2))
        features = case_frames("large_bias")[0]
        trace = {}
        m.PentictonModel(image).run_frame(features, trace)
        dot = int(params.weights[index][0] @ np.array(features))
        self.assertEqual(trace["passes"]["IN"].accumulators[0], 64516 + dot)
        out3 = m.PASS_INDEX["OUT3"]
        self.assertEqual(params.bias_shift[out3], 31)
        self.assertIn(-128, [int(v) for v in trace["passes"]["OUT3"].outputs])


class CaseFiles(unittest.TestCase):

    def test_masks_follow_the_model(self):
        for case in ("workload", "short", "clear", "reset", "large_bias"):
            image = read_image_hex(os.path.join(CASES, case, "image.hex"))
            zero = read_hex_lines(os.path.join(CASES, case, "zero_before.hex"))
            frames = case_frames(case)
            masks = case_masks(case)
            self.assertEqual(len(frames), len(zero))
            self.assertEqual(len(masks), len(zero))
            self.assertEqual(zero[0], 1)
            model = m.PentictonModel(image)
            for number, features in enumerate(frames):
                if zero[number]:
                    model.zero_state()
                self.assertEqual([int(v) for v in model.run_frame(features)], masks[number], f"{case} frame {number}")

    def test_generator_reproduces_the_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            generated = sorted(os.listdir(folder))
            self.assertTrue(generated, "the generator wrote no case")
            for case in generated:
                names = sorted(os.listdir(os.path.join(folder, case)))
                self.assertEqual(sorted(os.listdir(os.path.join(CASES, case))), names, case)
                for name in names:
                    with open(os.path.join(CASES, case, name)) as committed, \
                            open(os.path.join(folder, case, name)) as fresh:
                        self.assertEqual(committed.read(), fresh.read(), f"{case}/{name}")

if __name__ == "__main__":
    unittest.main()
