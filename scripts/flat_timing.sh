#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLAT_OUT=${FLAT_OUT:-build/targets/flat}
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/summary_*.txt

# func mode at both corners and shift mode at FF, where its hold binds, at
# once, two threads each
runs="func:slow func:fast shift:fast"
pids=()
for run in $runs; do
  mode=${run%%:*} corner=${run##*:}
  tag=$([ "$mode" = func ] && echo "$corner" || echo "shift_$corner")
  FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$FLAT_OUT/$tag.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for run in $runs; do
  mode=${run%%:*} corner=${run##*:}
  tag=$([ "$mode" = func ] && echo "$corner" || echo "shift_$corner")
  if [ -f "$FLAT_OUT/summary_$tag.txt" ]; then
    cat "$FLAT_OUT/summary_$tag.txt"
  else
    echo "FAIL $mode $corner session ended without a summary, see $FLAT_OUT/$tag.log"
    tail -n 5 "$FLAT_OUT/$tag.log"
    status=1
  fi
  echo
done
echo "flat timing $([ "$status" = 0 ] && echo PASS || echo FAIL)"
exit "$status"
