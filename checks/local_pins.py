#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUPS = ("local_in_valid", "local_in_data", "local_in_side", "local_out_ready")
MOST_CELLS = 1                       # combinational cells allowed after the port buffer
REGISTER_PINS = {"D", "SI", "ENA"}   # flop data and scan inputs, clock-gate enables
PORT_BUFFER = re.compile(r"^BUF")
SHOWN_PATHS = 3

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fernie_tile")
parser.add_argument("--liberty", action="append", required=True)
args = parser.parse_args()


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY
# Only pin directions and whether a cell holds state are read.
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        stop(f"{path}: {error}")
    types = {}
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M))
    for index, head in enumerate(heads):
        body = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
        pins = {}
        pin_heads = list(re.finditer(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for number, pin in enumerate(pin_heads):
            end = pin_heads[number + 1].start() if number + 1 < len(pin_heads) else len(body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():end])
            if not direction:
                stop(f"{path}: pin {pin.group(1)} of {head.group(1)} has no direction")
            pins[pin.group(1)] = direction.group(1)
        sequential = re.search(r"(?<![\w])(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body) is not None
        types[head.group(1)] = (pins, sequential)
    if not types:
        stop(f"{path}: no cells")
    return types


library = {}
for path in args.liberty:
    library.update(read_liberty(path))

# NETLIST
# A flat structural netlist: port and wire declarations, plain assigns and cell instances with named pins.
try:
    source = open(args.netlist).read()
except OSError as error:
    stop(f"{args.netlist}: {error}")
source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
source = re.sub(r"//[^\n]*", " ", source)

module = re.search(rf"\bmodule\s+{re.escape(args.top)}\b(.*?)\bendmodule\b", source, re.S)
if not module:
    stop(f"{args.netlist}: no module {args.top}")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(rf"^assign\s+({NAME})\s*=\s*({NAME}|\d+'b[01])$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME}|\d+'b[01])?\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


statements = [item.strip() for item in module.group(1).split(";")]
port_list = statements.pop(0)
directions = {}
aliases = {}
instances = {}
for statement in statements:
    if not statement:
        continue
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, high, low, names = declaration.groups()
        for name in names.split(","):
            name = net_name(name)
            if kind == "wire":
                continue
            if high is None:
                directions[name] = kind
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    directions[f"{name}[{bit}]"] = kind
        continue
    assign = ASSIGN.match(statement)
    if assign:
        aliases[net_name(assign.group(1))] = net_name(assign.group(2))
        continue
    instance = INSTANCE.match(statement)
    if instance:
        cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        if cell not in library:
            stop(f"{args.netlist}: cell {cell} of {name} is in no Liberty file given")
        connections = {}
        for pin, net in CONNECTION.findall(body):
            connections[pin] = net_name(net) if net else None
        if CONNECTION.sub("", body).replace(",", "").strip():
            stop(f"{args.netlist}: pins of {name} not understood: {body.strip()[:120]}")
        instances[name] = (cell, connections)
        continue
    stop(f"{args.netlist}: statement not understood: {statement[:120]}")


def root(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


loads = {}
for name, (cell, connections) in instances.items():
    pins, _ = library[cell]
    for pin, net in connections.items():
        if net is None:
            continue
        if pin not in pins:
            stop(f"{args.netlist}: {cell} has no pin {pin} ({name})")
        net = root(net)
        if pins[pin] == "input":
            loads.setdefault(net, []).append((name, pin))
for alias, target in aliases.items():
    if directions.get(alias) == "output":
        loads.setdefault(root(target), []).append((None, alias))


# PATHS
# Each net gets the deepest count of combinational cells between it and a register pin, with one path that shows
# it. A path that ends at an output port or at another pin of a register cannot pass at any depth.
class Reach:
    def __init__(self):
        self.depth = -1
        self.path = []
        self.bad = []
        self.registers = set()


memo = {}
sys.setrecursionlimit(20000)


def reach(net, stack=()):
    if net in memo:
        return memo[net]
    if net in stack:
        stop(f"{args.netlist}: combinational loop through {net}")
    result = Reach()
    if directions.get(net) == "output":
        result.bad.append(([], f"output port {net}"))
    for name, pin in loads.get(net, []):
        if name is None:
            result.bad.append(([], f"output port {pin}"))
            continue
        cell, connections = instances[name]
        pins, sequential = library[cell]
        if sequential:
            if pin in REGISTER_PINS:
                result.registers.add(f"{name}/{pin}")
                if result.depth < 0:
                    result.depth, result.path = 0, [f"{name}/{pin}"]
            else:
                result.bad.append(([], f"pin {pin} of register {name} ({cell})"))
            continue
        for out_pin, out_net in connections.items():
            if out_net is None or pins[out_pin] == "input":
                continue
            below = reach(root(out_net), stack + (net,))
            step = f"{name} ({cell})"
            result.registers |= below.registers
            if below.depth >= 0 and below.depth + 1 > result.depth:
                result.depth, result.path = below.depth + 1, [step] + below.path
            result.bad += [([step] + through, what) for through, what in below.bad[:SHOWN_PATHS]]
    memo[net] = result
    return result


# PINS
def cells(count):
    return f"{count} cell" + ("" if count == 1 else "s")


failures = 0
summary = []
for group in GROUPS:
    bits = sorted((name for name, kind in directions.items() if kind == "input" and re.fullmatch(
        rf"{group}(\[\d+\])?", name)), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not bits:
        stop(f"{args.netlist}: no input port {group}")
    worst = None
    failed = 0
    for bit in bits:
        problems = []
        port_loads = loads.get(root(bit), [])
        buffers = [(name, pin) for name, pin in port_loads if name and PORT_BUFFER.match(instances[name][0])]
        if len(port_loads) != 1 or len(buffers) != 1:
            found = ", ".join(f"{name} ({instances[name][0]})" if name else f"port {pin}" for name, pin in port_loads)
            problems.append(f"the port drives {len(port_loads)} pins, not one port buffer alone: {found or 'none'}")
            depth = None
        else:
            buffer = buffers[0][0]
            outputs = [net for pin, net in instances[buffer][1].items()
                       if net and library[instances[buffer][0]][0][pin] != "input"]
            result = reach(root(outputs[0])) if len(outputs) == 1 else Reach()
            depth = result.depth
            if not result.registers:
                problems.append(f"port buffer {buffer} reaches no register")
            if depth > MOST_CELLS:
                problems.append(f"{cells(depth)} after port buffer {buffer} ({instances[buffer][0]}): "
                                + ", ".join(result.path))
            for through, what in result.bad[:SHOWN_PATHS]:
                problems.append(f"reaches {what}" + (" through " + ", ".join(through) if through else ""))
            if depth >= 0:
                worst = depth if worst is None else max(worst, depth)
        for problem in problems:
            print(f"FAIL {bit}: {problem}")
        if problems:
            failed += 1
        elif depth is not None:
            print(f"pass {bit}: {cells(depth)} after port buffer {buffers[0][0]} ({instances[buffers[0][0]][0]}), "
                  f"{len(reach(root(outputs[0])).registers)} register pins")
    failures += failed
    summary.append((group, len(bits), worst, failed))

print(f"{'group':<16} {'pins':>5} {'worst depth':>12} {'failing':>8}")
for group, count, worst, failed in summary:
    print(f"{group:<16} {count:>5} {'-' if worst is None else worst:>12} {failed:>8}")
if failures:
    print(f"LOCAL PINS FAIL: {failures} pins break the rule of the port buffer and at most {cells(MOST_CELLS)}")
    sys.exit(1)
print(f"LOCAL PINS PASS: every local input pin reaches its registers through its port buffer and at most "
      f"{cells(MOST_CELLS)}")
