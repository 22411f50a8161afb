#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cva_model  # noqa: E402

BT = [[1, 0, -1, 0], [0, 1, 1, 0], [0, -1, 1, 0], [0, 1, 0, -1]]
AT = [[1, 1, 1, 0], [0, 1, -1, -1]]

FORWARD = [[BT[m >> 4][n >> 4] * BT[m >> 2 & 3][n >> 2 & 3] * BT[m & 3][n & 3] for n in range(64)]
           for m in range(64)]
INVERSE = [[AT[v >> 2][m >> 4] * AT[v >> 1 & 1][m >> 2 & 3] * AT[v & 1][m & 3] for m in range(64)]
           for v in range(8)]


# direct reference

def finish(value, shift, relu):
    if shift:
        quotient, remainder = divmod(value, 2 ** shift)
        if 2 * remainder >= 2 ** shift:
            quotient += 1
        value = quotient
    if relu and value < 0:
        value = 0
    return min(127, max(-128, value))


def vin_voxel(vin, rows, strip, y, x, d, c):
    word = vin[(strip * rows + y) * 256 + 16 * x + c]
    value = word >> 8 * d & 0xff
    return value - 256 if value > 127 else value


def reference_window(vin, rows, strip, y0, x0, d0, weights):
    transformed = []
    for c in range(16):
        window = [vin_voxel(vin, rows, strip, y0 + (n >> 4), x0 + (n >> 2 & 3), d0 + (n & 3), c) for n in range(64)]
        transformed.append([sum(FORWARD[m][n] * window[n] for n in range(64)) for m in range(64)])

    sums = []
    for o in range(16):
        products = [sum(int(weights[o][c][m]) * transformed[c][m] for c in range(16)) for m in range(64)]
        sums.append([sum(INVERSE[v][m] * products[m] for m in range(64)) for v in range(8)])
    return transformed, sums


def reference_layer(settings, weights, vin, window_filter=None):
    words = []
    extremes = {"transformed": [0, 0], "sums": [0, 0]}
    count = 0
    for strip in range(settings.strips):
        for y0 in range(0, settings.rows - 3, 2):
            for x0 in range(0, 13, 2):
                for d0 in range(0, 13, 2):
                    count += 1
                    if window_filter and not window_filter(count - 1):
                        words += [None] * 8
                        continue
                    transformed, sums = reference_window(vin, settings.rows, strip, y0, x0, d0, weights)
                    for name, values in (("transformed", transformed), ("sums", sums)):
                        flat = [value for row in values for value in row]
                        extremes[name] = [min(extremes[name][0], min(flat)), max(extremes[name][1], max(flat))]
                    for g in range(8):
                        word = 0
                        for k in range(16):
                            o = 2 * g + (k >> 3)
                            value = finish(sums[o][k & 7] + settings.bias[o], settings.shift, settings.relu)
                            word |= (value & 0xff) << 8 * k
                        words.append(word)
    return words, extremes


def count_mismatches(settings, weights, vin, window_filter=None):
    actual = cva_model.run_with_weights(settings, weights, vin)
    expected, extremes = reference_layer(settings, weights, vin, window_filter)
    if len(actual) != len(expected):
        return abs(len(actual) - len(expected)), extremes
    return sum(1 for a, e in zip(actual, expected) if e is not None and a != e), extremes


# stimulus

def random_vin(generator, settings, choices=None):
    count = settings.vin_words() * 16
    if choices is None:
        voxels = generator.integers(-128, 128, count)
    else:
        voxels = generator.choice(choices, count)
    raw = voxels.astype(np.int8).tobytes()
    return [int.from_bytes(raw[16 * n:16 * n + 16], "little") for n in range(count // 16)]


def random_weights(generator, choices=None, low=-128, high=127):
    if choices is None:
        return generator.integers(low, high + 1, (16, 16, 64))
    return generator.choice(choices, (16, 16, 64))


def random_biases(generator, limit):
    return [int(value) for value in generator.integers(-limit, limit, 16)]


def every_third(index):
    return index % 3 == 0


class ReferenceComparison(unittest.TestCase):
    def setUp(self):
        self.generator = np.random.default_rng(2024)

    def compare(self, settings, weights, vin, window_filter=None):
        mismatches, extremes = count_mismatches(settings, weights, vin, window_filter)
        self.assertEqual(mismatches, 0)
        return extremes

    def test_random_layer(self):
        settings = cva_model.LayerSettings(rows=6, strips=1, shift=13, relu=0,
                                           bias=random_biases(self.generator, 32768))
        self.compare(settings, random_weights(self.generator), random_vin(self.generator, settings))

    def test_random_two_strips_relu(self):
        settings = cva_model.LayerSettings(rows=8, strips=2, shift=11, relu=1,
                                           bias=random_biases(self.generator, 32768))
        self.compare(settings, random_weights(self.generator), random_vin(self.generator, settings), every_third)

    def test_extremes(self):
        cases = [(0, 0, 32767), (0, 1, -32768), (31, 0, -32768), (31, 1, 32767), (0, 0, -32768), (7, 1, 32767)]
        low = high = 0
        reached = {"transformed": [0, 0], "sums": [0, 0]}
        for shift, relu, bias in cases:
            settings = cva_model.LayerSettings(rows=6, strips=1, shift=shift, relu=relu, bias=[bias] * 16)
            weights = random_weights(self.generator, [-128, 127])
            vin = random_vin(self.generator, settings, [-128, 127])
            extremes = self.compare(settings, weights, vin, every_third)
            for name in reached:
                reached[name] = [min(reached[name][0], extremes[name][0]), max(reached[name][1], extremes[name][1])]

            outputs = cva_model.run_with_weights(settings, weights, vin)
            values = [value for word in outputs for value in cva_model.unpack_bytes(word, 16)]
            low += values.count(-128)
            high += values.count(127)

        self.assertGreater(low, 0)
        self.assertGreater(high, 0)
        self.assertGreaterEqual(reached["transformed"][0], -1024)
        self.assertLessEqual(reached["transformed"][1], 1020)
        self.assertLess(max(-reached["sums"][0], reached["sums"][1]), 2 ** 26)

    def test_width_limits(self):
        settings = cva_model.LayerSettings(rows=6, strips=1)
        volume = np.full((1, 16, 6, 16, 16), -128, dtype=np.int64)
        volume[0, :, :, :, 0::4] = 127
        windows = cva_model.strip_windows(volume[0], settings.rows)
        transformed = cva_model.input_transform(windows)
        self.assertEqual(transformed.min(), -1024)
        self.assertLessEqual(transformed.max(), 1020)

        pattern = np.array([-128, 127, 127, -128] * 16)
        windows = np.broadcast_to(pattern.reshape(1, 1, 4, 4, 4), (1, 16, 4, 4, 4))
        transformed = cva_model.input_transform(windows)
        self.assertEqual(transformed.max(), 1020)

        weights = np.where(transformed[0].reshape(16, 64) >= 0, 127, -128)[None].repeat(16, 0)
        sums = cva_model.winograd(windows, weights)
        self.assertLess(np.abs(sums).max(), 2 ** 26)
        self.assertGreater(np.abs(sums).max(), 2 ** 21)

    def test_shift_and_bias_through_layer(self):
        biases = [-5, 5, -3, 3, -32768, 32767, -1, 1, -4, 4, -7, 7, 0, 2, -2, 6]
        weights = np.zeros((16, 16, 64), dtype=np.int64)
        for shift, relu in ((0, 0), (1, 0), (1, 1), (31, 0), (2, 0)):
            settings = cva_model.LayerSettings(rows=6, strips=1, shift=shift, relu=relu, bias=biases)
            vin = random_vin(self.generator, settings)
            outputs = cva_model.run_with_weights(settings, weights, vin)
            expected = [finish(bias, shift, relu) for bias in biases]
            for n, word in enumerate(outputs):
                g = n % 8
                self.assertEqual(cva_model.unpack_bytes(word, 16), [expected[2 * g]] * 8 + [expected[2 * g + 1]] * 8)

        settings = cva_model.LayerSettings(rows=6, strips=1, shift=1, bias=biases)
        outputs = cva_model.run_with_weights(settings, weights, random_vin(self.generator, settings))
        self.assertEqual(cva_model.unpack_bytes(outputs[0], 16)[:8], [-2] * 8)
        self.assertEqual(cva_model.unpack_bytes(outputs[0], 16)[8:], [3] * 8)


class Arithmetic(unittest.TestCase):
    def test_round_half_up(self):
        cases = [(-5, 1, -2), (5, 1, 3), (-3, 1, -1), (3, 1, 2), (-6, 2, -1), (-10, 2, -2), (10, 2, 3),
                 (7, 0, 7), (-1, 31, 0), (-(2 ** 30), 31, 0), (-(2 ** 30) - 1, 31, -1), (2 ** 30, 31, 1)]
        for value, shift, expected in cases:
            self.assertEqual(cva_model.round_half_up(value, shift), expected)
            self.assertEqual(finish(value, shift, 0), max(-128, min(127, expected)))

    def test_registers(self):
        settings = cva_model.LayerSettings(rows=6, strips=2, shift=13, relu=1, wset=1, lset=1,
                                           bias=[-32768, 32767] + [0] * 13 + [-1])
        values = settings.registers()
        self.assertEqual(values[0], 0x0206)
        self.assertEqual(values[1], 0x0101010D)
        self.assertEqual(values[2], 0x7FFF8000)
        self.assertEqual(values[9], 0xFFFF0000)
        again = cva_model.LayerSettings.from_registers(values)
        self.assertEqual(again.registers(), values)
        self.assertEqual(again.bias, settings.bias)

    def test_output_count(self):
        settings = cva_model.LayerSettings(rows=10, strips=2)
        generator = np.random.default_rng(5)
        outputs = cva_model.run_with_weights(settings, random_weights(generator), random_vin(generator, settings))
        self.assertEqual(len(outputs), 2 * 49 * 4 * 8)


class WeightLayout(unittest.TestCase):
    def test_tile_positions(self):
        self.assertEqual([cva_model.global_position(0, l) for l in range(8)], [0, 1, 4, 5, 16, 17, 20, 21])
        self.assertEqual([cva_model.global_position(7, l) for l in range(8)], [42, 43, 46, 47, 58, 59, 62, 63])
        positions = sorted(cva_model.global_position(t, l) for t in range(8) for l in range(8))
        self.assertEqual(positions, list(range(64)))

    def test_single_weight_location(self):
        self.assertEqual(layout_errors(), [])

    def test_two_sets_and_overwrite(self):
        generator = np.random.default_rng(9)
        first, second, third = (random_weights(generator) for _ in range(3))
        banks = cva_model.WeightBanks()
        banks.load(cva_model.weight_stream(first), 0)
        banks.load(cva_model.weight_stream(second), 1)
        self.assertTrue(np.array_equal(banks.weights(0), first))
        self.assertTrue(np.array_equal(banks.weights(1), second))
        banks.load(cva_model.weight_stream(third), 0)
        self.assertTrue(np.array_equal(banks.weights(0), third))
        self.assertTrue(np.array_equal(banks.weights(1), second))

    def test_unloaded_set_is_refused(self):
        banks = cva_model.WeightBanks()
        banks.load(cva_model.weight_stream(np.zeros((16, 16, 64), dtype=np.int64)), 0)
        with self.assertRaises(ValueError):
            banks.weights(1)


def layout_errors():
    errors = []
    for o, c, m in ((0, 0, 0), (1, 0, 0), (3, 5, 21), (14, 15, 42), (15, 9, 63), (6, 2, 37)):
        weights = np.zeros((16, 16, 64), dtype=np.int64)
        weights[o][c][m] = -2
        i, j, k = m >> 4, m >> 2 & 3, m & 3
        tile = (i >> 1) << 2 | (j >> 1) << 1 | (k >> 1)
        local = (i & 1) << 2 | (j & 1) << 1 | (k & 1)
        byte = (o & 1) * 8 + local
        bank_word = 128 * tile + 16 * (o >> 1) + c
        stream_word = 2 * bank_word + (byte >> 3)
        expected = [0] * 2048
        expected[stream_word] = 0xFE << 8 * (byte & 7)
        if cva_model.weight_stream(weights) != expected:
            errors.append((o, c, m))
    return errors


class WrongVariants(unittest.TestCase):
    def test_round_half_down_is_caught(self):
        def round_half_down(value, shift):
            if shift == 0:
                return value
            return (value + (1 << (shift - 1)) - 1) >> shift

        generator = np.random.default_rng(77)
        settings = cva_model.LayerSettings(rows=6, strips=1, shift=3, relu=0,
                                           bias=random_biases(generator, 64))
        weights = random_weights(generator, low=-2, high=2)
        vin = random_vin(generator, settings, [-3, -2, -1, 0, 1, 2, 3])
        with mock.patch.object(cva_model, "round_half_up", round_half_down):
            mismatches, _ = count_mismatches(settings, weights, vin, every_third)
        self.assertGreater(mismatches, 0)

    def test_swapped_positions_are_caught(self):
        original = cva_model.global_position

        def swapped(tile, local):
            return original(tile, local ^ 1)

        with mock.patch.object(cva_model, "global_position", swapped):
            self.assertNotEqual(layout_errors(), [])


if __name__ == "__main__":
    unittest.main()
