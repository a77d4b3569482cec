#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
slice_odb=${TARGETS_SLICE_ODB:-build/vfu_slice/results/asap7/vfu_slice/base/6_final.odb}
top_odb=${TARGETS_TOP_ODB:-build/vfu/results/asap7/vfu/base/6_final.odb}
out=${TARGETS_OUT:-build/targets}
openroad="openroad -exit -no_init -no_splash -threads 2"
mkdir -p "$out"
status=0

# floorplan targets, from the floorplan check on the final databases
# Only the items that stand for targets are judged here; the check's full
# output stays in its log.
judge() {
  local level=$1 log=$2
  shift 2
  for item in "$@"; do
    line=$(grep -E "^(PASS|FAIL|NOT CHECKED) +$item " "$log")
    text=$(sed -E "s/^(PASS|FAIL|NOT CHECKED) +$item +//" <<<"$line")
    if [[ $line == PASS* ]]; then
      printf "PASS %-34s %s\n" "$level $item" "$text"
    else
      printf "FAIL %-34s %s\n" "$level $item" "${text:-no result in $log}"
      status=1
    fi
  done
}

# the starting utilization is read from the synthesis beside the database,
# or from TARGETS_SLICE_RESULTS (revision B's layout ECO has none of its own)
CHECK_LEVEL=vfu_slice CHECK_ODB=$slice_odb CHECK_RESULTS=${TARGETS_SLICE_RESULTS:-$(dirname "$slice_odb")} \
  $openroad scripts/check_floorplan.tcl >"$out/floorplan_slice.log" 2>&1
judge vfu_slice "$out/floorplan_slice.log" aspect starting_utilization keep_out_cells keep_out_blockages keep_out_wires
CHECK_LEVEL=vfu CHECK_ODB=$top_odb CHECK_SLICE_ODB=$slice_odb $openroad scripts/check_floorplan.tcl >"$out/floorplan_top.log" 2>&1
judge vfu "$out/floorplan_top.log" aspect channels keep_out_cells keep_out_blockages keep_out_wires slice_hole

# vt mix and the keep-out over both levels
TARGETS_SLICE_ODB=$slice_odb TARGETS_TOP_ODB=$top_odb $openroad scripts/targets.tcl || status=1

# ir drop shared between the levels
python3 scripts/ir_split.py ${TARGETS_SLICE_REPORT:+--slice "$TARGETS_SLICE_REPORT"} \
  ${TARGETS_TOP_REPORT:+--top "$TARGETS_TOP_REPORT"} || status=1

echo "targets $([ "$status" = 0 ] && echo PASS || echo FAIL)"
exit "$status"
