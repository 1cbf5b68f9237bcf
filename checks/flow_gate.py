#!/usr/bin/env python3
import argparse
import re
import sys

# Negative slack or router violations in a flow stage fail the run unless signoff/pending holds a row for
# them. Rows of the project's own checks have keys without a colon: LEVEL-STAGE-setup, LEVEL-STAGE-hold and
# LEVEL-STAGE-drc.

parser = argparse.ArgumentParser()
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("reports", nargs="+", help="LEVEL:STAGE=REPORT, a timing summary of one flow stage")
args = parser.parse_args()

pending = set()
try:
    for line in open(args.pending):
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])
except FileNotFoundError:
    pass

group_line = re.compile(r"^(?:(\S+)\s+(setup|hold)\s+)?(\S.*?)\s+WNS\s+(-?[\d.]+)\s+ps\b")
figure_line = re.compile(r"^([A-Za-z0-9_]+)\s+(-?[\d.eE+]+)\s*$")
other_line = re.compile(r"^([A-Za-z0-9_]+)\s+\S+\s*$|^(VDD|VSS)\s")
failed = False
keys_used = set()


def judge(key, what, value, unit, passed, source):
    global failed
    keys_used.add(key)
    if passed:
        print(f"PASS {key}: {what} {value:g} {unit}{source}")
    elif key in pending:
        print(f"OPEN {key}: {what} {value:g} {unit}{source}, listed in {args.pending}")
    else:
        print(f"FAIL {key}: {what} {value:g} {unit}{source}, not listed in {args.pending}")
        failed = True


for item in args.reports:
    name, _, path = item.partition("=")
    level, _, stage = name.partition(":")
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: {error}")
        failed = True
        continue

    slacks = {"setup": {}, "hold": {}}
    violations = None
    for line in text:
        if not line.strip():
            continue
        match = group_line.match(line)
        if match:
            scene, kind, group, value = match.groups()
            label = f"{scene} {group}" if scene else group
            slacks[kind or "setup"][label] = float(value)
            continue
        match = figure_line.match(line)
        if match:
            key, value = match.group(1), float(match.group(2))
            if key in ("route_violations", "router_violations"):
                violations = int(value)
            elif key == "wns_ps":
                slacks["setup"]["all clocks"] = value
            elif "tns" in key or not key.endswith("_ps"):
                pass
            elif re.match(r"^(setup_.+|.+_setup)_ps$", key):
                slacks["setup"][key] = value
            elif re.match(r"^(hold_.+|.+_hold)_ps$", key):
                slacks["hold"][key] = value
            continue
        if not other_line.match(line):
            print(f"FAIL {name}: unparsed line in {path}: {line}")
            failed = True

    # Hold is repaired from the clock tree on, so placed stages are judged on setup alone.
    kinds = ["setup"] if stage == "placed" else ["setup", "hold"]
    for kind in kinds:
        if not slacks[kind]:
            print(f"FAIL {name}: no {kind} slack in {path}")
            failed = True
            continue
        worst = min(slacks[kind], key=slacks[kind].get)
        value = slacks[kind][worst]
        judge(f"{level}-{stage}-{kind}", f"worst {kind} slack", value, "ps", value >= 0, f" ({worst})")
    if stage != "placed":
        if violations is None:
            print(f"FAIL {name}: no router violation count in {path}")
            failed = True
        else:
            judge(f"{level}-{stage}-drc", "router violations", violations, "", violations == 0, "")

for key in sorted(pending):
    if ":" not in key and re.match(r"^fernie_(tile|rtr)-\w+-(setup|hold|drc)$", key) and key not in keys_used:
        print(f"FAIL {key}: listed in {args.pending} but no stage reports it")
        failed = True

sys.exit(1 if failed else 0)
