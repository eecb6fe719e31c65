#!/usr/bin/env python3
"""Print the detector of one packet of a bench case, sample by sample, as the model runs it."""

import argparse
import contextlib
import io
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from tarland_model import autocorr  # noqa: E402


def packet_of(case_name, stream):
    """The block model's results for the stream and the count of its first STF sample."""
    found = []
    check_truth = gen_cases.check_truth

    def record(model, packet_stream, stf_start, frequency=None):
        if packet_stream == stream:
            found.append((model, stf_start))
        return check_truth(model, packet_stream, stf_start, frequency)

    gen_cases.check_truth = record
    with contextlib.redirect_stdout(io.StringIO()):
        gen_cases.CASES[case_name]()
    gen_cases.check_truth = check_truth
    if not found:
        sys.exit(f"{case_name} has no packet on stream {stream} that is checked against the truth")
    model, stf_start = found[0]
    return [result for result in model.results if result["stream"] == stream], stf_start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="stf_timing")
    parser.add_argument("--stream", type=int, default=23)
    parser.add_argument("--high", type=int, default=128, help="threshold_high of the packet's group")
    parser.add_argument("--low", type=int, default=80, help="threshold_low of the packet's group")
    parser.add_argument("--plateau", type=int, default=16, help="plateau_length of the packet's group")
    parser.add_argument("--holdoff", type=int, default=512, help="holdoff of the packet's group")
    parser.add_argument("--first", type=int, default=196, help="first STF sample printed")
    parser.add_argument("--last", type=int, default=244, help="last STF sample printed")
    arguments = parser.parse_args()

    results, stf_start = packet_of(arguments.case, arguments.stream)
    settings = autocorr.Settings(1 << arguments.stream, arguments.high, arguments.low,
                                 arguments.plateau, arguments.holdoff)
    detector = autocorr.Autocorrelator()
    state = detector.streams[arguments.stream]
    print("STF sample   M/R      L/R     P_I      P_Q     saved P_I  saved P_Q  above below turned dip")
    for result in results:
        saved = (state.saved_i, state.saved_q)
        armed = state.armed
        dip = state.dip
        step = detector.process(arguments.stream, result["sample"], settings, result["count"])
        position = result["count"] - stf_start
        if not arguments.first <= position <= arguments.last:
            continue
        metric = abs(step["p_i"]) + abs(step["p_q"])
        power = max(step["power"], 1)
        above = metric > autocorr.threshold(arguments.high, step["power"])
        below = metric < autocorr.threshold(arguments.low, step["power"])
        turned = armed and autocorr.has_turned(step["p_i"], step["p_q"], *saved)
        print(f"{position:10d}  {metric / power:6.3f}  {arguments.low / 256:6.3f}  {step['p_i']:7d}  "
              f"{step['p_q']:7d}  {saved[0]:9d}  {saved[1]:9d}  {'x' if above else ' ':>5} "
              f"{'x' if below else ' ':>5} {'x' if turned else ' ':>6} {'x' if dip else ' ':>3}"
              f"{'  flag' if step['flag'] else ''}{'' if armed else '  (not armed)'}")


if __name__ == "__main__":
    main()
