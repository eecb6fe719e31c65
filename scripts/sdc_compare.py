#!/usr/bin/env python3
"""Compare the timing of the hand-off constraints with that of the sign-off constraints."""

import argparse
import difflib
import re
import sys


def constraints(path):
    """The constraints as the timer wrote them, with the reference pin's name left out."""
    with open(path) as handle:
        text = handle.read()
    return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", text).splitlines()


def figures(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "worst":
                found[("worst", words[1])] = words[2]
            elif len(words) == 3 and words[0] == "unclocked":
                found[("unclocked", words[1])] = words[2]
            elif len(words) == 4 and words[0] == "port":
                found[(words[1], words[2])] = words[3]
            else:
                sys.exit(f"ERROR: {path}:{number}: unparsed line: {line.strip()}")
    if ("worst", "max") not in found or ("worst", "min") not in found:
        sys.exit(f"ERROR: {path} has no worst slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="figures of the sign-off constraints, without suffix")
    parser.add_argument("--view", required=True, help="figures of the hand-off constraints, without suffix")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    reference = constraints(args.signoff + ".sdc")
    view = constraints(args.view + ".sdc")
    if reference != view:
        changed = [line for line in difflib.unified_diff(reference, view, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        failures.append(f"{len(changed)} constraint lines differ, first: {changed[0]}")

    signoff_figures = figures(args.signoff + ".txt")
    view_figures = figures(args.view + ".txt")
    if signoff_figures.keys() != view_figures.keys():
        missing = sorted(set(signoff_figures) ^ set(view_figures))
        failures.append(f"different ports or figures: {missing[:4]}")

    largest = (0.0, None)
    for key in sorted(signoff_figures.keys() & view_figures.keys()):
        first, second = signoff_figures[key], view_figures[key]
        if key[0] == "unclocked" or "none" in (first, second):
            if first != second:
                failures.append(f"{' '.join(key)}: {first} against {second} ps")
            continue
        difference = abs(float(first) - float(second))
        if difference > largest[0]:
            largest = (difference, key)
        if difference > args.tolerance:
            failures.append(f"{' '.join(key)}: {first} against {second} ps")

    timed = sum(1 for key, value in view_figures.items() if key[0] not in ("worst", "unclocked") and value != "none")
    print(f"{args.label}: worst setup {signoff_figures[('worst', 'max')]} / {view_figures[('worst', 'max')]} ps, "
          f"worst hold {signoff_figures[('worst', 'min')]} / {view_figures[('worst', 'min')]} ps "
          f"(sign-off / hand-off constraints), {timed} port slacks, largest difference "
          f"{largest[0]:.2f} ps{' at ' + ' '.join(largest[1]) if largest[1] else ''}, "
          f"constraints {'equal' if reference == view else 'differ'}")
    for failure in failures[:10]:
        print(f"FAIL: {args.label}: {failure}")
    if failures:
        print(f"FAIL: {args.label}: {len(failures)} differences over {args.tolerance} ps or in the constraints")
        sys.exit(1)


if __name__ == "__main__":
    main()
