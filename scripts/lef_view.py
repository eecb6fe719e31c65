#!/usr/bin/env python3
"""Cut the PLL keep-out out of the layout tool's abstract and state the L-shaped outline."""

import argparse
import re
import sys


def keepout_from_def(path):
    """The placement blockage of the routed DEF, in um."""
    scale = None
    found = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if inside and line.startswith("END BLOCKAGES"):
                break
            if inside:
                match = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    found.append([int(value) for value in match.groups()])
    if scale is None:
        sys.exit(f"ERROR: {path} has no UNITS line")
    if len(found) != 1:
        sys.exit(f"ERROR: {path} has {len(found)} placement blockages, expected the keep-out alone")
    return [value / scale for value in found[0]]


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def subtract(rect, hole):
    """The parts of rect outside hole, as at most four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
    parts = [
        [x0, y0, x1, hy0],
        [x0, hy1, x1, y1],
        [x0, hy0, hx0, hy1],
        [hx1, hy0, x1, hy1],
    ]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in rect)} ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract LEF of the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the keep-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    keepout = keepout_from_def(args.def_file)
    with open(args.abstract) as handle:
        lines = handle.readlines()

    size = None
    section = None
    pin = None
    layer = None
    out = []
    cut = 0
    layers = []
    for number_line, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            out.append(line)
            continue
        if words[0] == "SIZE":
            size = [float(words[1]), float(words[3])]
        if words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            # OVERLAP goes last, because a reader whose technology lacks that layer drops the
            # rest of the obstructions after it.
            out.append("    LAYER OVERLAP ;\n")
            for part in subtract([0.0, 0.0, size[0], size[1]], keepout):
                out.append(rect_line(part, "     "))
            section = None
        if words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                layers.append(layer)
        if words[0] == "POLYGON" and section in ("pin", "obs"):
            sys.exit(f"ERROR: {args.abstract}:{number_line}: polygons are not handled")
        if words[0] == "RECT" and section in ("pin", "obs"):
            values = [float(value) for value in words[1:5]]
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"ERROR: {args.abstract}:{number_line}: unparsed RECT line")
            if section == "pin" and overlaps(values, keepout):
                sys.exit(f"ERROR: pin {pin} has a shape on {layer} in the keep-out")
            if section == "obs":
                parts = subtract(values, keepout)
                if parts != [values]:
                    cut += 1
                indent = line[: len(line) - len(line.lstrip())]
                for part in parts:
                    out.append(rect_line(part, indent))
                continue
        out.append(line)

    if size is None or "OVERLAP" not in "".join(out):
        sys.exit(f"ERROR: {args.abstract} has no SIZE or no OBS section")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"keep-out {' '.join(number(value) for value in keepout)} um, "
          f"{cut} obstructions cut on {len(layers)} layers, outline stated on OVERLAP")


if __name__ == "__main__":
    main()
