#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TILE_UTILIZATION = 0.64
UTILIZATION_TOLERANCE = 0.05      # placed tile: taps and repair buffers add about 4 points to the floorplan's 64%
CHANNEL_LIMIT = 12.0
RATIO_RANGE = (7.5, 9.0)
BUMP_PITCH = 50.0
BUMP_HALF = 8.0
KEEP_OUT = 2.0                    # free band between the strip's cells and the tiles
MAX_CHAIN = 2000
TOP_CHAINS = [48, 49, 50, 51]
TILE_CHAINS = [0, 1, 2, 3, 4, 5]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


# LEF

def read_lef(path):
    text = open(path).read()
    sites = {m.group(1): (float(m.group(2)), float(m.group(3)))
             for m in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)}
    macros = {}
    for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        body = m.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for p in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
            use = re.search(r"USE (\w+)", p.group(2))
            pins[p.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "layers": set(re.findall(r"LAYER (\S+) ;", p.group(2)))}
        obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
        kind = re.search(r"CLASS (\w+)", body)
        macros[m.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                              "class": kind.group(1) if kind else "",
                              "pins": pins,
                              "obs": set(re.findall(r"LAYER (\S+) ;", obs.group(1))) if obs else set()}
    return sites, macros


# DEF

def statements(section):
    return [s.strip() for s in re.split(r";\s*\n", section) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "routed": {}, "special": {}}
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, rows, step_x, step_y = m.groups()
        design["rows"].append((site, int(x) / units, int(y) / units, int(count) * int(step_x) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in statements(section("COMPONENTS")):
        m = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        name, master = entry.split()[1:3]
        design["components"][name.replace("\\", "")] = {
            "master": master, "status": m.group(3) if m else "UNPLACED",
            "x": int(m.group(4)) / units if m else None, "y": int(m.group(5)) / units if m else None,
            "orient": m.group(6) if m else None}
    for entry in statements(section("PINS")):
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"pin {name}: orientation {orient} is not read by this check")
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (px + int(x1)) / units, (py + int(y1)) / units,
                               (px + int(x2)) / units, (py + int(y2)) / units))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    for entry in statements(section("NETS")):
        name = entry.split()[1].replace("\\", "")
        design["nets"][name] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
        design["routed"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    for entry in statements(section("SPECIALNETS")):
        name = entry.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    return design


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_box(pin):
    shapes = pin["shapes"]
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def edge_of(box, die, tolerance=0.5):
    x1, y1, x2, y2 = box
    if x2 >= die[2] - tolerance:
        return "east"
    if x1 <= die[0] + tolerance:
        return "west"
    if y2 >= die[3] - tolerance:
        return "north"
    if y1 <= die[1] + tolerance:
        return "south"
    return "inside"


# SCAN CHAINS

def trace_chains(design, macros, bits):
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    loads = design["nets"]
    flops = {name for name, c in design["components"].items()
             if c["master"] in macros and "SI" in macros[c["master"]]["pins"]}
    chains = {}
    problems = []
    seen = set()
    for bit in bits:
        net = pin_net.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        end = None
        while net is not None:
            # Repair may put buffers or inverter pairs on a chain net, so the next SI is searched through them.
            following, reached, queue, visited = [], False, [net], {net}
            while queue:
                current = queue.pop(0)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{bit}]":
                        reached = True
                    elif pin == "SI" and inst in flops and inst not in seen:
                        following.append(inst)
                    elif pin == "A" and inst in design["components"] \
                            and re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                        out = pin_net.get((inst, "Y"))
                        if out and out not in visited:
                            visited.add(out)
                            queue.append(out)
            if len(following) > 1:
                problems.append(f"chain {bit} forks after {length} flops")
            if following:
                seen.add(following[0])
                length += 1
                net = pin_net.get((following[0], "QN")) or pin_net.get((following[0], "Q"))
                continue
            if reached:
                end = bit
            break
        chains[bit] = length
        if end != bit:
            problems.append(f"chain {bit} does not reach scan_out[{bit}]")
    off_chain = len(flops - seen)
    if off_chain:
        problems.append(f"{off_chain} scan flops on no chain")
    return chains, problems


# SETTINGS

def routing_layers(paths):
    found = []
    for path in paths:
        for m in re.finditer(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)(?:\s+-clock\s+(M\d)-(M\d))?", open(path).read()):
            found.append((os.path.basename(path), m.group(2), m.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of fernie_rtr and fernie_tile.")
    parser.add_argument("--top-def", default="build/fernie_rtr/placed.def")
    parser.add_argument("--tile-def", default="build/fernie_tile/placed.def")
    parser.add_argument("--tile-lef", default="build/fernie_tile/views/fernie_tile.lef")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()

    missing = [p for p in (args.top_def, args.tile_def, args.tile_lef) if not os.path.isfile(p)]
    for path in missing:
        report("inputs", False, f"{path} is missing")
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not cell_lefs:
        report("inputs", False, f"no cell LEF under {args.platform}/lef")
    sites, macros = {}, {}
    for path in cell_lefs + [p for p in [args.tile_lef] if os.path.isfile(p)]:
        more_sites, more_macros = read_lef(path)
        sites.update(more_sites)
        macros.update(more_macros)

    # SETTINGS
    top_scripts = sorted(glob.glob(os.path.join(args.flow, "top", "*.tcl")))
    tile_scripts = sorted(glob.glob(os.path.join(args.flow, "tile", "*.tcl")))
    top_layers = routing_layers(top_scripts)
    tile_layers = routing_layers(tile_scripts)
    report("top routing layers in the flow", bool(top_layers) and all(
        layer_index(sig) <= layer_index("M7") and (clock is None or layer_index(clock) <= layer_index("M7"))
        for _, sig, clock in top_layers), "; ".join(f"{f} signal to {s}, clock to {c}" for f, s, c in top_layers)
        or "no set_routing_layers in flow/top")
    report("tile routing layers in the flow", bool(tile_layers) and all(
        layer_index(sig) <= layer_index("M6") and (clock is None or layer_index(clock) <= layer_index("M6"))
        for _, sig, clock in tile_layers), "; ".join(f"{f} signal to {s}, clock to {c}" for f, s, c in tile_layers)
        or "no set_routing_layers in flow/tile")
    setting = None
    for path in tile_scripts:
        m = re.search(r"set utilization ([\d.]+)", open(path).read())
        if m:
            setting = float(m.group(1))
    report("tile utilization setting", setting == TILE_UTILIZATION,
           f"{setting} in flow/tile (target {TILE_UTILIZATION})" if setting is not None else "not found in flow/tile")
    limits = []
    for path in glob.glob(os.path.join(args.flow, "*.mk")) + glob.glob(os.path.join(args.flow, "common", "*.tcl")):
        limits += [int(v) for v in re.findall(r"SCAN_MAX_FLOPS\D{1,40}?(\d+)", open(path).read())]
    report("chain length setting", bool(limits) and max(limits) <= MAX_CHAIN,
           f"SCAN_MAX_FLOPS {sorted(set(limits))} (limit {MAX_CHAIN})" if limits else "SCAN_MAX_FLOPS not found")

    # TILE ABSTRACT
    tile = macros.get("fernie_tile")
    if tile:
        layers = {l for l in set().union(*[p["layers"] for p in tile["pins"].values()]) | tile["obs"]
                  if re.match(r"[MV]\d$", l)}
        report("tile abstract layers", all(1 <= int(l[1]) <= 6 for l in layers),
               f"pins and obstructions on {', '.join(sorted(layers))} (M1 to M6 allowed)")
        supply = {n: p["layers"] for n, p in tile["pins"].items() if p["use"] in ("POWER", "GROUND")}
        report("tile supply pins", bool(supply) and all(l == {"M6"} for l in supply.values()),
               ", ".join(f"{n} on {'/'.join(sorted(l))}" for n, l in supply.items()) or "none")

    # TOP LEVEL
    if os.path.isfile(args.top_def) and tile:
        top = read_def(args.top_def)
        die = top["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        report("outline width", abs(width / BUMP_PITCH - round(width / BUMP_PITCH)) < 1e-6,
               f"{width:.3f} um, a multiple of {BUMP_PITCH:.0f} um is required")
        report("outline ratio", RATIO_RANGE[0] <= width / height <= RATIO_RANGE[1],
               f"{width:.3f} x {height:.3f} um, ratio {width / height:.2f} (about 8:1, {RATIO_RANGE[0]} to {RATIO_RANGE[1]})")

        tiles = sorted((c for n, c in top["components"].items() if c["master"] == "fernie_tile"), key=lambda c: c["x"])
        tile_width, tile_height = tile["size"]
        one_row = len(tiles) == 8 and len({t["y"] for t in tiles}) == 1
        report("tiles in one row", one_row and all(t["orient"] == "N" and t["status"] == "FIXED" for t in tiles),
               f"{len(tiles)} tiles, rows at y = {sorted({t['y'] for t in tiles})}, orientations "
               f"{sorted({t['orient'] for t in tiles})}, status {sorted({t['status'] for t in tiles})}")
        if tiles:
            gaps = [b["x"] - a["x"] - tile_width for a, b in zip(tiles, tiles[1:])]
            margins = [tiles[0]["x"] - die[0], die[2] - tiles[-1]["x"] - tile_width]
            report("channel widths", gaps and max(gaps) <= CHANNEL_LIMIT and min(gaps) > 0,
                   f"{min(gaps):.3f} to {max(gaps):.3f} um (limit {CHANNEL_LIMIT})")
            report("edge margins", sum(margins) <= CHANNEL_LIMIT and min(margins) > 0,
                   f"west {margins[0]:.3f}, east {margins[1]:.3f} um, so {sum(margins):.3f} um across an abutment "
                   f"(limit {CHANNEL_LIMIT})")

            # Above the strip, cells may stand only in the north margin and in the east and west margins, where
            # the port buffers and their hold pads are placed.
            strip_top = min(t["y"] for t in tiles) - KEEP_OUT
            tile_top = min(t["y"] for t in tiles) + tile_height
            row_west, row_east = tiles[0]["x"], tiles[-1]["x"] + tile_width
            cells = [c for c in top["components"].values() if c["master"] in macros
                     and macros[c["master"]]["class"] != "BLOCK" and c["x"] is not None]
            above = []
            for c in cells:
                box = cell_box(c, macros)
                if box[3] > strip_top + 1e-6 and box[1] < tile_top - 1e-6 and box[2] > row_west + 1e-6 \
                        and box[0] < row_east - 1e-6:
                    above.append(c)
            unplaced = [n for n, c in top["components"].items() if c["x"] is None]
            report("keep-outs", not above and not unplaced,
                   f"{len(above)} of {len(cells)} cells between the strip top at {strip_top:.3f} um "
                   f"({KEEP_OUT} um below the tiles) and the tiles' north edge, outside the east and west margins, "
                   f"{len(unplaced)} unplaced")

            outside = {}
            for name, c in top["components"].items():
                m = re.match(r"g_slice\[(\d)\]\.u_express_stage\.", name)
                if not m:
                    continue
                k = int(m.group(1))
                centre = c["x"] + macros[c["master"]]["size"][0] / 2
                span = (tiles[k]["x"] - CHANNEL_LIMIT / 2, tiles[k]["x"] + tile_width + CHANNEL_LIMIT / 2)
                outside.setdefault(k, [0, 0])
                outside[k][0] += 1
                outside[k][1] += not (span[0] <= centre <= span[1])
            report("express stages under their tiles", len(outside) == 8 and all(v[1] == 0 for v in outside.values()),
                   ", ".join(f"stage {k} {v[1]} of {v[0]} outside" for k, v in sorted(outside.items())) or "no stage cells")

        sides = {}
        wrong = []
        for name, pin in top["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["shapes"]:
                wrong.append(f"{name} has no shape")
                continue
            if name.startswith("east_"):
                want = "east"
            elif name.startswith("west_"):
                want = "west"
            elif name.startswith("local"):
                want = "north"
            else:
                want = "south"
            got = edge_of(pin_box(pin), die)
            sides[want] = sides.get(want, 0) + 1
            if got != want:
                wrong.append(f"{name} on {got}, not {want}")
            if want == "north" and tiles:
                k = int(name[5])
                x = (pin_box(pin)[0] + pin_box(pin)[2]) / 2
                if not tiles[k]["x"] <= x <= tiles[k]["x"] + tile_width:
                    wrong.append(f"{name} at x {x:.3f} is not above u_tile{k}")
        report("top pin sides", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
               if wrong else ", ".join(f"{count} on the {side}" for side, count in sorted(sides.items())))

        layers = {s[0] for name, pin in top["pins"].items() if pin["use"] not in ("POWER", "GROUND") for s in pin["shapes"]}
        routed = set().union(*top["routed"].values()) if top["routed"] else set()
        supply_layers = {n: l for n, l in top["special"].items()}
        high = {l for net_layers in supply_layers.values() for l in net_layers if layer_index(l) >= layer_index("M8")}
        report("top routing layers", all(layer_index(l) <= layer_index("M7") for l in layers | routed)
               and set(supply_layers) <= {"VDD", "VSS"},
               f"signal pins on {', '.join(sorted(layers))}, signal wires on {', '.join(sorted(routed)) or 'none yet'}, "
               f"{', '.join(sorted(high)) or 'no M8 or M9'} carry only {', '.join(sorted(supply_layers))}")

        for net, first in (("VDD", BUMP_PITCH / 2), ("VSS", 0.0)):
            pin = top["pins"].get(net)
            expected = set()
            x = first
            while x <= width + 1e-6:
                y = first
                while y <= height + 1e-6:
                    expected.add((round(x, 3), round(y, 3)))
                    y += BUMP_PITCH
                x += BUMP_PITCH
            found = set()
            stray = 0
            for shape in (pin["shapes"] if pin else []):
                layer, x1, y1, x2, y2 = shape
                cx = first + BUMP_PITCH * round((((x1 + x2) / 2) - first) / BUMP_PITCH)
                cy = first + BUMP_PITCH * round((((y1 + y2) / 2) - first) / BUMP_PITCH)
                inside = layer == "M9" and x1 >= cx - BUMP_HALF - 1e-6 and x2 <= cx + BUMP_HALF + 1e-6 \
                    and y1 >= cy - BUMP_HALF - 1e-6 and y2 <= cy + BUMP_HALF + 1e-6
                if inside:
                    found.add((round(cx, 3), round(cy, 3)))
                else:
                    stray += 1
            report(f"{net} bumps", found == expected and stray == 0,
                   f"{len(found)} of {len(expected)} grid points at {first:g} + {BUMP_PITCH:g} i um have an M9 pin, "
                   f"{len(expected - found)} missing, {stray} shapes off the grid")

        chains, problems = trace_chains(top, macros, TOP_CHAINS)
        report("top scan chains", chains and max(chains.values()) <= MAX_CHAIN and not problems,
               ", ".join(f"{b}: {n}" for b, n in chains.items()) + f" flops (limit {MAX_CHAIN})"
               + ("; " + "; ".join(problems) if problems else ""))

    # TILE LEVEL
    if os.path.isfile(args.tile_def):
        tile_design = read_def(args.tile_def)
        heights = {s: sites[s][1] for s in sites}
        core = sum(w * heights.get(site, 0.27) for site, x, y, w in tile_design["rows"])
        area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                   for c in tile_design["components"].values() if c["master"] in macros
                   and not re.match(r"(FILLER|DECAP)", c["master"]))
        utilization = area / core if core else 0.0
        report("tile utilization", abs(round(utilization, 3) - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
               f"{100 * utilization:.1f}% of {core:.1f} um2 of rows (target {100 * TILE_UTILIZATION:.0f}% "
               f"+-{100 * UTILIZATION_TOLERANCE:.0f} points)")
        die = tile_design["die"]
        wrong = []
        for name, pin in tile_design["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
                continue
            want = "east" if name.startswith("ring_east") else "west" if name.startswith("ring_west") \
                else "north" if name.startswith("local") else "south"
            got = edge_of(pin_box(pin), die)
            if got != want:
                wrong.append(f"{name} on {got}, not {want}")
        report("tile pin sides", not wrong, "; ".join(wrong[:5]) if wrong else
               f"{len(tile_design['pins'])} pins: ring east and west, local north, the rest south")
        routed = set().union(*tile_design["routed"].values()) if tile_design["routed"] else set()
        report("tile routing", all(layer_index(l) <= layer_index("M6") for l in routed),
               f"signal wires on {', '.join(sorted(routed)) or 'none yet'} (M6 at most)")
        chains, problems = trace_chains(tile_design, macros, TILE_CHAINS)
        report("tile scan chains", chains and max(chains.values()) <= MAX_CHAIN and not problems,
               ", ".join(f"{b}: {n}" for b, n in chains.items()) + f" flops (limit {MAX_CHAIN})"
               + ("; " + "; ".join(problems) if problems else ""))

    failed = results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} floorplan check: {len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL floorplan check: {type(error).__name__}: {error}")
        sys.exit(1)
