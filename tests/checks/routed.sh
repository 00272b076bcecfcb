#!/usr/bin/env bash
# The good inputs must pass or fail as their own figures say, and every bad input must fail on
# the line of the item that broke. Bad inputs run one session at a time.
set -u
cd "$(dirname "$0")/../.."

export ROUTED_DEF=${ROUTED_DEF:-build/penticton/final/penticton.def}
export ROUTED_SPEF=${ROUTED_SPEF:-build/penticton/final/penticton.spef}
export ROUTE_DRC=${ROUTE_DRC:-build/penticton/reports/route_drc.rpt}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export THREADS=${THREADS:-4}
flow_insertion=${FLOW_INSERTION:-build/penticton/reports/route_insertion.txt}
work=${ROUTED_WORK:-build/routedcheck/selftest}
mkdir -p "$work"
passed=0
failed=0

verdict() {
    if [ "$2" = ok ]; then
        echo "$1: as expected ($3)"
        passed=$((passed + 1))
    else
        echo "$1: WRONG ($3)"
        failed=$((failed + 1))
    fi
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

make_bad() {
    python3 tests/checks/make_bad_routed.py "$@" > /dev/null || { failed=$((failed + 1)); return 1; }
}

# agrees NAME REPORT [STATUS]: the report ends with its count, the exit status follows it, and
# each item's verdict follows the figures on its line.
agrees() {
    local name=$1 report=$2 status=$3
    local last problems
    last=$(tail -n 1 "$report" 2>/dev/null)
    if ! [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        verdict "$name" wrong "no count at the end of $report"
        return
    fi
    if [ -n "$status" ] && [ $((status != 0)) -ne $((BASH_REMATCH[2] != 0)) ]; then
        verdict "$name" wrong "exit $status after '$last'"
        return
    fi
    problems=$(awk '
        function expect(good) {
            if (good != ($NF == "PASS")) { print "line \"" substr($0, 1, 60) "...\" says " $NF; bad++ }
            checked++
        }
        function number(pattern,   text) {
            if (!match($0, pattern)) { print "no figure " pattern " in \"" substr($0, 1, 60) "\""; bad++; return -1 }
            text = substr($0, RSTART, RLENGTH)
            match(text, /-?[0-9]+(\.[0-9]+)?/)
            return substr(text, RSTART, RLENGTH) + 0
        }
        $NF != "PASS" && $NF != "FAIL" { next }
        /could not be measured/ { print "not measured: " substr($0, 1, 80); bad++; next }
        /^clk sinks / { expect(number("[0-9]+ untimed") == 0 && number("[0-9]+ on both") == 0); next }
        /^spare flops / { expect(index($0, " elsewhere ") == 0); next }
        /^clk insertion / { expect(number("to -?[0-9.]+ ps") <= number("limit [0-9]+ ps")); next }
        /^clk skew / { expect(number("^clk skew +[0-9.]+") + 0 <= number("limit [0-9]+ ps")); next }
        /^always-on mean .*\(no limit at TT\)/ { expect(1); next }
        /^always-on mean / {
            gap = number(", [-+]?[0-9.]+ ps \\(limit"); if (gap < 0) gap = -gap
            expect(gap <= number("limit [0-9]+ ps")); next
        }
        /^router drc / { expect(number("[0-9]+ markers") == 0); next }
        /^unrouted nets / { expect(number("^unrouted nets +[0-9]+") == 0); next }
        /^supply pins / { expect(number("^supply pins +[0-9]+") == 0); next }
        /^macros / { expect(number("[0-9]+ off the track") + number("[0-9]+ macro overlaps") + number("[0-9]+ cells over") == 0 && number("^macros +[0-9]+") == 16); next }
        /^sdc matches / { expect(number("[0-9]+ patterns") + number("[0-9]+ warnings") == 0); next }
        /^unconstrained / { expect(number(": [0-9]+ of") == 0); next }
        /^(setup|hold) slack / { expect(number("worst -?[0-9.]+") >= 0 || /pending under/); next }
        { print "unknown item: " substr($0, 1, 60); bad++ }
        END { if (!checked) print "no item"; exit (bad || !checked) }
    ' "$report")
    if [ $? -eq 0 ]; then
        verdict "$name" ok "$last"
    else
        verdict "$name" wrong "$(echo "$problems" | head -3 | tr '\n' ' ')"
    fi
}

# GOOD INPUTS
# The router's own insertion report gives an independent skew for the slow and fast corners.
for corner in slow typical fast; do
    report="$work/clock_$corner.txt"
    CLOCK_CORNER=$corner CLOCK_REPORT=$report openroad -no_init -exit scripts/clock_report.tcl > "$work/clock_$corner.log" 2>&1
    agrees "clock_$corner" "$report" $?
    grep -E '^clk (insertion|skew)' "$report" | cut -c1-120
    if [ "$corner" != typical ]; then
        flow=$(sed -n "s/^$corner: .* skew \([0-9.]*\) ps$/\1/p" "$flow_insertion" 2>/dev/null)
        ours=$(sed -n 's/^clk skew *\([0-9.]*\) ps.*/\1/p' "$report")
        if [ -z "$flow" ] || [ -z "$ours" ]; then
            verdict "clock_${corner}_against_flow" wrong "no skew in $flow_insertion or $report"
        elif awk -v a="$flow" -v b="$ours" 'BEGIN { d = a - b; exit !(d < 1 && d > -1) }'; then
            verdict "clock_${corner}_against_flow" ok "$ours ps here, $flow ps in the router's report"
        else
            verdict "clock_${corner}_against_flow" wrong "$ours ps here, $flow ps in the router's report"
        fi
    fi
done

ROUTED_WORK="$work/good" bash scripts/check_routed.sh > "$work/good.log" 2>&1
status=$?
expected=0
for report in "$work"/good/routed_{layout,func_slow,func_fast,shift_slow,shift_fast}.txt; do
    agrees "$(basename "$report" .txt)" "$report" ""
    grep -Eq '^[0-9]+ passed, 0 failed$' "$report" 2>/dev/null || expected=1
done
if [ $((status != 0)) -eq $expected ]; then
    verdict routed_driver ok "$(tail -n 1 "$work/good.log")"
else
    verdict routed_driver wrong "exit $status, see $work/good.log"
fi

# LAYOUT
for kind in unrouted supply macro-grid macro-overlap; do
    make_bad $kind "$ROUTED_DEF" "$work/$kind.def" || continue
    case $kind in
        unrouted) pattern='^unrouted nets +1 of .*FAIL$' ;;
        supply) pattern='^supply pins +1 of .*FAIL$' ;;
        macro-grid) pattern='^macros .* 1 off the track grid .*FAIL$' ;;
        macro-overlap) pattern='^macros .* 1 macro overlaps .*FAIL$' ;;
    esac
    expect_failure "$kind" "$pattern" \
        env ROUTED_DEF="$work/$kind.def" CHECK_STEPS=layout CHECK_REPORT="$work/$kind.txt" openroad -no_init -exit scripts/check_routed.tcl
    rm -f "$work/$kind.def"
done
expect_failure def_missing '^design .*unreadable.*FAIL$' \
    env ROUTED_DEF="$work/none.def" CHECK_STEPS=layout CHECK_REPORT="$work/def_missing.txt" openroad -no_init -exit scripts/check_routed.tcl

# ROUTER DRC
if make_bad drc "$ROUTE_DRC" "$work/drc.rpt"; then
    expect_failure drc_marker '^router drc +1 markers .*FAIL$' \
        env ROUTE_DRC="$work/drc.rpt" CHECK_STEPS=drc CHECK_REPORT="$work/drc_marker.txt" openroad -no_init -exit scripts/check_routed.tcl
fi
expect_failure drc_missing '^router drc +could not be measured.*FAIL$' \
    env ROUTE_DRC="$work/none.rpt" CHECK_STEPS=drc CHECK_REPORT="$work/drc_missing.txt" openroad -no_init -exit scripts/check_routed.tcl

# CONSTRAINTS
if make_bad unmatched constraints "$work/unmatched"; then
    expect_failure sdc_unmatched '^sdc matches +func: [1-9][0-9]* patterns match nothing.*FAIL$' \
        env CHECK_SDC="$work/unmatched/penticton_func.sdc" CHECK_STEPS=constraints CHECK_REPORT="$work/sdc_unmatched.txt" openroad -no_init -exit scripts/check_routed.tcl
fi
if make_bad unbounded constraints "$work/unbounded"; then
    expect_failure endpoint_unbounded '^unconstrained +func: [1-9][0-9]* of .*FAIL$' \
        env CHECK_SDC="$work/unbounded/penticton_func.sdc" CHECK_STEPS=constraints CHECK_REPORT="$work/endpoint_unbounded.txt" openroad -no_init -exit scripts/check_routed.tcl
fi

# CLOCK GATES
# A clock gate whose fall arc condition the library copy does not know stops the timing steps.
if make_bad gate-arc "$PLATFORM_DIR" "$work/gate-arc"; then
    expect_failure gate_arc '^timing +shift slow: .* 10 clock gates but 9 CLK to GCLK fall arcs .*FAIL$' \
        env PLATFORM_DIR="$work/gate-arc" CHECK_MODE=shift CHECK_STEPS=constraints CHECK_REPORT="$work/gate_arc.txt" \
        openroad -no_init -exit scripts/check_routed.tcl
fi

# SLACK
# A cut period makes setup miss in func. The miss fails while the pending list lacks its key, and
# passes under a row that covers it.
if make_bad period constraints "$work/period"; then
    expect_failure setup_missed '^setup slack +func SS: worst -.*slack:setup/func/SS is not pending FAIL$' \
        env CHECK_SDC="$work/period/penticton_func.sdc" CHECK_STEPS=slack CHECK_REPORT="$work/setup_missed.txt" \
        openroad -no_init -exit scripts/check_routed.tcl
    if make_bad pending-listed signoff/pending "$work/pending"; then
        env PENDING="$work/pending" CHECK_SDC="$work/period/penticton_func.sdc" CHECK_STEPS=slack \
            CHECK_REPORT="$work/setup_pending.txt" openroad -no_init -exit scripts/check_routed.tcl > "$work/setup_pending.log" 2>&1
        status=$?
        if [ "$status" -eq 0 ] && grep -Eq '^setup slack +func SS: worst -.*pending under penticton:slack:setup/func/\* PASS$' "$work/setup_pending.txt"; then
            verdict setup_pending ok "$(grep -m1 '^setup slack' "$work/setup_pending.txt" | cut -c1-150)"
        else
            verdict setup_pending wrong "exit $status, see $work/setup_pending.log"
        fi
    fi
fi

# CLOCK TREE
if make_bad clock-pin "$ROUTED_DEF" "$work/clock-pin.def"; then
    expect_failure clock_pin_cut '^clk sinks .* 1 untimed .*FAIL$' \
        env ROUTED_DEF="$work/clock-pin.def" CLOCK_CORNER=fast CLOCK_REPORT="$work/clock_pin_cut.txt" openroad -no_init -exit scripts/clock_report.tcl
    rm -f "$work/clock-pin.def"
fi
if make_bad latency constraints "$work/latency"; then
    expect_failure clock_latency '^clk insertion .*FAIL$' \
        env CLOCK_SDC="$work/latency/penticton_func.sdc" CLOCK_CORNER=fast CLOCK_REPORT="$work/clock_latency.txt" openroad -no_init -exit scripts/clock_report.tcl
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
