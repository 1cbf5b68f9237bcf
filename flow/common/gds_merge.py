import argparse
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF with its cells and hardened blocks into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and block LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of the hardened blocks, one top cell each")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER SETTINGS
# The layer map is the platform's. LEF paths are made absolute, because a via master that is not found is dropped
# with a warning alone.
technology = ElementTree.parse(args.tech).getroot()
layer_map = technology.find("reader-options/lefdef/layer-map").text
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.layer_map = db.LayerMap.from_string(layer_map[len("layer_map("):-1].replace("';'", "'\n'").replace("'", ""))
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 2
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.produce_via_geometry = True
lefdef.via_geometry_datatype = 0
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.00025

# DESIGN
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"{args.def_file} has no cell {args.top}")

# Cells that stand for LEF macros, as against the vias that the DEF defines.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {cell.name for cell in layout.each_cell() if cell.name in macros}


def source_layout(paths):
    source = db.Layout()
    for path in paths:
        source.read(path)
    return source


# CELL AND BLOCK LAYOUTS
# Each abstract is emptied and takes the layout of its own name. A block's cells are copied under new names where
# they clash, so a via of the block never takes the geometry of a top via of the same name.
cells = source_layout(args.cells)
blocks = source_layout(args.blocks)
block_names = {cell.name for cell in blocks.top_cells()}
missing = []
for name in sorted(used):
    source = blocks.cell(name) if name in block_names else cells.cell(name)
    if source is None or source.is_empty():
        missing.append(name)
        continue
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, first {missing[0]}")
print(f"{len(used)} masters, {len(used & block_names)} of them blocks")

# PIN SHAPES ON DRAWN METAL
# Pins come from the DEF on datatype 251 alone, and the deck reads metal on datatype 0.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(layout.layer(info.layer, 0)).insert(shapes)
print(f"{copied} pin shapes copied to drawn metal")

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.is_empty()]
if empty:
    raise SystemExit(f"{len(empty)} empty cells in the merged layout, first {empty[0]}")

# Written under a temporary name and renamed, so that a reader never sees half a file.
partial = args.out + ".partial"
save = db.SaveLayoutOptions()
save.format = "GDS2"
merged.write(partial, save)
os.replace(partial, args.out)
print(f"wrote {args.out}: {sum(1 for cell in merged.each_cell())} cells")
