#!/usr/bin/env python3
"""Channel regions and expected format words for the decoder's unit testbench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'model'))

from tarland_model import polar, rate  # noqa: E402

LLR_LOW = -32                        # 6-bit LLRs from the mapper
LLR_HIGH = 31
NONZERO_LLR_MINIMUM = 98             # of the coded LLRs, for a CRC pass


def coded_llrs(codeword, header_bits, sigma, scale, rng):
    """The 196 channel LLRs of a codeword of one size, as the LLR mapper gives them."""
    llrs = []
    for coded_bit in range(polar.E):
        received = 1 - 2 * codeword[polar.mother_index(coded_bit, header_bits)]
        received += rng.gauss(0.0, sigma)
        llrs.append(max(LLR_LOW, min(LLR_HIGH, round(received * scale))))
    return llrs


def keep_nonzero(coded, count, rng):
    nonzero = [index for index, value in enumerate(coded) if value != 0]
    if len(nonzero) < count:
        raise SystemExit(f"only {len(nonzero)} nonzero LLRs, {count} asked for")
    for index in rng.sample(nonzero, len(nonzero) - count):
        coded[index] = 0
    return coded


def make_case(kind, header_bits, rng):
    """Both channel regions of one header: the 40-bit and the 80-bit layout of its coded LLRs,
    or two regions of random full-range LLRs. Returns the regions and the nonzero count."""
    header = [rng.getrandbits(1) for _ in range(header_bits)]
    block = polar.attach_crc(header)
    if kind == 'bad_crc':
        block[header_bits + rng.randrange(polar.CRC_BITS)] ^= 1
    if kind == 'all_zero':
        block = [0] * len(block)
    codeword = polar.encode_block(block, header_bits)
    if kind == 'full_range':
        regions = [[rng.randint(-128, 127) for _ in range(polar.N)] for _ in range(2)]
        return regions, polar.E
    if kind == 'noisy':
        coded = coded_llrs(codeword, header_bits, 0.9, 8, rng)
    elif kind in ('saturated', 'all_zero'):
        coded = coded_llrs(codeword, header_bits, 0.3, 40, rng)
    elif kind == 'empty':
        coded = keep_nonzero(coded_llrs(codeword, header_bits, 0.3, 40, rng), 0, rng)
    elif kind == 'sparse_short':
        coded = keep_nonzero(coded_llrs(codeword, header_bits, 0.3, 40, rng),
                             NONZERO_LLR_MINIMUM - 1, rng)
    elif kind == 'sparse_enough':
        coded = keep_nonzero(coded_llrs(codeword, header_bits, 0.3, 40, rng),
                             NONZERO_LLR_MINIMUM, rng)
    else:
        coded = coded_llrs(codeword, header_bits, 0.5, 8, rng)
    regions = [rate.region_llrs(coded, size) for size in (0, 1)]
    return regions, sum(1 for value in coded if value != 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=24)
    parser.add_argument('--output', type=pathlib.Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    kinds = ['clean', 'clean', 'bad_crc', 'noisy', 'saturated', 'full_range', 'empty',
             'sparse_short', 'sparse_enough', 'all_zero']
    # The first line also gives the decoder's llr_ram0 cycles in both schedules and their
    # longest run, in which rr_grant must be low.
    ram0_cycles, ram0_run = polar.memory_use(polar.blind_schedule())
    lines = [f"{args.count | ram0_cycles << 32 | ram0_run << 48:064x}"]
    summary = {'40 bits': 0, '80 bits': 0, 'both': 0, 'neither': 0, 'too few LLRs': 0}
    for number in range(args.count):
        header_bits = polar.HEADER_SIZES[number % 2]
        kind = kinds[(number // 2) % len(kinds)]
        tag = rng.randrange(32)
        regions, nonzero = make_case(kind, header_bits, rng)
        enough = nonzero >= NONZERO_LLR_MINIMUM
        reported, results, passes = polar.decode_both(regions[0], regions[1], enough)
        word = polar.format_word(results[reported], reported, tag, enough)
        meta = polar.unit_latency() | (tag << 17) | (int(enough) << 22)
        meta |= int(results[40]['crc_ok'] or results[80]['crc_ok']) << 23
        lines.append(f"{meta:064x}")
        for region in regions:
            lines.extend(f"{value:064x}" for value in polar.region_words(region))
        lines.append(f"{word:064x}")
        if (results[40]['crc_ok'] or results[80]['crc_ok']) and not enough:
            summary['too few LLRs'] += 1
        if passes[40] and passes[80]:
            summary['both'] += 1
        elif passes[40] or passes[80]:
            summary[f"{reported} bits"] += 1
        else:
            summary['neither'] += 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.count} cases: passing at 40 bits only {summary['40 bits']}, at 80 bits only "
          f"{summary['80 bits']}, at both {summary['both']}, at neither {summary['neither']}, "
          f"of which {summary['too few LLRs']} only for too few nonzero LLRs")


if __name__ == '__main__':
    main()
