#!/usr/bin/env bash
# The rule report must fail on the line of the broken rule on each bad copy of the routed
# layout. The layout itself is judged by make check-rules.
set -u
cd "$(dirname "$0")/../.."

routed_def=${ROUTED_DEF:-build/penticton/final/penticton.def}
work=${RULES_WORK:-build/rules/selftest}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cell_lefs=(--lef "$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef")
mkdir -p "$work"
passed=0
failed=0

rule_report() {
    env ROUTED_DEF="$1" RULE_REPORT="$2" openroad -no_init -exit scripts/rule_report.tcl
}

# expect_failure NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN.
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local log="$work/$name.log"
    "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "$name: fails as expected ($(grep -Em1 "$pattern" "$log" | cut -c1-150))"
        passed=$((passed + 1))
    else
        echo "$name: NOT caught (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

# make_bad KIND TARGET: makes the bad copy and prints the name of the net or cell it changed,
# escaped for a pattern.
make_bad() {
    local what
    if ! what=$(python3 tests/checks/make_bad_layout.py "$1" "$routed_def" "$2" "${cell_lefs[@]}"); then
        echo "$1: bad layout not made" >&2
        return 1
    fi
    echo "$1: $what" >&2
    printf '%s' "${what%% *}" | sed 's/[][\.*^$+?(){}|]/\\&/g'
}

# BAD LAYOUTS
if net=$(make_bad reserved "$work/reserved.def"); then
    expect_failure signal_on_reserved_track \
        "^reserved tracks +1 shapes of 1 nets on reserved places \(M6 1, M7 0\).*first $net M6 wire .*FAIL$" \
        rule_report "$work/reserved.def" "$work/reserved_report.txt"
else
    failed=$((failed + 1))
fi
if net=$(make_bad trunk-layer "$work/trunk_layer.def"); then
    expect_failure trunk_on_m4 "^trunk layers .*longest $net M4 .*FAIL$" \
        rule_report "$work/trunk_layer.def" "$work/trunk_layer_report.txt"
else
    failed=$((failed + 1))
fi
if net=$(make_bad trunk-rule "$work/trunk_rule.def"); then
    expect_failure trunk_without_rule \
        "^trunk spacing +1 of [0-9]+ trunk nets without a double-spacing rule \($net \(no rule\)\).*FAIL$" \
        rule_report "$work/trunk_rule.def" "$work/trunk_rule_report.txt"
else
    failed=$((failed + 1))
fi
# The neighbour counts too where it is padded itself.
if cell=$(make_bad padding "$work/padding.def"); then
    expect_failure padded_cell_abutting \
        "^padding +[12] of [0-9]+ padded cells .*first $cell 0\.000 um left of .*FAIL$" \
        rule_report "$work/padding.def" "$work/padding_report.txt"
else
    failed=$((failed + 1))
fi
expect_failure missing_def '^reserved tracks +could not be measured: routed DEF .* is missing FAIL$' \
    rule_report "$work/none.def" "$work/none_report.txt"

rm -f "$work"/reserved.def "$work"/trunk_layer.def "$work"/trunk_rule.def "$work"/padding.def
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
