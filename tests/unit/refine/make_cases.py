#!/usr/bin/env python3
"""Write capture slots and their expected sync results for the refinement bench."""

import argparse
import itertools
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from tarland_model import refine, stf  # noqa: E402

META_WORDS = 8
HALF_TURN = 1 << 15


def packet_case(rng, index, snr_db, frequency, flag_position):
    """One flagged packet. flag_position is the STF sample that raised the flag."""
    start = 200 + rng.randrange(32)
    flag = start + flag_position
    amplitude = rng.choice([300, 700, 1200])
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


def vector_at(theta):
    """A saved P of 12 bits whose CORDIC angle is exactly theta."""
    for radius in range(1800, 2048):
        angle = theta * 2 * math.pi / (1 << 16)
        p_i = round(radius * math.cos(angle))
        p_q = round(radius * math.sin(angle))
        if refine.fractional_angle(p_i, p_q) == theta:
            return p_i, p_q
    raise ValueError(f"no vector found at theta {theta}")


def rotate_mask(mask, shift):
    """The mask under which a packet at integer offset 0 scores best at shift."""
    shift %= 32
    return ((mask >> shift) | (mask << (32 - shift))) & 0xFFFFFFFF


def running_best(scores):
    """Score of release 1.1's choice, which -3 and +3 are compared with."""
    return scores[refine.best_shift(scores, refine.SHIFTS[:5])]


def score_bar(scores):
    best = running_best(scores)
    return best + (best >> refine.SCORE_MARGIN_SHIFT)


def mask_at_bar(case, shift, above):
    """A mask of one to five bits under which S(shift) is exactly above the bar of -3 and +3,
    or None where the case's magnitudes give none.

    The mask search runs on the case's own DFT magnitudes, so the bench sees a score on each
    side of best + best / 4 without any change to the samples.
    """
    theta = refine.fractional_angle(case["p_i"], case["p_q"])
    plateau = refine.derotate(case["samples"][:refine.DFT_LENGTH], refine.ramp_step(theta, 0))
    magnitudes = np.array(refine.dft_magnitudes(plateau), dtype=np.int64)
    for size in range(1, 6):
        bits = np.array(list(itertools.combinations(range(32), size)))
        scores = {k: magnitudes[(bits + k) % 32].sum(axis=1) for k in refine.SHIFTS}
        best = np.max([scores[k] for k in refine.SHIFTS[:5]], axis=0)
        found = np.nonzero((best > 0) & (scores[shift] - best - (best >> refine.SCORE_MARGIN_SHIFT) == above))[0]
        if found.size:
            return int(sum(1 << int(bit) for bit in bits[found[0]]))
    return None


def lead_below_bar(rng, index, shift):
    """A packet near the end of the range with theta held inside the wrap margin, at the first
    offset where S(shift) leads the best by less than a quarter."""
    side = -1 if shift > 0 else 1
    theta = side * (HALF_TURN - 2048)
    for step in range(60):
        frequency = -side * (2.3 - 0.01 * step) / 32
        case = packet_case(rng, index, 20.0, frequency, 200)
        case["p_i"], case["p_q"] = vector_at(theta)
        plateau = refine.derotate(case["samples"][:refine.DFT_LENGTH], refine.ramp_step(theta, 0))
        scores = refine.mask_scores(refine.dft_magnitudes(plateau), case["mask"])
        if running_best(scores) < scores[shift] <= score_bar(scores) - 64:
            return case
    raise ValueError(f"no packet where S({shift:+d}) leads by less than a quarter")


def wrap_cases(rng, first_index):
    """Cases for the -3 and +3 candidates, each with the shift it must get.

    Two packets lie just beyond the offset range, so their theta has wrapped and they need -3
    or +3. Four are held at theta = +-(2^15 - WRAP_MARGIN) and one LSB inside, where S(-3) or
    S(+3) leads by more than a quarter and the theta compare alone decides. Two sit at a small
    theta under a mask turned by three bins, so S(+3) or S(-3) leads far from the wrap and the
    rule must refuse it. The rest are admitted by theta and decided by the score margin: two
    packets where S(-3) or S(+3) leads by less than a quarter, and four masks that put it at the
    bar exactly, which is refused, and one above it, which wins.
    """
    edge = HALF_TURN - refine.WRAP_MARGIN
    plans = [(-2.53 / 32, None, 0, -3), (2.53 / 32, None, 0, 3)]
    for theta, allowed in ((edge, True), (edge - 1, False), (-edge - 1, True), (-edge, False)):
        shift = -3 if theta > 0 else 3
        plans.append(((shift + theta / (1 << 16)) / 32, theta, 0, shift if allowed else None))
    plans += [(0.1 / 32, None, 3, None), (-0.1 / 32, None, -3, None)]

    cases = []
    for number, (frequency, theta, mask_shift, shift) in enumerate(plans):
        case = packet_case(rng, first_index + number, 20.0, frequency, rng.choice([150, 200, 212]))
        if theta is not None:
            case["p_i"], case["p_q"] = vector_at(theta)
        case["mask"] = rotate_mask(case["mask"], mask_shift)
        if shift is None:
            case["true_lag"] = None
        case["wants"] = shift
        case["decided_by"] = "theta"
        cases.append(case)

    for shift in (-3, 3):
        case = lead_below_bar(rng, first_index + len(cases), shift)
        case["true_lag"] = None
        case["wants"] = None
        case["decided_by"] = "score"
        cases.append(case)

    for shift, above in ((-3, 0), (-3, 1), (3, 0), (3, 1)):
        for attempt in range(20):
            case = packet_case(rng, first_index + len(cases), 3.0, rng.uniform(-0.4, 0.4) / 32, 200)
            case["p_i"], case["p_q"] = vector_at((HALF_TURN - 4096) * (-1 if shift > 0 else 1))
            case["mask"] = mask_at_bar(case, shift, above)
            if case["mask"] is not None:
                break
        else:
            raise ValueError(f"no mask puts S({shift:+d}) at the bar {above:+d}")
        case["true_lag"] = None
        case["wants"] = shift if above else None
        case["decided_by"] = "score"
        cases.append(case)
    return cases


def check_wrap_case(number, case):
    """The case must reach the rule. A shift that is wanted must come from the rule and not from
    release 1.1's search. A refusal by theta must be of a -3 or +3 that would clear the score
    margin, and a refusal by the score margin must be of a -3 or +3 that theta admits."""
    results = {search: refine.refine(case["samples"], case["stream"], case["count"], case["p_i"],
                                     case["p_q"], case["signs"], case["mask"], search)
               for search in refine.SEARCHES}
    offsets = {search: result["offset"] for search, result in results.items()}
    scores = results["wrap"]["scores"]
    if case["wants"] is not None:
        good = offsets["wrap"] == case["wants"] and results["k2"]["word"] != results["wrap"]["word"]
    elif case["decided_by"] == "theta":
        cleared = refine.best_shift(scores, refine.SHIFTS, refine.SCORE_MARGIN_SHIFT)
        good = abs(cleared) == 3 and abs(offsets["wrap"]) < 3
    else:
        good = abs(offsets["wrap-theta"]) == 3 and abs(offsets["wrap"]) < 3
    best = running_best(scores)
    lead = max(scores[-3], scores[3]) / best if best else 0.0
    print(f"case {number}: theta {results['wrap']['theta']}, k {offsets['wrap']:+d} "
          f"(release 1.1 {offsets['k2']:+d}, without score margin {offsets['wrap-theta']:+d}, "
          f"plain -3 to +3 {offsets['k3']:+d}), S(-3 or +3) {lead:.3f} of the best, "
          f"{max(scores[-3], scores[3]) - score_bar(scores):+d} from the bar"
          + ("" if good else ", not the case intended"))
    return good


WRAP_CASES = 14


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
    for index in range(count - WRAP_CASES):
        if index % 8 == 7:
            cases.append(random_case(rng))
            continue
        offset = (index % 5) - 2
        fraction = rng.uniform(-0.98, 0.98)
        snr_db = rng.choice([3.0, 6.0, 12.0, 30.0])
        flag_position = rng.choice([96, 150, 190, 200, 205, 212, 223])
        cases.append(packet_case(rng, index, snr_db, offset / 32 + fraction / 64, flag_position))
    return cases + wrap_cases(rng, len(cases))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    meta = []
    samples = []
    misses = 0
    unintended = 0
    for number, case in enumerate(build(args.count, args.seed)):
        if "wants" in case:
            unintended += not check_wrap_case(number, case)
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
    if unintended:
        sys.exit(f"{unintended} of the {WRAP_CASES} cases at the wrap rule do not reach it")


if __name__ == "__main__":
    main()
