#!/usr/bin/env python3
"""Name every net whose pins or wiring differ between two DEFs of one layout, and hold a metal-only
change to them: the changed nets must be exactly the touched ones and no clock net, and the
components, pins, special nets and the rest of the DEF must be equal."""

import argparse
import sys

from def_statements import Def, component, connections, normal, routing

# Pins through which a net is a clock, whatever its USE says.
CLOCK_PINS = {"CLK", "GCLK", "clk"}


def is_clock(text):
    return "USE CLOCK" in normal(text) or any(pin in CLOCK_PINS for _, pin in connections(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the layout that the change starts from")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--touched", required=True, help="file with one touched net a line")
    args = parser.parse_args()

    before = Def(args.before)
    after = Def(args.after)
    with open(args.touched) as source:
        touched = {line.strip() for line in source if line.strip()}
    failures = []

    # COMPONENTS
    # Same cells, masters, places, orientations and placement status, fill and spares included.
    old = before.statements("COMPONENTS")
    new = after.statements("COMPONENTS")
    for name in sorted(set(old) - set(new)):
        failures.append(f"component removed: {name}")
    for name in sorted(set(new) - set(old)):
        failures.append(f"component added: {name}")
    for name in sorted(set(old) & set(new)):
        was = component(before.text("COMPONENTS", name))
        now = component(after.text("COMPONENTS", name))
        if was != now:
            failures.append(f"component changed: {name} {' '.join(map(str, was))} -> {' '.join(map(str, now))}")
    print(f"components: {len(old)} before, {len(new)} after")

    # PINS AND SPECIAL NETS
    for section in ("PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES"):
        old = before.statements(section)
        new = after.statements(section)
        differ = sorted(name for name in set(old) | set(new)
                        if name not in old or name not in new
                        or normal(before.text(section, name)) != normal(after.text(section, name)))
        for name in differ:
            failures.append(f"{section.lower()} differ: {name}")
        print(f"{section.lower()}: {len(old)} before, {len(new)} after, {len(differ)} differ")

    # VIAS
    # New via definitions may come with the new wires. One that changes is a failure.
    old = before.statements("VIAS")
    new = after.statements("VIAS")
    for name in sorted(set(old)):
        if name not in new or normal(before.text("VIAS", name)) != normal(after.text("VIAS", name)):
            failures.append(f"via definition changed or removed: {name}")
    added = sorted(set(new) - set(old))
    print(f"vias: {len(old)} before, {len(added)} added" + (f" ({' '.join(added)})" if added else ""))

    # REST OF THE FILE
    rest_before = [line for line in before.outside() if not line.startswith("VIAS ")]
    rest_after = [line for line in after.outside() if not line.startswith("VIAS ")]
    if rest_before != rest_after:
        failures.append("the DEF differs outside its sections (rows, tracks, die area or header)")

    # NETS
    old = before.statements("NETS")
    new = after.statements("NETS")
    changed = []
    clocks = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            changed.append(name)
            text = new.get(name) and after.text("NETS", name) or before.text("NETS", name)
            if is_clock(text):
                clocks.append(name)
            continue
        was = before.text("NETS", name)
        now = after.text("NETS", name)
        if sorted(connections(was)) != sorted(connections(now)) or routing(was) != routing(now):
            changed.append(name)
            if is_clock(was) or is_clock(now):
                clocks.append(name)
    for name in changed:
        print(f"changed net: {name}" + (" (touched)" if name in touched else " (NOT TOUCHED)"))
    for name in sorted(touched - set(changed)):
        print(f"touched net unchanged: {name}")
    if set(changed) != touched:
        failures.append(f"{len(changed)} nets changed, which are not exactly the {len(touched)} touched nets")
    for name in clocks:
        failures.append(f"clock net changed: {name}")
    print(f"nets: {len(old)} before, {len(new)} after, {len(changed)} changed, {len(touched)} touched")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"def_compare: FAIL ({len(failures)} failures)")
        return 1
    print(f"def_compare: PASS ({len(changed)} nets changed, exactly the touched nets, no clock net)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
