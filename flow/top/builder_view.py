import argparse
import pathlib
import re
import sys

# ORDINARY REGISTERS
# The gap between the latest ordinary register and their mean, from the tile run's clock report.
def ordinary_gap(report, corner):
    values = {}
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(rf"^(ordinary_mean_{corner}_ps|{corner}_ordinary_max_ps)\s+(-?[0-9.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        sys.exit(f"{report}: no ordinary register mean and maximum at {corner}")
    return values[f"{corner}_ordinary_max_ps"] - values[f"ordinary_mean_{corner}_ps"]


# CLOCK PIN
def lowered(text, gap, source):
    pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"{source}: no clock pin clk")
    block = re.compile(r"(timing_type\s*:\s*max_clock_tree_path\s*;.*?)(?=timing\s*\(|\n    \})", re.S)
    found = block.search(text, pin.end())
    if not found:
        sys.exit(f"{source}: no max_clock_tree_path on the clock pin")

    def shift(values):
        numbers = [float(value) - gap for value in values.group(1).split(",")]
        if min(numbers) <= 0.0:
            sys.exit(f"{source}: the gap of {gap:.1f} ps leaves a clock tree path at or below zero")
        return 'values("' + ",".join(f"{number:.2f}" for number in numbers) + '")'

    body, count = re.subn(r'values\s*\(\s*"([^"]+)"\s*\)', shift, found.group(1))
    if count != 2:
        sys.exit(f"{source}: {count} tables in the clock pin's max_clock_tree_path, expected rise and fall")
    return text[:found.start()] + body + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--corner", choices=("ss", "ff"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gap = ordinary_gap(args.clock_report, args.corner)
    text = lowered(pathlib.Path(args.lib).read_text(), gap, args.lib)
    pathlib.Path(args.out).write_text(text)
    print(f"{args.out}: max_clock_tree_path of clk lowered by {gap:.1f} ps")


if __name__ == "__main__":
    main()
