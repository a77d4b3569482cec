#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLAT_OUT=${FLAT_OUT:-build/targets/flat}
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/summary_*.txt

# The constraints are the top's as handed off (scripts/handoff_sdc.tcl), on
# the top's final netlist with sign-off's parasitics at all three corners:
# their port delays name the top register nearest the mean clock arrival, as
# the top's sign-off takes it. Read afresh on the whole netlist, the
# constraints would take the mean over the slices' registers as well (426.5
# ps at SS on r28 with r27, against 377.4 ps at the top's), which is not the
# reference that the block's port budgets are handed off with.
top_out=${FLAT_TOP_OUT:-build/signoff/vfu}
slice_views=${FLAT_SLICE_VIEWS:-build/vfu_slice/views}
for mode in func shift; do
  if ! SIGNOFF_MODE=$mode HANDOFF_LEVEL=vfu HANDOFF_NETLIST="$top_out/layout/final.v" \
      HANDOFF_PARASITICS="$top_out/parasitics" HANDOFF_SLICE_VIEWS="$slice_views" \
      HANDOFF_SDC="$FLAT_OUT/vfu_$mode.sdc" sta -no_splash -threads 2 -exit scripts/handoff_sdc.tcl \
      >"$FLAT_OUT/constraints_$mode.log" 2>&1 || [ ! -s "$FLAT_OUT/vfu_$mode.sdc" ]; then
    echo "FAIL the top's $mode constraints were not written, see $FLAT_OUT/constraints_$mode.log"
    tail -n 5 "$FLAT_OUT/constraints_$mode.log"
    echo "flat timing FAIL"
    exit 1
  fi
done

# func mode at both corners and shift mode at FF, where its hold binds, at
# once, two threads each
runs="func:slow func:fast shift:fast"
pids=()
for run in $runs; do
  mode=${run%%:*} corner=${run##*:}
  tag=$([ "$mode" = func ] && echo "$corner" || echo "shift_$corner")
  FLAT_SDC=${FLAT_SDC:-$FLAT_OUT/vfu_$mode.sdc} FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$FLAT_OUT/$tag.log" 2>&1 &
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
