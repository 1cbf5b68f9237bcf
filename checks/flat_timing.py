#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib

CHECK = re.compile(r"^check (\S+) (-?\d+\.\d+) (min|max) (-?\d+\.\d+) (.+)$")
NOTE = re.compile(r"^note (\S+) (\S+) (.+)$")
SDC = {"func": "constraints/fernie_rtr.func.sdc", "shift": "constraints/fernie_rtr.shift.sdc"}
CLOCKS = {"func": ["clk", "pclk"], "shift": ["scan_clk"]}


class Session:
    def __init__(self, mode, corner, folder):
        self.mode = mode
        self.corner = corner
        self.folder = folder
        self.process = None
        self.log = None
        self.started = 0.0
        self.seconds = 0.0
        self.peak_mb = 0.0
        self.status = None
        self.timed_out = False

    @property
    def name(self):
        return f"{self.mode} {self.corner}"


# SESSIONS

def start(session, args):
    os.makedirs(session.folder, exist_ok=True)
    for stale in ("figures.txt", "paths.rpt"):
        if os.path.exists(os.path.join(session.folder, stale)):
            os.remove(os.path.join(session.folder, stale))
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": session.mode,
        "FLAT_OUT": session.folder,
        "FLAT_LIBS": os.environ[f"LIBS_{session.corner}"],
        "FLAT_SDC": SDC[session.mode],
        "TILE_NETLIST": args.tile_netlist,
        "TOP_NETLIST": args.top_netlist,
        "TILE_SPEF": args.tile_spef,
        "TOP_SPEF": args.top_spef,
        "TILE_SPEF_COPIES": " ".join(args.copies),
        "FLAT_OFFSETS": " ".join(args.offset_names),
    })
    session.log = open(os.path.join(session.folder, "session.log"), "w")
    session.process = subprocess.Popen(shlex.split(args.timer) + [args.script], env=env, stdout=session.log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
    session.started = time.time()
    print(f"started {session.name}", flush=True)


def finish(session, status, usage):
    session.status = status
    session.seconds = time.time() - session.started
    session.peak_mb = usage.ru_maxrss / 1024.0
    session.log.close()
    print(f"finished {session.name} in {session.seconds:.0f} s, {session.peak_mb:.0f} MB, exit status {status}",
          flush=True)


# Children are reaped with wait4, which gives each session's own peak memory.
def run_all(sessions, args):
    waiting = list(sessions)
    running = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            session = waiting.pop(0)
            start(session, args)
            running[session.process.pid] = session
        time.sleep(1)
        for pid, session in list(running.items()):
            done, status, usage = os.wait4(pid, os.WNOHANG)
            if done == 0 and time.time() - session.started > args.timeout:
                os.killpg(pid, signal.SIGKILL)
                done, status, usage = os.wait4(pid, 0)
                session.timed_out = True
            if done == 0:
                continue
            session.process.returncode = os.waitstatus_to_exitcode(status)
            finish(session, session.process.returncode, usage)
            del running[pid]


# JUDGEMENT

def judge(session, copies_expected):
    checks, notes, problems = [], {}, []
    if session.timed_out:
        problems.append("ran past the time limit of a session")
    elif session.status != 0:
        with open(os.path.join(session.folder, "session.log"), errors="replace") as handle:
            last = ([line.strip() for line in handle if line.strip()] or ["an empty log"])[-1]
        problems.append(f"the timer stopped with exit status {session.status} after: {last}")
    with open(os.path.join(session.folder, "session.log"), errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith("[ERROR")]
    if errors and session.status == 0:
        problems.append(f"{len(errors)} errors in the log, the first: {errors[0]}")
    path = os.path.join(session.folder, "figures.txt")
    if not os.path.exists(path):
        problems.append("no figures were written")
        return checks, notes, problems
    lines = open(path).read().splitlines()
    complete = bool(lines) and lines[-1] == "done"
    if not complete:
        problems.append("the figures end before the last step")
    for line in lines:
        if line == "done":
            continue
        match = CHECK.match(line)
        if match:
            name, value, side, limit, where = match.groups()
            checks.append((name, float(value), side, float(limit), where))
            continue
        match = NOTE.match(line)
        if match:
            notes[match.group(1)] = (match.group(2), match.group(3))
            continue
        problems.append(f"unparsed line: {line}")
    copies = [copy for copy in notes.get("tile_copies", ("0", ""))[1].split(",") if copy]
    if len(copies) != copies_expected:
        problems.append(f"{len(copies)} tile copies found, {copies_expected} expected")
    wanted = ["unannotated_drivers", "partially_annotated_drivers", "setup_ps", "hold_ps"]
    wanted += [f"port_skew_{clock}_ps" for clock in CLOCKS[session.mode]]
    wanted += [f"tile_hold_{copy}_ps" for copy in copies]
    if session.mode == "func":
        wanted.append("clock_to_pin_ps")
    names = [check[0] for check in checks]
    absent = [name for name in wanted if name not in names]
    if absent and complete:
        problems.append(f"no figure {', '.join(absent)}")
    elif absent:
        problems.append(f"{len(absent)} figures not reached")
    return checks, notes, problems


# Each level's own figures of the same layout, as the flow reported them, are set beside the flat ones as notes.
def flow_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    try:
                        figures[words[0]] = float(words[1])
                    except ValueError:
                        pass
    except OSError as error:
        return None, str(error)
    return figures, None


def flow_notes(session, row, top, tile):
    corner = session.corner.lower()
    tile_scene = corner if session.mode == "func" else f"shift_{corner}"
    pairs = [("setup_ps", top, f"{session.mode}_{corner}_setup_ps", "the top's final report"),
             ("hold_ps", top, f"{session.mode}_{corner}_hold_ps", "the top's final report")]
    holds = [value for key, value in row.items() if key.startswith("tile_hold_")]
    if holds:
        row = dict(row, tile_hold_ps=min(holds))
        pairs.append(("tile_hold_ps", tile, f"hold_{tile_scene}_ps", "the tile's routed report"))
    lines = []
    for name, figures, key, source in pairs:
        if name in row and figures and key in figures:
            lines.append(f"NOTE {session.name} {name} {row[name]:.2f} flat against {figures[key]:.2f} in {source} "
                         f"({row[name] - figures[key]:+.2f})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--script", default="checks/flat_timing.tcl")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--copies", required=True, nargs="+", help="tile instances that read the tile's SPEF")
    parser.add_argument("--tile-copies", type=int, default=8, help="tile instances that the top must hold")
    parser.add_argument("--tile-summary", required=True, help="the tile's routed summary, for notes")
    parser.add_argument("--top-summary", required=True, help="the top's final summary, for notes")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", help="sign-off configuration whose [[timing.offset]] registers are clocked apart")
    args = parser.parse_args()

    # INPUTS
    failures = []
    if not args.timer.strip():
        failures.append("no timer command line")
    for path in (args.script, args.tile_netlist, args.top_netlist, args.tile_spef, args.top_spef,
                 *(SDC[mode] for mode in args.modes)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing or empty input {path}")
    # The tile's registers that sign-off lists as clocked apart from the mean are held to the same list here.
    args.offset_names = []
    if args.offsets:
        try:
            with open(args.offsets, "rb") as handle:
                offsets = tomllib.load(handle).get("timing", {}).get("offset", [])
            args.offset_names = [name for entry in offsets for name in entry.get("name", [])]
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"cannot read the offsets of {args.offsets}: {error}")
        if not args.offset_names and not failures:
            failures.append(f"{args.offsets} lists no [[timing.offset]] register")
    for corner in args.corners:
        if not os.environ.get(f"LIBS_{corner}", "").strip():
            failures.append(f"no Liberty files in LIBS_{corner}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("FLAT TIMING FAIL: the check could not start")
        return 1
    os.makedirs(args.out, exist_ok=True)

    began = time.time()
    sessions = [Session(mode, corner, os.path.join(args.out, f"{mode}.{corner}"))
                for mode in args.modes for corner in args.corners]
    run_all(sessions, args)

    # RESULTS
    lines, table = [], []
    broken = failed = total = 0
    tile_holds = []
    top_figures, top_reason = flow_figures(args.top_summary)
    tile_figures, tile_reason = flow_figures(args.tile_summary)
    for session in sessions:
        checks, notes, problems = judge(session, args.tile_copies)
        for problem in problems:
            lines.append(f"FAIL {session.name}: {problem} (log {session.folder}/session.log)")
        broken += bool(problems)
        row = {"session": session.name, "seconds": session.seconds, "peak_mb": session.peak_mb}
        for name, value, side, limit, where in checks:
            passed = value >= limit if side == "min" else value <= limit
            total += 1
            failed += not passed
            bound = f"at least {limit:g}" if side == "min" else f"at most {limit:g}"
            lines.append(f"{'PASS' if passed else 'FAIL'} {session.name} {name} {value:.2f} ({bound}) {where}")
            row[name] = value
            if name.startswith("tile_hold_"):
                tile_holds.append((value, session.name, name[len("tile_hold_"):-len("_ps")]))
        for name, (value, where) in sorted(notes.items()):
            if name != "tile_copies":
                lines.append(f"NOTE {session.name} {name} {value} {where}")
        lines += flow_notes(session, row, top_figures, tile_figures)
        table.append(row)

    if tile_holds:
        worst, where, copy = min(tile_holds)
        lines.append(f"NOTE worst hold inside a tile copy {worst:.2f} ps ({where}, {copy})")
    for reason in (top_reason, tile_reason):
        if reason:
            lines.append(f"NOTE no comparison with the flow's figures: {reason}")

    # SUMMARY
    columns = [("setup_ps", "setup"), ("hold_ps", "hold"), ("port_skew_clk_ps", "skew clk"),
               ("port_skew_pclk_ps", "skew pclk"), ("port_skew_scan_clk_ps", "skew scan"),
               ("clock_to_pin_ps", "clock-pin")]
    summary = [f"{'session':10}" + "".join(f"{title:>11}" for _, title in columns) + f"{'tile hold':>11}"
               + f"{'time':>7}{'memory':>9}"]
    for row in table:
        cells = [row.get(key) for key, _ in columns]
        holds = [value for key, value in row.items() if key.startswith("tile_hold_")]
        cells.append(min(holds) if holds else None)
        text = "".join(f"{'-':>11}" if cell is None else f"{cell:11.2f}" for cell in cells)
        summary.append(f"{row['session']:10}{text}{row['seconds']:6.0f}s{row['peak_mb']:7.0f}MB")
    summary.append(f"figures in ps; whole run {time.time() - began:.0f} s, {min(args.jobs, len(sessions))} "
                   f"sessions at a time")
    if broken:
        verdict = f"FLAT TIMING FAIL: {broken} session(s) could not be judged in full, {failed} of {total} checks failed"
    elif failed:
        verdict = f"FLAT TIMING FAIL: {failed} of {total} checks failed"
    else:
        verdict = f"FLAT TIMING PASS: {total} checks"
    report = "\n".join(lines + [""] + summary + [verdict]) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if broken or failed else 0


if __name__ == "__main__":
    sys.exit(main())
