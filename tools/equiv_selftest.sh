#!/usr/bin/env bash
# The equivalence check must fail on a netlist with one gate changed, and name the output that shows it.
set -u

work=$1
tool=${EQUIV_TOOL:-eqcheck}
passed=0
failed=0

# expect_failure NAME PATTERN: job NAME must end as not equivalent (exit 1) and print PATTERN.
expect_failure() {
    local name=$1 pattern=$2
    local log="$work/$name.out"
    (cd "$work" && "$tool" --config "$name.yaml") > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$log"; then
        echo "$name: fails as expected ($(grep -Em1 "$pattern" "$log" | sed 's/^\[[^]]*\] //' | cut -c1-150))"
        grep -E 'Verdict' "$log"
        passed=$((passed + 1))
    else
        echo "$name: NOT caught (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

# AND TURNED INTO OR
good=$work/in/net.v
bad=$work/in/and_or.v
# The cell is taken from the register port, which always runs. Behind the root gate of release 1.2
# the core's clock starts only after a wake, and the first datapath AND gate gave no trace at a port
# within the budget (exit 2).
sed -E '0,/^ AND2x2_ASAP7_75t_(L|R) \\u_apb_regs\./s// OR2x2_ASAP7_75t_\1 \\u_apb_regs./' "$good" > "$bad"
changed=$(diff "$good" "$bad" | grep -c '^>')
if [ "$changed" -eq 1 ]; then
    diff "$good" "$bad" | grep '^>'
    expect_failure and_or 'Found difference for PO: '
else
    echo "and_or: expected one changed line in $bad, found $changed"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
