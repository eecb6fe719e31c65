"""Runs the flow's DRC deck on the M8, V8 and M9 shapes of a GDS over the whole die.

The sign-off's DRC reads a sample of windows, while the M8 straps run along the die's edges.
The three layers are copied flat into a scratch GDS, which the deck then checks whole. Markers
of M8, V8 and M9 rules within the clearance of an M8 strap fail the check. Markers elsewhere
come from the stacks' own pads and are counted only.
"""

import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
STRAP_CLEARANCE_UM = 1.1
MIN_STRAP_UM = 1.0


def copy_layers(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top.name)
    straps = []
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"FAIL: {source} has no {name} ({layer}/{datatype})")
        region = db.Region(top.begin_shapes_rec(index))
        cell.shapes(flat.layer(layer, datatype)).insert(region)
        if name == "M8":
            straps = [polygon.bbox() for polygon in region.merged().each()
                      if polygon.bbox().width() * layout.dbu >= 20 * MIN_STRAP_UM
                      and polygon.bbox().height() * layout.dbu >= MIN_STRAP_UM]
    flat.write(target)
    return [box.to_dtype(layout.dbu) for box in straps]


def main(gds, deck, folder):
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    scratch = folder / "grid_layers.gds"
    report = folder / "grid_drc.lyrdb"
    straps = copy_layers(gds, str(scratch))
    if not straps:
        print(f"FAIL: no M8 strap in {gds}")
        sys.exit(1)
    print(f"{len(straps)} M8 straps")
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={scratch}",
                             "-rd", f"report_file={report}"], capture_output=True, text=True)
    if result.returncode != 0 or not report.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        print(f"FAIL: the deck did not run on {scratch}")
        sys.exit(1)

    database = rdb.ReportDatabase("")
    database.load(str(report))
    zones = [box.enlarged(STRAP_CLEARANCE_UM, STRAP_CLEARANCE_UM) for box in straps]
    inside = Counter()
    outside = Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        if not rule.startswith(("M8.", "V8.", "M9.")):
            continue
        for value in item.each_value():
            if value.is_edge_pair():
                where = value.edge_pair().bbox()
            elif value.is_polygon():
                where = value.polygon().bbox()
            elif value.is_box():
                where = value.box()
            elif value.is_edge():
                where = value.edge().bbox()
            else:
                print(f"FAIL: unread marker of {rule}")
                sys.exit(1)
            counter = inside if any(zone.overlaps(where) or zone.contains(where.center())
                                    for zone in zones) else outside
            counter[rule] += 1
    for rule, count in sorted(outside.items()):
        print(f"away from the straps: {rule} {count}")
    for rule, count in sorted(inside.items()):
        print(f"FAIL: {rule} {count} at the M8 straps")
    if inside:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main(*sys.argv[1:4])
