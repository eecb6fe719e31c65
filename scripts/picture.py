"""Draws the layout picture from the box list that scripts/picture.tcl writes."""

import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "refine": 0xE8A33D,
    "correlator": 0x4FA3E0,
    "decoder": 0xD9534F,
    "rate_matcher": 0xF28AB8,
    "header_front": 0x9B6FD6,
    "capture_store": 0x5CB85C,
    "intake": 0x2FC6B8,
    "registers": 0xC8C83A,
    "format_port": 0xFFFFFF,
    "sync_port": 0xFFFFFF,
}
OTHER_COLOUR = 0x3A3A3A
PIN_SIZE = 1.6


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
    top = layout.create_cell("tarland_sync")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    def rect(key, x0, y0, x1, y1):
        top.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))

    die = None
    for kind, name, (x0, y0, x1, y1) in read_boxes(box_path):
        if kind == "die":
            die = (x0, y0, x1, y1)
            rect("die", x0, y0, x1, y1)
        elif kind == "cell":
            rect(name if name in UNIT_COLOURS else "other", x0, y0, x1, y1)
        elif kind == "sram":
            rect("sram", x0, y0, x1, y1)
            label = name.split(".")[-2]
            top.shapes(layer("label")).insert(db.DText(label, db.DTrans((x0 + x1) / 2, (y0 + y1) / 2)))
        elif kind == "keepout":
            rect("keepout", x0, y0, x1, y1)
        elif kind == "pin":
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            half = PIN_SIZE / 2
            rect("pin", centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    if die is None:
        sys.exit("no die outline in the box list")

    # LEGEND
    legend_x = die[2] + 6
    for row, unit in enumerate(name for name in UNIT_COLOURS if name != "sync_port"):
        y = die[3] - 8 - 10 * row
        rect(unit, legend_x, y, legend_x + 6, y + 6)
        text = "format and sync ports" if unit == "format_port" else unit.replace("_", " ")
        top.shapes(layer("legend")).insert(db.DText(text, db.DTrans(legend_x + 9, y + 3)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("cell-box-visible", "false")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def style(key, colour, frame=None, dither=0, width=1, transparent=False):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    style("die", 0x000000, frame=0xBBBBBB, dither=1)
    style("other", OTHER_COLOUR, dither=0)
    for unit, colour in UNIT_COLOURS.items():
        if unit in layers:
            style(unit, colour, dither=0)
    style("keepout", 0x777777, frame=0xBBBBBB, dither=5)
    style("sram", 0x1E3A5F, frame=0xDDDDDD, dither=0, width=2)
    style("pin", 0xFFFF00, dither=0)
    style("label", 0xFFFFFF)
    style("legend", 0xFFFFFF)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 62, die[3] + 4))
    height = int(width * (die[3] - die[1] + 8) / (die[2] - die[0] + 66))
    view.save_image(picture_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
