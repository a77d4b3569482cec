#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLAT_OUT=${FLAT_OUT:-build/targets/flat}
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/summary_*.txt

# both corners at once, two threads each
pids=()
for corner in slow fast; do
  FLAT_CORNER=$corner sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$FLAT_OUT/$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for corner in slow fast; do
  if [ -f "$FLAT_OUT/summary_$corner.txt" ]; then
    cat "$FLAT_OUT/summary_$corner.txt"
  else
    echo "FAIL $corner session ended without a summary, see $FLAT_OUT/$corner.log"
    tail -n 5 "$FLAT_OUT/$corner.log"
    status=1
  fi
  echo
done
echo "flat timing $([ "$status" = 0 ] && echo PASS || echo FAIL)"
exit "$status"
