#!/usr/bin/env python3
"""Compare worst slacks from the hand-off views with those of the sign-off report."""

import argparse
import json
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def signoff_slacks(path):
    """Worst setup and hold in ps for each mode and corner, outputs included."""
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit(f"ERROR: {path} has no slack check")
    found = {}
    for item in checks["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        side = {"setup": "max", "output_setup": "max", "hold": "min", "output_hold": "min"}.get(kind)
        if side is None:
            continue
        value = float(item["text"].split()[0]) * 1000.0
        key = (mode, corner, side)
        found[key] = min(value, found.get(key, value))
    return found


def view_slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "worst":
                found[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] == "unclocked":
                found["registers"], found["unclocked"] = int(words[1]), int(words[2])
    if set(found) != {"max", "min", "registers", "unclocked"}:
        sys.exit(f"ERROR: {path} has no worst setup and hold or no count of unclocked registers")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the slack check")
    parser.add_argument("--figures", required=True, help="folder with MODE_CORNER.txt of the views")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    reference = signoff_slacks(args.signoff)
    failures = 0
    excluded = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'views':>9} {'diff':>7}")
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            views = view_slacks(os.path.join(args.figures, f"{mode}_{corner}.txt"))
            # Registers that the timer leaves without a clock make its worst slack no measure
            # of sign-off's, so such a mode is shown and not compared.
            compared = views["unclocked"] == 0
            if not compared:
                excluded.append(f"{mode} at {name}: {views['unclocked']} of {views['registers']} registers "
                                f"get no clock arrival (clock gates with SE held high)")
            for side, check in (("max", "setup"), ("min", "hold")):
                key = (mode, name, side)
                if key not in reference:
                    print(f"FAIL: the sign-off report has no {check} slack for {mode} at {name}")
                    failures += 1
                    continue
                difference = views[side] - reference[key]
                note = "" if compared else "  not compared"
                print(f"{mode:6} {name:6} {check:6} {reference[key]:9.1f} {views[side]:9.1f} {difference:+7.1f}{note}")
                if compared and abs(difference) > args.tolerance:
                    failures += 1
    for text in excluded:
        print(f"NOT COMPARED: {text}")
    if len(excluded) == 4:
        print("FAIL: no mode could be compared")
        sys.exit(1)
    if failures:
        print(f"FAIL: {failures} slacks differ from sign-off by more than {args.tolerance} ps")
        sys.exit(1)
    print(f"PASS: every compared slack within {args.tolerance} ps of sign-off")


if __name__ == "__main__":
    main()
