#!/usr/bin/env python3
"""Compare the wrap rule of the integer search with release 1.1's search of -2 to +2, packet by packet.

Two kinds of set are refined both ways: the packets of the model check at each of its SNRs, and
sets drawn across the offset range, each with a seed of its own. Every packet whose sync word
differs is printed. The rule passes when it misses fewer packets than release 1.1 at 0 dB in
each kind of set and misses no packet, at any SNR, that release 1.1 gets right.
"""

import argparse
import contextlib
import io
import multiprocessing
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_model  # noqa: E402
from tarland_model import refine, stf  # noqa: E402

DRAWN = ((0.0, 1000), (3.0, 300), (6.0, 300))
BASE = "k2"


def check_set():
    rng = random.Random(7)
    with contextlib.redirect_stdout(io.StringIO()):
        check_model.check_cordic(rng)
    return [(snr_db, packet) for snr_db in check_model.SNRS_DB
            for packet in check_model.packets(rng, snr_db)]


def drawn_set(seeds):
    packets = []
    for seed in seeds:
        rng = random.Random(seed)
        packets += [(snr_db, packet) for snr_db, count in DRAWN
                    for packet in check_model.random_packets(rng, snr_db, count)]
    return packets


def outcome(packet, search, wrap_margin):
    result = refine.refine(packet["slot"], 0, packet["flag"], packet["p_i"], packet["p_q"],
                           stf.signs_word(), stf.mask_word(), search, wrap_margin)
    timing_miss = result["stf_end"] != packet["true_end"]
    offset_miss = check_model.offset_missed(result, packet["frequency"])
    return {"word": result["word"], "theta": result["theta"], "k": result["offset"],
            "lag": result["lag"], "scores": result["scores"],
            "timing_miss": timing_miss, "offset_miss": offset_miss,
            "miss": timing_miss or offset_miss}


def both(job):
    """Refine the packet again under the rule only where its shift differs, since the rest of
    the refinement does not depend on the search."""
    packet, search, wrap_margin = job
    base = outcome(packet, BASE, wrap_margin)
    margin = refine.SCORE_MARGIN_SHIFT if search == "wrap" else None
    shift = refine.best_shift(base["scores"], refine.candidates(base["theta"], search, wrap_margin),
                              margin)
    if shift == base["k"]:
        return base, base
    return base, outcome(packet, search, wrap_margin)


def describe(result):
    text = f"k {result['k']:+d}, lag {result['lag']}"
    if result["miss"]:
        wrong = [name for name, key in (("STF end", "timing_miss"), ("offset", "offset_miss"))
                 if result[key]]
        return text + ", " + " and ".join(wrong) + " wrong"
    return text + ", right"


def compare(name, packets, search, wrap_margin, pool):
    results = pool.map(both, [(packet, search, wrap_margin) for _, packet in packets], chunksize=8)
    print(f"{name}: {len(packets)} packets, release 1.1 (k -2 to +2) against {search} "
          f"(WRAP_MARGIN {wrap_margin})")
    totals = {}
    for index, ((snr_db, packet), (base, rule)) in enumerate(zip(packets, results)):
        total = totals.setdefault(snr_db, {"count": 0, "base": [0, 0, 0], "rule": [0, 0, 0],
                                           "gained": 0, "lost": 0, "changed": 0})
        total["count"] += 1
        for key, result in (("base", base), ("rule", rule)):
            total[key][0] += result["timing_miss"]
            total[key][1] += result["offset_miss"]
            total[key][2] += result["miss"]
        total["gained"] += base["miss"] and not rule["miss"]
        total["lost"] += rule["miss"] and not base["miss"]
        if base["word"] == rule["word"]:
            continue
        total["changed"] += 1
        scores = ", ".join(f"{k:+d}: {rule['scores'][k]}" for k in (base["k"], rule["k"]))
        print(f"  {snr_db:4.1f} dB packet {index}: offset {32 * packet['frequency']:+.3f} fs/32, "
              f"flag at STF sample {packet['flag'] - packet['start']}, theta {base['theta']}, "
              f"true lag {packet['true_end'] - packet['flag']}; release 1.1 {describe(base)}; "
              f"{search} {describe(rule)}; S({scores})")

    failures = []
    for snr_db, total in sorted(totals.items()):
        print(f"  {snr_db:4.1f} dB, {total['count']} packets: release 1.1 misses "
              f"{total['base'][2]} ({total['base'][0]} STF end, {total['base'][1]} offset), "
              f"{search} misses {total['rule'][2]} ({total['rule'][0]} STF end, "
              f"{total['rule'][1]} offset); {total['changed']} words differ, "
              f"{total['gained']} packets gained, {total['lost']} lost")
        if total["lost"]:
            failures.append(f"{name}: {total['lost']} packets lost at {snr_db:.1f} dB")
    zero = totals.get(0.0)
    if zero is None:
        failures.append(f"{name}: no packets at 0 dB")
    elif zero["rule"][2] >= zero["base"][2]:
        failures.append(f"{name}: {zero['rule'][2]} misses at 0 dB against {zero['base'][2]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--search", choices=refine.SEARCHES, default="wrap",
                        help="integer search to judge against release 1.1")
    parser.add_argument("--wrap-margin", type=int, default=refine.WRAP_MARGIN)
    parser.add_argument("--seed", type=int, default=61, help="seed of the first drawn set")
    parser.add_argument("--drawn-sets", type=int, default=1,
                        help="drawn sets, with seeds counting up from --seed")
    parser.add_argument("--sets", choices=("check", "drawn", "both"), default="both")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    failures = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        if arguments.sets in ("check", "both"):
            failures += compare("model check packets", check_set(), arguments.search,
                                arguments.wrap_margin, pool)
        if arguments.sets in ("drawn", "both"):
            seeds = range(arguments.seed, arguments.seed + arguments.drawn_sets)
            name = f"drawn packets (seeds {seeds[0]} to {seeds[-1]})" if len(seeds) > 1 \
                else f"drawn packets (seed {seeds[0]})"
            failures += compare(name, drawn_set(seeds), arguments.search, arguments.wrap_margin,
                                pool)

    for failure in failures:
        print(f"  {failure}")
    print("SEARCH COMPARISON PASS" if not failures else f"SEARCH COMPARISON FAIL: {len(failures)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
