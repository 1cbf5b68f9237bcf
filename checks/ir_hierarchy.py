#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import json
import math
import os
import re
import resource
import struct
import sys
import time
import zlib
from pathlib import Path

# NumPy's libraries are held to one thread, because its vector products would otherwise spread over every core.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

RAILS = ("VDD", "VSS")
TILE_MASTER = "fernie_tile"
CLOCK_PORTS = ("clk", "pclk", "scan_clk")
NO_LOAD_MASTERS = ("TAPCELL", "DECAP", "FILLER")

# LIMITS AT VIRUS POWER, PERCENT OF THE SUPPLY
OVERLOAD = 1.25                      # the limits hold at this multiple of the virus power
LIMIT_ANY = 2.4                      # 3% at 1.25 times the virus power
LIMIT_CLOCK = 1.6                    # 2% at 1.25 times the virus power
SHARES = {"top": 1.2, "tile": 1.2, "top_clock": 1.2, "tile_clock": 0.4}

# Median gap between the own solver's drop and the sign-off run's, as a fraction of the run's: in the tile over the
# cells with at least half the run's worst drop, in the top over the tile copies. The sign-off solver reads low
# between straps, so the own one reads higher by a few percent. A median outside these bounds points to a fault in
# this model.
AGREEMENT = (-0.05, 0.15)
CURRENT_BALANCE = 0.01


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def clean(name):
    return name.replace("\\", "")


def is_load(master):
    return not master.startswith(NO_LOAD_MASTERS)


# KIT RESISTANCES
# Sheet resistance is the platform's resistance per micron times the layer's default width. M8 and M9 have no
# figure in setRC.tcl, so they take M7's, as the sign-off command does. A cut of a LEF58 cut class counts as
# that class's CUTS, which divides the resistance of the long bar cuts in the V5 and V6 power vias by up to 16.
class Kit:
    def __init__(self, tech_lef, set_rc):
        widths, self.cut_classes, self.pitch = {}, {}, {}
        self.vias = {}
        layer = None
        via, via_layer = None, None
        for line in open(tech_lef):
            words = line.split("#")[0].split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                via, via_layer = words[1], None
                self.vias[via] = []
            elif via and words == ["END", via]:
                via = None
            elif via and words[:1] == ["LAYER"]:
                via_layer = words[1].rstrip(";")
            elif via and via_layer and words[:1] == ["RECT"]:
                self.vias[via].append((via_layer, *[float(value) for value in words[1:5]]))
            elif words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words == ["END", layer]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:1] == ["PITCH"] and layer not in self.pitch:
                self.pitch[layer] = float(words[1])
            elif layer and words[:1] == ["CUTCLASS"] and "CUTS" in words:
                width = float(words[words.index("WIDTH") + 1])
                length = float(words[words.index("LENGTH") + 1]) if "LENGTH" in words else None
                self.cut_classes.setdefault(layer, []).append((width, length, int(words[words.index("CUTS") + 1])))
        per_micron, self.per_cut = {}, {}
        for line in open(set_rc):
            found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                kind, name, kohm = found.groups()
                (per_micron if kind == "layer" else self.per_cut)[name] = float(kohm) * 1000.0
        self.sheet = {}
        last = None
        for index in range(1, 10):
            metal = f"M{index}"
            if metal in per_micron:
                if metal not in widths:
                    fail(f"{tech_lef} gives no width for {metal}")
                last = per_micron[metal] * widths[metal]
            if last is None:
                fail(f"{set_rc} gives no resistance for {metal}")
            self.sheet[metal] = last
        for index in range(1, 9):
            if f"V{index}" not in self.per_cut:
                fail(f"{set_rc} gives no resistance for V{index}")
        for index in range(1, 10):
            if f"M{index}" not in self.pitch:
                fail(f"{tech_lef} gives no pitch for M{index}")

    def cuts(self, layer, width, height):
        for class_width, class_length, count in self.cut_classes.get(layer, []):
            for across, along in ((width, height), (height, width)):
                if math.isclose(across, class_width, abs_tol=1e-4) and (
                        class_length is None or math.isclose(along, class_length, abs_tol=1e-4)):
                    return count
        return 1


def nominal_volts(liberty):
    with (gzip.open if liberty.endswith(".gz") else open)(liberty, "rt") as handle:
        found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read())
    if not found:
        fail(f"{liberty} states no nom_voltage")
    return float(found.group(1))


# DEF READING
def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        fail(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path}: the {name} section is not closed")
    return text[start.end():end]


def statements(body):
    for chunk in re.split(r"\n\s*-\s", "\n" + body):
        chunk = chunk.strip()
        if chunk:
            yield chunk.rstrip(";").strip()


class Design:
    def __init__(self, path, kit):
        text = open(path).read()
        self.path = path
        self.kit = kit
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) for value in die.groups()]
        self.vias = {}
        for chunk in statements(section(text, "VIAS", path)):
            self.vias[chunk.split()[0]] = self._via(chunk, kit)
        self.masters, self.places = {}, {}
        components = section(text, "COMPONENTS", path)
        for chunk in statements(components):
            words = chunk.split()
            name = clean(words[0])
            self.masters[name] = words[1]
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", chunk)
            if place:
                self.places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
        declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        if declared != len(self.masters):
            fail(f"{path}: read {len(self.masters)} components of the {declared} declared")
        self.special = {}
        for chunk in statements(section(text, "SPECIALNETS", path)):
            self.special[chunk.split()[0]] = self._shapes(chunk)
        self.bumps = {rail: [] for rail in RAILS}
        for chunk in statements(section(text, "PINS", path)):
            words = chunk.split()
            net = words[words.index("NET") + 1] if "NET" in words else None
            if net in RAILS:
                self.bumps[net] += self._pin_boxes(chunk)
        self.net_text = section(text, "NETS", path)

    def _via(self, chunk, kit):
        name = chunk.split()[0]
        if "VIARULE" in chunk:
            layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", chunk).groups()
            size = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", chunk)
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", chunk)
            if not size:
                fail(f"{self.path}: via {name} has no CUTSIZE")
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", chunk)
            if not spacing and rows * columns > 1:
                fail(f"{self.path}: via {name} has no CUTSPACING")
            width, height = int(size.group(1)), int(size.group(2))
            space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            span = (columns * width + (columns - 1) * space_x, rows * height + (rows - 1) * space_y)
            each = kit.cuts(layers[1], width / self.dbu, height / self.dbu)
            return layers[0], layers[1], layers[2], rows * columns * each, span
        rects = re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
        cut_layers = sorted({rect[0] for rect in rects if rect[0].startswith("V")})
        metals = sorted({rect[0] for rect in rects if rect[0].startswith("M")}, key=lambda metal: int(metal[1:]))
        if len(cut_layers) != 1 or len(metals) != 2:
            fail(f"{self.path}: via {name} has layers {sorted({rect[0] for rect in rects})}")
        cut_rects = [[int(value) for value in rect[1:]] for rect in rects if rect[0] == cut_layers[0]]
        cuts = sum(kit.cuts(cut_layers[0], abs(x1 - x0) / self.dbu, abs(y1 - y0) / self.dbu)
                   for x0, y0, x1, y1 in cut_rects)
        xs = [value for rect in cut_rects for value in (rect[0], rect[2])]
        ys = [value for rect in cut_rects for value in (rect[1], rect[3])]
        return metals[0], cut_layers[0], metals[1], cuts, (max(xs) - min(xs), max(ys) - min(ys))

    def _shapes(self, chunk):
        wires, vias = [], []
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", chunk)[1:]:
            piece = piece.split("+ USE")[0]
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1])
            shape = words[4] if words[2:4] == ["+", "SHAPE"] else ""
            points, rest, last = [], [], [None, None]
            index = 2
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close][:2]
                    point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values)]
                    points.append(tuple(point))
                    last = point
                    index = close + 1
                else:
                    rest.append(words[index])
                    index += 1
            via_names = [word for word in rest if word not in ("+", "SHAPE", shape, ";") and not word.isdigit()]
            if via_names:
                if via_names[-1] not in self.vias and via_names[-1] in self.kit.vias:
                    # A via of the technology LEF, which the DEF names without defining it.
                    rects = " ".join(f"RECT {layer} ( {round(x0 * self.dbu)} {round(y0 * self.dbu)} ) "
                                     f"( {round(x1 * self.dbu)} {round(y1 * self.dbu)} )"
                                     for layer, x0, y0, x1, y1 in self.kit.vias[via_names[-1]])
                    self.vias[via_names[-1]] = self._via(f"{via_names[-1]} {rects}", self.kit)
                if via_names[-1] not in self.vias:
                    fail(f"{self.path}: special via {via_names[-1]} is not in VIAS or the technology LEF")
                vias.append((via_names[-1], points[-1]))
            elif len(points) < 2:
                fail(f"{self.path}: special wire piece not understood: {piece.strip()[:80]}")
            for start, end in zip(points, points[1:]):
                wires.append((layer, width, shape, start, end))
        return wires, vias

    def _pin_boxes(self, chunk):
        boxes = []
        for port in chunk.split("+ PORT")[1:] if "+ PORT" in chunk else [chunk]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                fail(f"{self.path}: a supply pin port has no placement")
            if place.group(3) != "N":
                fail(f"{self.path}: supply pin orientation {place.group(3)} is not handled")
            x, y = int(place.group(1)), int(place.group(2))
            for found in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) for value in found.groups()[1:])
                boxes.append((found.group(1), x + x0, y + y0, x + x1, y + y1))
        return boxes

    def nets(self):
        connections = {}
        for chunk in statements(self.net_text):
            name = clean(chunk.split()[0])
            head = chunk.split("+", 1)[0]
            connections[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        return connections


# CLOCK CELLS
# The trees are traced from the clock ports through buffers, inverters, clock gates and the root clock selects.
# Every cell of a clock_mux wrapper counts, the select inverter on scan_mode included.
def clock_cells(design):
    connections = design.nets()
    pins_of = {}
    for net, members in connections.items():
        for inst, pin in members:
            pins_of.setdefault(inst, {})[pin] = net
    kinds = {}
    frontier = [net for net, members in connections.items()
                if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in members)]
    if not frontier:
        fail(f"{design.path}: no net on a clock port")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in connections[net]:
            master = design.masters.get(inst, "")
            if master.startswith(("BUF", "HB")):
                kind, output = "clock buffer", "Y"
            elif master.startswith("INV"):
                kind, output = "clock inverter", "Y"
            elif master.startswith("ICG") and pin == "CLK":
                kind, output = "clock gate", "GCLK"
            elif master.startswith("AO22") and re.search(r"(^|\.)u_\w*clk_mux\.", inst):
                kind, output = "clock select", "Y"
            else:
                continue
            if pin == output:
                continue
            kinds[inst] = kind
            following = pins_of[inst].get(output)
            if following and following not in seen:
                seen.add(following)
                frontier.append(following)
    for inst in design.masters:
        if re.search(r"(^|\.)u_\w*clk_mux\.", inst) and inst not in kinds:
            kinds[inst] = "clock select"
    return kinds


# SIGN-OFF RUN FILES
def read_table(path, columns, delimiter):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = [column.strip() for column in next(reader, None) or []]
        if not header:
            fail(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path} line {number} has {len(row)} fields, not {len(header)}")
            rows.append([row[i] for i in index])
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}: '{text}' is not finite")
    return value


# Every power, current and drop of a run is multiplied by scale, which stands for that multiple of its workload.
class SignoffRun:
    def __init__(self, folder, design, scale=1.0, pins=False):
        self.folder = Path(folder)
        self.scale = scale
        self.power = {}
        path = self.folder / "power" / "instances.tsv"
        for name, total in read_table(path, ["instance", "total_w"], "\t"):
            self.power[clean(name)] = number(total, path) * scale
        unknown = sorted(set(self.power) - set(design.masters))
        if unknown:
            fail(f"{path} names {len(unknown)} instances that {design.path} lacks, such as {unknown[0]}")
        self.copies = {rail: {} for rail in RAILS}
        self.voltages = {rail: self._voltages(rail, design) for rail in RAILS}
        self.pin_currents = {rail: self._pin_currents(rail) for rail in RAILS} if pins else {}
        # The run must have read this very layout, or its voltages belong to another one.
        report = self.folder / "report.json"
        try:
            summary = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {report}: {error}")
        self.figures = summary.get("figures", {})
        self.verdict = summary.get("verdict", "none")
        layout = hashlib.sha256(Path(design.path).read_bytes()).hexdigest()
        if layout not in summary.get("inputs", {}).values():
            fail(f"{report} lists no input equal to {design.path}")

    # One row a supply terminal: the node where the solver hung the instance's current, on M1. A tile copy's row
    # is the node that joins all of its pin shapes, where the solver hangs the copy's whole current.
    def _voltages(self, rail, design):
        path = self.folder / "ir" / f"{rail}.voltage.csv"
        rows = read_table(path, ["Instance", "Layer", "X location", "Y location", "Voltage"], ",")
        places = {}
        for name, layer, x, y, volts in rows:
            name = clean(name)
            if design.masters.get(name) == TILE_MASTER:
                if name in self.copies[rail]:
                    fail(f"{path}: {name} has more than one {rail} terminal")
                self.copies[rail][name] = number(volts, path)
                continue
            if name in places:
                fail(f"{path}: {name} has more than one {rail} terminal")
            places[name] = (layer, round(number(x, path) * design.dbu), round(number(y, path) * design.dbu),
                            number(volts, path))
        return places

    # The tile's pins are its M6 straps, all of them sources, so its current enters the grid through the M5-M6 vias.
    def _pin_currents(self, rail):
        path = self.folder / "ir" / f"{rail}.current.csv"
        columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
        currents = []
        for row in read_table(path, columns, ","):
            if {row[0], row[3]} == {"M5", "M6"}:
                top = 0 if row[0] == "M6" else 3
                currents.append((number(row[top + 1], path), number(row[top + 2], path),
                                 abs(number(row[6], path)) * self.scale))
        return currents


def loads(run, design, rail, volts):
    found = {}
    for name, (layer, x, y, node_volts) in run.voltages[rail].items():
        if not is_load(design.masters.get(name, "")):
            continue
        if layer != "M1":
            fail(f"{run.folder}: {name} hangs on {layer}, not on an M1 rail")
        if name not in run.power:
            fail(f"{run.folder}: {name} has a {rail} terminal but no power row")
        drop = (volts - node_volts if rail == "VDD" else node_volts) * run.scale
        found[name] = (x, y, max(run.power[name], 0.0), drop)
    missing = [name for name, watts in run.power.items()
               if watts > 0 and is_load(design.masters.get(name, "")) and name not in found
               and design.masters.get(name) != TILE_MASTER]
    if missing:
        fail(f"{run.folder}: {len(missing)} instances draw power but have no {rail} terminal, such as {missing[0]}")
    return found


# GRID MODEL
# Nodes sit where vias land, where current is drawn and where the grid is fed. M1 and M2 rails are joined along
# their whole length by via arrays, so each rail pair is one conductor with both layers' conductance.
NODE_WINDOW_PITCHES = 10


class Wire:
    def __init__(self, layer, horizontal, centre, low, high, width, siemens_um):
        self.layer, self.horizontal, self.centre = layer, horizontal, centre
        self.low, self.high, self.width = low, high, width
        self.siemens_um = siemens_um
        self.nodes = {}

    def along(self, x, y):
        return x if self.horizontal else y


class Grid:
    def __init__(self, kit, dbu):
        self.kit, self.dbu = kit, dbu
        self.keys = {}
        self.wires = {}
        self.edges = []
        self.sink = []
        self.fixed = set()

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.keys:
            self.keys[key] = len(self.keys)
            self.sink.append(0.0)
        return self.keys[key]

    def add_wire(self, layer, width, start, end, rail=False):
        if start[0] != end[0] and start[1] != end[1]:
            fail(f"diagonal {layer} wire at {start}")
        horizontal = start[1] == end[1]
        centre = start[1] if horizontal else start[0]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        siemens_um = (width / self.dbu) / self.kit.sheet[layer]
        if rail:
            layer = "M1"
        bucket = self.wires.setdefault((layer, horizontal, centre), [])
        for wire in bucket:
            if wire.low < high and low < wire.high:
                if rail and (wire.low, wire.high) == (low, high):
                    wire.siemens_um += siemens_um
                    return wire
                # Rails of abutting row segments can overlap by a cell or two; their metal is one rail over the union.
                if rail and wire.width == width:
                    wire.low, wire.high = min(wire.low, low), max(wire.high, high)
                    self.join_rails(bucket, wire)
                    return wire
                fail(f"{layer} wires overlap at {centre / self.dbu:.3f} um from {low / self.dbu:.3f} to "
                     f"{high / self.dbu:.3f} um")
        wire = Wire(layer, horizontal, centre, low, high, width, siemens_um)
        bucket.append(wire)
        return wire

    def join_rails(self, bucket, wire):
        merged = True
        while merged:
            merged = False
            for other in bucket:
                if other is not wire and other.low < wire.high and wire.low < other.high:
                    if other.width != wire.width:
                        fail(f"{wire.layer} rails of different widths overlap at {wire.centre / self.dbu:.3f} um")
                    wire.low, wire.high = min(wire.low, other.low), max(wire.high, other.high)
                    wire.nodes.update(other.nodes)
                    bucket.remove(other)
                    merged = True
                    break

    def find_wire(self, layer, x, y):
        for horizontal, centre, along in ((True, y, x), (False, x, y)):
            for wire in self.wires.get((layer, horizontal, centre), []):
                if wire.low <= along <= wire.high:
                    return wire
        for (wire_layer, horizontal, centre), bucket in self.wires.items():
            if wire_layer != layer:
                continue
            across, along = (y, x) if horizontal else (x, y)
            for wire in bucket:
                if abs(across - centre) * 2 <= wire.width and wire.low <= along <= wire.high:
                    return wire
        return None

    def attach(self, layer, x, y, required=True):
        wire = self.find_wire(layer, x, y)
        if wire is None and layer == "M2":
            wire = self.find_wire("M1", x, y)
        if wire is None:
            if required:
                fail(f"no {layer} wire of the grid at ({x / self.dbu:.3f}, {y / self.dbu:.3f}) um")
            return self.node(layer, x, y), None
        along = wire.along(x, y)
        point = (along, wire.centre) if wire.horizontal else (wire.centre, along)
        index = self.node(wire.layer, *point)
        wire.nodes[along] = index
        return index, wire

    # A via array's cuts are spread over their span along each wire, one node in each window of ten track pitches
    # of that wire's layer, as the sign-off solver spreads them. Taken at its centre alone, a 2 um V7 or V8 array
    # would send its current through up to 1 um of strap metal that its own cuts bridge.
    def spread(self, layer, point, span):
        index, wire = self.attach(layer, *point, required=False)
        if wire is None:
            return [index], None
        extent = span[0] if wire.horizontal else span[1]
        count = max(1, math.ceil(extent / (NODE_WINDOW_PITCHES * self.kit.pitch[layer] * self.dbu) - 1e-9))
        if count == 1:
            return [index], wire.horizontal
        nodes = []
        centre = wire.along(*point)
        for part in range(count):
            along = min(max(round(centre - extent / 2 + extent * (part + 0.5) / count), wire.low), wire.high)
            place = (along, wire.centre) if wire.horizontal else (wire.centre, along)
            nodes.append(self.node(wire.layer, *place))
            wire.nodes[along] = nodes[-1]
        return nodes, wire.horizontal

    def add_via(self, design, name, point):
        bottom, cut, top, cuts, span = design.vias[name]
        if (bottom, top) == ("M1", "M2"):
            return
        siemens = cuts / self.kit.per_cut[cut]
        lows, low_axis = self.spread(bottom, point, span)
        highs, high_axis = self.spread(top, point, span)
        if low_axis is None or high_axis is None or low_axis != high_axis:
            for low in lows:
                for high in highs:
                    self.edges.append((low, high, siemens / (len(lows) * len(highs))))
            return
        count = max(len(lows), len(highs))
        for part in range(count):
            self.edges.append((lows[part * len(lows) // count], highs[part * len(highs) // count], siemens / count))

    def add_design(self, design, rail, origin=(0, 0)):
        if rail not in design.special:
            fail(f"{design.path} has no special net {rail}")
        wires, vias = design.special[rail]
        for layer, width, shape, start, end in wires:
            if shape == "DRCFILL" or start == end:
                continue
            shifted = [(point[0] + origin[0], point[1] + origin[1]) for point in (start, end)]
            self.add_wire(layer, width, *shifted, rail=shape == "FOLLOWPIN")
        for name, point in vias:
            self.add_via(design, name, (point[0] + origin[0], point[1] + origin[1]))

    def close(self):
        for bucket in self.wires.values():
            for wire in bucket:
                positions = sorted(wire.nodes)
                wire.positions = np.array(positions, dtype=float)
                wire.indices = np.array([wire.nodes[p] for p in positions], dtype=np.int64)
                for (a, i), (b, j) in zip(zip(positions, wire.indices), zip(positions[1:], wire.indices[1:])):
                    self.edges.append((int(i), int(j), wire.siemens_um * self.dbu / (b - a)))
        if not self.edges:
            fail("the grid has no conductor")
        edges = np.array(self.edges, dtype=float)
        self.edge_from = edges[:, 0].astype(np.int64)
        self.edge_to = edges[:, 1].astype(np.int64)
        self.edge_siemens = edges[:, 2]
        self.layer_of = np.array([key[0] for key in self.keys])
        self.where = np.array([key[1:] for key in self.keys], dtype=np.int64)

    # Nodes that no path joins to a feed point are left out. Any of them that draws current fails the check.
    def reached(self):
        count = len(self.keys)
        ends = np.concatenate([self.edge_from, self.edge_to])
        others = np.concatenate([self.edge_to, self.edge_from])
        order = np.argsort(ends, kind="stable")
        starts = np.searchsorted(ends[order], np.arange(count + 1))
        neighbours = others[order]
        seen = np.zeros(count, dtype=bool)
        stack = list(self.fixed)
        seen[stack] = True
        while stack:
            node = stack.pop()
            for other in neighbours[starts[node]:starts[node + 1]]:
                if not seen[other]:
                    seen[other] = True
                    stack.append(int(other))
        return seen

    # Conjugate gradients with a diagonal preconditioner on the free nodes. Drop is positive on both rails:
    # VDD sags and VSS rises by the same network law.
    def solve(self, tolerance=1e-10, limit=200000):
        count = len(self.keys)
        sink = np.array(self.sink)
        if not self.fixed:
            fail("the grid has no feed point")
        reached = self.reached()
        stranded = ~reached & (sink > 0)
        if stranded.any():
            first = int(np.flatnonzero(stranded)[0])
            layer, x, y = self.layer_of[first], *self.where[first]
            fail(f"{int(stranded.sum())} loaded nodes have no path to a feed point, such as {layer} at "
                 f"({x / self.dbu:.3f}, {y / self.dbu:.3f}) um")
        self.unreached = int((~reached).sum())
        free = reached.copy()
        free[list(self.fixed)] = False
        index = np.full(count, -1, dtype=np.int64)
        index[free] = np.arange(free.sum())
        a, b, g = self.edge_from, self.edge_to, self.edge_siemens
        size = int(free.sum())
        diagonal = np.bincount(index[a][free[a]], g[free[a]], size) + np.bincount(index[b][free[b]], g[free[b]], size)
        inner = free[a] & free[b]
        ia, ib, gi = index[a][inner], index[b][inner], g[inner]

        def product(vector):
            return diagonal * vector - np.bincount(ia, gi * vector[ib], size) - np.bincount(ib, gi * vector[ia], size)

        rhs = sink[free]
        solution = rhs / diagonal
        residual = rhs - product(solution)
        step = residual / diagonal
        direction = step.copy()
        rho = residual @ step
        target = tolerance * np.linalg.norm(rhs)
        for iteration in range(limit):
            if np.linalg.norm(residual) <= target:
                break
            q = product(direction)
            alpha = rho / (direction @ q)
            solution += alpha * direction
            residual -= alpha * q
            step = residual / diagonal
            rho, previous = residual @ step, rho
            direction = step + (rho / previous) * direction
        else:
            fail(f"the grid solve did not converge in {limit} iterations")
        drop = np.zeros(count)
        drop[free] = solution
        self.drop = drop
        self.iterations = iteration
        flow = g * (drop[a] - drop[b])
        fed = float(np.sum(flow * (~free[b] & reached[b])) - np.sum(flow * (~free[a] & reached[a])))
        drawn = float(sink.sum())
        if drawn > 0 and abs(fed - drawn) > 1e-6 * drawn:
            fail(f"the grid solve does not balance: {drawn:.6g} A drawn, {fed:.6g} A fed")
        return drawn

    def probe(self, wire, along):
        if len(wire.positions) == 0:
            fail(f"{wire.layer} wire at {wire.centre / self.dbu:.3f} um carries no node")
        return np.interp(along, wire.positions, self.drop[wire.indices])

    def via_currents(self, lower, upper):
        pick = ((self.layer_of[self.edge_from] == lower) & (self.layer_of[self.edge_to] == upper)) | \
               ((self.layer_of[self.edge_from] == upper) & (self.layer_of[self.edge_to] == lower))
        return self.edge_siemens[pick] * np.abs(self.drop[self.edge_from[pick]] - self.drop[self.edge_to[pick]])


# TILE LEVEL
# The same currents at the same nodes as the sign-off run, with the M6 pins held at the supply.
def solve_tile(design, kit, rail, cells, volts):
    grid = Grid(kit, design.dbu)
    grid.add_design(design, rail)
    probes = {}
    for name, (x, y, watts, _) in cells.items():
        node, wire = grid.attach("M1", x, y)
        if wire.layer != "M1":
            fail(f"tile instance {name} has no rail")
        grid.sink[node] += watts / volts
        probes[name] = (wire, x)
    for key, index in grid.keys.items():
        if key[0] == "M6":
            grid.fixed.add(index)
    grid.close()
    drawn = grid.solve()
    drops = {name: float(grid.probe(wire, along)) for name, (wire, along) in probes.items()}
    return grid, drops, drawn


def tile_pins(lef_path, dbu, die):
    text = open(lef_path).read()
    size = re.search(rf"MACRO {TILE_MASTER}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not size:
        fail(f"{lef_path} has no MACRO {TILE_MASTER} with a SIZE")
    if (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)) != (die[2] - die[0], die[3] - die[1]):
        fail(f"{lef_path}: the macro's size is not the tile's die")
    origin = re.search(rf"MACRO {TILE_MASTER}\b.*?ORIGIN\s+(\S+)\s+(\S+)", text, re.S)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{lef_path}: a macro origin other than 0 0 is not handled")
    pins = {}
    for rail in RAILS:
        block = re.search(rf"PIN {rail}\b(.*?)END {rail}\b", text, re.S)
        if not block:
            fail(f"{lef_path} has no pin {rail}")
        layers = re.findall(r"LAYER\s+(\S+)\s*;", block.group(1))
        if set(layers) != {"M6"}:
            fail(f"{lef_path}: pin {rail} is on {sorted(set(layers))}, not on M6 alone")
        pins[rail] = [tuple(round(float(value) * dbu) for value in found)
                      for found in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1))]
        if not pins[rail]:
            fail(f"{lef_path}: pin {rail} has no shape")
    return pins


# TOP LEVEL
# Each tile copy draws the tile run's via currents at its own M6 pins, which become wires of the top grid. With
# lumped, each copy's whole current is drawn instead at one node tied to the middle of every pin shape, which is
# how the sign-off solver hangs a macro's current, so that the two grids can be compared on the same load.
LUMP_SIEMENS = 1e4


def solve_top(design, kit, rail, cells, volts, pins, pin_currents, keep_columns, lumped=False):
    grid = Grid(kit, design.dbu)
    tiles = {name: place for name, place in design.places.items() if design.masters[name] == TILE_MASTER}
    if not tiles:
        fail(f"{design.path} places no {TILE_MASTER}")
    straps = {}
    for name, (x0, y0, orient) in sorted(tiles.items()):
        if orient != "N":
            fail(f"{name} is placed {orient}; only N is handled")
        straps[name] = []
        for x_low, y_low, x_high, y_high in pins[rail]:
            if x_high - x_low < y_high - y_low:
                fail(f"{TILE_MASTER} pin {rail} has a vertical M6 shape")
            centre = y0 + (y_low + y_high) // 2
            wire = grid.add_wire("M6", y_high - y_low, (x0 + x_low, centre), (x0 + x_high, centre))
            straps[name].append(wire)
    grid.add_design(design, rail)
    hubs = {}
    for name, (x0, y0, _) in sorted(tiles.items()):
        if lumped:
            hubs[name] = grid.node("hub", x0, y0)
            grid.sink[hubs[name]] += sum(amps for _, _, amps in pin_currents)
            for x_low, y_low, x_high, y_high in pins[rail]:
                node, _ = grid.attach("M6", x0 + (x_low + x_high) // 2, y0 + (y_low + y_high) // 2)
                grid.edges.append((hubs[name], node, LUMP_SIEMENS))
            continue
        own = {id(wire) for wire in straps[name]}
        for x, y, amps in pin_currents:
            node, wire = grid.attach("M6", x0 + round(x * design.dbu), y0 + round(y * design.dbu))
            if id(wire) not in own:
                fail(f"{name}: tile pin current at ({x}, {y}) um lands on no pin of this copy")
            grid.sink[node] += amps
    probes = {}
    for name, (x, y, watts, _) in cells.items():
        node, wire = grid.attach("M1", x, y)
        if wire.layer != "M1":
            fail(f"top instance {name} has no rail")
        grid.sink[node] += watts / volts
        probes[name] = (wire, x)
    bumps = [box for box in design.bumps[rail] if box[0] == "M9"]
    if not bumps:
        fail(f"{design.path}: {rail} has no M9 bump pins")
    straps_m9 = [wire for (layer, horizontal, _), bucket in grid.wires.items() if layer == "M9" and not horizontal
                 for wire in bucket]
    for _, x_low, y_low, x_high, y_high in bumps:
        if keep_columns is not None and not any(abs(x_low - column) <= 8 * design.dbu and
                                                abs(x_high - column) <= 8 * design.dbu for column in keep_columns):
            continue
        for wire in straps_m9:
            if wire.centre < x_low or wire.centre > x_high or wire.high < y_low or wire.low > y_high:
                continue
            for y in (max(y_low, wire.low), (y_low + y_high) // 2, min(y_high, wire.high)):
                if wire.low <= y <= wire.high:
                    grid.attach("M9", wire.centre, y)
            for along, index in wire.nodes.items():
                if y_low <= along <= y_high:
                    grid.fixed.add(index)
    if not grid.fixed:
        fail(f"no {rail} bump lands on an M9 strap")
    grid.close()
    drawn = grid.solve()
    drops = {name: float(grid.probe(wire, along)) for name, (wire, along) in probes.items()}
    if lumped:
        return {name: float(grid.drop[hub]) for name, hub in hubs.items()}
    return grid, drops, straps, tiles, drawn


# The top's drop at a tile cell is taken along the copy's pin straps of that rail just below and above the cell,
# and interpolated between them by height.
def top_drop_at_cells(grid, straps, origin, xs, ys):
    rows = sorted(straps, key=lambda wire: wire.centre)
    centres = np.array([wire.centre for wire in rows], dtype=float)
    x, y = xs + origin[0], ys + origin[1]
    below_drop = np.full(len(x), np.nan)
    below_y = np.full(len(x), np.nan)
    for wire, centre in zip(rows, centres):
        covered = (x >= wire.low) & (x <= wire.high) & (y >= centre)
        below_drop[covered] = grid.probe(wire, x[covered])
        below_y[covered] = centre
    above_drop = np.full(len(x), np.nan)
    above_y = np.full(len(x), np.nan)
    for wire, centre in zip(rows[::-1], centres[::-1]):
        covered = (x >= wire.low) & (x <= wire.high) & (y <= centre)
        above_drop[covered] = grid.probe(wire, x[covered])
        above_y[covered] = centre
    if (np.isnan(below_drop) & np.isnan(above_drop)).any():
        fail("a tile cell lies under no pin strap of its rail")
    span = above_y - below_y
    weight = np.where(span > 0, (y - below_y) / np.where(span > 0, span, 1), 0.0)
    both = ~np.isnan(below_drop) & ~np.isnan(above_drop)
    return np.where(both, below_drop + weight * (above_drop - below_drop),
                    np.where(np.isnan(below_drop), above_drop, below_drop))


# PICTURES
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def colours(fraction):
    stops = np.array([[0.0, 20, 30, 120], [0.25, 30, 120, 220], [0.5, 40, 200, 150], [0.75, 240, 220, 40],
                      [1.0, 220, 30, 30]])
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def text(image, words, left, top, scale=2):
    for position, letter in enumerate(words):
        rows = GLYPHS[letter].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * scale, left + (position * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = 255


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Each square of bin_um shows the worst drop of the cells in it, never their mean, so that a peak stays visible.
# An empty square takes the worst of its neighbours, which closes the gaps between cells. The scale runs to
# full_scale, and the worst cell is marked with a cross.
def draw_map(path, die, dbu, xs, ys, drops, full_scale, volts, outlines=(), worst=None, bin_um=0.54, width=1200):
    span_x, span_y = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    columns_n = max(1, int(math.ceil(span_x / bin_um)))
    rows_n = max(1, int(math.ceil(span_y / bin_um)))
    columns = np.clip(((xs - die[0]) / dbu / bin_um).astype(int), 0, columns_n - 1)
    rows = np.clip(rows_n - 1 - ((ys - die[1]) / dbu / bin_um).astype(int), 0, rows_n - 1)
    worst_map = np.full(rows_n * columns_n, -1.0)
    np.maximum.at(worst_map, rows * columns_n + columns, drops)
    worst_map = worst_map.reshape(rows_n, columns_n)
    for _ in range(2):
        padded = np.pad(worst_map, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + rows_n, 1 + dx:1 + dx + columns_n]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst_map = np.where(worst_map < 0, around, worst_map)
    zoom = max(1, width // columns_n)
    worst_map = np.repeat(np.repeat(worst_map, zoom, axis=0), zoom, axis=1)
    height, width = worst_map.shape
    per_um = zoom / bin_um
    image = np.full((height, width, 3), 40, dtype=np.uint8)
    filled = worst_map >= 0
    image[filled] = colours(worst_map[filled] / full_scale).astype(np.uint8)
    # An outline edge outside the picture, as on a crop, is left out.
    for x0, y0, x1, y1 in outlines:
        left, right = (int((value - die[0]) / dbu * per_um) for value in (x0, x1))
        bottom, top = (height - 1 - int((value - die[1]) / dbu * per_um) for value in (y0, y1))
        rows = slice(max(top, 0), min(bottom, height - 1) + 1)
        columns = slice(max(left, 0), min(right, width - 1) + 1)
        for column in (left, right):
            if 0 <= column < width:
                image[rows, column] = 200
        for row in (top, bottom):
            if 0 <= row < height:
                image[row, columns] = 200
    if worst is not None:
        column = int((worst[0] - die[0]) / dbu * per_um)
        row = height - 1 - int((worst[1] - die[1]) / dbu * per_um)
        for offset in range(-8, 9):
            for y, x in ((row + offset, column), (row, column + offset)):
                if 0 <= y < height and 0 <= x < width:
                    image[y, x] = 255
    bar = np.zeros((46, width, 3), dtype=np.uint8)
    bar[4:18, 10:width - 10] = colours(np.linspace(0.0, 1.0, width - 20))[None, :, :].astype(np.uint8)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = 10 + int(fraction * (width - 21))
        bar[18:24, x] = 255
        label = f"{fraction * full_scale * 1e3:.1f} mV"
        label += f" {100 * fraction * full_scale / volts:.1f}%" if fraction in (0.5, 1.0) else ""
        left = min(max(x - len(label) * 6, 2), width - len(label) * 12 - 2)
        text(bar, label, left, 28)
    write_png(path, np.concatenate([image, bar], axis=0))


# REPORT
class Report:
    def __init__(self, volts):
        self.volts = volts
        self.lines = []
        self.items = []

    def say(self, line=""):
        print(line)
        self.lines.append(line)

    def judge(self, name, drop, limit_pct, where, judged=True):
        pct = 100 * drop / self.volts
        status = ("PASS" if pct <= limit_pct else "FAIL") if judged else ("within" if pct <= limit_pct else "OVER")
        self.items.append((name, drop, pct, limit_pct, status, where))
        self.say(f"{status} {name} {drop * 1e3:.2f} mV ({pct:.3f}%, {pct * OVERLOAD:.3f}% at {OVERLOAD} times), "
                 f"limit {limit_pct}% ({limit_pct * self.volts * 10:.2f} mV, {limit_pct * OVERLOAD:.2f}% at "
                 f"{OVERLOAD} times), {where}")
        return status

    def write(self, out):
        (out / "report.txt").write_text("\n".join(self.lines) + "\n")
        with open(out / "items.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["item", "drop_mv", "drop_pct", "limit_pct", "status", "where"])
            for name, drop, pct, limit_pct, status, where in self.items:
                writer.writerow([name, f"{drop * 1e3:.3f}", f"{pct:.4f}", limit_pct, status, where])


def worst_of(values):
    name = max(values, key=values.get)
    return name, values[name]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the segment with each tile's own drop added.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its nom_voltage")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-signoff", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--top-def")
    parser.add_argument("--top-signoff", help="the top's sign-off output folder")
    parser.add_argument("--tile-only", action="store_true", help="stop after the tile; nothing is judged")
    parser.add_argument("--bump-columns", help="a file of 'NET X' lines; only those bump columns of NET feed it")
    parser.add_argument("--crop", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="also draw the top maps inside this window (um) as NAME.RAIL.png")
    parser.add_argument("--scale", type=float, default=1.0, help="multiple of the virus power at both levels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.png")) + [out / "report.txt", out / "items.csv"]:
        stale.unlink(missing_ok=True)
    started = time.time()
    crops = []
    for text in args.crop:
        name, _, numbers = text.partition("=")
        try:
            window = [float(value) for value in numbers.split(",")]
        except ValueError:
            window = []
        if not re.fullmatch(r"[\w-]+", name) or len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
            parser.error(f"--crop {text}: NAME=X0,Y0,X1,Y1 in um is needed")
        crops.append((name, window))
    kit = Kit(args.tech_lef, args.set_rc)
    volts = nominal_volts(args.liberty)
    report = Report(volts)
    report.say(f"supply {volts} V from {args.liberty}")

    # TILE
    tile = Design(args.tile_def, kit)
    tile_run = SignoffRun(args.tile_signoff, tile, args.scale, pins=True)
    tile_clock = clock_cells(tile)
    if not any(kind == "clock gate" for kind in tile_clock.values()):
        fail(f"{tile.path}: the clock trace found no clock gate")
    report.say(f"tile: {len(tile.masters)} instances, {len(tile_clock)} clock cells "
               f"({sum(kind == 'clock gate' for kind in tile_clock.values())} gates), "
               f"{sum(tile_run.power.values()) * 1e3:.3f} mW in {tile_run.folder} (verdict {tile_run.verdict})")
    tile_cells, tile_drop = {}, {}
    for rail in RAILS:
        tile_cells[rail] = loads(tile_run, tile, rail, volts)
        tile_drop[rail] = {name: cell[3] for name, cell in tile_cells[rail].items()}
        unjudged = sorted(set(tile_clock) - set(tile_cells[rail]))
        if unjudged:
            fail(f"{tile_run.folder}: {len(unjudged)} tile clock cells have no {rail} terminal, such as {unjudged[0]}")
        drawn = sum(cell[2] for cell in tile_cells[rail].values()) / volts
        pinned = sum(current for _, _, current in tile_run.pin_currents[rail])
        report.say(f"tile {rail}: {len(tile_cells[rail])} loads draw {drawn * 1e3:.4f} mA, and the run's M5-M6 "
                   f"vias carry {pinned * 1e3:.4f} mA at {len(tile_run.pin_currents[rail])} points")
        if abs(pinned - drawn) > CURRENT_BALANCE * drawn:
            fail(f"tile {rail}: the run's pin currents do not add up to the loads' current")

    # OWN SOLVER ON THE TILE
    # The same cells and currents as the sign-off run, on the continuous rails of the layout. The sign-off solver
    # splits each rail's M1-M2 via array into one via a cut and then keeps one node in each 0.36 um window, on M1
    # and M2 apart, so a merged via can join points up to 0.18 um apart with cut resistance alone. That shortcut
    # carries up to a third of a rail's current, and the run then reads up to a fifth less drop between the M5
    # straps than the metal allows. At a few cells it reads a little higher instead. Each cell therefore counts
    # with the larger of the two tile drops.
    report.say()
    report.say("own solver on the tile, against the sign-off run's voltages")
    tile_judged = {}
    for rail in RAILS:
        grid, own, drawn = solve_tile(tile, kit, rail, tile_cells[rail], volts)
        own_name, own_worst = worst_of(own)
        run_name, run_worst = worst_of(tile_drop[rail])
        pinned = float(grid.via_currents("M5", "M6").sum())
        if run_worst <= 0:
            fail(f"tile {rail}: the sign-off run shows no drop")
        difference = (own_worst - run_worst) / run_worst
        high = [name for name, drop in tile_drop[rail].items() if drop >= 0.5 * run_worst]
        median = float(np.median([(own[name] - tile_drop[rail][name]) / tile_drop[rail][name] for name in high]))
        report.say(f"  {rail}: own {own_worst * 1e3:.3f} mV at {own_name}, run {run_worst * 1e3:.3f} mV at {run_name}, "
                   f"difference {difference * 100:+.1f}%; median difference {median * 100:+.1f}% over the {len(high)} "
                   f"cells with half the run's worst or more; {len(grid.keys)} nodes, {grid.iterations} iterations, "
                   f"{grid.unreached} nodes with no path left out; own pin currents {pinned * 1e3:.4f} mA")
        if not AGREEMENT[0] <= median <= AGREEMENT[1]:
            fail(f"tile {rail}: the own solver's drop differs from the sign-off run's by {median * 100:+.1f}% "
                 f"in the median, outside {AGREEMENT[0] * 100:+.0f}% to {AGREEMENT[1] * 100:+.0f}%")
        tile_judged[rail] = {name: max(drop, own[name]) for name, drop in tile_drop[rail].items()}
        higher = sum(own[name] > drop for name, drop in tile_drop[rail].items())
        report.say(f"  {rail}: the own solver's drop is the larger at {higher} of {len(own)} cells")
    if "ir_drop_mv" in tile_run.figures:
        report.say(f"  the run's report gives ir_drop_mv {tile_run.figures['ir_drop_mv']:.4g}")

    # TILE MAPS
    for rail in RAILS:
        names = list(tile_cells[rail])
        xs = np.array([tile_cells[rail][name][0] for name in names], dtype=float)
        ys = np.array([tile_cells[rail][name][1] for name in names], dtype=float)
        drops = np.array([tile_judged[rail][name] for name in names])
        worst = int(np.argmax(drops))
        draw_map(out / f"tile.{rail}.png", tile.die, tile.dbu, xs, ys, drops, SHARES["tile"] * volts / 100, volts,
                 worst=(xs[worst], ys[worst]), width=860)

    if args.tile_only:
        report.say()
        report.say("IR HIERARCHY NOT JUDGED: tile only, the top's files were not read")
        report.write(out)
        return 2

    # TOP
    if not (args.top_def and args.top_signoff):
        fail("the top's DEF and sign-off folder are needed, or --tile-only")
    top = Design(args.top_def, kit)
    top_run = SignoffRun(args.top_signoff, top, args.scale)
    top_clock = clock_cells(top)
    pins = tile_pins(args.tile_lef, top.dbu, tile.die)
    keep = None
    if args.bump_columns:
        keep = {}
        for line in open(args.bump_columns):
            words = line.split("#")[0].split()
            if words:
                keep.setdefault(words[0], []).append(round(float(words[1]) * top.dbu))
        report.say(f"bump columns kept from {args.bump_columns}: "
                   + ", ".join(f"{net} at {[value / top.dbu for value in columns]} um" for net, columns in keep.items()))
    top_power = sum(watts for name, watts in top_run.power.items() if top.masters.get(name) != TILE_MASTER)
    # The run's instance table gives the tile copies no power, and its IR solve adds each copy's own run's.
    if "macro_power_mw" not in top_run.figures:
        fail(f"{top_run.folder}/report.json gives no macro_power_mw")
    copies = sum(master == TILE_MASTER for master in top.masters.values())
    copies_power = top_run.figures["macro_power_mw"] * 1e-3 * args.scale
    report.say()
    report.say(f"top: {len(top.masters)} instances, {len(top_clock)} clock cells, {top_power * 1e3:.3f} mW "
               f"of its own in {top_run.folder} (verdict {top_run.verdict}), which counts "
               f"{copies_power * 1e3:.3f} mW for its {copies} tile copies ({copies_power / copies * 1e3:.3f} mW each)")

    results = {}
    for rail in RAILS:
        top_cells = loads(top_run, top, rail, volts)
        top_own_drop = {name: cell[3] for name, cell in top_cells.items()}
        unjudged = sorted(set(top_clock) - set(top_cells))
        if unjudged:
            fail(f"{top_run.folder}: {len(unjudged)} top clock cells have no {rail} terminal, such as {unjudged[0]}")
        grid, top_drop, straps, tiles, drawn = solve_top(
            top, kit, rail, top_cells, volts, pins, tile_run.pin_currents[rail],
            None if keep is None else keep.get(rail))
        report.say(f"top {rail}: {drawn * 1e3:.3f} mA drawn, {len(grid.fixed)} bump nodes, {len(grid.keys)} nodes, "
                   f"{grid.iterations} iterations, {grid.unreached} nodes with no path left out")

        # COPIES AGAINST THE TOP RUN
        # The run hangs a copy's whole current at the middle of its pin straps, so most of it leaves through the
        # one or two M7 straps nearest the middle and reads high against the tile's own spread of via currents.
        # The own grid must reproduce the run's figure under that same load, and every tile cell then takes at
        # least the run's figure for its copy.
        missing = sorted(set(tiles) - set(top_run.copies[rail]))
        if missing:
            fail(f"{top_run.folder}: {rail}.voltage.csv has no row for {missing[0]}")
        run_copy = {copy: (volts - top_run.copies[rail][copy] if rail == "VDD" else top_run.copies[rail][copy])
                    * args.scale for copy in tiles}
        lumped = solve_top(top, kit, rail, top_cells, volts, pins, tile_run.pin_currents[rail],
                           None if keep is None else keep.get(rail), lumped=True)
        gaps = []
        for copy in sorted(tiles):
            pin_worst = max(float(grid.drop[wire.indices].max()) for wire in straps[copy])
            gap = (lumped[copy] - run_copy[copy]) / run_copy[copy]
            gaps.append(gap)
            report.say(f"  {copy}: run {run_copy[copy] * 1e3:.2f} mV at the node joining its pins, own grid "
                       f"{lumped[copy] * 1e3:.2f} mV under the same lumped load ({gap * 100:+.1f}%), own grid "
                       f"{pin_worst * 1e3:.2f} mV at worst on its pins under the tile's via currents")
        median = float(np.median(gaps))
        report.say(f"  {rail}: median difference of the lumped own grid to the run {median * 100:+.1f}%")
        if not AGREEMENT[0] <= median <= AGREEMENT[1]:
            fail(f"top {rail}: the own grid under the run's lumped load differs from the run by {median * 100:+.1f}% "
                 f"in the median, outside {AGREEMENT[0] * 100:+.0f}% to {AGREEMENT[1] * 100:+.0f}%")

        names = list(tile_cells[rail])
        xs = np.array([tile_cells[rail][name][0] for name in names], dtype=float)
        ys = np.array([tile_cells[rail][name][1] for name in names], dtype=float)
        own = np.array([tile_judged[rail][name] for name in names])
        clock = np.array([name in tile_clock for name in names])
        tile_parts = {}
        raised = 0
        for copy, (x0, y0, _) in sorted(tiles.items()):
            part = top_drop_at_cells(grid, straps[copy], (x0, y0), xs, ys)
            raised += int((part < run_copy[copy]).sum())
            tile_parts[copy] = (x0, y0, np.maximum(part, run_copy[copy]))
        report.say(f"  {rail}: the run's figure for its copy is the larger top drop at {raised} of "
                   f"{len(names) * len(tiles)} tile cells")
        results[rail] = dict(names=names, xs=xs, ys=ys, own=own, clock=clock, parts=tile_parts,
                             top_cells=top_cells, top_drop=top_drop, top_own_drop=top_own_drop, grid=grid,
                             run_copy=run_copy)

    # JUDGEMENT
    report.say()
    verdict = True
    for rail in RAILS:
        result = results[rail]
        names, own, clock = result["names"], result["own"], result["clock"]
        xs, ys = result["xs"], result["ys"]
        candidates = {"any": [], "clock": [], "top": [], "top_clock": []}
        for copy, (x0, y0, part) in result["parts"].items():
            total = part + own
            for key, values, mask in (("any", total, None), ("clock", total, clock), ("top", part, None),
                                      ("top_clock", part, clock)):
                pick = np.flatnonzero(mask) if mask is not None else np.arange(len(names))
                if len(pick):
                    best = pick[int(np.argmax(values[pick]))]
                    kind = f", {tile_clock[names[best]]}" if names[best] in tile_clock else ""
                    where = (f"{copy}.{names[best]} ({(xs[best] + x0) / top.dbu:.3f}, "
                             f"{(ys[best] + y0) / top.dbu:.3f} um{kind})")
                    candidates[key].append((float(values[best]), where, float(part[best]), float(own[best])))
        for name, drop in result["top_drop"].items():
            x, y = result["top_cells"][name][:2]
            kind = f", {top_clock[name]}" if name in top_clock else ""
            where = f"{name} ({x / top.dbu:.3f}, {y / top.dbu:.3f} um{kind})"
            candidates["any"].append((drop, where, drop, 0.0))
            candidates["top"].append((drop, where, drop, 0.0))
            if name in top_clock:
                candidates["clock"].append((drop, where, drop, 0.0))
                candidates["top_clock"].append((drop, where, drop, 0.0))
        for key, limit in (("any", LIMIT_ANY), ("clock", LIMIT_CLOCK)):
            if not candidates[key]:
                fail(f"{rail}: no cell to judge for drop/{rail}/{key}")
            drop, where, top_part, tile_part = max(candidates[key])
            status = report.judge(f"drop/{rail}/{key}", drop, limit,
                                  f"at {where}, top {top_part * 1e3:.2f} mV + tile {tile_part * 1e3:.2f} mV")
            verdict &= status == "PASS"
        drop, where, _, _ = max(candidates["top"])
        report.judge(f"share/{rail}/top", drop, SHARES["top"], f"at {where}", judged=False)
        drop, where, _, _ = max(candidates["top_clock"])
        report.judge(f"share/{rail}/top_clock", drop, SHARES["top_clock"], f"at {where}", judged=False)
        index = int(np.argmax(own))
        report.judge(f"share/{rail}/tile", float(own[index]), SHARES["tile"],
                     f"at {names[index]} ({xs[index] / tile.dbu:.3f}, {ys[index] / tile.dbu:.3f} um in the tile)",
                     judged=False)
        pick = np.flatnonzero(clock)
        index = pick[int(np.argmax(own[pick]))]
        report.judge(f"share/{rail}/tile_clock", float(own[index]), SHARES["tile_clock"],
                     f"at {names[index]} ({xs[index] / tile.dbu:.3f}, {ys[index] / tile.dbu:.3f} um in the tile, "
                     f"{tile_clock[names[index]]})", judged=False)
        run_name, run_worst = worst_of(result["top_own_drop"])
        report.say(f"  the top run's own {rail} figure at its own cells, with each tile copy's power hung at its "
                   f"pins: {run_worst * 1e3:.2f} mV at {run_name}")

    # TOP MAPS
    for rail in RAILS:
        result = results[rail]
        xs, ys, drops = [], [], []
        outlines = []
        for copy, (x0, y0, part) in result["parts"].items():
            xs.append(result["xs"] + x0)
            ys.append(result["ys"] + y0)
            drops.append(part + result["own"])
            outlines.append((x0, y0, x0 + tile.die[2] - tile.die[0], y0 + tile.die[3] - tile.die[1]))
        top_names = list(result["top_cells"])
        xs.append(np.array([result["top_cells"][name][0] for name in top_names], dtype=float))
        ys.append(np.array([result["top_cells"][name][1] for name in top_names], dtype=float))
        drops.append(np.array([result["top_drop"][name] for name in top_names]))
        clock_mask = np.concatenate([result["clock"]] * len(result["parts"])
                                    + [np.array([name in top_clock for name in top_names], dtype=bool)])
        xs, ys, drops = np.concatenate(xs), np.concatenate(ys), np.concatenate(drops)
        worst = int(np.argmax(drops))
        draw_map(out / f"top.{rail}.png", top.die, top.dbu, xs, ys, drops, LIMIT_ANY * volts / 100, volts,
                 outlines=outlines, worst=(xs[worst], ys[worst]), width=1800)

        # CLOCK CELLS
        # Only the clock buffers and clock gates of both levels, summed, on the scale of their own limit.
        pick = np.flatnonzero(clock_mask)
        worst = pick[int(np.argmax(drops[pick]))]
        draw_map(out / f"clock.{rail}.png", top.die, top.dbu, xs[pick], ys[pick], drops[pick],
                 LIMIT_CLOCK * volts / 100, volts, outlines=outlines, worst=(xs[worst], ys[worst]), width=1800,
                 bin_um=1.62)
        report.say(f"clock map {rail}: worst {drops[worst] * 1e3:.2f} mV at ({xs[worst] / top.dbu:.3f}, "
                   f"{ys[worst] / top.dbu:.3f} um)")

        # THE TOP'S SIGN-OFF RUN
        # The run's own drop, without the tiles' part: its cells at their terminals, and each tile copy flat at the
        # node that joins its pins, on the scale of the top's share.
        run_xs = [result["xs"] + x0 for x0, _, _ in result["parts"].values()]
        run_ys = [result["ys"] + y0 for _, y0, _ in result["parts"].values()]
        run_drops = [np.full(len(result["xs"]), result["run_copy"][copy]) for copy in result["parts"]]
        run_xs.append(np.array([result["top_cells"][name][0] for name in top_names], dtype=float))
        run_ys.append(np.array([result["top_cells"][name][1] for name in top_names], dtype=float))
        run_drops.append(np.array([result["top_own_drop"][name] for name in top_names]))
        run_xs, run_ys, run_drops = np.concatenate(run_xs), np.concatenate(run_ys), np.concatenate(run_drops)
        worst = int(np.argmax(run_drops))
        draw_map(out / f"signoff.{rail}.png", top.die, top.dbu, run_xs, run_ys, run_drops,
                 SHARES["top"] * volts / 100, volts, outlines=outlines, worst=(run_xs[worst], run_ys[worst]),
                 width=1800)
        report.say(f"sign-off map {rail}: worst {run_drops[worst] * 1e3:.2f} mV at ({run_xs[worst] / top.dbu:.3f}, "
                   f"{run_ys[worst] / top.dbu:.3f} um)")

        # CROPPED MAPS
        # The same cells and scale inside each window, drawn larger, with the worst cell of the window marked.
        for name, window in crops:
            box = [round(value * top.dbu) for value in window]
            inside = (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])
            if not inside.any():
                fail(f"crop {name} holds no cell")
            pick = np.flatnonzero(inside)
            worst = pick[int(np.argmax(drops[pick]))]
            draw_map(out / f"{name}.{rail}.png", box, top.dbu, xs[pick], ys[pick], drops[pick],
                     LIMIT_ANY * volts / 100, volts, outlines=outlines, worst=(xs[worst], ys[worst]), width=900)
            report.say(f"crop {name} {rail}: worst {drops[worst] * 1e3:.2f} mV at ({xs[worst] / top.dbu:.3f}, "
                       f"{ys[worst] / top.dbu:.3f} um)")

    usage = resource.getrusage(resource.RUSAGE_SELF)
    report.say()
    report.say("not judged here: the shares above (each level's sign-off run judges its own 1.2%) and current density")
    report.say("estimated: the top's drop at a tile cell, interpolated between the copy's M6 pin straps above and below, "
               "and never below the top run's figure for that copy")
    report.say(f"run time {time.time() - started:.0f} s, peak memory {usage.ru_maxrss / 1024:.0f} MB")
    report.say("maps: " + ", ".join(sorted(path.name for path in out.glob("*.png"))))
    report.say(f"IR HIERARCHY {'PASS' if verdict else 'FAIL'}")
    report.write(out)
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"IR HIERARCHY ERROR: {error}")
        sys.exit(2)
