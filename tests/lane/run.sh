#!/bin/sh
# usage: tests/lane/run.sh [vector file]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/lane/sim"
vectors="${1:-$root/tests/lane/vectors.hex}"
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal --top-module vfu_lane_tb -Mdir "$out" -o vfu_lane_tb \
  "$root"/rtl/vfu_lane.sv "$root"/rtl/vfu_fma_*.sv "$root"/rtl/vfu_sr_*.sv "$root"/rtl/vfu_rng.sv \
  "$root"/rtl/vfu_clock_gate.sv "$root"/rtl/models/ICGx1_ASAP7_75t_L.sv \
  "$root"/tests/lane/vfu_lane_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/vfu_lane_tb" +verilator+quiet +vectors="$vectors" > "$out/run.log" 2>&1 || { cat "$out/run.log"; exit 1; }
cat "$out/run.log"
tail -n 1 "$out/run.log" | grep -qx "BENCH PASS"
