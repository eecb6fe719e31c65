#!/usr/bin/env python3
"""Compare the net capacitance and resistance of a hand-off SPEF with sign-off's extraction."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

LENGTH_BANDS = ((0.0, "under 10 um"), (10.0, "10 to 50 um"), (50.0, "50 um and over"))


def parasitics(path):
    """Total capacitance of each net in pF, by the name that the name map gives it, and the sum
    of all resistors in ohms."""
    names = {}
    caps = {}
    unit = None
    ohms = None
    resistance = 0.0
    section = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*R_UNIT"):
                value, scale = line.split()[1:3]
                ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                _, name, cap = line.split()
                caps[names.get(name, name).replace("\\", "")] = float(cap) * unit
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "map" and line.strip():
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = "net"
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3]) * ohms
    if unit is None or ohms is None or not caps or resistance <= 0:
        sys.exit(f"ERROR: {path} has no units, no nets or no resistors")
    return caps, resistance


def routed_nets(path):
    """Use and wire length on each layer of every routed net of a DEF, in um."""
    nets = {}
    current = None
    scale = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    current = {"use": "SIGNAL", "length": defaultdict(float)}
                    nets[words[1].replace("\\", "")] = current
                if "+ USE" in line:
                    current["use"] = words[words.index("USE") + 1]
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words and "RECT" not in words:
                        layer = words[words.index(keyword) + 1]
                        ends = point.findall(line)
                        if len(ends) == 2:
                            (x0, y0), (x1, y1) = ends
                            x1 = x0 if x1 == "*" else x1
                            y1 = y0 if y1 == "*" else y1
                            current["length"][layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    if scale is None or not nets:
        sys.exit(f"ERROR: {path} has no units or no nets")
    for net in nets.values():
        net["length"] = {layer: value / scale for layer, value in net["length"].items()}
    return nets


def groups(net):
    """The groups a net is counted in: its use, its length band and its main layer."""
    if net is None:
        return ["not in the DEF"]
    total = sum(net["length"].values())
    if net["use"] == "CLOCK":
        found = ["clock"]
    else:
        band = [label for low, label in LENGTH_BANDS if total >= low][-1]
        found = [f"signal, {band}"]
    if net["length"]:
        found.append("mostly on " + max(net["length"], key=net["length"].get))
    else:
        found.append("no wire")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="SPEF of sign-off's extraction")
    parser.add_argument("--view", required=True, help="hand-off SPEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for net use and wire length")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="percent, on the total, on each group and on the sum of resistors")
    args = parser.parse_args()

    reference, reference_ohms = parasitics(args.reference)
    view, view_ohms = parasitics(args.view)
    nets = routed_nets(args.def_file)
    failures = []

    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    if missing or extra:
        failures.append(f"{len(missing)} nets only in sign-off's SPEF, {len(extra)} only in the view "
                        f"(first: {(missing + extra)[0]})")

    sums = defaultdict(lambda: [0, 0.0, 0.0])
    ratios = []
    largest = ("", 0.0)
    for name, cap in reference.items():
        if name not in view:
            continue
        for group in ["all nets"] + groups(nets.get(name)):
            sums[group][0] += 1
            sums[group][1] += cap
            sums[group][2] += view[name]
        if cap > 0:
            ratios.append(view[name] / cap)
        if abs(view[name] - cap) > abs(largest[1]):
            largest = (name, view[name] - cap)

    print(f"{args.label}: parasitics of the view against sign-off's extraction")
    print(f"{'group':24} {'nets':>6} {'sign-off pF':>12} {'view pF':>9} {'diff':>8}")
    order = ["all nets", "clock"] + [f"signal, {label}" for _, label in LENGTH_BANDS]
    for group in order + sorted(set(sums) - set(order)):
        if group not in sums:
            continue
        count, signoff, handoff = sums[group]
        difference = 100.0 * (handoff / signoff - 1.0) if signoff > 0 else 0.0
        print(f"{group:24} {count:6d} {signoff:12.3f} {handoff:9.3f} {difference:+7.2f}%")
        if abs(difference) > args.tolerance:
            failures.append(f"{group} differs by {difference:+.2f}%")
    difference = 100.0 * (view_ohms / reference_ohms - 1.0)
    print(f"{'resistors, sum (kohm)':24} {'':6} {reference_ohms / 1e3:12.1f} {view_ohms / 1e3:9.1f} {difference:+7.2f}%")
    if abs(difference) > args.tolerance:
        failures.append(f"the sum of resistors differs by {difference:+.2f}%")
    if ratios:
        print(f"per net: median ratio {statistics.median(ratios):.4f}, largest difference "
              f"{1000.0 * largest[1]:+.3f} fF on {largest[0] or 'none'}")

    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS: {args.label} capacitance of every group and resistance within {args.tolerance}% of sign-off's extraction")


if __name__ == "__main__":
    main()
