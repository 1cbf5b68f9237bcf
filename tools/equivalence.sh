#!/usr/bin/env bash
set -u

usage() {
    echo "usage: equivalence.sh --top MODULE --netlist FILE --work DIR [--clock PORT].. [--hold PORT=VALUE]..
       [--drop-output PORT].. [--blackbox MODULE].. [--reset PORT=VALUE].. [--hints DIR] [--threads N]
       [--budget SECONDS] -- RTL.." >&2
    exit 3
}

fail() {
    echo "EQUIVALENCE FAIL ${top:-?}: $1"
    exit "${2:-3}"
}

# ARGUMENTS
top=""
netlist=""
work=""
hints=""
threads=4
budget=600
clocks=()
holds=()
resets=()
outputs=()
boxes=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --hold) holds+=("$2"); shift 2 ;;
        --reset) resets+=("$2"); shift 2 ;;
        --drop-output) outputs+=("$2"); shift 2 ;;
        --blackbox) boxes+=("$2"); shift 2 ;;
        --hints) hints=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
sources=("$@")

[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$work" ] || usage
[ ${#sources[@]} -gt 0 ] || fail "no RTL files given"
[ ${#clocks[@]} -gt 0 ] || fail "no clock given"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "RTL file $source is missing"
done
read -r -a libraries <<< "${LIBS_SS:-}"
[ ${#libraries[@]} -gt 0 ] || fail "LIBS_SS names no Liberty file"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in the folder it runs in, so it runs in the resolved
# work folder and reads everything from in/ below it.
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work"/job.yaml "$work"/report.json "$work"/check.log "$work"/run.log "$work"/reference.log
mkdir -p "$work/in"

# REFERENCE
# The reference is the RTL as one flat module of word-level cells, with the dropped outputs and the black boxes'
# contents left out. in/reference.v.boxes carries the boxes' ports to both sides.
reference_options=(--top "$top" --findings "$work/in/reference.findings" -o "$work/in/reference.v")
for library in "${libraries[@]}"; do reference_options+=(--lib "$library"); done
for box in "${boxes[@]}"; do reference_options+=(--blackbox "$box"); done
for port in "${outputs[@]}"; do reference_options+=(--remove-port "$port"); done
gatesyn ref "${reference_options[@]}" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "the reference of $top was not written"; }
if grep -q "^stop" "$work/in/reference.findings"; then
    grep "^stop" "$work/in/reference.findings"
    fail "the reference of $top was refused"
fi

# NETLIST COPY
# Each dropped output leaves the port list and becomes a wire, so that its driver stays and nothing else changes.
drop_list=$(IFS=,; echo "${outputs[*]}")
awk -v drop="$drop_list" '
    BEGIN { count = split(drop, names, ","); for (i = 1; i <= count; i++) dropped[names[i]] = 1 }
    function port_name(line) { sub(/^[ \t]+/, "", line); sub(/[,);].*$/, "", line); return line }
    /^module / { header = 1 }
    header && (port_name($0) in dropped) {
        if ($0 ~ /\);/) {
            sub(/,[ \t]*$/, "", previous)
            print previous ");"
            header = 0
            held = 0
        }
        next
    }
    header && /\);/ { if (held) print previous; print; header = 0; held = 0; next }
    header { if (held) print previous; previous = $0; held = 1; next }
    /^[ \t]*output / {
        name = $NF; sub(/;$/, "", name)
        if (name in dropped) { sub(/output/, "wire") }
    }
    { print }
' "$netlist" > "$work/in/netlist.v" || fail "the netlist copy of $top was not written"
for port in "${outputs[@]}"; do
    grep -Eq "^[[:space:]]*wire( \[[0-9]+:[0-9]+\])? $port;" "$work/in/netlist.v" \
        || fail "output $port was not found in $netlist"
done

if [ -n "$hints" ]; then
    if [ -d "$hints" ]; then
        cp -r "$hints" "$work/in/hints"
    else
        echo "no synthesis stages in $hints, so the proof runs without hints"
        hints=""
    fi
fi

# JOB
quoted() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    if [ ${#holds[@]} -gt 0 ]; then
        constants=""
        for hold in "${holds[@]}"; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done
        echo "constants: {$constants}"
    fi
    # A named reset is held for eight ticks, past the top's four-cycle release of its clk side, and registers that no
    # reset sets power up as any value chosen after it.
    if [ ${#resets[@]} -gt 0 ]; then
        reset_map=""
        for reset in "${resets[@]}"; do reset_map+="${reset_map:+, }${reset%%=*}: ${reset#*=}"; done
        echo "reset: {$reset_map}"
        echo "reset_cycles: 8"
        echo "unset_registers: chosen_after_reset"
    fi
    # The pulse guard is turned off where there are several clocks, so glitches on clocks and resets and the
    # clock crossings are not checked at that level.
    if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
    if [ -n "$hints" ]; then echo "hints: ['in/hints']"; fi
    echo "report_json: 'report.json'"
    echo "log_file: 'check.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$work/job.yaml"

# PROOF
start=$(date +%s)
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -m1 "Verdict:" "$work/run.log" | sed 's/^.*Verdict: //' | cut -c1-400

# RESULT
# Only exit 0 with an EQUIVALENT report and no open point is a proof. This script ends with 0 on a proof, 1 on a
# difference, 2 on no answer or a time-out, and 3 when the check could not run.
summary=$(python3 - "$work/report.json" <<'EOF' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
points = [design["compare_points"] for design in report["designs"]]
opened = sum(p["open"] + p["agreed_open"] + p["broken"] + p["one_sided"] for p in points)
compared = report["comparison"]["compare_points_compared"]
opened += report["comparison"]["compare_points_comparable"] - compared
boxes = report["counted"]["box_pins_compared"]
print(report["verdict"], compared, boxes, opened)
EOF
)
read -r verdict compared box_pins opened <<< "${summary:-none 0 0 0}"
case $status in
    0)
        if [ "$verdict" = EQUIVALENT ] && [ "$opened" = 0 ]; then
            echo "EQUIVALENCE PASS $top: $compared points, $box_pins of them box pins, $seconds s"
            exit 0
        fi
        fail "exit 0 without a clean report ($verdict, $opened open points)" 3 ;;
    1) fail "the netlist differs from the RTL, see $work/run.log ($seconds s)" 1 ;;
    2) fail "no answer, points undecided or the budget spent ($seconds s)" 2 ;;
    124) fail "stopped after $seconds s" 2 ;;
    *) tail -5 "$work/run.log"; fail "the check could not run (exit $status, $seconds s)" 3 ;;
esac
