#!/bin/bash
# The options are those of sign-off's gate-level runs.
set -u
work=${1:?usage: run.sh WORK_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
failed=0

for drive in CLASS MODULE ASSIGN PROCESS; do
  obj=$work/$drive
  rm -rf "$obj"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DDRIVE_$drive --Mdir "$obj" --cc --main --exe \
      --prefix Vbench --top-module drive_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
      --output-split-cfuncs 1000 "$here/and_gate.sv" "$here/drive_tb.sv" > "$work/$drive.build.log" 2>&1 \
    || ! make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/$drive.compile.log" 2>&1; then
    echo "$drive: build failed, see $work/$drive.build.log and $work/$drive.compile.log"
    failed=1
    continue
  fi
  "$obj/bench" +verilator+rand+reset+2 +verilator+seed+1 > "$work/$drive.run.log" 2>&1
  result=$(grep -E '^(mode|CASE)' "$work/$drive.run.log" | paste -sd' ' -)
  echo "$drive: ${result:-no result, see $work/$drive.run.log}"
  grep -q '^CASE PASS' "$work/$drive.run.log" || failed=1
done

exit $failed
