#!/usr/bin/env bash
# The view check must fail on the spare or revision item alone for each bad copy of the hand-off
# DEF, netlist or lists, or of the RTL package, and say why on that item's line.
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF_DIR:-build/penticton/handoff}
work=${LISTS_WORK:-build/penticton/checks/handoff_lists}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lefs=$PLATFORM_DIR/lef
options=${CHECK_OPTIONS:---tech-lef $lefs/asap7_tech_1x_201209.lef --cell-lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
$lefs/asap7sc7p5t_28_R_1x_220121a.lef $lefs/fakeram7_256x256.lef $lefs/fakeram7_64x256.lef}
mkdir -p "$work"
passed=0
failed=0

# expect_failure NAME PATTERN [VIEW=PATH]: the check, with PATH in place of the view if given, must
# exit non-zero, print PATTERN and fail no other item.
expect_failure() {
    local name=$1 pattern=$2
    local log="$work/$name.log"
    local stand_in=()
    [ $# -gt 2 ] && stand_in=(--stand-in "$3")
    # shellcheck disable=SC2086
    python3 scripts/handoff_manifest.py check "$handoff" $options "${stand_in[@]}" > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log" && grep -Eq '^[0-9]+ passed, 1 failed$' "$log"; then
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

# REVISION TIES
if make_bad ties-both "$handoff/penticton.def" "$work/ties_both.def"; then
    expect_failure ties_both_wired '^revision ties +.*bit 0 has both ties wired in the DEF.*FAIL$' "penticton.def=$work/ties_both.def"
fi
if make_bad ties-none "$handoff/penticton.v" "$work/ties_none.v"; then
    expect_failure ties_none_wired '^revision ties +.*bit 0 has no tie wired in the netlist.*FAIL$' "penticton.v=$work/ties_none.v"
fi

# The ties of bit 0 trade nets in the netlist, which then reads the other tie of the pair than the DEF.
high=$(grep -oP 'g_bit\[0\]\.u_high\s+\(\.H\(\K[^)]*' "$handoff/penticton.v")
low=$(grep -oP 'g_bit\[0\]\.u_low\s+\(\.L\(\K[^)]*' "$handoff/penticton.v")
if [ -z "$high" ] || [ -z "$low" ]; then
    echo "ties_disagree: cannot make the bad input, no nets on the ties of bit 0 in the netlist"
    failed=$((failed + 1))
else
    HIGH=$high LOW=$low perl -pe 's/(g_bit\[0\]\.u_high\s+\(\.H\()[^)]*/$1$ENV{LOW}/; s/(g_bit\[0\]\.u_low\s+\(\.L\()[^)]*/$1$ENV{HIGH}/' \
        "$handoff/penticton.v" > "$work/ties_swapped.v"
    expect_failure ties_disagree '^revision ties +.*bit 0 reads the (high|low) tie in the DEF and the (low|high) tie in the netlist.*FAIL$' \
        "penticton.v=$work/ties_swapped.v"
fi

head -n 8 "$handoff/revision_ties.csv" > "$work/ties_short.csv"
expect_failure tie_table_short '^revision ties +1 rows of the layout missing from the table \(first 7\) FAIL$' \
    "revision_ties.csv=$work/ties_short.csv"

# The layout as it stands against an RTL that expects another revision.
laid=$(sed -nE "s/.*METAL_REVISION = 8'h([0-9a-fA-F]{2}).*/\1/p" rtl/penticton_pkg.sv)
other=$(printf '%02x' $(( (0x$laid + 1) % 256 )))
sed -E "s/(METAL_REVISION = 8')h$laid/\1h$other/" rtl/penticton_pkg.sv > "$work/penticton_pkg.sv"
options_kept=$options
options="$options --package $work/penticton_pkg.sv"
expect_failure revision_not_rtl "^revision ties +REVISION 8'h$laid in the layout, METAL_REVISION 8'h$other in the RTL FAIL$"
options=$options_kept

# SPARE CELLS
head -n 1 "$handoff/spare_cells.csv" > "$work/spares_empty.csv"
expect_failure spare_list_empty '^spare cells +empty list.*FAIL$' "spare_cells.csv=$work/spares_empty.csv"

# The first spare of the list one site further east than laid out.
awk -F, -v OFS=, 'NR == 2 { $3 = sprintf("%.3f", $3 + 0.054) } { print }' "$handoff/spare_cells.csv" > "$work/spares_moved.csv"
expect_failure spare_list_moved '^spare cells +1 rows of the layout missing from the list \(first spare_[a-z_]+_r[0-9]+_c[0-9]+_[a-z0-9]+\); 1 rows of the list not as laid out .*FAIL$' \
    "spare_cells.csv=$work/spares_moved.csv"

sed 's/^    - spare_/    - renamed_/' "$handoff/penticton.def" > "$work/spares_none.def"
expect_failure spares_not_in_layout '^spare cells +no spare cells .*FAIL$' "penticton.def=$work/spares_none.def"

# The netlist without its first spare cell.
perl -0pe 's/^ \S+ spare_\w+ \([^;]*;\n//m' "$handoff/penticton.v" > "$work/spare_dropped.v"
expect_failure spare_not_in_netlist '^spare cells +1 spare cells of the DEF missing from the netlist \(first spare_\w+\) FAIL$' \
    "penticton.v=$work/spare_dropped.v"

rm -f "$work"/*.def "$work"/*.v
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
