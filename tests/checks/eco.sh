#!/usr/bin/env bash
# The ECO stage must refuse a base with another checksum and fail each bad ECO at its own line
# of the base check. Usage: eco.sh WORK, with BASE, THREADS, ECO_TRIAL and ECO_BASE_SHA256 (the
# base's true checksum) in the environment. WORK stands as the build folder, so that each case
# works in WORK/eco/NAME. The four cases run side by side, each in its own folder with its own
# log, and their lines are printed in order once all have ended.
set -u
cd "$(dirname "$0")/../.."

work=$1
mkdir -p "$work"

# expect NAME ECO PATTERN SETTING...: the stage must fail on ECO and print PATTERN. Each ECO run
# takes two jobs at a time.
expect() {
    local name=$1 eco=$2 pattern=$3
    shift 3
    local log=$work/$name.log start=$SECONDS
    rm -rf "$work/eco/$(basename "$eco")"
    make --no-print-directory -j2 --output-sync=target eco ECO="$eco" BUILD="$work" BASE="$BASE" \
        THREADS="$THREADS" "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "$name: fails as expected in $((SECONDS - start)) s"
        grep -Em1 "$pattern" "$log" | cut -c1-400
        return 0
    fi
    echo "$name: NOT caught (exit $status), see $log; its last lines:"
    tail -15 "$log" | cut -c1-300 | sed 's/^/  /'
    return 1
}

# require NAME PATTERN FILE MESSAGE: a further condition on a case that failed as expected.
require() {
    if ! grep -Eq "$2" "$3"; then
        echo "$1: $4"
        return 1
    fi
}

# WRONG CHECKSUM
# Refused before its folder is made.
wrong_checksum() {
    expect wrong_checksum "$ECO_TRIAL" '^eco: REFUSED, .* has SHA-256 [0-9a-f]{64}, expected 0{64}$' \
        ECO_BASE_SHA256=0000000000000000000000000000000000000000000000000000000000000000 || return 1
    if [ -e "$work/eco/$(basename "$ECO_TRIAL")" ]; then
        echo "wrong_checksum: the refused run wrote $work/eco/$(basename "$ECO_TRIAL")"
        return 1
    fi
}

# MOVED CELL
# Caught by the instance comparison right after the edits, before any routing.
move_cell() {
    expect move_cell tests/cases/eco_move_cell \
        '^instances .* 1 moved or turned \(u_apb_regs\.u_revision\.g_bit\\\[0\\\]\.u_low\).* FAIL$' \
        ECO_BASE_SHA256="$ECO_BASE_SHA256" || return 1
    if [ -e "$work/eco/eco_move_cell/logs/eco_route.log" ]; then
        echo "move_cell: the stage routed before it failed"
        return 1
    fi
}

# FROZEN LAYER
# An M1 strip on a changed net: instances and the other nets' wiring stay as in the base, so
# only the layer comparison may fail.
frozen_layer() {
    expect frozen_layer tests/cases/eco_frozen_layer \
        '^frozen layers .*: [1-9][0-9]* shapes? on M1 \(19/0\);.* FAIL$' ECO_BASE_SHA256="$ECO_BASE_SHA256" || return 1
    local report=$work/eco/eco_frozen_layer/reports/base_check.txt status=0
    require frozen_layer '^instances .* PASS$' "$report" "the instance line did not pass, see $report" || status=1
    require frozen_layer '^wiring .* PASS$' "$report" "the wiring line did not pass, see $report" || status=1
    require frozen_layer '^2 passed, 1 failed$' "$report" "more than the layer line failed, see $report" || status=1
    return $status
}

# SLOW PATH
# A register behind a far spare buffer: the logic, the base layers and the other nets stay as they
# were, so only the timing step may fail.
slow_path() {
    expect slow_path tests/cases/eco_slow_path '^func +setup +slow +worst -[0-9.]+ ps at .* FAIL$' \
        ECO_BASE_SHA256="$ECO_BASE_SHA256" || return 1
    local report=$work/eco/eco_slow_path/reports/base_check.txt
    require slow_path '^3 passed, 0 failed$' "$report" "the base check did not pass, see $report"
}

cases="wrong_checksum move_cell frozen_layer slow_path"
declare -A pids
for name in $cases; do
    rm -f "$work/$name.result"
    "$name" > "$work/$name.result" 2>&1 &
    pids[$name]=$!
done
passed=0
failed=0
for name in $cases; do
    wait "${pids[$name]}"
    status=$?
    if [ -s "$work/$name.result" ]; then
        cat "$work/$name.result"
    else
        echo "$name: printed nothing (exit $status)"
        status=1
    fi
    if [ "$status" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
