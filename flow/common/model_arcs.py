#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re

# Worst arc of each pin group in a block's timing model, read at one clock slew and one data slew or load.

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--arc", action="append", required=True,
                    help="KIND:PATTERN, KIND one of setup, hold, clock_to_out; PATTERN a pin name with wildcards")
parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clock pin")
parser.add_argument("--data-slew", type=float, default=20.0, help="ps at the input pin")
parser.add_argument("--load", type=float, default=25.0, help="fF on the output pin")
args = parser.parse_args()

text = open(args.lib).read()

templates = {}
for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
    body = match.group(2)
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    indices = {key: [float(value) for value in values.split(",")]
               for key, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
    templates[match.group(1)] = (variables, indices)


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def lookup(template, values, point):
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

pins = {}
for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{", text):
    pins[match.group(1)] = match.end()

for item in args.arc:
    kind, _, pattern = item.partition(":")
    timing_type, tables = kinds[kind]
    worst = None
    for name, start in pins.items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        end = text.find("\n    pin(", start)
        body = text[start:end if end > 0 else len(text)]
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = arc.group(1)
            if not re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, block):
                continue
            for table in tables:
                found = re.search(r"%s\((\w+)\)\s*\{\s*values\((.*?)\);" % table, block, re.S)
                if not found:
                    continue
                value = lookup(found.group(1), found.group(2), point)
                if worst is None or value > worst[0]:
                    worst = (value, name)
    if worst is None:
        raise SystemExit(f"no {kind} arc on {pattern} in {args.lib}")
    print(f"{kind} {pattern} {worst[0]:.1f} ps ({worst[1]})")
