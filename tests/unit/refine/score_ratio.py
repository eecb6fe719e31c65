#!/usr/bin/env python3
"""Measure how far an admitted -3 or +3 score leads the choice of release 1.1's search.

Packets are drawn across the offset range as in the model check, with seeds of their own. Each
packet whose theta admits -3 or +3 gives the ratio of that score to the score of the shift that
release 1.1's search of -2 to +2 picks, which is the running best when -3 or +3 is compared. A
candidate is right when its total offset lies within half of fs/32 of the true one.
"""

import argparse
import multiprocessing
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model  # noqa: E402
from tarland_model import refine, stf  # noqa: E402

FRACTIONS = (1 / 16, 1 / 8, 1 / 4, 1 / 2)
STEPS = (1.0, 1.0625, 1.125, 1.25)


def admitted(job):
    seed, snr_db, count = job
    rng = random.Random(seed)
    found = []
    for packet in check_model.random_packets(rng, snr_db, count):
        theta = refine.fractional_angle(packet["p_i"], packet["p_q"])
        plateau = refine.derotate(packet["slot"][refine.DFT_FIRST:refine.DFT_FIRST + refine.DFT_LENGTH],
                                  refine.ramp_step(theta, 0))
        scores = refine.mask_scores(refine.dft_magnitudes(plateau), stf.mask_word())
        base = refine.best_shift(scores, refine.candidates(theta, "k2"))
        for shift in refine.candidates(theta, "wrap-theta")[5:]:
            total = theta + (shift << 16)
            right = abs(total - packet["frequency"] * (1 << 21)) <= (1 << 15)
            found.append((seed, 32 * packet["frequency"], theta, shift, scores[shift],
                          scores[base], right))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1000, help="first seed")
    parser.add_argument("--sets", type=int, default=24, help="seeds, one set of packets each")
    parser.add_argument("--count", type=int, default=250, help="packets per set")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(arguments.seed + index, arguments.snr, arguments.count) for index in range(arguments.sets)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        found = [entry for part in pool.map(admitted, jobs) for entry in part]
    print(f"{arguments.sets * arguments.count} packets at {arguments.snr:.1f} dB, seeds "
          f"{arguments.seed} to {arguments.seed + arguments.sets - 1}, WRAP_MARGIN {refine.WRAP_MARGIN}")

    # RATIOS
    ratios = {True: [], False: []}
    for seed, offset, theta, shift, score, base_score, right in found:
        ratios[right].append((score / base_score, seed, offset, theta, shift))
    for right, name in ((False, "wrong"), (True, "right")):
        values = sorted(ratios[right])
        counts = ", ".join(f"above {step:g}: {sum(ratio > step for ratio, *_ in values)}" for step in STEPS)
        print(f"  {name} -3 or +3 admitted: {len(values)}; {counts}")
    wrong = sorted(ratios[False], reverse=True)
    right = sorted(ratios[True])
    if not wrong or not right:
        sys.exit("no wrong or no right candidate admitted, so no margin can be derived")
    print("  largest wrong ratios:")
    for ratio, seed, offset, theta, shift in wrong[:8]:
        print(f"    {ratio:.4f} at {offset:+.3f} fs/32, theta {theta}, shift {shift:+d} (seed {seed})")
    print("  smallest right ratios above 1:")
    for ratio, seed, offset, theta, shift in [entry for entry in right if entry[0] > 1][:5]:
        print(f"    {ratio:.4f} at {offset:+.3f} fs/32, theta {theta}, shift {shift:+d} (seed {seed})")

    # MARGIN
    clearing = [fraction for fraction in FRACTIONS if 1 + fraction >= wrong[0][0]]
    if not clearing:
        sys.exit(f"no fraction up to 1/2 clears a wrong ratio of {wrong[0][0]:.4f}")
    fraction = clearing[0]
    kept = sum(ratio > 1 + fraction for ratio, *_ in right)
    print(f"  smallest power-of-two fraction clearing {wrong[0][0]:.4f}: 1/{round(1 / fraction)}, "
          f"which keeps {kept} of {sum(ratio > 1 for ratio, *_ in right)} right candidates that lead")


if __name__ == "__main__":
    main()
