#!/usr/bin/env bash
# Runs make steps, up to JOBS at a time, each with its own log, and prints one line a step with its
# time. Every step runs whatever the others do; the lane fails if any step fails.
# Usage: ci_lane.sh JOBS LOG_DIR STEP... (MAKE_FLAGS in the environment goes to every step)
set -u
jobs=$1
logs=$2
shift 2
mkdir -p "$logs"

run_step() {
    local step=$1 start status
    start=$(date +%s)
    make --no-print-directory ${MAKE_FLAGS:-} "$step" > "$logs/$step.log" 2>&1
    status=$?
    echo "$step $status $(( $(date +%s) - start ))" > "$logs/$step.status"
}

lane_start=$(date +%s)
for step in "$@"; do
    rm -f "$logs/$step.status"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    echo "== $step (started at $(( $(date +%s) - lane_start )) s)"
    run_step "$step" &
done
wait

passed=0
failed=0
for step in "$@"; do
    if [ ! -f "$logs/$step.status" ]; then
        echo "FAILED: $step left no status"
        failed=$((failed + 1))
        continue
    fi
    read -r name status seconds < "$logs/$step.status"
    if [ "$status" -eq 0 ]; then
        printf '%-28s PASS %5d s\n' "$step" "$seconds"
        passed=$((passed + 1))
    else
        printf '%-28s FAIL %5d s (exit %d)\n' "$step" "$seconds" "$status"
        tail -20 "$logs/$step.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed, $(( $(date +%s) - lane_start )) s"
[ "$failed" -eq 0 ]
