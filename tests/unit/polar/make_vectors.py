#!/usr/bin/env python3
"""Channel regions and expected format words for the decoder's unit testbench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'model'))

from tarland_model import polar  # noqa: E402

LLR_LOW = -32                        # 6-bit LLRs from the mapper
LLR_HIGH = 31


def channel_llrs(codeword, header_bits, sigma, scale, rng):
    llrs = [0] * polar.N
    for coded_bit in range(polar.E):
        index = polar.mother_index(coded_bit, header_bits)
        received = 1 - 2 * codeword[index] + rng.gauss(0.0, sigma)
        llrs[index] = max(LLR_LOW, min(LLR_HIGH, round(received * scale)))
    for index in polar.shortened_indices(header_bits):
        llrs[index] = polar.LLR_MAX
    return llrs


def make_case(kind, header_bits, rng):
    header = [rng.getrandbits(1) for _ in range(header_bits)]
    block = polar.attach_crc(header)
    if kind == 'bad_crc':
        block[header_bits + rng.randrange(polar.CRC_BITS)] ^= 1
    codeword = polar.encode_block(block, header_bits)
    if kind == 'full_range':
        llrs = [rng.randint(-128, 127) for _ in range(polar.N)]
    elif kind == 'noisy':
        llrs = channel_llrs(codeword, header_bits, 0.9, 8, rng)
    elif kind == 'saturated':
        llrs = channel_llrs(codeword, header_bits, 0.3, 40, rng)
    else:
        llrs = channel_llrs(codeword, header_bits, 0.5, 8, rng)
    return llrs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=24)
    parser.add_argument('--output', type=pathlib.Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    kinds = ['clean', 'clean', 'bad_crc', 'noisy', 'saturated', 'full_range']
    lines = [f"{args.count:064x}"]
    summary = {'pass': 0, 'fail': 0}
    for number in range(args.count):
        header_bits = polar.HEADER_SIZES[number % 2]
        kind = kinds[(number // 2) % len(kinds)]
        tag = rng.randrange(32)
        llrs = make_case(kind, header_bits, rng)
        result = polar.decode(llrs, header_bits)
        word = polar.format_word(result, header_bits, tag)
        size = 1 if header_bits == 80 else 0
        meta = polar.unit_latency(header_bits) | (size << 16) | (tag << 17)
        lines.append(f"{meta:064x}")
        lines.extend(f"{value:064x}" for value in polar.region_words(llrs))
        lines.append(f"{word:064x}")
        summary['pass' if result['crc_ok'] else 'fail'] += 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.count} cases, CRC pass {summary['pass']}, fail {summary['fail']}")


if __name__ == '__main__':
    main()
