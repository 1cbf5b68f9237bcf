#!/usr/bin/env python3
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "input": ("input ports", 0x3070e0),
    "route": ("route unit", 0xf08020),
    "allocator": ("allocator", 0xe02020),
    "crossbar": ("crossbar", 0xc040c0),
    "output": ("output ports", 0x30a040),
    "local": ("local port", 0xe0c000),
    "clock": ("clock gates and buffers", 0x000000),
    "control": ("tile control", 0x909090),
}

# ports 0 ring east, 1 ring west, 2 express east, 3 express west, 4 local; cells of no port are grey
PORTS = {
    "0": ("ring east", 0x3070e0),
    "1": ("ring west", 0x30a040),
    "2": ("express east", 0xe02020),
    "3": ("express west", 0xf08020),
    "4": ("local", 0xc040c0),
    "-": ("no port", 0xd0d0d0),
}

# LEGEND SIZES (um)
TEXT_SCALE = 3.0
SWATCH = 2.4
GAP = 0.8
ENTRY_SPACING = 4.0
LINE_PITCH = 3.6


def draw_legend(cell, layers, text_layer, keys, die):
    """Swatches and names below the die, wrapped to its width."""
    text = db.TextGenerator.default_generator()
    x = die.left
    y = die.bottom - 2.0 - LINE_PITCH
    for key, (name, _) in keys.items():
        label = text.text(name, cell.layout().dbu, TEXT_SCALE)
        width = SWATCH + GAP + label.bbox().width() * cell.layout().dbu
        if x > die.left and x + width > die.right:
            x = die.left
            y -= LINE_PITCH
        cell.shapes(layers[key]).insert(db.DBox(x, y, x + SWATCH, y + SWATCH))
        origin = db.DTrans(x + SWATCH + GAP, y + 0.15)
        cell.shapes(text_layer).insert(label.transformed(origin.to_itype(cell.layout().dbu)))
        x += width + ENTRY_SPACING
    return db.DBox(die.left, y - 1.0, die.right, die.bottom)


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by the unit in a unit table.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--by", choices=("unit", "port"), default="unit")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    keys = UNITS if args.by == "unit" else PORTS

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(keys)}
    outline = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die = None
    with open(args.table) as table:
        for name, unit, port, *box in csv.reader(table, delimiter="\t"):
            box = db.DBox(*[float(value) for value in box])
            if unit in ("die", "core"):
                top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                     db.DPoint(box.left, box.top), box.p1], 0.15))
                die = die or box
            else:
                top.shapes(layers[unit if args.by == "unit" else port]).insert(box)
    legend = draw_legend(top, layers, text_layer, keys, die)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = [(layers[key], colour) for key, (_, colour) in keys.items()]
    for layer, colour in styles + [(outline, 0x000000), (text_layer, 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = die.enlarged(0.5, 0.5) + legend
    height = int(args.width * (frame.height() + 1) / (frame.width() + 1))
    view.resize(args.width, height)
    view.zoom_box(frame)
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
