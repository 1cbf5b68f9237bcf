import argparse
import csv
import json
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
    """{reference: {(group, in|out, setup|hold): slack in ps}} and {reference: {clock: insertion in ps}}."""
    slacks = {}
    insertion = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "insertion" and len(fields) == 4:
            insertion.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "slack":
            if len(fields) != 6:
                sys.exit(f"{path}: no slack for {' '.join(fields[1:5])}")
            slacks.setdefault(fields[1], {})[tuple(fields[2:5])] = float(fields[5])
        else:
            sys.exit(f"{path}: unread line: {line}")
    if set(slacks) != {"model", "signoff"}:
        sys.exit(f"{path}: slacks for {sorted(slacks)}, expected model and signoff")
    return slacks, insertion


def write_arrivals(arguments):
    figures = json.loads((pathlib.Path(arguments.signoff) / "report.json").read_text()).get("figures", {})
    lines = []
    for clock in ("clk", "pclk"):
        key = f"clock_arrival_{clock}_func_{arguments.corner.upper()}_ns"
        if key not in figures:
            sys.exit(f"{arguments.signoff}/report.json: no figure {key}")
        lines.append(f"{clock} {figures[key] * 1000.0:.1f}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


def compare(arguments):
    rows = []
    for corner in arguments.corners:
        model, insertion = model_slacks(pathlib.Path(arguments.model_dir) / f"{corner}.slack.txt")
        facts = pathlib.Path(arguments.signoff) / "timing" / "func" / corner.upper() / "sta.tsv"
        if not facts.is_file():
            sys.exit(f"{facts}: missing")
        signoff = signoff_slacks(facts)
        rows.append(f"{corner.upper()}: insertion of clk and pclk, model's {insertion['model']['clk']:.1f} and "
                    f"{insertion['model']['pclk']:.1f} ps, sign-off's mean arrival {insertion['signoff']['clk']:.1f} "
                    f"and {insertion['signoff']['pclk']:.1f} ps")
        rows.append(f"  {'':3s} {'ports':28s} {'sign-off':>9s} {'model':>9s} {'less s-o':>9s} {'model*':>9s} "
                    f"{'less s-o':>9s}   sign-off path")
        for key in sorted(model["model"], key=lambda key: (GROUPS.index(key[0]), key[1], key[2])):
            own = model["model"][key]
            shifted = model["signoff"][key]
            if key not in signoff:
                rows.append(f"  {corner.upper()} {' '.join(key):28s} {'none':>9s} {own:9.1f} {'':9s} {shifted:9.1f}")
                continue
            slack, where = signoff[key]
            rows.append(f"  {corner.upper()} {' '.join(key):28s} {slack:9.1f} {own:9.1f} {own - slack:+9.1f} "
                        f"{shifted:9.1f} {shifted - slack:+9.1f}   {where}")
    rows.append("model: the model's insertion at its clock pins; model*: sign-off's mean arrival there")
    text = "\n".join(rows) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="socket netlist of the top's model, and its port slacks against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    socket = commands.add_parser("socket")
    socket.add_argument("--netlist", required=True)
    socket.add_argument("--out", required=True)
    arrivals = commands.add_parser("arrivals")
    arrivals.add_argument("--signoff", required=True)
    arrivals.add_argument("--corner", required=True)
    arrivals.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--model-dir", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--corners", nargs="+", default=["ss", "ff"])
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "socket":
        write_socket(arguments.netlist, arguments.out)
    elif arguments.command == "arrivals":
        write_arrivals(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
