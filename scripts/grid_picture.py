"""Draws the supply grid on M8 and M9 from the box list that scripts/grid_picture.tcl writes."""

import sys

import klayout.db as db
import klayout.lay as lay

NET_COLOURS = {"VDD": 0xD9534F, "VSS": 0x4FA3E0}


def read_boxes(path):
    boxes = []
    with open(path) as file:
        for line in file:
            kind, name, *numbers = line.split()
            boxes.append((kind, name, tuple(float(value) for value in numbers)))
    return boxes


def main(box_path, picture_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grid")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    die = None
    counts = {}
    for kind, name, (x0, y0, x1, y1) in read_boxes(box_path):
        key = kind if kind in ("die", "row", "sram", "keepout") else f"{kind}_{name}"
        top.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))
        counts[key] = counts.get(key, 0) + 1
        if kind == "die":
            die = (x0, y0, x1, y1)
        elif kind == "sram":
            label = name.split(".")[-2]
            top.shapes(layer("label")).insert(db.DText(label, db.DTrans((x0 + x1) / 2, (y0 + y1) / 2)))
    if die is None:
        sys.exit("no die outline in the box list")
    for key in sorted(counts):
        print(f"{key} {counts[key]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("cell-box-visible", "false")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def style(key, colour, frame=None, dither=0, width=1):
        if key not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    style("die", 0x000000, frame=0xBBBBBB, dither=1)
    style("row", 0x2A2A2A, dither=0)
    style("keepout", 0x777777, frame=0xBBBBBB, dither=5)
    style("sram", 0x1E3A5F, frame=0xDDDDDD, dither=0, width=2)
    for net, colour in NET_COLOURS.items():
        style(f"m9_{net}", colour, dither=9)
    for net, colour in NET_COLOURS.items():
        style(f"m8_{net}", colour, dither=0)
    for net in NET_COLOURS:
        style(f"v8_{net}", 0xFFFF00, dither=0)
    style("label", 0xFFFFFF)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(picture_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
