#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("--tile-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--tile-master", default="fernie_tile")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()


# Counts the kit cells of one DEF by Vt flavour, and the instances of the hardened tile.
def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        sys.exit(1)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"FAIL {path}: no COMPONENTS section")
        sys.exit(1)
    flavours = {"R": 0, "L": 0, "SL": 0}
    tiles = 0
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
        if not match:
            continue
        master = match.group(1)
        if master == args.tile_master:
            tiles += 1
            continue
        if master.startswith(SKIPPED):
            continue
        kind = CELL.search(master)
        if not kind:
            print(f"FAIL {path}: cell {master} is neither a kit cell nor the tile")
            sys.exit(1)
        flavours[kind.group(1)] += 1
    return flavours, tiles


def judge(name, slvt, cells):
    if cells == 0:
        print(f"FAIL {name}: no cells counted")
        return False
    share = 100.0 * slvt / cells
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'} {name}: SLVT {share:.1f}% ({slvt} of {cells} cells, limit {args.limit:g}%)")
    return passed


tile, _ = count(args.tile_def)
top, copies = count(args.top_def)
if copies == 0:
    print(f"FAIL {args.top_def}: no instance of {args.tile_master}")
    sys.exit(1)

# Taps, fillers and decaps are left out, as in the flow's own cell counts.
results = [
    judge("tile", tile["SL"], sum(tile.values())),
    judge("top cells", top["SL"], sum(top.values())),
    judge(f"segment ({copies} tiles and the top)", copies * tile["SL"] + top["SL"],
          copies * sum(tile.values()) + sum(top.values())),
]
sys.exit(0 if all(results) else 1)
