#!/usr/bin/env bash
# The FP32 adder of the score unit alone, against the model's sums over the adder's whole range of
# operands, which the block's own traffic never reaches.
# Usage: check_fp32_adder.sh RTL_DIR WORK
set -u
cd "$(dirname "$0")/.."

rtl=${1:?rtl folder}
work=${2:?work folder}
count=${FP32_VECTORS:-8192}
if [ -z "${SIM_COMMAND:-}" ]; then
    echo "fp32 adder check: SIM_COMMAND is not set (the simulator's command from tools/)"
    exit 1
fi
mkdir -p "$work"
[ -f "$rtl/fp32_adder.sv" ] || { echo "fp32 adder check: no $rtl/fp32_adder.sv"; exit 1; }

# VECTORS AND RUN
python3 scripts/fp32_adder_vectors.py --output "$work/vectors.hex" --count "$count" > "$work/vectors.log" 2>&1 \
    || { cat "$work/vectors.log"; exit 1; }
printf '%s\n' "$rtl/fp32_adder.sv" scripts/sim_fp32_adder_tb.sv > "$work/adder.f"
command=${SIM_COMMAND//\{files\}/$work/adder.f}
command=${command//\{top\}/sim_fp32_adder_tb}
command=${command//\{plusargs\}/+vectors=$work/vectors.hex +count=$count}
bash -c "$command" > "$work/adder.log" 2>&1
status=$?

# VERDICT
if [ "$status" -eq 0 ] && grep -q "^FP32 ADDER PASS $count vectors\$" "$work/adder.log"; then
    echo "fp32 adder: PASS ($count vectors)"
    exit 0
fi
echo "fp32 adder: FAIL (exit $status), see $work/adder.log"
grep -m4 '^FP32 ADDER FAIL' "$work/adder.log" | cut -c1-200
exit 1
