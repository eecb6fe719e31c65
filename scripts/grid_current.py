"""Current that the M8 straps carry, from the sign-off's static drop solution.

Reads ir/NET.current.csv (segments and vias with their current in amperes) of a sign-off run.
A strap segment is an M8 segment along x of 1 um or more, which no stack pad reaches. Fails if
a net has no strap segment or if its straps carry no current.
"""

import csv
import sys
from collections import defaultdict

MIN_STRAP_SEGMENT_UM = 1.0
MIN_CURRENT_A = 1e-6


def read(path):
    with open(path) as file:
        for row in csv.DictReader(file):
            yield (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]),
                   row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]),
                   abs(float(row["Current"])))


def main(folder, nets):
    failures = 0
    for net in nets:
        segments = []
        for layer0, x0, y0, layer1, x1, y1, current in read(f"{folder}/{net}.current.csv"):
            if layer0 == layer1 == "M8" and y0 == y1 and abs(x1 - x0) >= MIN_STRAP_SEGMENT_UM:
                segments.append((y0, min(x0, x1), max(x0, x1), current))
        if not segments:
            print(f"FAIL: {net} has no M8 strap segment in {folder}/{net}.current.csv")
            failures += 1
            continue

        rows = defaultdict(float)
        for y, _, _, current in segments:
            rows[y] = max(rows[y], current)
        largest = max(rows.values())
        print(f"{net}: {len(segments)} strap segments on {len(rows)} node rows, largest current "
              f"{largest * 1e3:.3f} mA")
        for y in sorted(rows):
            print(f"  y {y:8.3f} um: largest segment current {rows[y] * 1e3:.3f} mA")
        if largest < MIN_CURRENT_A:
            print(f"FAIL: the M8 straps of {net} carry under {MIN_CURRENT_A * 1e6:.0f} uA")
            failures += 1
    if failures:
        print(f"{failures} checks failed")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:] or ["VDD", "VSS"])
