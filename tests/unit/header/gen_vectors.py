import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from tarland_model import header, rate  # noqa: E402

QPSK_AMPLITUDE = 600
NONZERO_LLR_MINIMUM = 98
SPARSE_PILOT = 300
SPARSE_VALUE = 100
SPARSE_SHIFT = 12


class Stream:
    def __init__(self, rng, gaps=True):
        self.rng = rng
        self.gaps = gaps
        self.transfers = []
        self.framer = header.Framer()
        self.blocks = []

    def gap(self):
        if not self.gaps:
            return 0
        draw = self.rng.random()
        if draw < 0.55:
            return 0
        if draw < 0.9:
            return self.rng.randint(1, 4)
        if draw < 0.98:
            return self.rng.randint(5, 40)
        return self.rng.randint(100, 250)

    def push(self, word, shift=None, gap=None, reset=False):
        if shift is None:
            shift = self.rng.randint(0, 31)
        if gap is None:
            gap = self.gap()
        if reset:
            self.framer.reset()
        block = self.framer.push(word, shift)
        self.transfers.append(dict(word=word, shift=shift, gap=gap, reset=reset,
                                   last=block is not None))
        if block is not None:
            self.blocks.append(block)


def quantize(value):
    return max(-2048, min(2047, int(round(value))))


def receive(channel, symbol, noise, rng):
    real = channel.real * symbol.real - channel.imag * symbol.imag
    imag = channel.real * symbol.imag + channel.imag * symbol.real
    return (quantize(real + rng.gauss(0, noise)), quantize(imag + rng.gauss(0, noise)))


def block_transfers(rng, size, extreme=False):
    bits = [rng.randint(0, 1) for _ in range(2 * header.DATA_COUNT)]
    gain = rng.uniform(0.3, 3.0)
    channels = [complex(rng.gauss(0, gain), rng.gauss(0, gain)) for _ in range(2)]
    noise = rng.choice([0.0, 20.0, 150.0, 600.0])
    words = []
    for d in range(header.DMRS_COUNT):
        pilot = 1j ** header.DMRS_PHASES[d] * QPSK_AMPLITUDE
        words.append(header.subcarrier(*[receive(h, pilot, noise, rng) for h in channels]))
    for k in range(header.DATA_COUNT):
        symbol = complex(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) * QPSK_AMPLITUDE / math.sqrt(2)
        words.append(header.subcarrier(*[receive(h, symbol, noise, rng) for h in channels]))
    if extreme:
        corner = [(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047)]
        words = [header.subcarrier(rng.choice(corner), rng.choice(corner)) for _ in words]
    return words


def sparse_transfers(rng, nonzero):
    # Both estimates are SPARSE_PILOT and antenna 1 carries nothing, so each chosen LLR is
    # +-SPARSE_VALUE x SPARSE_PILOT >> SPARSE_SHIFT and every other LLR is exactly 0.
    words = []
    for d in range(header.DMRS_COUNT):
        pilot = header.rotate((SPARSE_PILOT, 0), header.DMRS_PHASES[d])
        words.append(header.subcarrier(pilot, pilot))
    chosen = set(rng.sample(range(2 * header.DATA_COUNT), nonzero))
    for k in range(header.DATA_COUNT):
        parts = [rng.choice((-SPARSE_VALUE, SPARSE_VALUE)) if bit in chosen else 0
                 for bit in (2 * k, 2 * k + 1)]
        words.append(header.subcarrier(tuple(parts), (0, 0)))
    return words


def clean_subcarrier(rng):
    # never carries the marker
    while True:
        word = rng.getrandbits(48)
        if not header.carries_marker(word):
            return word


def shift_for(rng):
    if rng.random() < 0.75:
        return rng.randint(14, 22)
    return rng.choice([0, 1, 5, 12, 31, rng.randint(0, 31)])


def send_block(stream, size=None, tag=None, extreme=False, cut_at=None, replace=None,
               reset=False, nonzero=None):
    # The size only sets the ignored descriptor bit, since every block is placed in both layouts.
    rng = stream.rng
    size = rng.randint(0, 1) if size is None else size
    tag = rng.randint(0, 31) if tag is None else tag
    if nonzero is None:
        words = [header.descriptor(tag, size)] + block_transfers(rng, size, extreme)
        shift = shift_for(rng)
    else:
        words = [header.descriptor(tag, size)] + sparse_transfers(rng, nonzero)
        shift = SPARSE_SHIFT
    if replace is not None:
        index, word = replace
        words[index] = word
    if cut_at is not None:
        words = words[:cut_at]
    for index, word in enumerate(words):
        stream.push(word, shift=shift if index == 0 else None, reset=reset and index == 0)


def build(seed, gaps=True):
    rng = random.Random(seed)
    stream = Stream(rng, gaps)

    # junk before the first descriptor, one of them with the marker and bad reserved bits
    for _ in range(3):
        stream.push(clean_subcarrier(rng))
    stream.push(header.descriptor(3, 0, reserved=0x200))
    stream.push(clean_subcarrier(rng))

    for _ in range(6):
        send_block(stream)
    send_block(stream, size=0, extreme=True)
    send_block(stream, size=1, extreme=True)

    for cut in (1, 5, 14, 15, 16, 60, 112):
        send_block(stream, cut_at=cut)
        send_block(stream)

    # a transfer where a descriptor belongs
    stream.push(clean_subcarrier(rng))
    stream.push(clean_subcarrier(rng))
    send_block(stream)

    # bad descriptor in the expected place, then a good one
    stream.push(header.descriptor(9, 1, reserved=0x001))
    send_block(stream)

    # marker inside data, first as a valid descriptor pattern, then with bad reserved bits
    send_block(stream, replace=(40, header.descriptor(17, 0)))
    send_block(stream)
    send_block(stream, replace=(70, header.descriptor(18, 1, reserved=0x155)))
    send_block(stream)

    # headers around the least number of nonzero channel LLRs
    for nonzero in (0, NONZERO_LLR_MINIMUM - 1, NONZERO_LLR_MINIMUM, 2 * header.DATA_COUNT):
        for size in (0, 1):
            send_block(stream, size=size, nonzero=nonzero)
            count = nonzero_count(stream.blocks[-1])
            if count != nonzero:
                raise SystemExit("sparse block has %d nonzero LLRs, not %d" % (count, nonzero))

    # resets in the middle of a header, then an access right after each
    for cut in (50, 90):
        send_block(stream, cut_at=cut)
        send_block(stream, reset=True)

    for _ in range(rng.randint(8, 14)):
        send_block(stream)
    return stream


def nonzero_count(block):
    return sum(1 for value in header.coded_llrs(block) if value != 0)


def write(stream, folder, corrupt):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "transfers.hex"), "w") as out:
        for t in stream.transfers:
            value = t["word"] | (t["shift"] << 48) | (min(t["gap"], 255) << 53)
            value |= int(t["last"]) << 61
            value |= int(t["reset"]) << 62
            out.write("%016x\n" % value)
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for number, block in enumerate(stream.blocks):
            regions = rate.header_regions(header.coded_llrs(block))
            words = rate.region_words(regions[0]) + rate.region_words(regions[1])
            if corrupt and number == len(stream.blocks) // 2:
                words[11] ^= 1 << 77
            out.write("%064x\n" % ((nonzero_count(block) << 8) | block.tag))
            for word in words:
                out.write("%064x\n" % word)
    with open(os.path.join(folder, "counts.hex"), "w") as out:
        out.write("%08x\n" % len(stream.transfers))
        out.write("%08x\n" % len(stream.blocks))
        out.write("%08x\n" % stream.framer.descriptor_errors)
        out.write("%08x\n" % stream.framer.cuts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--back-to-back", action="store_true",
                        help="offer every transfer in the cycle after the last")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()
    stream = build(args.seed, gaps=not args.back_to_back)
    write(stream, args.out, args.corrupt)
    print("%d transfers, %d blocks, %d descriptor errors, %d cuts" % (
        len(stream.transfers), len(stream.blocks),
        stream.framer.descriptor_errors, stream.framer.cuts))


if __name__ == "__main__":
    main()
