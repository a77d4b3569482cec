#!/usr/bin/env bash
# Sign-off of both levels in every mode, then the project's own checks on the
# final layouts. The partition's run must come first, since the top's levels
# check reads its verdict.
set -uo pipefail
cd "$(dirname "$0")/.."
check_dir=build/signoff_checks
mkdir -p "$check_dir"
rm -f "$check_dir"/*.result
source scripts/checks.sh

slice=build/vfu_slice/results/asap7/vfu_slice/base
top=build/vfu/results/asap7/vfu/base
jobs=${SIGNOFF_JOBS:-8}
# more arguments for every sign-off run, such as --record (runs/signoff.csv)
# or --release
read -r -a extra <<< "${SIGNOFF_ARGS:-}"

check signoff_vfu_slice run_signoff build/signoff/vfu_slice signoff/vfu_slice.toml -j "$jobs" "${extra[@]}"
check signoff_vfu run_signoff build/signoff/vfu signoff/vfu.toml -j "$jobs" "${extra[@]}"
check scan_shift_vfu_slice tests/scan/run.sh vfu_slice $slice/6_final.odb $slice/scan_chains.txt
check scan_shift_vfu tests/scan/run.sh vfu $top/6_final.odb $top/scan_chains.txt $slice/6_final.odb $slice/scan_chains.txt
check flat_timing scripts/flat_timing.sh
check targets scripts/targets.sh

# revision B: its partition, the layout ECO in the flow variant sat, and the
# top, whose layout is revision A's, with revision B's partition views
sat=build/vfu_slice/results/asap7/vfu_slice/sat
check signoff_vfu_slice_eco run_signoff build/signoff/vfu_slice_eco signoff/vfu_slice_eco.toml -j "$jobs" "${extra[@]}"
check signoff_vfu_eco run_signoff build/signoff/vfu_eco signoff/vfu_eco.toml -j "$jobs" "${extra[@]}"
check scan_shift_vfu_slice_eco tests/scan/run.sh vfu_slice $sat/6_final.odb $sat/scan_chains.txt
check scan_shift_vfu_eco tests/scan/run.sh vfu $top/6_final.odb $top/scan_chains.txt $sat/6_final.odb $sat/scan_chains.txt
check flat_timing_eco env FLAT_SLICE_OUT=build/signoff/vfu_slice_eco FLAT_TOP_OUT=build/signoff/vfu_eco \
  FLAT_SLICE_VIEWS=build/vfu_slice/views_b FLAT_OUT=build/targets/flat_eco scripts/flat_timing.sh
check targets_eco env TARGETS_SLICE_ODB=$sat/6_final.odb TARGETS_SLICE_RESULTS=$slice TARGETS_OUT=build/targets_eco \
  TARGETS_SLICE_REPORT=build/signoff/vfu_slice_eco/report.json TARGETS_TOP_REPORT=build/signoff/vfu_eco/report.json \
  scripts/targets.sh

tally
