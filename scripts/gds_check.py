#!/usr/bin/env python3
"""Read the hand-off GDS and look for shapes in the PLL keep-out."""

import argparse
import sys

import klayout.db as db

# The outline and the placement-blockage marker that the stream-out writes over the keep-out.
# Neither is a mask layer of the kit.
MARKERS = {(235, 0): "outline", (31, 0): "placement blockage marker"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL: top cells {tops}, expected {args.top}")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers")
    failures = 0
    if abs(box.width() - args.width) > 0.001 or abs(box.height() - args.height) > 0.001:
        print(f"FAIL: the layout is not {args.width} x {args.height} um")
        failures += 1

    # The planned keep-out, a quarter of the width by a third of the height, shrunk by one
    # database unit so that shapes that only touch its edge do not count.
    notch = db.DBox(args.width * 0.75, 0.0, args.width, args.height / 3.0).to_itype(layout.dbu).enlarged(-1, -1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count == 0:
            continue
        name = MARKERS.get((info.layer, info.datatype))
        if name:
            print(f"in the keep-out: {count} shape on {info.layer}/{info.datatype} ({name})")
        else:
            print(f"FAIL: {count} shapes on {info.layer}/{info.datatype} in the keep-out")
            failures += 1
    if failures:
        print(f"FAIL: {failures} findings")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
