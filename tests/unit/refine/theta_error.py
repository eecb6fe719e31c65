#!/usr/bin/env python3
"""Measure the error of the fractional angle theta over packets drawn across the offset range.

The error is theta less the true phase gained in 32 samples, wrapped to a half turn, in LSB of
a 16-bit angle. The packets come from a generator of their own, not from the model check.
"""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model  # noqa: E402
from tarland_model import refine  # noqa: E402
from tarland_model.fixed import wrap  # noqa: E402

STEP = 1 << 11


def theta_error(packet):
    theta = refine.fractional_angle(packet["p_i"], packet["p_q"])
    return wrap(theta - round(packet["frequency"] * (1 << 21)), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, default=0.0)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--sigmas", type=float, default=4.0,
                        help="margin in standard deviations, before rounding up")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    errors = np.array([theta_error(packet)
                       for packet in check_model.random_packets(rng, arguments.snr, arguments.count)])
    if errors.size == 0:
        sys.exit("no packets drawn")

    magnitudes = np.abs(errors)
    sigma = float(np.std(errors))
    print(f"theta error at {arguments.snr:.1f} dB over {errors.size} packets (seed {arguments.seed}), "
          f"LSB of 2^16 to a turn")
    print(f"  mean {np.mean(errors):+.1f}, standard deviation {sigma:.1f}")
    for percent in (50, 90, 99, 99.9):
        print(f"  |error| {percent}th percentile {np.percentile(magnitudes, percent):.0f}")
    print(f"  |error| largest {int(magnitudes.max())}, at or above 4096: {int(np.sum(magnitudes >= 4096))}")

    # A multiple of 2^11 keeps the compare with half a turn to the top five bits of theta.
    wanted = arguments.sigmas * sigma
    margin = int(np.ceil(wanted / STEP)) * STEP
    print(f"  {arguments.sigmas:g} sigma is {wanted:.0f}, rounded up to a multiple of {STEP}: "
          f"WRAP_MARGIN = {margin}")
    print(f"  |error| above the margin: {int(np.sum(magnitudes > margin))} of {errors.size}")


if __name__ == "__main__":
    main()
