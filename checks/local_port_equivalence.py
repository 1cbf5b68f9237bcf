#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MITER = os.path.join(HERE, "local_port_miter.v")
COMPARE = os.path.join(HERE, "local_port_compare.sv")
ENVIRONMENT = os.path.join(HERE, "local_port_environment.sv")
CLOCK_GATE = os.path.join(HERE, "clock_gate_cell.v")
COVER_DEPTH = 40

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True, help="local_port.sv of the release that the RTL must match")
parser.add_argument("--work", required=True)
parser.add_argument("--liberty", action="append", default=[], help="Liberty file that gives the kit cells' functions")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("rtl", nargs="+", help="the RTL files of the tile, rtl/local_port.sv among them")
args = parser.parse_args()


def stop(message, status=3):
    print(f"LOCAL PORT EQUIVALENCE FAIL: {message}")
    sys.exit(status)


# INPUTS
for tool in ("sby", "yosys", "yosys-abc", "yices-smt2"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")
for path in [args.golden, MITER, COMPARE, ENVIRONMENT, CLOCK_GATE] + args.rtl + args.liberty:
    if not os.path.isfile(path):
        stop(f"{path} is missing")
if not args.liberty:
    stop("no Liberty file for the kit cells")
ported = [path for path in args.rtl if os.path.basename(path) == "local_port.sv"]
if len(ported) != 1:
    stop("the RTL list must name local_port.sv exactly once")
names = [os.path.basename(path) for path in args.rtl]
if len(set(names)) != len(names):
    stop("two RTL files have the same name")

# WORK FOLDER
# Each side reads its own copy of the files, so the two local_port modules never meet.
work = os.path.abspath(args.work)
shutil.rmtree(work, ignore_errors=True)
for side in ("golden", "new"):
    os.makedirs(os.path.join(work, side))
    for path in args.rtl:
        source = args.golden if side == "golden" and path == ported[0] else path
        shutil.copy(source, os.path.join(work, side, os.path.basename(path)))
for path in (MITER, COMPARE, ENVIRONMENT, CLOCK_GATE):
    shutil.copy(path, work)
cells = [f"read_liberty -ignore_miss_func {path}" for path in args.liberty]
files = " ".join(names)


def write_job(name, tasks, options, engines, script, inputs):
    with open(os.path.join(work, f"{name}.sby"), "w") as out:
        if tasks:
            out.write("[tasks]\n" + "\n".join(tasks) + "\n\n")
        out.write("[options]\n" + "\n".join(options) + "\nmulticlock on\n\n")
        out.write("[engines]\n" + "\n".join(engines) + "\n\n")
        out.write("[script]\n" + "\n".join(script) + "\n\n")
        out.write("[files]\n" + "\n".join(os.path.join(work, item) for item in inputs) + "\n")


# PORT MITER
# Each side is flattened into one module and renamed before the miter joins them.
def read_side(side, module):
    return cells + [
        f"read_slang clock_gate_cell.v {' '.join(side + '/' + name for name in names)} local_port_compare.sv "
        "--top local_port_compare",
        "hierarchy -check -top local_port_compare",
        "proc",
        "flatten",
        "select -assert-none t:*_ASAP7_75t_*",
        f"rename local_port_compare {module}",
        f"design -stash {side}",
    ]


write_job("local_port", ["prove", "cover"],
          ["prove: mode prove", "cover: mode cover", f"cover: depth {COVER_DEPTH}"],
          ["prove: abc pdr", "cover: smtbmc yices"],
          read_side("golden", "golden_port") + read_side("new", "new_port") + [
              "design -copy-from golden -as golden_port golden_port",
              "design -copy-from new -as new_port new_port",
              "read_verilog -formal local_port_miter.v",
              "hierarchy -check -top local_port_miter",
              "proc",
              "flatten",
          ],
          ["golden", "new", "local_port_miter.v", "local_port_compare.sv", "clock_gate_cell.v"])

# TILE ENVIRONMENT
# The miter takes a valid ejected flit to come with eject_wanted and eject_room. This job proves that the tile's
# allocator keeps to that, on the tile's own RTL.
write_job("environment", [], ["mode prove"], ["abc pdr"],
          cells + [
              f"read_slang clock_gate_cell.v {' '.join('new/' + name for name in names)} local_port_environment.sv "
              "--top fernie_tile",
              "hierarchy -check -top fernie_tile",
              "proc",
              "flatten",
              "select -assert-none t:*_ASAP7_75t_*",
          ],
          ["new", "local_port_environment.sv", "clock_gate_cell.v"])

# PROOFS
# The port proof, its reach cover and the environment proof run side by side, one solver each.
environment = dict(os.environ, TMPDIR="/tmp")
start = time.time()
runs = [
    subprocess.Popen(["sby", "-j", "2", "-f", "local_port.sby", "prove", "cover"], cwd=work, env=environment,
                     stdout=open(os.path.join(work, "local_port.log"), "w"), stderr=subprocess.STDOUT),
    subprocess.Popen(["sby", "-f", "environment.sby"], cwd=work, env=environment,
                     stdout=open(os.path.join(work, "environment.log"), "w"), stderr=subprocess.STDOUT),
]
timed_out = False
for run in runs:
    try:
        run.wait(timeout=max(1, args.timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        timed_out = True
        run.terminate()
        run.wait()
seconds = round(time.time() - start)
log = open(os.path.join(work, "local_port.log")).read()
environment_log = open(os.path.join(work, "environment.log")).read()


def task_result(text, task):
    # The log pads an hour of one digit with a space.
    done = re.findall(rf"^SBY\s+\S+\s+\[[^\]]*{task}\] DONE \((\w+), rc=(\d+)\)", text, re.M)
    return done[-1][0] if done else None


# The model build shows width mismatches between the miter and either port as warnings only.
model_log = os.path.join(work, "local_port_prove", "model", "design.log")
if os.path.isfile(model_log):
    resized = [line.strip() for line in open(model_log) if "Resizing cell port" in line]
    if resized:
        print("\n".join(resized[:5]))
        stop("the miter's ports do not match the local port")

prove = task_result(log, "local_port_prove")
cover = task_result(log, "local_port_cover")
tile = task_result(environment_log, "environment")
print(f"port proof: {prove or 'no result'}, reach cover: {cover or 'no result'}, "
      f"tile environment proof: {tile or 'no result'}, {seconds} s")

# RESULT
# 0 on both proofs with the cover reached, 1 on a difference at the ports, 2 on no answer, 3 when the check could
# not run, the tile breaks the miter's assumptions or the assumptions leave the full queues unreached.
if prove == "FAIL":
    failed = re.findall(r"failed assertion local_port_miter\.(\w+) at \S+ step (\d+)", log)
    if not failed:
        stop("the proof failed without naming an output")
    for output, step in failed:
        print(f"differs: {output} at step {step}, clock cycle {int(step) // 2} from the first edge")
    trace = re.search(r"counterexample trace: (\S+)", log)
    if trace:
        print(f"trace: {os.path.join(work, trace.group(1))}")
    stop(f"the local port differs from the release at its outputs ({seconds} s)", 1)
if timed_out:
    open_jobs = [name for name, result in (("port proof", prove), ("tile environment proof", tile)) if result is None]
    stop(f"no answer from the {' and the '.join(open_jobs) or 'reach cover'} within {args.timeout} s", 2)
for name, result, text in (("port proof", prove, log), ("tile environment proof", tile, environment_log)):
    if result is None or result == "ERROR":
        print("\n".join([line for line in text.splitlines() if "ERROR" in line or "error" in line][:10]))
        stop(f"the {name} did not run")
if tile == "FAIL":
    stop("the tile lets a valid flit reach the local port without eject_wanted or eject_room, see "
         f"{os.path.join(work, 'environment')}")
for name, result in (("port proof", prove), ("tile environment proof", tile)):
    if result != "PASS":
        stop(f"the {name} ended {result}", 2)
if cover != "PASS":
    stop(f"the reach cover ended {cover or 'with no result'}, so the proof may rest on contradicting assumptions")
print(f"LOCAL PORT EQUIVALENCE PASS: every output equal after reset, unbounded, and the tile keeps to the "
      f"assumptions, {seconds} s")
