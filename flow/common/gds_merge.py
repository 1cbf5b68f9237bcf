import argparse
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF with the cells' layouts into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER SETTINGS
# The layer map comes from the platform's technology file. Its LEF paths count from the DEF's folder, so they are
# replaced by absolute ones: a via master that is not found is dropped with a warning alone.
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

# DESIGN AND CELLS
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"{args.def_file} has no cell {args.top}")

# The DEF reader draws each standard cell as its LEF abstract. Those are emptied and take the kit's layouts instead;
# the vias that the DEF defines keep their own geometry.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")}
for cell in layout.each_cell():
    if cell.name in abstracts:
        cell.clear()
print(f"{len(abstracts)} cell masters, {sum(1 for cell in layout.each_cell()) - len(abstracts) - 1} via masters")
for path in args.cells:
    layout.read(path)
missing = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, first {missing[0]}")

# PIN SHAPES ON DRAWN METAL
# Pins come from the DEF on datatype 251 alone, and the deck reads metal on datatype 0, so a wire of the level above
# would end short of a pin. Each pin shape of the top cell is copied to the drawn layer of its metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"{copied} pin shapes copied to drawn metal")

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.is_empty()]
if empty:
    raise SystemExit(f"{len(empty)} empty cells in the merged layout, first {empty[0]}")

# Written under a temporary name and renamed, so a reader never sees half a file.
partial = args.out + ".partial"
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(partial, save)
os.replace(partial, args.out)
print(f"wrote {args.out}")
