#!/usr/bin/env python3
import argparse
import re
import sys

# Negative placed setup slack fails the run unless signoff/pending holds a row for it.
# Rows of the project's own checks have keys without a colon: LEVEL-placed-setup.

parser = argparse.ArgumentParser()
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("reports", nargs="+", help="LEVEL=REPORT, the placed timing summary of a level")
args = parser.parse_args()

pending = set()
try:
    for line in open(args.pending):
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])
except FileNotFoundError:
    pass

summary_line = re.compile(r"^wns_ps\s+(-?[\d.]+)\s*$")
clock_line = re.compile(r"^(\S.*?)\s+WNS\s+(-?[\d.]+)\s+ps\b")
failed = False

for item in args.reports:
    level, _, path = item.partition("=")
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {level}: {error}")
        failed = True
        continue

    slacks = {}
    for line in text:
        if not line.strip():
            continue
        match = summary_line.match(line) or clock_line.match(line)
        if summary_line.match(line):
            slacks["all clocks"] = float(match.group(1))
        elif match:
            slacks[match.group(1)] = float(match.group(2))
        elif not re.match(r"^[a-z0-9_]+\s+\S+\s*$", line):
            print(f"FAIL {level}: unparsed line in {path}: {line}")
            failed = True

    if not slacks:
        print(f"FAIL {level}: no setup slack in {path}")
        failed = True
        continue

    worst_group = min(slacks, key=slacks.get)
    worst = slacks[worst_group]
    key = f"{level}-placed-setup"
    if worst >= 0:
        print(f"PASS {level}: worst placed setup slack {worst:.1f} ps ({worst_group})")
        if key in pending:
            print(f"FAIL {level}: {key} is listed in {args.pending} but nothing fails under it")
            failed = True
    elif key in pending:
        print(f"OPEN {level}: worst placed setup slack {worst:.1f} ps ({worst_group}), listed as {key}")
    else:
        print(f"FAIL {level}: worst placed setup slack {worst:.1f} ps ({worst_group}), not listed in {args.pending}")
        failed = True

sys.exit(1 if failed else 0)
