# Reference model tests

import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import (  # noqa: E402
    Descriptor, antenna_sums, block_bytes, compress, error_bits, exponent,
    grid_layers, grid_word, header_bytes, mantissa, packet, precode_sample,
    round_sat16, run, section_beats, section_bytes, weight_layers, weight_word,
)
from model import events  # noqa: E402

FULL_SCALE_SUM = (1 << 29) - 8192


def identity_matrix(weight=(1024, 0)):
    """Every antenna takes layer 0 times weight."""
    return [[weight, (0, 0), (0, 0), (0, 0)] for _ in range(16)]


def weight_set_words(matrices):
    return [weight_word(antenna) for matrix in matrices for antenna in matrix]


def constant_grid(count, layer0):
    return [grid_word([layer0, (0, 0), (0, 0), (0, 0)])] * (12 * count)


def streams(items):
    """Build the three streams from (descriptor, grid words) pairs and sets."""
    desc, grid, wgt = [], [], []
    for item in items:
        if isinstance(item, Descriptor):
            desc.extend(packet(item.beats()))
        elif item[0] == "grid":
            grid.extend(packet(item[1]))
        elif item[0] == "set":
            wgt.extend(packet(item[1]))
        elif item[0] == "desc_words":
            desc.extend(packet(item[1]))
    return desc, grid, wgt


class ArrayRounding(unittest.TestCase):

    def test_hand_worked_sample(self):
        layers = [(1000, -2000), (300, 400), (0, 0), (0, 0)]
        weights = [(1024, 512), (-256, 128), (0, 0), (0, 0)]
        self.assertEqual(antenna_sums(layers, weights), (1920000, -1600000))
        # 937.5 rounds up, -781.25 rounds to -781
        self.assertEqual(precode_sample(layers, weights), (938, -781))

    def test_ties_away_from_zero(self):
        self.assertEqual(round_sat16(1024), 1)
        self.assertEqual(round_sat16(-1024), -1)
        self.assertEqual(round_sat16(1023), 0)
        self.assertEqual(round_sat16(-1023), 0)
        self.assertEqual(round_sat16(3072), 2)
        self.assertEqual(round_sat16(-3072), -2)
        self.assertEqual(round_sat16(-1025), -1)

    def test_saturation_corners(self):
        self.assertEqual(round_sat16(32767 * 2048), 32767)
        self.assertEqual(round_sat16(32767 * 2048 + 1023), 32767)
        self.assertEqual(round_sat16(32767 * 2048 + 1024), 32767)
        self.assertEqual(round_sat16(-32768 * 2048), -32768)
        self.assertEqual(round_sat16(-32768 * 2048 - 1023), -32768)
        self.assertEqual(round_sat16(-32768 * 2048 - 1024), -32768)
        self.assertEqual(round_sat16(-32767 * 2048 - 1024), -32768)
        self.assertEqual(round_sat16(-32767 * 2048 - 1023), -32767)

    def test_full_scale_sums(self):
        positive = antenna_sums([(-32768, 32767)] * 4, [(-2048, -2048)] * 4)
        negative = antenna_sums([(32767, -32768)] * 4, [(-2048, -2048)] * 4)
        self.assertEqual(positive, (FULL_SCALE_SUM, 8192))
        self.assertEqual(negative, (-FULL_SCALE_SUM, 8192))
        self.assertEqual(round_sat16(FULL_SCALE_SUM), 32767)
        self.assertEqual(round_sat16(-FULL_SCALE_SUM), -32768)
        self.assertEqual(precode_sample([(-32768, 32767)] * 4, [(-2048, -2048)] * 4), (32767, 4))
        self.assertEqual(precode_sample([(32767, -32768)] * 4, [(-2048, -2048)] * 4), (-32768, 4))

    def test_sum_needs_31_bits(self):
        # Q reaches +2^29, one more than a 30-bit sum holds
        self.assertEqual(antenna_sums([(-32768, -32768)] * 4, [(-2048, -2048)] * 4), (0, 1 << 29))
        self.assertEqual(antenna_sums([(32767, 32767)] * 4, [(-2048, -2048)] * 4), (0, -(1 << 29) + 16384))
        self.assertEqual(precode_sample([(-32768, -32768)] * 4, [(-2048, -2048)] * 4), (0, 32767))

    def test_half_weight_gives_exact_corners(self):
        half = [(1024, 0), (1024, 0), (0, 0), (0, 0)]
        self.assertEqual(precode_sample([(-32768, -32768)] * 2 + [(0, 0)] * 2, half), (-32768, -32768))
        self.assertEqual(precode_sample([(-1, 1), (0, 0), (0, 0), (0, 0)], half), (-1, 1))


class BlockFloatingPoint(unittest.TestCase):

    def test_exponent_boundaries(self):
        self.assertEqual(exponent([0] * 24), 0)
        for k in range(8):
            with self.subTest(k=k):
                self.assertEqual(exponent([-256 << k]), k)
                self.assertEqual(exponent([(256 << k) - 1]), k)
                if k < 7:
                    self.assertEqual(exponent([256 << k]), k + 1)
                    self.assertEqual(exponent([(-256 << k) - 1]), k + 1)

    def test_minus_256_times_power(self):
        for k in range(8):
            with self.subTest(k=k):
                self.assertEqual(compress([-256 << k] + [0] * 23)[0], k)
                self.assertEqual(compress([-256 << k] + [0] * 23)[1][0], -256)

    def test_255_5_times_power_saturates(self):
        for k in range(1, 8):
            with self.subTest(k=k):
                e, mantissas = compress([511 << (k - 1)] + [0] * 23)
                self.assertEqual((e, mantissas[0]), (k, 255))

    def test_255_5_from_the_array(self):
        sample = precode_sample([(511, -511), (0, 0), (0, 0), (0, 0)], identity_matrix()[0])
        self.assertEqual(sample, (256, -256))
        self.assertEqual(compress(list(sample) + [0] * 22), (1, [128, -128] + [0] * 22))

    def test_full_scale_values(self):
        self.assertEqual(compress([-32768] + [0] * 23)[1][0], -256)
        self.assertEqual(compress([32767, -32768] + [0] * 22)[:1], (7,))
        self.assertEqual(compress([32767] + [0] * 23)[1][0], 255)

    def test_mantissa_ties(self):
        self.assertEqual(mantissa(4, 3), 1)
        self.assertEqual(mantissa(-4, 3), -1)
        self.assertEqual(mantissa(12, 3), 2)
        self.assertEqual(mantissa(-12, 3), -2)
        self.assertEqual(mantissa(-20, 3), -3)
        self.assertEqual(mantissa(3, 3), 0)
        self.assertEqual(mantissa(-3, 3), 0)
        self.assertEqual(mantissa(-1, 1), -1)

    def test_block_bytes_exponent_0(self):
        block = block_bytes([1, -1, 255, -256] + [0] * 20)
        self.assertEqual(len(block), 28)
        self.assertEqual(block[:6], bytes([0x00, 0x00, 0xFF, 0xDF, 0xF0, 0x00]))
        self.assertEqual(block[6:], bytes(22))

    def test_block_bytes_exponent_3(self):
        block = block_bytes([12, -12, 4, -4, 2047, -2048] + [0] * 18)
        # mantissas 2, -2, 1, -1, 255, -256
        bits = "000000010" "111111110" "000000001" "111111111" "011111111" "100000000"
        bits += "0" * (216 - len(bits))
        self.assertEqual(block[0], 3)
        self.assertEqual(block[1:], int(bits, 2).to_bytes(27, "big"))


class SectionFormat(unittest.TestCase):

    def test_header_bytes(self):
        self.assertEqual(header_bytes(0xABC, 260, 16), bytes([0xAB, 0xC1, 0x04, 0x10]))
        self.assertEqual(header_bytes(0x005, 7, 3), bytes([0x00, 0x50, 0x07, 0x03]))
        self.assertEqual(header_bytes(0xFFF, 272, 1), bytes([0xFF, 0xF1, 0x10, 0x01]))

    def test_tkeep_and_beats(self):
        for count, beats, keep in ((1, 4, 0xFF), (2, 8, 0x0F), (3, 11, 0xFF), (15, 53, 0xFF), (16, 57, 0x0F)):
            with self.subTest(n=count):
                data = section_bytes(1, 0, [bytes(28)] * count)
                out = section_beats(data, 0x10)
                self.assertEqual(len(out), beats)
                self.assertEqual([b.keep for b in out[:-1]], [0xFF] * (beats - 1))
                self.assertEqual(out[-1].keep, keep)
                self.assertEqual([b.last for b in out], [0] * (beats - 1) + [1])

    def test_hand_worked_window(self):
        # every antenna gives (1, -1) on every resource element
        desc, grid, wgt = streams([
            ("set", weight_set_words([identity_matrix()])),
            Descriptor(start=0, count=1, eaxc=0xFFFF, section=0x123, swap=True),
            ("grid", constant_grid(1, (2, -2))),
        ])
        result = run(desc, grid, wgt)
        self.assertEqual(len(result.beats), 16 * 4)
        first = result.beats[0]
        self.assertEqual((first.last, first.user, first.keep), (0, 0xFFFF, 0xFF))
        self.assertEqual(first.data, 0xC0FF000001003012)
        self.assertEqual(result.beats[4].user, 0x0000)
        self.assertEqual(result.beats[63].user, 0x000E)
        pattern = bytes([0x00, 0xFF, 0xC0, 0x3F, 0xF0, 0x0F, 0xFC, 0x03, 0xFF]) * 3
        payload = b"".join(b.data.to_bytes(8, "little") for b in result.beats[:4])
        self.assertEqual(payload, bytes([0x12, 0x30, 0x00, 0x01, 0x00]) + pattern)


class BeatFormats(unittest.TestCase):

    def test_descriptor_fields(self):
        indices = [(3 * p + 1) % 32 for p in range(16)]
        d = Descriptor(start=272, count=16, eaxc=0xBEEF, section=0xA5C, swap=True, indices=indices, reserved=0x1F)
        first, second = d.beats()
        self.assertEqual(first & 0x1FF, 272)
        self.assertEqual(first >> 9 & 0x1F, 16)
        self.assertEqual(first >> 14 & 0xFFFF, 0xBEEF)
        self.assertEqual(first >> 30 & 0xFFF, 0xA5C)
        self.assertEqual(first >> 42 & 1, 1)
        self.assertEqual([first >> low & 0x1F for low in (43, 48, 53, 58)], indices[:4])
        self.assertEqual(first >> 63, 1)
        self.assertEqual([second >> (5 * p) & 0x1F for p in range(12)], indices[4:])
        self.assertEqual(second >> 60, 0xF)
        self.assertEqual(Descriptor.decode(first, second), d)

    def test_grid_and_weight_words(self):
        layers = [(-1, 2), (-32768, 32767), (5, -6), (0, -1)]
        word = grid_word(layers)
        self.assertEqual(word & 0xFFFFFFFF, 0x0002FFFF)
        self.assertEqual(word >> 32 & 0xFFFFFFFF, 0x7FFF8000)
        self.assertEqual(grid_layers(word), layers)
        weights = [(-1, 2), (-2048, 2047), (5, -6), (0, -1)]
        word = weight_word(weights, spare=0xDEADBEEF)
        self.assertEqual(word & 0xFFFFFF, 0x002FFF)
        self.assertEqual(word >> 24 & 0xFFFFFF, 0x7FF800)
        self.assertEqual(word >> 96, 0xDEADBEEF)
        self.assertEqual(weight_layers(word), weights)


class StreamRules(unittest.TestCase):

    def setUp(self):
        self.good_set = ("set", weight_set_words([identity_matrix()] * 2))

    def window(self, count=1, swap=False, indices=None, **fields):
        return Descriptor(count=count, swap=swap, indices=indices or [0] * 16, **fields)

    def grid(self, count, beats=None):
        word = grid_word([(100, -100), (0, 0), (0, 0), (0, 0)])
        return ("grid", [word] * (12 * count if beats is None else beats))

    def run_items(self, items):
        return run(*streams(items))

    def test_window_before_any_set(self):
        result = self.run_items([
            self.window(), self.grid(1),
            self.good_set, self.window(swap=True), self.grid(1),
        ])
        self.assertEqual(result.counts[events.WGT_INVALID], 1)
        self.assertEqual(result.counts[events.WINDOW_DROPPED], 1)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 1)
        self.assertEqual(result.errors, 1 << 6)

    def test_descriptor_format(self):
        bad = Descriptor(count=1, swap=True).beats()
        result = self.run_items([
            self.good_set, self.window(swap=True), self.grid(1),
            ("desc_words", bad[:1]), ("desc_words", bad + [0]),
            self.window(), self.grid(1),
        ])
        self.assertEqual(result.counts[events.DESC_FORMAT], 2)
        self.assertEqual(result.counts[events.WINDOW_DROPPED], 0)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 2)
        self.assertEqual(result.errors, 1 << 0)

    def test_zero_count_takes_no_grid_and_swaps(self):
        result = self.run_items([
            self.good_set, self.window(swap=True), self.grid(1),
            self.window(count=0), ("set", weight_set_words([identity_matrix()] * 3)),
            self.window(count=0, swap=True), self.window(indices=[2] * 16), self.grid(1),
        ])
        self.assertEqual(result.counts[events.DESC_COUNT_ZERO], 2)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 2)
        self.assertEqual(result.counts[events.DESC_INDEX], 0)
        self.assertEqual(result.errors, 1 << 1)

    def test_range_consumes_grid(self):
        result = self.run_items([
            self.good_set, self.window(swap=True), self.grid(1),
            self.window(count=17), self.grid(17),
            self.window(start=258, count=16), self.grid(16, beats=5),
            self.window(start=272, count=1), self.grid(1),
        ])
        self.assertEqual(result.counts[events.DESC_RANGE], 2)
        self.assertEqual(result.counts[events.GRID_LENGTH], 0)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 2)
        self.assertEqual(result.errors, 1 << 2)

    def test_index_check(self):
        result = self.run_items([
            self.good_set, self.window(count=2, swap=True, indices=[1, 2] + [0] * 14), self.grid(2),
            self.window(count=2, indices=[1, 1] + [31] * 14), self.grid(2),
        ])
        self.assertEqual(result.counts[events.DESC_INDEX], 1)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 1)
        self.assertEqual(result.errors, 1 << 3)

    def test_grid_length(self):
        result = self.run_items([
            self.good_set, self.window(swap=True), self.grid(1),
            self.window(count=2), self.grid(2, beats=23),
            self.window(count=1), self.grid(1, beats=13),
            self.window(), self.grid(1),
        ])
        self.assertEqual(result.counts[events.GRID_LENGTH], 2)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 2)
        self.assertEqual(result.errors, 1 << 4)

    def test_bad_sets(self):
        words = weight_set_words([identity_matrix()] * 33)
        result = self.run_items([
            ("set", words[:15]), self.window(swap=True), self.grid(1), self.window(), self.grid(1),
            ("set", words[:513]), self.window(swap=True), self.grid(1),
            ("set", words[:512]), self.window(swap=True, indices=[31] * 16), self.grid(1),
            ("set", words[:528]), self.window(swap=True), self.grid(1),
        ])
        self.assertEqual(result.counts[events.WGT_LENGTH], 3)
        self.assertEqual(result.counts[events.WGT_LOADED], 1)
        self.assertEqual(result.counts[events.WGT_INVALID], 4)
        self.assertEqual(result.counts[events.WINDOW_ADMITTED], 1)
        self.assertEqual(result.errors, 1 << 5 | 1 << 6)

    def test_dropped_window_still_swaps(self):
        first = identity_matrix((1024, 0))
        second = identity_matrix((-1024, 0))
        result = self.run_items([
            ("set", weight_set_words([first])), self.window(swap=True), self.grid(1),
            ("set", weight_set_words([second])), self.window(swap=True), self.grid(1, beats=11),
            self.window(), self.grid(1),
        ])
        self.assertEqual(result.counts[events.GRID_LENGTH], 1)
        self.assertEqual([w.admitted for w in result.windows], [True, False, True])
        # layer 0 holds (100, -100), so the second set gives (-50, 50)
        self.assertEqual(result.windows[2].weight_set.matrices[0][0][0], (-1024, 0))
        self.assertNotEqual(result.beats[:64], result.beats[64:])

    def test_one_cause_per_dropped_window(self):
        result = self.run_items([
            self.window(count=2), self.grid(2, beats=5),
            self.window(count=0),
            self.window(count=3, indices=[31] * 16), self.grid(3),
        ])
        self.assertEqual(result.counts[events.GRID_LENGTH], 1)
        self.assertEqual(result.counts[events.DESC_COUNT_ZERO], 1)
        self.assertEqual(result.counts[events.WGT_INVALID], 1)
        self.assertEqual(result.counts[events.DESC_INDEX], 0)
        self.assertEqual(result.counts[events.WINDOW_DROPPED], 3)

    def test_error_bits(self):
        counts = [0] * 12
        counts[events.DESC_FORMAT] = 1
        counts[events.WGT_INVALID] = 5
        counts[events.WINDOW_DROPPED] = 9
        self.assertEqual(error_bits(counts), 0x41)


class GeneratedCases(unittest.TestCase):

    def test_cases_are_current(self):
        sys.path.insert(0, str(ROOT / "model"))
        import make_cases

        committed = ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            make_cases.write_all(Path(scratch), quiet=True)
            fresh = sorted(p.relative_to(scratch) for p in Path(scratch).rglob("*") if p.is_file())
            stored = sorted(p.relative_to(committed) for p in committed.rglob("*")
                            if p.is_file() and p.suffix == ".hex")
            self.assertEqual(fresh, stored)
            for name in fresh:
                with self.subTest(file=str(name)):
                    self.assertEqual((Path(scratch) / name).read_bytes(), (committed / name).read_bytes())


if __name__ == "__main__":
    unittest.main(verbosity=2)
