import argparse
import csv
import re
import sys

# Each east-edge link and the west-edge link of the next segment that it meets, inputs facing outputs.
ABUTTING = {"east_ring": "west_ring", "east_express6": "west_express0", "east_express7": "west_express1",
            "east_wait": "west_wait"}
DIRECTION = re.compile(r"_(in|out)(?=_|\[|$)")

PIN = re.compile(r"^\s*- (\S+) \+ NET .*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    right = int(die.group(3))
    pins = {}
    for entry in section.group(1).split(";\n"):
        match = PIN.search(entry + ";")
        if not match or not match.group(1).startswith(("east_", "west_")):
            continue
        name, layer, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        edge = "east" if x >= right - 100 else "west" if x <= 100 else None
        if edge is None:
            sys.exit(f"{path}: pin {name} lies on neither the east nor the west edge")
        pins[name] = (edge, layer, y / int(units.group(1)))
    if not pins:
        sys.exit(f"{path}: no east or west pins found")
    return pins


def partner(name):
    for east, west in ABUTTING.items():
        if name.startswith(east + "_"):
            signal = name[len(east):]
            return west + DIRECTION.sub(lambda match: "_out" if match.group(1) == "in" else "_in", signal, count=1)
    return None


def main():
    parser = argparse.ArgumentParser(description="east-edge pins against the west-edge pins that they meet on abutment")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", help="table of every east pin and its partner")
    arguments = parser.parse_args()
    pins = read_pins(arguments.def_file)
    east = sorted((name for name in pins if pins[name][0] == "east"), key=lambda name: pins[name][2])
    west = [name for name in pins if pins[name][0] == "west"]
    rows = []
    misses = []
    for name in east:
        _, layer, y = pins[name]
        other = partner(name)
        if other not in pins or pins[other][0] != "west":
            misses.append(f"{name}: its partner {other} is no west-edge pin")
            continue
        _, other_layer, other_y = pins[other]
        same = layer == other_layer and abs(y - other_y) < 0.001
        if not same:
            misses.append(f"{name} on {layer} at {y:.3f} um meets {other} on {other_layer} at {other_y:.3f} um")
        rows.append([name, layer, f"{y:.3f}", other, other_layer, f"{other_y:.3f}", "yes" if same else "no"])
    if len(west) != len(east):
        misses.append(f"{len(east)} east-edge pins against {len(west)} west-edge pins")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["east_port", "layer", "y_um", "meets_west_port", "west_layer", "west_y_um", "lined_up"])
            writer.writerows(rows)
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    print(f"edge pins: {len(east) - len(misses) if len(misses) <= len(east) else 0} of {len(east)} east-edge pins "
          f"meet their west-edge partner at the same height and layer")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
