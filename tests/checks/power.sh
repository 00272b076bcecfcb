#!/usr/bin/env bash
# The idle window of the power check must fail when the frame gate is held open through it, and
# its clock figure below the gates must then rise above that of the same window on the design.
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

# BOTH RUNS
power_check --work "$work/good" > "$work/good.log" 2>&1 &
good_job=$!
power_check --work "$work/bad" --define HOLD_FRAME_GATE_OPEN > "$work/bad.log" 2>&1
bad_status=$?
wait $good_job
good_status=$?

# VERDICT
failed=0
if [ "$good_status" -eq 0 ]; then
    echo "design: passes ($(grep -m1 '^datapath gates idle' "$work/good.log"))"
else
    echo "design: FAILS (exit $good_status), see $work/good.log"
    failed=1
fi
pattern='^datapath gates idle +[0-9]+ datapath clock gates pass the clock, such as u_datapath\.u_frame_gate\.u_icg .*FAIL$'
if [ "$bad_status" -ne 0 ] && grep -Eq "$pattern" "$work/bad.log"; then
    echo "frame gate held open: fails as expected ($(grep -Em1 "$pattern" "$work/bad.log" | cut -c1-120))"
else
    echo "frame gate held open: NOT caught (exit $bad_status), see $work/bad.log"
    failed=1
fi
if ! python3 - "$work/good/power_summary.json" "$work/bad/power_summary.json" <<'EOF'
import json
import sys

figures = []
for path in sys.argv[1:]:
    try:
        figures.append(json.load(open(path))["windows"]["idle"]["dynamic_mw"]["clock below the gates"])
    except (OSError, KeyError, ValueError) as error:
        print(f"clock figure: cannot read {path}: {error}")
        sys.exit(1)
good, bad = figures
print(f"clock below the gates in idle: {good:.4f} mW on the design, {bad:.4f} mW with the frame gate open")
sys.exit(0 if bad > good + 0.001 else 1)
EOF
then
    echo "clock figure: did NOT rise"
    failed=1
fi
exit $failed
