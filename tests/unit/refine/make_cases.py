#!/usr/bin/env python3
"""Write capture slots and their expected sync results for the refinement bench."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from tarland_model import refine, stf  # noqa: E402

META_WORDS = 8


def packet_case(rng, index, snr_db, offset, fraction, flag_position):
    """One flagged packet. flag_position is the STF sample that raised the flag."""
    start = 200 + rng.randrange(32)
    flag = start + flag_position
    amplitude = rng.choice([300, 700, 1200])
    frequency = offset / 32 + fraction / 64
    samples = stf.make_stream(flag + 129 + 16, start, amplitude, frequency, snr_db, seed=1000 + index)
    p_i, p_q = stf.plateau_p(samples, start + 100 + rng.randrange(60))
    return {
        "samples": stf.capture_slot(samples, flag),
        "stream": rng.randrange(32),
        "count": rng.choice([rng.randrange(1 << 24), (1 << 24) - 1 - rng.randrange(64)]),
        "p_i": p_i,
        "p_q": p_q,
        "signs": stf.signs_word(),
        "mask": stf.mask_word(),
        "true_lag": 223 - flag_position,
    }


def random_case(rng):
    """Full-scale noise with random settings, to reach the saturating corners."""
    samples = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(refine.SLOT_LENGTH)]
    return {
        "samples": samples,
        "stream": rng.randrange(32),
        "count": rng.randrange(1 << 24),
        "p_i": rng.choice([-(1 << 23), (1 << 23) - 1, rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-40, 40)]),
        "p_q": rng.choice([-(1 << 23), (1 << 23) - 1, rng.randrange(-(1 << 23), 1 << 23), 0]),
        "signs": rng.getrandbits(64),
        "mask": rng.getrandbits(32),
        "true_lag": None,
    }


def build(count, seed):
    rng = random.Random(seed)
    cases = []
    for index in range(count):
        if index % 8 == 7:
            cases.append(random_case(rng))
            continue
        offset = (index % 5) - 2
        fraction = rng.uniform(-0.98, 0.98)
        snr_db = rng.choice([3.0, 6.0, 12.0, 30.0])
        flag_position = rng.choice([96, 150, 190, 200, 205, 212, 223])
        cases.append(packet_case(rng, index, snr_db, offset, fraction, flag_position))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    meta = []
    samples = []
    misses = 0
    for number, case in enumerate(build(args.count, args.seed)):
        result = refine.refine(case["samples"], case["stream"], case["count"], case["p_i"], case["p_q"],
                               case["signs"], case["mask"])
        meta += [case["stream"], case["count"], case["p_i"] & 0xFFFFFF, case["p_q"] & 0xFFFFFF,
                 case["signs"], case["mask"], result["word"], result["lag"]]
        samples += [stf.to_word(i, q) for i, q in case["samples"]]
        if case["true_lag"] is not None and result["lag"] != case["true_lag"]:
            misses += 1
            print(f"case {number}: STF end at lag {result['lag']}, true lag {case['true_lag']}")

    (out / "meta.hex").write_text("".join(f"{word:016x}\n" for word in meta))
    (out / "samples.hex").write_text("".join(f"{word:06x}\n" for word in samples))
    print(f"{args.count} cases in {out}, {misses} STF-end misses in the model")


if __name__ == "__main__":
    main()
