#!/usr/bin/env python3
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "input": 0x3070e0,
    "route": 0xf08020,
    "allocator": 0xe02020,
    "crossbar": 0xc040c0,
    "output": 0x30a040,
    "local": 0xe0c000,
    "clock": 0x000000,
    "control": 0x909090,
}

# ports 0 ring east, 1 ring west, 2 express east, 3 express west, 4 local; cells of no port are grey
PORT_COLOURS = {
    "0": 0x3070e0,
    "1": 0x30a040,
    "2": 0xe02020,
    "3": 0xf08020,
    "4": 0xc040c0,
    "-": 0xd0d0d0,
}


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by the unit in a unit table.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--by", choices=("unit", "port"), default="unit")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    colours = UNIT_COLOURS if args.by == "unit" else PORT_COLOURS

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(colours)}
    outline = layout.layer(100, 0)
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

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for key, colour in list(colours.items()) + [("outline", 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers.get(key, outline)
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(0.5, 0.5))
    height = int(args.width * (die.height() + 1) / (die.width() + 1))
    view.resize(args.width, height)
    view.zoom_box(die.enlarged(0.5, 0.5))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
