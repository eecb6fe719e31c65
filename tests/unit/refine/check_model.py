#!/usr/bin/env python3
"""Check the refinement model against the true STF end and the CORDIC against floating point."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from tarland_model import cordic, refine, stf  # noqa: E402

GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(cordic.ITERATIONS)) / 2
STRICT_SNR_DB = 3.0              # no miss allowed at or above this SNR
FRACTIONS = (-0.95, -0.5, 0.0, 0.45, 0.95)
FLAG_POSITIONS = (96, 170, 200, 215)
SNRS_DB = (30.0, 10.0, 6.0, 3.0, 0.0)
OFFSET_RANGE = 2.5              # integer offsets -2 to +2 and fractions of +-fs/64, in fs/32

# Most STF-end and offset misses allowed in the 100 packets at 0 dB, by integer search
ZERO_DB_MISSES = {"wrap": (3, 2), "wrap-theta": (2, 1), "k2": (4, 3), "k3": (3, 2)}


def check_cordic(rng):
    failures = 0
    worst_angle = 0.0
    for _ in range(20000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(1024, 2047)
        x = max(-2047, min(2047, round(radius * math.cos(angle))))
        y = max(-2047, min(2047, round(radius * math.sin(angle))))
        error = (cordic.vectoring(x, y) - math.atan2(y, x) * 65536 / (2 * math.pi) + 32768) % 65536 - 32768
        worst_angle = max(worst_angle, abs(error))
    if worst_angle > 2.0:
        failures += 1

    worst_sample = 0.0
    for _ in range(20000):
        x = rng.randrange(-2048, 2048)
        y = rng.randrange(-2048, 2048)
        angle = rng.randrange(-32768, 32768)
        turn = angle * 2 * math.pi / 65536
        exact_x = (x * math.cos(turn) - y * math.sin(turn)) * GAIN
        exact_y = (x * math.sin(turn) + y * math.cos(turn)) * GAIN
        out_x, out_y = cordic.rotate(x, y, angle)
        if abs(exact_x) < 2047 and abs(exact_y) < 2047:
            worst_sample = max(worst_sample, abs(out_x - exact_x), abs(out_y - exact_y))
        elif max(abs(out_x), abs(out_y)) != 2047:
            failures += 1
    if worst_sample > 1.0:
        failures += 1

    print(f"CORDIC: angle error up to {worst_angle:.2f} LSB, rotated sample error up to {worst_sample:.2f}")
    return failures


def packet(rng, snr_db, frequency, flag_position):
    start = 100 + rng.randrange(32)
    flag = start + flag_position
    samples = stf.make_stream(flag + 140, start, rng.choice([400, 1000]), frequency, snr_db,
                              seed=rng.randrange(1 << 30))
    p_i, p_q = stf.plateau_p(samples, start + 90)
    return {"slot": stf.capture_slot(samples, flag), "flag": flag, "start": start,
            "p_i": p_i, "p_q": p_q, "frequency": frequency, "true_end": start + stf.LENGTH - 1}


def packets(rng, snr_db):
    """The 100 packets of one SNR: slot, flag count, saved P, frequency and true STF end."""
    for offset in range(-2, 3):
        for fraction in FRACTIONS:
            for flag_position in FLAG_POSITIONS:
                yield packet(rng, snr_db, offset / 32 + fraction / 64, flag_position)


def random_packets(rng, snr_db, count):
    """Packets with offsets drawn evenly over the specified range and flags taken in turn at the
    check's four positions."""
    for index in range(count):
        frequency = rng.uniform(-OFFSET_RANGE, OFFSET_RANGE) / 32
        yield packet(rng, snr_db, frequency, FLAG_POSITIONS[index % len(FLAG_POSITIONS)])


def offset_missed(result, frequency):
    total = result["theta"] + (result["offset"] << 16)
    return abs(total - frequency * (1 << 21)) > (1 << 15)


def check_search(rng, search):
    failures = 0
    for snr_db in SNRS_DB:
        timing_misses = 0
        offset_misses = 0
        count = 0
        for packet in packets(rng, snr_db):
            count += 1
            result = refine.refine(packet["slot"], 0, packet["flag"], packet["p_i"], packet["p_q"],
                                   stf.signs_word(), stf.mask_word(), search)
            if result["stf_end"] != packet["true_end"]:
                timing_misses += 1
            if offset_missed(result, packet["frequency"]):
                offset_misses += 1
        print(f"SNR {snr_db:5.1f} dB: {timing_misses} STF-end and {offset_misses} offset misses in {count}")
        if snr_db >= STRICT_SNR_DB and (timing_misses or offset_misses):
            failures += 1
        if snr_db == 0.0:
            most_timing, most_offset = ZERO_DB_MISSES[search]
            if timing_misses > most_timing or offset_misses > most_offset:
                print(f"  more misses than the {most_timing} and {most_offset} allowed at 0 dB")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--search", choices=refine.SEARCHES, default="wrap",
                        help="integer search of the model: the wrap rule of the RTL (default), "
                             "the same rule without its score margin, release 1.1's -2 to +2, "
                             "or a plain -3 to +3")
    parser.add_argument("--wide-search", action="store_const", const="k3", dest="search",
                        help="the same as --search k3")
    arguments = parser.parse_args()

    rng = random.Random(7)
    failures = check_cordic(rng) + check_search(rng, arguments.search)
    print("MODEL CHECK PASS" if failures == 0 else f"MODEL CHECK FAIL: {failures}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
