import argparse
import csv
import json
import pathlib
import re
import sys

# PORT GROUPS
# The groups in which the comparison with sign-off is reported, by level; the first prefix that matches wins.
GROUPS = {
    "fernie_tile": ("ring_east", "ring_west", "express_east", "express_west", "local", "scan", "status", "event",
                    "control"),
    "fernie_rtr": ("east_ring", "east_express6", "east_express7", "east_wait", "west_ring", "west_express0",
                   "west_express1", "west_wait",
                   "local", "apb", "scan", "control"),
}
CONTROL = ("rst_n", "presetn", "tile_index", "segment_base", "ring_last_id", "dead_mask", "inject_enable", "relearn", "scan_en",
           "scan_mode")


def group_of(design, port):
    name = port.split("[")[0]
    if name.startswith(("scan_in", "scan_out")):
        return "scan"
    if name.startswith(CONTROL):
        return "control"
    for group in GROUPS[design]:
        if name.startswith(group):
            return group
    return None


def read_table(path):
    """{(port, direction, check): slack in ps} from a port table."""
    table = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
            sys.exit(f"{path}:{number}: unread line: {line}")
        table[tuple(fields[:3])] = float(fields[3])
    if not table:
        sys.exit(f"{path}: no port slack")
    return table


# SOCKET
def write_socket(arguments):
    text = pathlib.Path(arguments.netlist).read_text()
    module = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % re.escape(arguments.module), text, re.S)
    if not module:
        sys.exit(f"{arguments.netlist}: no module {arguments.module}")
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    declared = {name for _, _, name in declarations}
    missing = [name for name in ports if name not in declared]
    if missing:
        sys.exit(f"{arguments.netlist}: ports without a declaration: {' '.join(missing[:5])}")
    lines = [f"module {arguments.module}_socket ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {arguments.module} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "endmodule", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))


# CALIBRATION
# A Liberty group from its opening brace to the matching closing one.
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced group")


def shift_tables(block, tables, offset):
    def shift(match):
        values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + offset:.3f}",
                        match.group(2))
        return match.group(1) + values + match.group(3)
    pattern = r"(\b(?:%s)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)" % "|".join(tables)
    return re.sub(pattern, shift, block, flags=re.S)


# The least entry of an arc's tables, at the smallest clock slew and load, where the tables of two arcs compare.
def table_point(block, tables):
    numbers = []
    for match in re.finditer(r"\b(?:%s)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\((.*?)\)\s*;" % "|".join(tables), block, re.S):
        numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(1))]
    if not numbers:
        sys.exit("a clock-to-output arc without delay tables")
    return min(numbers)


def timing_groups(pin):
    """[(start, end, timing type)] of a pin's timing groups."""
    groups = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        stop = group_end(pin, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", pin[timing.start():stop])
        groups.append((timing.start(), stop, kind.group(1) if kind else "combinational"))
    return groups


# The earliest of two clock-to-output arcs serves hold and the other setup, since the timer takes the least and the
# greatest of parallel arcs. A single arc is written twice, so that each check takes its own offset.
def edit_pin(pin, port, offsets, report):
    groups = timing_groups(pin)
    edges = [group for group in groups if group[2] == "rising_edge"]
    if len(edges) == 1:
        start, stop, _ = edges[0]
        indent = pin[pin.rfind("\n", 0, start) + 1:start]
        pin = pin[:stop] + "\n" + indent + pin[start:stop] + pin[stop:]
        groups = timing_groups(pin)
        edges = [group for group in groups if group[2] == "rising_edge"]
    if len(edges) > 2:
        sys.exit(f"{port}: {len(edges)} clock-to-output arcs")
    earliest = min(edges, key=lambda group: table_point(pin[group[0]:group[1]], ("cell_rise", "cell_fall"))) \
        if edges else None
    pieces = []
    last = 0
    for group in groups:
        start, stop, kind = group
        block = pin[start:stop]
        offset = None
        if kind.startswith(("setup_", "hold_")):
            offset = offsets.get((port, "input", kind.split("_")[0]))
            tables = ("rise_constraint", "fall_constraint")
        elif kind == "rising_edge":
            tables = ("cell_rise", "cell_fall")
            if group == earliest:
                hold = offsets.get((port, "output", "hold"))
                offset = None if hold is None else -hold
            else:
                offset = offsets.get((port, "output", "setup"))
        elif kind != "combinational" and not kind.endswith(("clock_tree_path", "pulse_width", "period")):
            sys.exit(f"{port}: timing type {kind} not handled")
        if offset is not None:
            block = shift_tables(block, tables, offset)
            report.append(f"{port}\t{kind}\t{offset:+.2f}")
        pieces.append(pin[last:start] + block)
        last = stop
    pieces.append(pin[last:])
    return "".join(pieces)


def calibrate(arguments):
    library = pathlib.Path(arguments.model).read_text()
    level = read_table(arguments.level)
    model = read_table(arguments.raw)
    offsets = {key: model[key] - slack for key, slack in level.items() if key in model}
    report = []
    pieces = []
    position = 0
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", library):
        if match.start() < position:
            continue
        end = group_end(library, match.start())
        pieces.append(library[position:match.start()])
        pieces.append(edit_pin(library[match.start():end], match.group(1), offsets, report))
        position = end
    pieces.append(library[position:])
    text = "".join(pieces)
    header = ("/* Each port's checks and clock-to-output delays are moved by its slack on the model as written less its\n"
              "   slack in the level's own timing, so that the model, clocked one insertion delay ahead of the edge,\n"
              "   gives the level's slack. Written by flow/common/model_views.py calibrate. */\n")
    text, count = re.subn(r"^(library\s*\()", header + r"\1", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{arguments.model}: no library group")
    pathlib.Path(arguments.out).write_text(text)
    missing = sorted(key for key in level if key not in model)
    lines = [f"arcs moved\t{len(report)}", f"ports of the level's timing without a model path\t{len(missing)}"]
    lines += ["missing\t" + "\t".join(key) for key in missing]
    lines += report
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")


# One port's checks of one kind moved by a fixed offset, for the case that a deliberately wrong model must fail.
def shift(arguments):
    library = pathlib.Path(arguments.model).read_text()
    match = re.search(r"\bpin\s*\(\s*\"%s\"\s*\)\s*\{" % re.escape(arguments.port), library)
    if not match:
        sys.exit(f"{arguments.model}: no pin {arguments.port}")
    end = group_end(library, match.start())
    report = []
    direction = "output" if arguments.check.startswith("output_") else "input"
    check = arguments.check.removeprefix("output_")
    # A slack offset: the arcs move the other way for input setup and output hold.
    offsets = {(arguments.port, direction, check): -arguments.offset}
    pin = edit_pin(library[match.start():end], arguments.port, offsets, report)
    if not report:
        sys.exit(f"{arguments.model}: no {arguments.check} arc on {arguments.port}")
    pathlib.Path(arguments.out).write_text(library[:match.start()] + pin + library[end:])


# COMPARISON WITH SIGN-OFF
def signoff_slacks(facts):
    """{(port, in|out, setup|hold): slack in ps} from a sign-off timing folder's facts."""
    worst = {}
    with open(facts, newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) != 7:
                sys.exit(f"{facts}: slack line with {len(row)} fields")
            kind, slack, endpoint, startpoint = row[2], float(row[4]) * 1000.0, row[5], row[6]
            if kind in ("setup", "hold") and "/" not in startpoint:
                key = (startpoint, "input", kind)
            elif kind in ("output setup", "output hold"):
                key = (endpoint, "output", kind.split()[1])
            else:
                continue
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


def compare(arguments):
    rows = []
    failed = []
    for case in arguments.case:
        mode, corner, table = case.split(":", 2)
        model = read_table(table)
        facts = pathlib.Path(arguments.signoff) / "timing" / mode / corner.upper() / "sta.tsv"
        if not facts.is_file():
            sys.exit(f"{facts}: missing")
        signoff = signoff_slacks(facts)
        if not signoff:
            sys.exit(f"{facts}: no port slack")
        worst = {}
        for key, slack in signoff.items():
            group = group_of(arguments.design, key[0])
            if group is None:
                sys.exit(f"{arguments.design}: port {key[0]} in no group")
            if key not in model:
                failed.append(f"{mode} {corner} {' '.join(key)}: a sign-off path and no model path")
                continue
            difference = model[key] - slack
            entry = (group, key[1], key[2])
            if entry not in worst or difference > worst[entry][0]:
                worst[entry] = (difference, key[0], slack, model[key])
        for entry in sorted(worst):
            difference, port, slack, own = worst[entry]
            verdict = "optimistic" if difference > arguments.tolerance else ""
            rows.append(f"{arguments.design}\t{mode}\t{corner}\t{entry[0]}\t{entry[1]}\t{entry[2]}\t{difference:+.1f}\t"
                        f"{port}\t{slack:.1f}\t{own:.1f}\t{verdict}")
            if verdict:
                failed.append(f"{mode} {corner} {' '.join(entry)}: model {difference:+.1f} ps against sign-off "
                              f"on {port}")
    header = "level\tmode\tcorner\tgroup\tdirection\tcheck\tmodel less sign-off\tport\tsign-off\tmodel\tverdict"
    text = "\n".join([header] + rows) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    sys.stdout.write(text)
    if failed:
        sys.stdout.write("".join(f"FAIL {line}\n" for line in failed))
        sys.exit(1)
    print(f"model check passed: no port group of {arguments.design} more than {arguments.tolerance} ps optimistic")


def main():
    parser = argparse.ArgumentParser(description="socket, calibration and sign-off comparison of a level's timing models")
    commands = parser.add_subparsers(dest="command", required=True)
    socket = commands.add_parser("socket")
    socket.add_argument("--netlist", required=True)
    socket.add_argument("--module", required=True)
    socket.add_argument("--out", required=True)
    tune = commands.add_parser("calibrate")
    tune.add_argument("--model", required=True, help="the model as written")
    tune.add_argument("--level", required=True, help="port table of the level's own timing")
    tune.add_argument("--raw", required=True, help="port table of the model as written, in its socket")
    tune.add_argument("--out", required=True)
    tune.add_argument("--report", required=True)
    spoil = commands.add_parser("shift")
    spoil.add_argument("--model", required=True)
    spoil.add_argument("--port", required=True)
    spoil.add_argument("--check", required=True, choices=["setup", "hold", "output_setup", "output_hold"])
    spoil.add_argument("--offset", type=float, required=True, help="ps added to the port's slack on the model")
    spoil.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--design", required=True, choices=sorted(GROUPS))
    table.add_argument("--signoff", required=True, help="the level's sign-off folder")
    table.add_argument("--case", action="append", required=True, help="MODE:CORNER:TABLE, the model's port table")
    table.add_argument("--tolerance", type=float, default=3.0, help="ps of optimism that passes")
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"socket": write_socket, "calibrate": calibrate, "shift": shift, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
