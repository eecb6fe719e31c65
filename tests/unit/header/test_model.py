import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from tarland_model import header, rate  # noqa: E402


def data_block(rng, size=0, tag=5, shift=18):
    words = [header.descriptor(tag, size)]
    for _ in range(header.BLOCK_TRANSFERS - 1):
        words.append(header.subcarrier((rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
                                       (rng.randint(-2048, 2047), rng.randint(-2048, 2047))))
    return words, shift


def run(framer, words, shift=0):
    blocks = []
    for word in words:
        block = framer.push(word, shift)
        if block is not None:
            blocks.append(block)
    return blocks


class Interleaver(unittest.TestCase):
    def test_permutation(self):
        self.assertEqual(sorted(rate.mother_index(n) for n in range(256)), list(range(256)))

    def test_pattern_spots(self):
        self.assertEqual([rate.mother_index(n) for n in (0, 7, 8, 24, 72, 79, 255)],
                         [0, 7, 8, 32, 128, 135, 255])
        self.assertEqual(rate.subblock_pattern()[9], 16)
        self.assertEqual(rate.subblock_pattern()[27], 28)

    def test_rate_matching_choice(self):
        self.assertTrue(rate.is_punctured(0))
        self.assertFalse(rate.is_punctured(1))
        self.assertEqual(rate.buffer_offset(0), 60)
        self.assertEqual(rate.buffer_offset(1), 0)

    def test_fill(self):
        coded = [5] * rate.CODED_LENGTH
        punctured = rate.region_llrs(coded, 0)
        shortened = rate.region_llrs(coded, 1)
        self.assertEqual(sorted(i for i, v in enumerate(punctured) if v == 0),
                         rate.punctured_indices(0))
        self.assertEqual(len(rate.punctured_indices(0)), 60)
        self.assertEqual(sorted(i for i, v in enumerate(shortened) if v == 127),
                         rate.shortened_indices(1))
        self.assertEqual(len(rate.shortened_indices(1)), 60)

    def test_word_layout(self):
        llrs = [(m % 64) - 32 for m in range(256)]
        words = rate.region_words(llrs)
        for m in (0, 15, 16, 127, 128, 143, 200, 255):
            word = words[(m % 128) // 16]
            bit = 8 * (m % 16) + (128 if m >= 128 else 0)
            self.assertEqual((word >> bit) & 0xFF, llrs[m] & 0xFF)

    def test_both_layouts(self):
        # one header fills a region in each layout from the same coded LLRs
        coded = [(j % 63) - 31 for j in range(rate.CODED_LENGTH)]
        regions = rate.header_regions(coded)
        self.assertEqual(sorted(regions), [0, 1])
        for size in (0, 1):
            offset = rate.buffer_offset(size)
            for j in (0, 1, 97, 195):
                self.assertEqual(regions[size][rate.mother_index(j + offset)], coded[j])
        self.assertEqual(regions[0].count(0), 60 + coded.count(0))
        self.assertEqual(regions[1].count(127), 60)

    def test_region_addresses(self):
        # two slots of two regions each fill words 0 to 31
        addresses = [rate.region_address(slot, size, word)
                     for slot in (0, 1) for size in (0, 1) for word in range(8)]
        self.assertEqual(addresses, list(range(32)))
        self.assertEqual(rate.region_address(1, 1, 7), 31)

    def test_subblocks_per_word(self):
        for size in (0, 1):
            self.assertEqual(len(rate.region_subblocks(size)), 25)


class Framing(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def test_clean_blocks(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2, size=1)
        blocks = run(framer, first + second)
        self.assertEqual([b.tag for b in blocks], [1, 2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (0, 0))

    def test_ignored_bit(self):
        # bit 5 no longer carries the size, and either value gives the same block
        self.assertTrue(header.is_descriptor(header.descriptor(4, 1)))
        words, _ = data_block(self.rng, tag=4)
        flipped = [header.descriptor(4, 1)] + words[1:]
        first = run(header.Framer(), words)[0]
        second = run(header.Framer(), flipped)[0]
        self.assertEqual(header.coded_llrs(first), header.coded_llrs(second))
        self.assertFalse(hasattr(first, "size"))

    def test_truncated_block(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        blocks = run(framer, first[:40] + second)
        self.assertEqual([b.tag for b in blocks], [2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (0, 1))

    def test_reset_mid_header(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        run(framer, first[:60])
        framer.reset()
        blocks = run(framer, first[60:] + second)
        self.assertEqual([b.tag for b in blocks], [2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (0, 0))

    def test_bad_descriptor(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        bad = header.descriptor(3, 0, reserved=1)
        blocks = run(framer, first + [bad] + second[1:] + second)
        self.assertEqual([b.tag for b in blocks], [1, 2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (1, 0))

    def test_missing_descriptor(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        blocks = run(framer, first + first[5:9] + second)
        self.assertEqual([b.tag for b in blocks], [1, 2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (1, 0))

    def test_marker_inside_data(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        first[30] = header.descriptor(9, 1)
        blocks = run(framer, first + second)
        # the false block is cut by the real descriptor
        self.assertEqual([b.tag for b in blocks], [2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (0, 2))

    def test_marker_with_bad_fields_inside_data(self):
        framer = header.Framer()
        first, _ = data_block(self.rng, tag=1)
        second, _ = data_block(self.rng, tag=2)
        first[30] = header.descriptor(9, 1, reserved=0x3FF)
        blocks = run(framer, first + second)
        self.assertEqual([b.tag for b in blocks], [2])
        self.assertEqual((framer.descriptor_errors, framer.cuts), (1, 1))


class Arithmetic(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(header.llr(3, 1), 2)
        self.assertEqual(header.llr(-3, 1), -1)
        self.assertEqual(header.llr(-5, 0), -5)
        self.assertEqual(header.llr(1000, 3), 31)
        self.assertEqual(header.llr(-1000, 3), -32)
        self.assertEqual(header.llr(-(1 << 24), 31), 0)

    def test_combined_width(self):
        corner = (-2048, -2048)
        values = [corner, corner]
        for phase in range(4):
            estimates = [header.rotate(v, -phase) for v in values]
            real, imag = header.combine(estimates, values)
            self.assertLessEqual(max(abs(real), abs(imag)), 1 << 24)

    def test_sign_means_bit(self):
        rng = random.Random(3)
        channels = [complex(0.8, -1.3), complex(-0.4, 0.9)]
        bits = [rng.randint(0, 1) for _ in range(2 * header.DATA_COUNT)]
        words = [header.descriptor(0, 0)]
        for d in range(header.DMRS_COUNT):
            pilot = 1j ** header.DMRS_PHASES[d] * 500
            words.append(header.subcarrier(*[_received(h * pilot) for h in channels]))
        for k in range(header.DATA_COUNT):
            symbol = complex(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) * 500
            words.append(header.subcarrier(*[_received(h * symbol) for h in channels]))
        block = run(header.Framer(), words, shift=16)[0]
        llrs = header.coded_llrs(block)
        self.assertEqual([int(v < 0) for v in llrs], bits)


def _received(value):
    return (int(round(value.real)), int(round(value.imag)))


if __name__ == "__main__":
    unittest.main(verbosity=1)
