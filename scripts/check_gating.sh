#!/usr/bin/env bash
# The power bench's windows on the RTL. In each idle window the root gate must pass no clock edge once
# the block has been quiet for the bench's idle gap. In the frame window the accumulators must take one
# edge for each accumulate cycle of the schedule. The bench's own checks must pass in every window.
# The windows run side by side.
# Usage: check_gating.sh RTL_DIR WORK [WINDOW ...]
set -u
cd "$(dirname "$0")/.."

rtl=${1:?rtl folder}
work=${2:?work folder}
shift 2
windows=("$@")
[ ${#windows[@]} -gt 0 ] || windows=(frame idle idle_partial idle_waiting idle_armed)
if [ -z "${SIM_COMMAND:-}" ]; then
    echo "gating check: SIM_COMMAND is not set (the simulator's command from tools/)"
    exit 1
fi
mkdir -p "$work"

# FILE LIST
# The RTL files in the order of design.json, taken from the given folder.
list=$work/gating.f
{
    echo "+define+RTL_GATING_CHECK"
    ls tb/models/*.sv
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|"
    echo scripts/sim_power_tb.sv
} > "$list" || exit 1
while read -r file; do
    case "$file" in
        +*) ;;
        *) [ -f "$file" ] || { echo "gating check: no file $file"; exit 1; } ;;
    esac
done < "$list"

# RUNS
declare -A job
for window in "${windows[@]}"; do
    command=${SIM_COMMAND//\{files\}/$list}
    command=${command//\{top\}/sim_power_tb}
    command=${command//\{plusargs\}/+case=tests/cases/workload +window=$window}
    bash -c "$command" > "$work/$window.log" 2>&1 &
    job[$window]=$!
done

# VERDICT
failed=0
for window in "${windows[@]}"; do
    wait "${job[$window]}"
    status=$?
    log=$work/$window.log
    if [ "$window" = frame ]; then
        figure=$(sed -n 's/^POWER ACC_EDGES \([0-9]* in [0-9]* frames\)$/accumulator edges \1/p' "$log")
    else
        figure=$(sed -n 's/^POWER ROOT_EDGES \([0-9]* in [0-9]* cycles\)$/root gate edges \1/p' "$log")
    fi
    if [ "$status" -eq 0 ] && [ -n "$figure" ] && grep -q "^POWER BENCH PASS $window\$" "$log"; then
        echo "$window: PASS ($figure)"
    else
        echo "$window: FAIL (exit $status, ${figure:-no figure}), see $log"
        grep -m3 'POWER BENCH FAIL' "$log" | cut -c1-200
        failed=1
    fi
done
exit $failed
