#!/usr/bin/env bash
# The ECO stage must refuse a base with another checksum and fail each bad ECO at its own line
# of the base check. Usage: eco.sh WORK, with BASE, THREADS, ECO_TRIAL and ECO_BASE_SHA256 (the
# base's true checksum) in the environment. WORK stands as the build folder, so that each case
# works in WORK/eco/NAME.
set -u
cd "$(dirname "$0")/../.."

work=$1
mkdir -p "$work"
passed=0
failed=0

# expect NAME ECO PATTERN SETTING...: the stage must fail on ECO and print PATTERN.
expect() {
    local name=$1 eco=$2 pattern=$3
    shift 3
    local log=$work/$name.log start=$SECONDS
    rm -rf "$work/eco/$(basename "$eco")"
    make --no-print-directory eco ECO="$eco" BUILD="$work" BASE="$BASE" THREADS="$THREADS" "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "$name: fails as expected in $((SECONDS - start)) s"
        grep -Em1 "$pattern" "$log" | cut -c1-400
        passed=$((passed + 1))
        return 0
    fi
    echo "$name: NOT caught (exit $status), see $log; its last lines:"
    tail -15 "$log" | cut -c1-300 | sed 's/^/  /'
    failed=$((failed + 1))
    return 1
}

# require NAME PATTERN FILE MESSAGE: a further condition on a case that failed as expected.
require() {
    if ! grep -Eq "$2" "$3"; then
        echo "$1: $4"
        passed=$((passed - 1))
        failed=$((failed + 1))
    fi
}

# WRONG CHECKSUM
# Refused before its folder is made.
if expect wrong_checksum "$ECO_TRIAL" '^eco: REFUSED, .* has SHA-256 [0-9a-f]{64}, expected 0{64}$' \
    ECO_BASE_SHA256=0000000000000000000000000000000000000000000000000000000000000000; then
    if [ -e "$work/eco/$(basename "$ECO_TRIAL")" ]; then
        echo "wrong_checksum: the refused run wrote $work/eco/$(basename "$ECO_TRIAL")"
        passed=$((passed - 1))
        failed=$((failed + 1))
    fi
fi

# MOVED CELL
# Caught by the instance comparison right after the edits, before any routing.
if expect move_cell tests/cases/eco_move_cell \
    '^instances .* 1 moved or turned \(u_apb_regs\.u_revision\.g_bit\\\[0\\\]\.u_low\).* FAIL$' \
    ECO_BASE_SHA256="$ECO_BASE_SHA256"; then
    if [ -e "$work/eco/eco_move_cell/logs/eco_route.log" ]; then
        echo "move_cell: the stage routed before it failed"
        passed=$((passed - 1))
        failed=$((failed + 1))
    fi
fi

# FROZEN LAYER
# An M1 strip on a changed net: instances and the other nets' wiring stay as in the base, so
# only the layer comparison may fail.
if expect frozen_layer tests/cases/eco_frozen_layer '^frozen layers .*: [1-9][0-9]* shapes? on M1 \(19/0\);.* FAIL$' \
    ECO_BASE_SHA256="$ECO_BASE_SHA256"; then
    report=$work/eco/eco_frozen_layer/reports/base_check.txt
    require frozen_layer '^instances .* PASS$' "$report" "the instance line did not pass, see $report"
    require frozen_layer '^wiring .* PASS$' "$report" "the wiring line did not pass, see $report"
    require frozen_layer '^2 passed, 1 failed$' "$report" "more than the layer line failed, see $report"
fi

# SLOW PATH
# A register behind a far spare buffer: the logic, the base layers and the other nets stay as they
# were, so only the timing step may fail.
if expect slow_path tests/cases/eco_slow_path '^func +setup +slow +worst -[0-9.]+ ps at .* FAIL$' \
    ECO_BASE_SHA256="$ECO_BASE_SHA256"; then
    report=$work/eco/eco_slow_path/reports/base_check.txt
    require slow_path '^3 passed, 0 failed$' "$report" "the base check did not pass, see $report"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
