#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

MAX_FLOPS = 2000
COMPARED_BITS = 2112              # compared at every output, more than a chain may hold
LONGEST_MEASURED = 2200           # longer chains are found but not compared in full
CYCLES = COMPARED_BITS + LONGEST_MEASURED
PREAMBLE_BITS = 64
HALF_PERIOD_NS = 5                # scan_clk, 10 ns
BENCH = "scan_shift_bench"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[bBhHdDoO]")


class ChainError(Exception):
    pass


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name -> (direction, msb, lsb), msb None for a scalar
        self.ranges = {}          # every declared vector -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits, most significant first]})
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    return TOKEN.findall(text)


def parse_expression(module, tokens, at):
    """Bits of a net expression starting at tokens[at], and the index after it."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(module, tokens, at)
            bits.extend(part)
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if CONSTANT.match(token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, at + 1
    if at + 1 < len(tokens) and tokens[at + 1] == "[":
        if tokens[at + 3] == ":":
            msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], at + 6
        return [f"{token}[{tokens[at + 2]}]"], at + 4
    return module.bits(token), at + 1


def parse_netlist(path, modules):
    tokens = tokens_of(path)
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            at += 1
            continue
        module = Module(tokens[at + 1])
        at += 2
        while tokens[at] != ";":
            at += 1
        at += 1
        while tokens[at] != "endmodule":
            keyword = tokens[at]
            if keyword in ("input", "output", "inout", "wire"):
                at += 1
                msb = lsb = None
                if tokens[at] == "[":
                    msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
                    at += 5
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        name = tokens[at]
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, msb, lsb)
                    at += 1
                at += 1
            elif keyword == "assign":
                left, at = parse_expression(module, tokens, at + 1)
                right, at = parse_expression(module, tokens, at + 1)
                module.assigns.append((left, right))
                at += 1
            else:
                cell, name = keyword, tokens[at + 1]
                at += 2
                if tokens[at] == "#":
                    raise ChainError(f"{path}: parameterized instance {name} is not expected in a netlist")
                connections = {}
                at += 1
                while tokens[at] != ")":
                    if tokens[at] == ".":
                        pin = tokens[at + 1]
                        at += 3
                        if tokens[at] == ")":
                            connections[pin] = []
                        else:
                            connections[pin], at = parse_expression(module, tokens, at)
                        at += 1
                    else:
                        at += 1
                module.instances.append((cell, name, connections))
                at += 2
        modules[module.name] = module
        at += 1


# CELL MODELS

def read_models(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declared in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(2), re.M):
                names.update(n.strip() for n in declared.split(","))
            outputs[match.group(1)] = names
    return outputs


def write_threshold_copies(model_dir, work):
    """The kit models only the R flavour. The L and SL cells behave the same, so renamed copies stand in for them."""
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise ChainError(f"no cell models in {model_dir}")
    copies = []
    for flavor in ("L", "SL"):
        for source in sources:
            copy = os.path.join(work, f"{flavor}_{os.path.basename(source)}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", open(source).read())
            with open(copy, "w") as handle:
                handle.write(text)
            copies.append(copy)
    return sources + copies


# CHAIN TRACE

class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            if cell in self.modules:
                child = self.modules[cell]
                outputs = {pin for pin, (direction, _, _) in child.ports.items() if direction == "output"}
            elif cell in self.cell_outputs:
                outputs = self.cell_outputs[cell]
            else:
                continue
            for pin in outputs:
                for position, bit in enumerate(connections.get(pin, [])):
                    drivers[bit] = (index, pin, position)
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                drivers[bit] = ("assign", source, 0)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, bit):
        """Flops and inversions from an output bit back to an input port bit, and the flops passed."""
        key = (module.name, bit)
        if key in self.traced:
            return self.traced[key]
        drivers = self.driver_map(module)
        inputs = set()
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                inputs.update(module.bits(name))
        flops, inversions, passed = 0, 0, []
        for _ in range(100000):
            if bit in inputs:
                self.traced[key] = (flops, inversions, bit, passed)
                return self.traced[key]
            if bit.startswith("const:"):
                raise ChainError(f"{module.name}: the chain is tied to {bit[6:]} after {flops} flops")
            if bit not in drivers:
                raise ChainError(f"{module.name}: net {bit} has no driver, after {flops} flops")
            index, pin, position = drivers[bit]
            if index == "assign":
                bit = pin
                continue
            cell, name, connections = module.instances[index]
            if cell in self.modules:
                child = self.modules[cell]
                child_bit = child.bits(pin)[position]
                child_flops, child_inversions, start, child_passed = self.trace(child, child_bit)
                flops += child_flops
                inversions += child_inversions
                passed.extend(f"{name}/{flop}" for flop in child_passed)
                start_pin = start.split("[")[0]
                bit = connections[start_pin][child.bits(start_pin).index(start)]
            elif cell.startswith("SDF") and pin == "QN":
                flops += 1
                inversions += 1
                passed.append(name)
                bit = connections["SI"][0] if connections.get("SI") else f"{name}/SI (open)"
            elif re.match(r"(BUF|HB\d)", cell):
                bit = connections["A"][0]
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                bit = connections["A"][0]
            else:
                raise ChainError(f"{module.name}: the chain passes through {cell} {name}/{pin}")
        raise ChainError(f"{module.name}: the chain from {key[1]} does not end")


def scan_flops(module):
    return {name for cell, name, _ in module.instances if cell.startswith("SDF")}


# PATTERN

def chain_stream(chain):
    draw = random.Random(1000 + chain)
    preamble = "".join(draw.choice("01") for _ in range(PREAMBLE_BITS))
    alternating = ("01" if chain % 2 else "10") * 256
    walking_one = "".join("".join("1" if bit == step else "0" for bit in range(16)) for step in range(16))
    walking_zero = "".join("0" if bit == "1" else "1" for bit in walking_one)
    pattern = preamble + alternating + walking_one + walking_zero
    pattern += "".join(draw.choice("01") for _ in range(CYCLES - len(pattern)))
    return pattern


# BENCH

def write_bench(work, module, clock, high, chains):
    missing = [name for name in high + [clock] if name not in module.ports]
    if missing:
        raise ChainError(f"{module.name} has no port {', '.join(missing)}")
    lines = [f"    .{clock}(clock),", "    .scan_in(scan_in),", "    .scan_out(scan_out),"]
    for name, (direction, _, _) in sorted(module.ports.items()):
        if direction == "input" and name not in (clock, "scan_in"):
            lines.append(f"    .{name}('1)," if name in high else f"    .{name}('0),")
    connections = "\n".join(lines).rstrip(",")
    bench = f"""`timescale 1ns/1ps
module {BENCH};
  localparam int CHAINS = {chains};
  localparam int CYCLES = {CYCLES};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  {module.name} u_dut (
{connections}
  );

  always #{HALF_PERIOD_NS} clock = ~clock;

  // Each bit goes in after the falling edge, and scan_out is read just before it, so a chain of N flops
  // returns the bit of cycle n in cycle n + N.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clock);
      $display("SCAN_OUT %0d %b", n, scan_out);
      scan_in = stimulus[n];
    end
    $display("SCAN_END");
    $finish;
  end

  initial begin
    #({2 * HALF_PERIOD_NS} * (CYCLES + 10));
    $fatal(1, "watchdog");
  end
endmodule
"""
    with open(os.path.join(work, "bench.sv"), "w") as handle:
        handle.write(bench)


def write_stimulus(work, streams, chains):
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for n in range(CYCLES):
            handle.write("".join(streams[chain][n] for chain in reversed(range(chains))) + "\n")


# MEASUREMENT

def measure(observed, stream):
    """Lag and inversion at which the output repeats the stream, or None."""
    for inverted in (0, 1):
        expected = stream if not inverted else stream.translate(str.maketrans("01", "10"))
        start = 0
        while True:
            lag = observed.find(expected[:PREAMBLE_BITS], start)
            if lag < 0:
                break
            if observed[lag:] == expected[:CYCLES - lag]:
                return lag, inverted
            start = lag + 1
    return None


def describe_miss(observed):
    known = [n for n, bit in enumerate(observed) if bit in "01"]
    if not known:
        return "scan_out stays unknown"
    unknown = sum(bit not in "01" for bit in observed[-COMPARED_BITS:])
    return (f"no copy of the pattern at scan_out (first known bit in cycle {known[0]}, "
            f"{unknown} unknown bits in the last {COMPARED_BITS} cycles)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, nargs="+", help="netlist of the level, then of its blocks")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clock", required=True, help="port that takes the shift clock")
    parser.add_argument("--high", default="", help="inputs held at 1 in shift mode, comma separated")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--root-option", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=170)
    args = parser.parse_args()
    high = [name for name in args.high.split(",") if name]
    started = time.time()
    failures = []

    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"FAIL missing netlist {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # NETLISTS AND MODELS
    try:
        modules = {}
        for path in args.netlist:
            parse_netlist(path, modules)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {args.netlist[0]}")
        model_files = write_threshold_copies(args.cell_models, args.work)
        cell_outputs = read_models(model_files)
    except (ChainError, OSError, IndexError, ValueError) as error:
        print(f"FAIL netlist or models: {error}")
        return 1
    top = modules[args.top]
    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    unmodelled = sorted(used - set(cell_outputs))
    if unmodelled:
        print(f"FAIL cells without a model: {' '.join(unmodelled)}")
        return 1
    chains = len(top.bits("scan_in"))
    print(f"{args.top}: {chains} chains, netlists {' '.join(args.netlist)}")

    # STATIC TRACE
    tracer = Tracer(modules, cell_outputs)
    traces = {}
    for chain in range(chains):
        try:
            flops, inversions, start, members = tracer.trace(top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                raise ChainError(f"scan_out[{chain}] is fed from {start}")
            traces[chain] = (flops, inversions, members)
        except ChainError as error:
            traces[chain] = error

    # COVERAGE
    # Every scan flop of the level, and of each block instance, sits on exactly one chain.
    expected = {"": (top.name, scan_flops(top))}
    for cell, name, _ in top.instances:
        if cell in modules:
            expected[name] = (cell, scan_flops(modules[cell]))
    chained = {prefix: [] for prefix in expected}
    for trace in traces.values():
        if not isinstance(trace, ChainError):
            for flop in trace[2]:
                prefix, _, leaf = flop.partition("/") if "/" in flop else ("", "", flop)
                chained.setdefault(prefix, []).append(leaf)
    for prefix, (cell, flops) in expected.items():
        on_chains = chained[prefix]
        twice = len(on_chains) - len(set(on_chains))
        missing = flops - set(on_chains)
        passed = not missing and not twice
        if not passed:
            failures.append(f"{prefix or cell} coverage")
        label = f"{prefix} ({cell})" if prefix else cell
        print(f"{'PASS' if passed else 'FAIL'} coverage of {label}: {len(flops)} scan flops, "
              f"{len(missing)} on no complete chain, {twice} on two")

    # Flops without a scan twin, such as synchronizer stages, are listed but do not fail the check.
    for module in [top] + [modules[cell] for cell in sorted({cell for _, (cell, _) in expected.items()}) if cell != top.name]:
        plain = sorted(cell for cell, _, _ in module.instances if re.match(r"(DFF|DHL|DLL)", cell))
        if plain:
            kinds = ", ".join(f"{plain.count(kind)} {kind}" for kind in sorted(set(plain)))
            print(f"note: {module.name} holds {len(plain)} flops or latches outside the chains ({kinds})")

    # SIMULATION
    streams = [chain_stream(chain) for chain in range(chains)]
    write_stimulus(args.work, streams, chains)
    try:
        write_bench(args.work, top, args.clock, high, chains)
    except ChainError as error:
        print(f"FAIL bench: {error}")
        return 1
    command = (shlex.split(args.simulator) + shlex.split(args.root_option) + [BENCH, "bench.sv"]
               + [os.path.abspath(path) for path in args.netlist] + [os.path.abspath(path) for path in model_files])
    log_path = os.path.join(args.work, "simulation.log")
    remaining = max(1, args.timeout - int(time.time() - started))
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=remaining)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                print(f"FAIL the simulation ran past {args.timeout} s (log {log_path})")
                return 1
    except OSError as error:
        print(f"FAIL the simulator did not start: {error}")
        return 1
    rows = {}
    ended = False
    other = []
    for line in open(log_path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN_OUT":
            rows[int(fields[1])] = fields[2].lower()
        elif fields == ["SCAN_END"]:
            ended = True
        elif fields:
            other.append(line.rstrip())
    for line in other[:5]:
        print(f"simulator: {line}")
    errors = [line for line in other if re.search(r"error|fatal", line, re.I)]
    if status != 0 or errors or not ended or len(rows) != CYCLES or any(len(r) != chains for r in rows.values()):
        print(f"FAIL the simulation stopped with status {status} after {len(rows)} of {CYCLES} cycles, "
              f"{len(errors)} error lines (log {log_path})")
        return 1

    # RESULTS
    print(f"{'result':6} {'chain':>5} {'flops':>6} {'output':12} {'traced':>6} note")
    lengths = []
    for chain in range(chains):
        observed = "".join(rows[n][chains - 1 - chain] for n in range(CYCLES))
        found = measure(observed, streams[chain])
        trace = traces[chain]
        notes = []
        if isinstance(trace, ChainError):
            notes.append(f"trace: {trace}")
            traced = "-"
        else:
            traced = str(trace[0])
        if found is None:
            notes.append(describe_miss(observed))
            flops, output = "-", "-"
        else:
            lag, inverted = found
            flops, output = str(lag), "inverted" if inverted else "as shifted"
            lengths.append(lag)
            if lag > LONGEST_MEASURED:
                notes.append(f"only {CYCLES - lag} bits seen")
            if lag > MAX_FLOPS:
                notes.append(f"longer than {MAX_FLOPS} flops")
            if not isinstance(trace, ChainError):
                if lag != trace[0]:
                    notes.append(f"the netlist trace gives {trace[0]} flops")
                if inverted != trace[1] % 2:
                    notes.append(f"the netlist trace gives {trace[1]} inversions")
        passed = not notes
        if not passed:
            failures.append(f"chain {chain}")
        print(f"{'PASS' if passed else 'FAIL':6} {chain:>5} {flops:>6} {output:12} {traced:>6} {'; '.join(notes)}")

    seconds = time.time() - started
    if lengths:
        print(f"longest chain {max(lengths)} flops, shortest {min(lengths)}, {CYCLES} shift cycles, {seconds:.0f} s")
    if failures:
        print(f"SCAN SHIFT FAIL {args.top}: {len(failures)} failed ({', '.join(failures[:8])}"
              f"{', ...' if len(failures) > 8 else ''})")
        return 1
    print(f"SCAN SHIFT PASS {args.top}: {chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
