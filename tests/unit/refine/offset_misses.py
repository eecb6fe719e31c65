#!/usr/bin/env python3
"""Show why the refinement model misses packets of the model check at one SNR.

The packets are those of check_model.py. Each miss is printed with its fractional angle, the
integer offset it needed, the mask scores of the sign-quantized DFT and of an exact DFT of the
same samples, and its timing lags. The same packets are then refined in floating point.
"""

import argparse
import contextlib
import io
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model  # noqa: E402
from tarland_model import refine, stf  # noqa: E402

PATTERN = np.array([complex(i, q) for i, q in stf.pattern()])
REFERENCE = np.concatenate([PATTERN, -PATTERN])          # repetition 6, then the negated 7


def signed_bin(index):
    return (index + 16) % 32 - 16


def float_refine(packet, mask, search):
    """Angle, de-rotation, DFT and timing without quantization, with the model's search rules."""
    slot = np.array([complex(i, q) for i, q in packet["slot"]])
    n = np.arange(slot.size)
    theta = np.angle(complex(packet["p_i"], packet["p_q"])) / (2 * np.pi)
    plateau = slot[:refine.DFT_LENGTH] * np.exp(-2j * np.pi * n[:refine.DFT_LENGTH] * theta / 32)
    shifts = refine.candidates(min(round(theta * 65536), 32767), search)
    margin = refine.SCORE_MARGIN_SHIFT if search == "wrap" else None
    offset = refine.best_shift(refine.mask_scores(np.abs(np.fft.fft(plateau)), mask), shifts, margin)
    aligned = slot * np.exp(-2j * np.pi * n * (theta + offset) / 32)
    metrics = [abs(np.vdot(REFERENCE, aligned[lag:lag + refine.WINDOW])) for lag in range(refine.LAGS)]
    lag = int(np.argmax(metrics))
    return packet["flag"] + lag, abs(theta + offset - 32 * packet["frequency"]) > 0.5


def show_miss(packet, result, mask):
    flag_position = packet["flag"] - packet["start"]
    true_total = packet["frequency"] * (1 << 21)
    needed = round((true_total - result["theta"]) / (1 << 16))
    true_fraction = (true_total + (1 << 15)) % (1 << 16) - (1 << 15)
    print(f"flag at STF sample {flag_position}, offset {32 * packet['frequency']:+.3f} fs/32: "
          f"theta {result['theta']} (true {true_fraction:.0f}), k needed {needed:+d}, "
          f"k found {result['offset']:+d}")

    plateau = refine.derotate(packet["slot"][:refine.DFT_LENGTH], refine.ramp_step(result["theta"], 0))
    quantized = refine.dft_magnitudes(plateau)
    exact = np.abs(np.fft.fft([complex(i, q) for i, q in plateau]))
    exact_scores = refine.mask_scores(exact, mask)
    print("  sign-quantized scores " + ", ".join(f"{k:+d}: {v}" for k, v in result["scores"].items()))
    print("  exact DFT scores      " + ", ".join(f"{k:+d}: {v:.0f}" for k, v in exact_scores.items()))

    true_lag = packet["true_end"] - packet["flag"]
    aligned = np.array([complex(i, q) for i, q in
                        refine.derotate(packet["slot"], refine.ramp_step(result["theta"], result["offset"]))])
    exact_metrics = [abs(np.vdot(REFERENCE, aligned[lag:lag + refine.WINDOW])) for lag in range(refine.LAGS)]
    print(f"  lag {result['lag']} metric {result['metric']}, true lag {true_lag} metric "
          f"{result['metrics'][true_lag] if 0 <= true_lag < refine.LAGS else 'outside'}, "
          f"exact reference on the same samples gives lag {int(np.argmax(exact_metrics))}")

    if needed in refine.SHIFTS and needed != result["offset"]:
        for shift, other in ((result["offset"], needed), (needed, result["offset"])):
            bins = [b for b in range(32) if (mask >> ((b - shift) % 32)) & 1
                    and not (mask >> ((b - other) % 32)) & 1]
            print(f"  bins under shift {shift:+d} only: " + ", ".join(
                f"{signed_bin(b)} {quantized[b]}/{exact[b]:.0f}" for b in bins)
                + f" (sum {sum(quantized[b] for b in bins)} quantized, "
                f"{sum(exact[b] for b in bins):.0f} exact)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, default=0.0)
    parser.add_argument("--search", choices=refine.SEARCHES, default="wrap",
                        help="integer search of the model: the wrap rule of the RTL (default), "
                             "the same rule without its score margin, release 1.1's -2 to +2, "
                             "or a plain -3 to +3")
    parser.add_argument("--wide-search", action="store_const", const="k3", dest="search",
                        help="the same as --search k3")
    arguments = parser.parse_args()
    if arguments.snr not in check_model.SNRS_DB:
        sys.exit(f"the model check has no packets at {arguments.snr} dB")

    # the CORDIC check draws from the same generator first
    rng = random.Random(7)
    with contextlib.redirect_stdout(io.StringIO()):
        check_model.check_cordic(rng)

    mask = stf.mask_word()
    model_name = f"model, search {arguments.search}"
    totals = {model_name: [0, 0]}
    totals.update({f"floating point, search {search}": [0, 0] for search in refine.SEARCHES})
    count = 0
    for snr_db in check_model.SNRS_DB:
        for packet in check_model.packets(rng, snr_db):
            if snr_db != arguments.snr:
                continue
            count += 1
            result = refine.refine(packet["slot"], 0, packet["flag"], packet["p_i"], packet["p_q"],
                                   stf.signs_word(), mask, arguments.search)
            timing_miss = result["stf_end"] != packet["true_end"]
            offset_miss = check_model.offset_missed(result, packet["frequency"])
            if timing_miss or offset_miss:
                show_miss(packet, result, mask)
            totals[model_name][0] += timing_miss
            totals[model_name][1] += offset_miss
            for search in refine.SEARCHES:
                name = f"floating point, search {search}"
                stf_end, missed = float_refine(packet, mask, search)
                totals[name][0] += stf_end != packet["true_end"]
                totals[name][1] += missed

    for name, (timing, offset) in totals.items():
        print(f"{name}: {timing} STF-end and {offset} offset misses in {count} at {arguments.snr:.1f} dB")


if __name__ == "__main__":
    main()
