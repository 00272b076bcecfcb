#!/usr/bin/env bash
# Sessions run side by side and share THREADS. Each timing session holds the routed design and
# its parasitics in memory, about 2.5 GB, and spends most of its time in one thread reading the SDC.
# A session still running after ROUTED_TIME_LIMIT seconds is stopped and fails.
set -u
cd "$(dirname "$0")/.."

work=${ROUTED_WORK:-build/routedcheck}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
limit=${ROUTED_TIME_LIMIT:-1800}
mkdir -p "$work"
passed=0
failed=0
start=$SECONDS

# SESSIONS
# name mode corner steps; the layout session reads no timing data.
sessions=(
    "routed_layout func slow layout drc"
    "routed_func_slow func slow constraints slack"
    "routed_func_fast func fast slack"
    "routed_shift_slow shift slow constraints slack"
    "routed_shift_fast shift fast slack"
)
share=$(( threads / (${#sessions[@]} - 1) ))
[ "$share" -ge 1 ] || share=1

declare -A process
for session in "${sessions[@]}"; do
    read -r name mode corner steps <<< "$session"
    rm -f "$work/$name.txt"
    THREADS=$share CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_STEPS="$steps" CHECK_REPORT="$work/$name.txt" \
        /usr/bin/time -f "$name: %e s, %M kB" -o "$work/$name.time" \
        timeout "$limit" openroad -no_init -exit scripts/check_routed.tcl > "$work/$name.log" 2>&1 &
    process[$name]=$!
done

# RESULTS
for session in "${sessions[@]}"; do
    read -r name _ <<< "$session"
    wait "${process[$name]}"
    status=$?
    last=$(tail -n 1 "$work/$name.txt" 2>/dev/null)
    grep -v '^[0-9]* passed, [0-9]* failed$' "$work/$name.txt" 2>/dev/null
    if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
        if [ "$status" -ne 0 ] && [ "${BASH_REMATCH[2]}" -eq 0 ]; then
            echo "$name: exit $status with no failed item, see $work/$name.log"
            failed=$((failed + 1))
        fi
    else
        echo "$name: ended without its count (exit $status), see $work/$name.log"
        failed=$((failed + 1))
    fi
    echo "($(cat "$work/$name.time" 2>/dev/null | tail -n 1))"
done

echo "(all sessions: $((SECONDS - start)) s with $share thread(s) each)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
