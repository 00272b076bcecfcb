#!/usr/bin/env bash
# Every check must fail on its bad input, and say so on the line of the item that broke.
set -u
cd "$(dirname "$0")/../.."

placed_def=${PLACED_DEF:-build/flow/placed.def}
work=${CHECKS_WORK:-build/checks/selftest}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"
passed=0
failed=0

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
    python3 tests/checks/make_bad_inputs.py "$@" || { failed=$((failed + 1)); return 1; }
}

# FLOORPLAN
if make_bad pin "$placed_def" "$work/pin.def"; then
    expect_failure pin_on_wrong_edge '^pin sides .*feat_tdata\[0\] on east.*FAIL$' \
        env PLACED_DEF="$work/pin.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad orientation "$placed_def" "$work/orientation.def"; then
    expect_failure macro_turned '^macro orientation .*not mirrored.*FAIL$' \
        env PLACED_DEF="$work/orientation.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad slvt "$placed_def" "$work/slvt.def"; then
    expect_failure slvt_above_limit '^vt mix +LVT [0-9.]+ %, RVT [0-9.]+ %, SLVT (3[3-9]|[4-9][0-9])\.[0-9] % .*FAIL$' \
        env PLACED_DEF="$work/slvt.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
expect_failure missing_def '^design .*unreadable' \
    env PLACED_DEF="$work/none.def" openroad -no_init -exit scripts/check_floorplan.tcl

# SPARES AND REVISION TIES
make_bad_spares() {
    python3 tests/checks/make_bad_spares.py "$@" || { failed=$((failed + 1)); return 1; }
}
if make_bad_spares spare-moved "$placed_def" "$work/spare_moved.def"; then
    expect_failure spare_moved '^spare modules .*off its module.s row.*FAIL$' \
        env PLACED_DEF="$work/spare_moved.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad_spares module-missing "$placed_def" "$work/module_missing.def"; then
    expect_failure module_missing '^spare modules .* missing.*FAIL$' \
        env PLACED_DEF="$work/module_missing.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad_spares modules-thinned "$placed_def" "$work/modules_thinned.def"; then
    expect_failure modules_thinned '^spare reach .*score ([1-9][0-9]{2}|[3-9][0-9])\.[0-9].*FAIL$' \
        env PLACED_DEF="$work/modules_thinned.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad_spares spare-untied "$placed_def" "$work/spare_untied.def"; then
    expect_failure spare_untied '^spare wiring .*is not on its module.s tie.*FAIL$' \
        env PLACED_DEF="$work/spare_untied.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi
if make_bad_spares pair-apart "$placed_def" "$work/pair_apart.def"; then
    expect_failure pair_apart '^revision ties .*bit 3 ties do not abut.*FAIL$' \
        env PLACED_DEF="$work/pair_apart.def" openroad -no_init -exit scripts/check_floorplan.tcl
fi

# SCAN SHIFT
# The good netlist comes from the placed design; one bad copy breaks a chain's wiring, the other
# leaves the wiring whole but takes one flop out of shift, which only the simulation sees.
if python3 scripts/check_scan.py --def "$placed_def" --work "$work/scan_good" > "$work/scan_good.log" 2>&1; then
    netlist="$work/scan_good/penticton_stitched.v"
    if make_bad scan-input "$netlist" "$work/scan_input.v"; then
        expect_failure chain_broken '^scan shift: FAIL \(chain [0-9]+: after [0-9]+ flops' \
            python3 scripts/check_scan.py --netlist "$work/scan_input.v" --work "$work/scan_input"
    fi
    if make_bad scan-unbalanced "$netlist" "$work/scan_unbalanced.v"; then
        expect_failure chains_unbalanced '^chain balance: .* FAIL \(spread [0-9.]+ % over 10 %\)' \
            python3 scripts/check_scan.py --netlist "$work/scan_unbalanced.v" --work "$work/scan_unbalanced"
    fi
    if make_bad scan-enable "$netlist" "$work/scan_enable.v"; then
        expect_failure chain_not_shifting '^chain +[0-9]+: .*FAIL' \
            python3 scripts/check_scan.py --netlist "$work/scan_enable.v" --work "$work/scan_enable"
    fi
    if make_bad_spares spare-in-chain "$netlist" "$work/spare_in_chain.v"; then
        expect_failure spare_in_chain '^spare flops: [0-9]+ off every chain by design FAIL \(1 in a chain' \
            python3 scripts/check_scan.py --netlist "$work/spare_in_chain.v" --work "$work/spare_in_chain"
    fi
else
    echo "scan shift on the placed design failed, see $work/scan_good.log"
    failed=$((failed + 1))
fi

# RESET
if make_bad reset rtl "$work/rtl_reset"; then
    expect_failure reset_missing '^control outputs: .* [1-9][0-9]* unknown FAIL$' \
        python3 scripts/reset_xcheck.py --rtl "$work/rtl_reset" --work "$work/reset"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
