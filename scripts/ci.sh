#!/usr/bin/env bash
# Every CI check. The partition's flow runs beside the function checks, and the
# tally comes last.
set -uo pipefail
cd "$(dirname "$0")/.."
# run_signoff makes build/ci/signoff, the parent of the sign-off runs' folders
mkdir -p build/ci
rm -f build/ci/*.result

check_dir=build/ci
source scripts/checks.sh

slice_db=build/vfu_slice/results/asap7/vfu_slice/base/3_place.odb
top_netlist=build/vfu/results/asap7/vfu/base/1_2_yosys.v

# layout
(
  check slice_place make slice-place
  check slice_floorplan_check make slice-check
  check scan_shift_slice tests/scan/run.sh --self-test vfu_slice "$slice_db" build/vfu_slice/results/asap7/vfu_slice/base/scan_chains.txt
  check signoff_slice_early run_signoff build/ci/signoff/slice_early signoff/vfu_slice.toml --early "$slice_db"
  check top_synth make top-synth SLICE_VIEW_SET=early_views
  check signoff_top_early run_signoff build/ci/signoff/top_early signoff/vfu.toml --early "$top_netlist"
) &
layout=$!

# function
check model python3 model/test_vfu_model.py
check lane tests/lane/run.sh
check xcheck tests/xcheck/run.sh
check reset_domains tests/reset_domains/run.sh
check lockstep tests/lockstep/run.sh
check signoff_top_function run_signoff build/ci/signoff/top_function signoff/vfu.toml --only lock,design,bench,coverage -j 4
check signoff_slice_function run_signoff build/ci/signoff/slice_function signoff/vfu_slice.toml --only lock,design,bench,coverage -j 4
check signoff_top_mutants run_signoff build/ci/signoff/top_mutants signoff/vfu.toml --only mutants -j 4
check signoff_slice_mutants run_signoff build/ci/signoff/slice_mutants signoff/vfu_slice.toml --only mutants -j 4

wait "$layout"

tally
