import argparse
import csv
import pathlib
import re
import sys

GROUPS = ("east_ring", "east_express6", "east_express7", "west_ring", "west_express0", "west_express1", "local",
          "apb", "scan")


def write_socket(netlist, output):
    text = pathlib.Path(netlist).read_text()
    module = re.search(r"module\s+fernie_rtr\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module fernie_rtr")
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    declared = {name for _, _, name in declarations}
    missing = [name for name in ports if name not in declared]
    if missing:
        sys.exit(f"{netlist}: ports without a declaration: {' '.join(missing[:5])}")
    lines = [f"module fernie_rtr_socket ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append("  fernie_rtr u_segment (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "endmodule", ""]
    pathlib.Path(output).write_text("\n".join(lines))


def group_of(port):
    if port.startswith(("scan_in", "scan_out")):
        return "scan"
    for group in GROUPS:
        if port.startswith(group):
            return group
    return None


def signoff_slacks(facts):
    """{(group, in|out, setup|hold): (slack in ps, endpoint)} from a sign-off timing folder's facts."""
    worst = {}
    with open(facts, newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) != 7:
                sys.exit(f"{facts}: slack line with {len(row)} fields")
            kind, slack, endpoint, startpoint = row[2], float(row[4]) * 1000.0, row[5], row[6]
            if kind in ("setup", "hold") and "/" not in startpoint:
                key = (group_of(startpoint), "in", kind)
                where = f"{startpoint} to {endpoint}"
            elif kind in ("output setup", "output hold"):
                key = (group_of(endpoint), "out", kind.split()[1])
                where = f"{startpoint} to {endpoint}"
            else:
                continue
            if key[0] and (key not in worst or slack < worst[key][0]):
                worst[key] = (slack, where)
    return worst


def model_slacks(path):
    slacks = {}
    insertion = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "insertion":
            insertion[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            if len(fields) != 5:
                sys.exit(f"{path}: no slack for {' '.join(fields[1:4])}")
            slacks[tuple(fields[1:4])] = float(fields[4])
        else:
            sys.exit(f"{path}: unread line: {line}")
    return slacks, insertion


def compare(arguments):
    rows = []
    for corner in arguments.corners:
        model, insertion = model_slacks(pathlib.Path(arguments.model_dir) / f"{corner}.slack.txt")
        facts = pathlib.Path(arguments.signoff) / "timing" / "func" / corner.upper() / "sta.tsv"
        if not facts.is_file():
            sys.exit(f"{facts}: missing")
        signoff = signoff_slacks(facts)
        rows.append(f"{corner.upper()}: model insertion clk {insertion['clk']:.1f} ps, pclk {insertion['pclk']:.1f} ps")
        for key in sorted(model, key=lambda key: (GROUPS.index(key[0]), key[1], key[2])):
            if key not in signoff:
                rows.append(f"  {corner.upper()} {' '.join(key):28s} model {model[key]:8.1f}   sign-off none")
                continue
            slack, where = signoff[key]
            rows.append(f"  {corner.upper()} {' '.join(key):28s} model {model[key]:8.1f}   sign-off {slack:8.1f}   "
                        f"model - sign-off {model[key] - slack:+7.1f}   ({where})")
    text = "\n".join(rows) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="socket netlist of the top's model, and its port slacks against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    socket = commands.add_parser("socket")
    socket.add_argument("--netlist", required=True)
    socket.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--model-dir", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--corners", nargs="+", default=["ss", "ff"])
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "socket":
        write_socket(arguments.netlist, arguments.out)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
