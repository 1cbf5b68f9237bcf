#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re

# Worst arc of each pin group in a block's timing model, read at one clock slew and one data slew or load.

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--arc", action="append", required=True,
                    help="KIND:PATTERN, KIND one of setup, hold, clock_to_out, window; PATTERN a pin name with "
                    "wildcards; window is the setup arc in --lib plus the hold arc in --fast-lib, pin by pin")
parser.add_argument("--fast-lib", help="the fast corner's model, for window")
parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clock pin")
parser.add_argument("--data-slew", type=float, default=20.0, help="ps at the input pin")
parser.add_argument("--load", type=float, default=25.0, help="fF on the output pin")
args = parser.parse_args()


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def lookup(templates, template, values, point):
    variables, indices = templates[template]
    rows = [[float(item) for item in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
    first = interpolate(indices["index_1"], point[variables["variable_1"]])
    if "index_2" not in indices:
        row = rows[0]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = interpolate(indices["index_2"], point[variables["variable_2"]])

    def at(row):
        line = rows[row]
        return line[second[0]] + (line[second[1]] - line[second[0]]) * second[2]
    return at(first[0]) + (at(first[1]) - at(first[0])) * first[2]


kinds = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
         "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
         "clock_to_out": ("rising_edge", ("cell_rise", "cell_fall"))}
point = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew,
         "input_net_transition": args.clock_slew, "total_output_net_capacitance": args.load}


class Model:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", self.text, re.S):
            body = match.group(2)
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
            indices = {key: [float(value) for value in values.split(",")]
                       for key, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
            self.templates[match.group(1)] = (variables, indices)
        self.pins = {match.group(1): match.end() for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{", self.text)}

    # The worst arc of a kind on each pin that matches.
    def arcs(self, kind, pattern):
        timing_type, tables = kinds[kind]
        found = {}
        for name, start in self.pins.items():
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            end = self.text.find("\n    pin(", start)
            body = self.text[start:end if end > 0 else len(self.text)]
            for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
                block = arc.group(1)
                if not re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, block):
                    continue
                for table in tables:
                    table_match = re.search(r"%s\((\w+)\)\s*\{\s*values\((.*?)\);" % table, block, re.S)
                    if not table_match:
                        continue
                    value = lookup(self.templates, table_match.group(1), table_match.group(2), point)
                    found[name] = max(found.get(name, value), value)
        if not found:
            raise SystemExit(f"no {kind} arc on {pattern} in {self.path}")
        return found


model = Model(args.lib)
fast_model = Model(args.fast_lib) if args.fast_lib else None
for item in args.arc:
    kind, _, pattern = item.partition(":")
    if kind != "window":
        found = model.arcs(kind, pattern)
        name = max(found, key=found.get)
        print(f"{kind} {pattern} {found[name]:.1f} ps ({name})")
        continue

    # WINDOW
    # The top pads hold pin by pin, so the sum that counts is each pin's own; the sum of the group's worst setup
    # and worst hold is printed beside it.
    if fast_model is None:
        raise SystemExit("window needs --fast-lib")
    setup = model.arcs("setup", pattern)
    hold = fast_model.arcs("hold", pattern)
    if set(setup) != set(hold):
        raise SystemExit(f"setup and hold arcs of {pattern} are on different pins")
    sums = {name: setup[name] + hold[name] for name in setup}
    name = max(sums, key=sums.get)
    group = max(setup.values()) + max(hold.values())
    print(f"window {pattern} {sums[name]:.1f} ps ({name}: setup {setup[name]:.1f}, hold {hold[name]:.1f}), "
          f"group {group:.1f} ps, {len(sums)} pins")
