import argparse
import csv
import re
import sys

# The link that each east-edge port meets at the west edge of the next segment (see the interface specification).
ABUTTING = {"east_ring": "west_ring", "east_express6": "west_express0", "east_express7": "west_express1"}


def read_pins(lef):
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{lef}: no SIZE")
    width = float(size.group(1))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        if not name.startswith(("east_", "west_")):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not shape:
            sys.exit(f"{lef}: pin {name} without a shape")
        layer, left, bottom, right, top = shape.group(1), *map(float, shape.groups()[1:])
        edge = "west" if left <= 0.0 else "east" if right >= width else None
        if edge is None:
            sys.exit(f"{lef}: pin {name} is on neither the east nor the west edge")
        pins[name] = (edge, layer, round((bottom + top) / 2, 3))
    return pins


def partner(name):
    for east, west in ABUTTING.items():
        if name.startswith(east + "_"):
            signal = name[len(east):]
            swapped = signal.replace("_out_", "_IN_").replace("_in_", "_out_").replace("_IN_", "_in_")
            return west + swapped
    return None


def main():
    parser = argparse.ArgumentParser(description="east and west edge pins and the pins that they meet on abutment")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    pins = read_pins(arguments.lef)
    lined_up = 0
    rows = []
    for name in sorted((name for name in pins if pins[name][0] == "east"), key=lambda name: pins[name][2]):
        edge, layer, y = pins[name]
        other = partner(name)
        if other not in pins:
            sys.exit(f"{arguments.lef}: {name} meets {other}, which is not a west-edge pin")
        _, other_layer, other_y = pins[other]
        same = layer == other_layer and abs(y - other_y) < 0.001
        lined_up += same
        rows.append([name, layer, f"{y:.3f}", other, other_layer, f"{other_y:.3f}", "yes" if same else "no"])
    with open(arguments.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["east_port", "layer", "y_um", "meets_west_port", "west_layer", "west_y_um", "lined_up"])
        writer.writerows(rows)
    print(f"edge pins: {lined_up} of {len(rows)} east-edge pins meet their west-edge port at the same height and layer")


if __name__ == "__main__":
    main()
