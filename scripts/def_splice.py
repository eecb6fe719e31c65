#!/usr/bin/env python3
"""Put the wiring of the touched nets, routed in a scratch session, into the patched DEF."""

import argparse
import sys

from def_statements import Def, connections, normal, routing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections and no wires on the touched nets")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True, help="file with one touched net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Def(args.patched)
    routed = Def(args.routed)
    with open(args.touched) as source:
        touched = [line.strip() for line in source if line.strip()]
    errors = []

    # NETS
    replacement = {}
    for name in touched:
        if name not in patched.statements("NETS"):
            errors.append(f"{name} is not a net of the patched DEF")
            continue
        if name not in routed.statements("NETS"):
            errors.append(f"{name} is not an ordinary net of the scratch session")
            continue
        before = patched.text("NETS", name)
        after = routed.text("NETS", name)
        if sorted(connections(before)) != sorted(connections(after)):
            errors.append(f"{name} has other pins in the scratch session")
        if routing(before)[0]:
            errors.append(f"{name} still has wires in the patched DEF")
        if len(connections(after)) > 1 and not routing(after)[0]:
            errors.append(f"{name} was not routed")
        replacement[patched.statements("NETS")[name][0]] = (patched.statements("NETS")[name][1], after)

    # VIAS
    # The router may define vias of its own, which come along with the wires that use them.
    new_vias = []
    for name, (start, end) in routed.statements("VIAS").items():
        text = routed.text("VIAS", name)
        if name not in patched.statements("VIAS"):
            new_vias.append(text)
        elif normal(patched.text("VIAS", name)) != normal(text):
            errors.append(f"via {name} differs between the two DEFs")

    if errors:
        for error in errors:
            print(f"def_splice: {error}")
        print(f"def_splice: FAIL ({len(errors)} errors)")
        return 1

    lines = []
    number = 0
    vias_header = patched.bounds["VIAS"][0] if "VIAS" in patched.bounds else None
    vias_end = patched.bounds["VIAS"][1] if "VIAS" in patched.bounds else None
    while number < len(patched.lines):
        if number in replacement:
            end, text = replacement[number]
            lines.append(text)
            number = end
            continue
        line = patched.lines[number]
        if number == vias_header:
            line = f"VIAS {len(patched.statements('VIAS')) + len(new_vias)} ;"
        if number == vias_end:
            lines.extend(new_vias)
        lines.append(line)
        number += 1
    if new_vias and vias_header is None:
        print("def_splice: FAIL (the scratch session defined vias and the patched DEF has no VIAS section)")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"def_splice: {len(replacement)} nets spliced, {len(new_vias)} vias added, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
