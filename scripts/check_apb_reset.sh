#!/usr/bin/env bash
# The APB reset against a WLOAD_ADDR or CTRL write still crossing to the core, one point for each
# delay from the write. Each point must end in one of the two outcomes that the interface allows, and
# each sweep must reach both. Further arguments go to the bench as plusargs, such as +case=wload +last=30.
# Usage: check_apb_reset.sh RTL_DIR WORK [PLUSARG ...]
set -u
cd "$(dirname "$0")/.."

rtl=${1:?rtl folder}
work=${2:?work folder}
shift 2
plusargs="$*"
seconds=${APB_RESET_SECONDS:-1200}
if [ -z "${SIM_COMMAND:-}" ]; then
    echo "apb reset check: FAIL, SIM_COMMAND is not set (the simulator's command from tools/)"
    exit 1
fi
mkdir -p "$work" || { echo "apb reset check: FAIL, cannot make $work"; exit 1; }
log=$work/apb_reset.log
rm -f "$log"

# FILE LIST
# The RTL files in the order of design.json, taken from the given folder.
list=$work/apb_reset.f
{
    ls tb/models/*.sv
    echo tb/apb_master.sv
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|"
    echo scripts/sim_apb_reset_tb.sv
} > "$list" || { echo "apb reset check: FAIL, no file list"; exit 1; }
while read -r file; do
    [ -f "$file" ] || { echo "apb reset check: FAIL, no file $file"; exit 1; }
done < "$list"

# RUN
command=${SIM_COMMAND//\{files\}/$list}
command=${command//\{top\}/sim_apb_reset_tb}
command=${command//\{plusargs\}/$plusargs}
start=$(date +%s%N)
timeout "$seconds" bash -c "$command" > "$log" 2>&1
status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

# VERDICT
# Each sweep that ran must print its counts.
patterns=()
case " $plusargs " in
    *" +case=enable "*) ;;
    *) patterns+=('^APB RESET loaded [0-9]+ dropped [0-9]+ of [0-9]+$') ;;
esac
case " $plusargs " in
    *" +case=wload "*) ;;
    *) patterns+=('^APB RESET ENABLE started [0-9]+ idle [0-9]+ of [0-9]+$') ;;
esac
counts=""
missing=0
for pattern in "${patterns[@]}"; do
    line=$(grep -E "$pattern" "$log" | tail -1)
    if [ -n "$line" ]; then
        counts="${counts:+$counts, }${line#APB RESET }"
    else
        missing=1
    fi
done
if [ "$status" -eq 0 ] && [ "$missing" -eq 0 ] && grep -q '^APB RESET PASS$' "$log" \
    && ! grep -q '^APB RESET FAIL' "$log"; then
    echo "apb reset: PASS ($counts, $((elapsed / 1000)).$((elapsed % 1000 / 100)) s)"
    exit 0
fi
[ "$status" -eq 124 ] && echo "apb reset: the simulator ran out of its ${seconds} s"
[ "$missing" -eq 0 ] || counts="${counts:+$counts, }a counts line missing"
echo "apb reset: FAIL (exit $status, ${counts:-no counts}), see $log"
grep -m4 '^APB RESET FAIL' "$log" | cut -c1-200
exit 1
