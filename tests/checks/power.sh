#!/usr/bin/env bash
# The idle window of the power check must fail when the root gate's enable is held high through it,
# on the line that names the root gate. A frame gate forced open alone passes no clock now, because
# the closed root gate stands in front of it, so the second bad input holds both gates open. It must
# fail on the frame gate, and its clock figure below the unit gates must rise above that of the run
# with the root gate alone.
set -u
cd "$(dirname "$0")/../.."

final=${FINAL_DIR:-build/penticton/final}
work=${POWER_WORK:-build/penticton/checks/power_selftest}
threads=${POWER_THREADS:-2}
mkdir -p "$work"

power_check() {
    python3 scripts/idle_power.py --netlist "$final/penticton.v" --def "$final/penticton.def" \
        --spef "$final/penticton.spef" --windows idle --threads "$threads" "$@"
}

# THREE RUNS
power_check --work "$work/good" > "$work/good.log" 2>&1 &
good_job=$!
power_check --work "$work/root" --define HOLD_ROOT_GATE_OPEN > "$work/root.log" 2>&1 &
root_job=$!
power_check --work "$work/both" --define HOLD_ROOT_GATE_OPEN --define HOLD_FRAME_GATE_OPEN > "$work/both.log" 2>&1
both_status=$?
wait $root_job
root_status=$?
wait $good_job
good_status=$?

# VERDICT
failed=0
if [ "$good_status" -eq 0 ]; then
    echo "design: passes ($(grep -m1 '^idle root gate' "$work/good.log"))"
else
    echo "design: FAILS (exit $good_status), see $work/good.log"
    failed=1
fi

expect_line() {
    local name=$1 status=$2 log=$3 pattern=$4
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "$name: fails as expected ($(grep -Em1 "$pattern" "$log" | cut -c1-140))"
    else
        echo "$name: NOT caught (exit $status), see $log"
        failed=1
    fi
}
expect_line "root gate held open" "$root_status" "$work/root.log" \
    '^idle root gate +u_core_gate\.u_icg: [1-9][0-9]* changes on GCLK, .*FAIL$'
expect_line "root and frame gates held open" "$both_status" "$work/both.log" \
    '^idle datapath gates +[1-9][0-9]* datapath clock gates pass the clock, such as u_datapath\.u_frame_gate\.u_icg FAIL$'

if ! python3 - "$work/good/power_summary.json" "$work/root/power_summary.json" "$work/both/power_summary.json" <<'EOF'
import json
import sys

figures = []
for path in sys.argv[1:]:
    try:
        dynamic = json.load(open(path))["windows"]["idle"]["dynamic_mw"]
        figures.append((dynamic["core trunk above the unit gates"], dynamic["clock below the unit gates"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"clock figures: cannot read {path}: {error}")
        sys.exit(1)
(good_trunk, good_below), (root_trunk, root_below), (both_trunk, both_below) = figures
print(f"core trunk in idle: {good_trunk:.4f} mW on the design, {root_trunk:.4f} mW with the root gate open")
print(f"clock below the unit gates in idle: {root_below:.4f} mW with the root gate open, {both_below:.4f} mW "
      "with the frame gate open too")
sys.exit(0 if root_trunk > good_trunk + 0.001 and both_below > root_below + 0.001 else 1)
EOF
then
    echo "clock figures: did NOT rise"
    failed=1
fi
exit $failed
