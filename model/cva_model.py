#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

BT = np.array([[1, 0, -1, 0],
               [0, 1, 1, 0],
               [0, -1, 1, 0],
               [0, 1, 0, -1]], dtype=np.int64)

AT = np.array([[1, 1, 1, 0],
               [0, 1, -1, -1]], dtype=np.int64)

CHANNELS = 16
GROUPS = 8
TILES = 8
COLUMNS = 2
STRIP_WIDTH = 16
WORDS_PER_PLANE = STRIP_WIDTH * CHANNELS
WINDOWS_PER_ROW = 49
BANK_WORDS = 256
SET_WORDS = 128
WEIGHT_STREAM_WORDS = 2048

MASK64 = (1 << 64) - 1


@dataclass
class LayerSettings:
    rows: int = 6
    strips: int = 1
    shift: int = 0
    relu: int = 0
    bias: list = field(default_factory=lambda: [0] * CHANNELS)
    wset: int = 0
    lset: int = 0

    def registers(self):
        layer = (self.strips & 0xff) << 8 | (self.rows & 0xff)
        post = (self.lset & 1) << 24 | (self.wset & 1) << 16 | (self.relu & 1) << 8 | (self.shift & 0x1f)
        biases = [(self.bias[2 * k] & 0xffff) | (self.bias[2 * k + 1] & 0xffff) << 16 for k in range(8)]
        return [layer, post] + biases

    @classmethod
    def from_registers(cls, values):
        if len(values) != 10:
            raise ValueError(f"expected 10 register values, got {len(values)}")
        layer, post = values[0], values[1]
        bias = []
        for value in values[2:]:
            bias += [signed(value & 0xffff, 16), signed(value >> 16 & 0xffff, 16)]
        return cls(rows=layer & 0xff, strips=layer >> 8 & 0xff, shift=post & 0x1f, relu=post >> 8 & 1,
                   bias=bias, wset=post >> 16 & 1, lset=post >> 24 & 1)

    def check(self):
        if self.rows % 2 or not 6 <= self.rows <= 254:
            raise ValueError(f"rows {self.rows} must be even and within 6..254")
        if not 1 <= self.strips <= 255:
            raise ValueError(f"strips {self.strips} must be within 1..255")
        if not 0 <= self.shift <= 31:
            raise ValueError(f"shift {self.shift} must be within 0..31")
        if len(self.bias) != CHANNELS or any(not -32768 <= b <= 32767 for b in self.bias):
            raise ValueError("bias must hold 16 signed 16-bit values")

    def windows_per_strip(self):
        return WINDOWS_PER_ROW * (self.rows - 2) // 2

    def vin_words(self):
        return self.strips * self.rows * WORDS_PER_PLANE

    def vout_words(self):
        return self.strips * self.windows_per_strip() * GROUPS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_byte(word, index):
    return signed(word >> 8 * index, 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xff) << 8 * index
    return word


def unpack_bytes(word, count):
    return [signed_byte(word, index) for index in range(count)]


# tiles and positions

def global_position(tile, local):
    i = 2 * (tile >> 2 & 1) + (local >> 2 & 1)
    j = 2 * (tile >> 1 & 1) + (local >> 1 & 1)
    k = 2 * (tile & 1) + (local & 1)
    return 16 * i + 4 * j + k


def bank_word(weights, tile, group, channel):
    values = [weights[2 * group + column][channel][global_position(tile, local)]
              for column in range(COLUMNS) for local in range(8)]
    return pack_bytes(values)


def weight_stream(weights):
    stream = []
    for b in range(TILES * SET_WORDS):
        word = bank_word(weights, b >> 7, b >> 4 & 7, b & 15)
        stream += [word & MASK64, word >> 64]
    return stream


class WeightBanks:
    def __init__(self):
        self.words = [[None] * BANK_WORDS for _ in range(TILES)]

    def load(self, stream, lset):
        if len(stream) != WEIGHT_STREAM_WORDS:
            raise ValueError(f"a weight load takes {WEIGHT_STREAM_WORDS} words, got {len(stream)}")
        for b in range(TILES * SET_WORDS):
            self.words[b >> 7][SET_WORDS * lset + (b & 127)] = (stream[2 * b] & MASK64) | (stream[2 * b + 1] & MASK64) << 64

    def weights(self, wset):
        weights = np.zeros((2 * GROUPS, CHANNELS, 64), dtype=np.int64)
        for tile in range(TILES):
            for address in range(SET_WORDS):
                word = self.words[tile][SET_WORDS * wset + address]
                if word is None:
                    raise ValueError(f"weight set {wset} was never loaded")
                group, channel = address >> 4, address & 15
                values = unpack_bytes(word, 16)
                for column in range(COLUMNS):
                    for local in range(8):
                        weights[2 * group + column][channel][global_position(tile, local)] = values[column * 8 + local]
        return weights


# winograd core

def along_axis(block, matrix, axis):
    return np.moveaxis(np.tensordot(matrix, block, axes=([1], [axis])), 0, axis)


def input_transform(windows):
    transformed = windows
    for axis in (2, 3, 4):
        transformed = along_axis(transformed, BT, axis)
    return transformed


def output_transform(products):
    result = products
    for axis in (2, 3, 4):
        result = along_axis(result, AT, axis)
    return result


def winograd(windows, weights):
    transformed = input_transform(windows)
    products = np.einsum("ocijk,ncijk->noijk", weights.reshape(2 * GROUPS, CHANNELS, 4, 4, 4), transformed)
    return output_transform(products)


# output stage

def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def post_process(sums, settings):
    value = sums + np.array(settings.bias, dtype=np.int64).reshape(1, CHANNELS, 1, 1, 1)
    value = round_half_up(value, settings.shift)
    if settings.relu:
        value = np.maximum(value, 0)
    return np.clip(value, -128, 127)


# streams

def unpack_vin(words, settings):
    raw = b"".join(int(word).to_bytes(16, "little") for word in words)
    voxels = np.frombuffer(raw, dtype=np.int8).astype(np.int64)
    voxels = voxels.reshape(settings.strips, settings.rows, STRIP_WIDTH, CHANNELS, STRIP_WIDTH)
    return voxels.transpose(0, 3, 1, 2, 4)


def strip_windows(volume, rows):
    windows = []
    for y0 in range(0, rows - 3, 2):
        for x0 in range(0, STRIP_WIDTH - 3, 2):
            for d0 in range(0, STRIP_WIDTH - 3, 2):
                windows.append(volume[:, y0:y0 + 4, x0:x0 + 4, d0:d0 + 4])
    return np.stack(windows)


def pack_vout(outputs):
    raw = outputs.astype(np.int8).reshape(-1, GROUPS, 16).tobytes()
    return [int.from_bytes(raw[16 * n:16 * n + 16], "little") for n in range(len(raw) // 16)]


def layer_windows(settings, vin):
    if len(vin) != settings.vin_words():
        raise ValueError(f"layer takes {settings.vin_words()} vin words, got {len(vin)}")
    volumes = unpack_vin(vin, settings)
    return np.concatenate([strip_windows(volume, settings.rows) for volume in volumes])


def run_layer(settings, banks, vin):
    settings.check()
    windows = layer_windows(settings, vin)
    sums = winograd(windows, banks.weights(settings.wset))
    return pack_vout(post_process(sums, settings))


def run_with_weights(settings, weights, vin):
    banks = WeightBanks()
    banks.load(weight_stream(weights), settings.wset)
    return run_layer(settings, banks, vin)


# hex files

def read_hex(path, digits):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
        words.append(int(text, 16))
    return words


def compare_words(name, actual, expected):
    if len(actual) != len(expected):
        print(f"{name}: {len(actual)} words computed, {len(expected)} expected")
        return False
    mismatches = [n for n in range(len(expected)) if actual[n] != expected[n]]
    if mismatches:
        first = mismatches[0]
        print(f"{name}: {len(mismatches)} of {len(expected)} words differ, first at word {first}: "
              f"{actual[first]:032x} computed, {expected[first]:032x} expected")
        return False
    print(f"{name}: {len(expected)} words match")
    return True


def check_case(folder):
    folder = Path(folder)
    settings = LayerSettings.from_registers(read_hex(folder / "regs.hex", 8))
    banks = WeightBanks()
    banks.load(read_hex(folder / "wgt0.hex", 16), 0)
    if (folder / "wgt1.hex").exists():
        banks.load(read_hex(folder / "wgt1.hex", 16), 1)
    vin = read_hex(folder / "vin.hex", 32)

    expected = [("vout.hex", settings.wset)]
    if (folder / "vout1.hex").exists():
        expected.append(("vout1.hex", 1))

    passed = True
    for name, wset in expected:
        settings.wset = wset
        actual = run_layer(settings, banks, vin)
        passed &= compare_words(f"{folder.name}/{name}", actual, read_hex(folder / name, 32))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, action="append")
    arguments = parser.parse_args()

    passed = True
    for folder in arguments.case:
        try:
            passed &= check_case(folder)
        except (OSError, ValueError) as error:
            print(f"{folder}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
