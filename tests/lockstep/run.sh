#!/usr/bin/env bash
# Runs every case of the testbench on the current RTL and the trial RTL side by
# side, every output port compared in every cycle. tb/run.sh builds and judges
# the runs; a port that differs stops its run with $fatal.
set -u
cd "$(dirname "$0")/../.."
build=build/lockstep
mkdir -p "$build"
if [ ! -f tests/lockstep/trial_rtl/COMMIT ]; then
  echo "no trial RTL in tests/lockstep/trial_rtl"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -E 's/^(\s*)vfu dut \(/\1vfu_lockstep dut (/' tb/vfu_tb.sv > "$build/vfu_lockstep_tb.sv"
if ! grep -q 'vfu_lockstep dut (' "$build/vfu_lockstep_tb.sv"; then
  echo "the testbench's dut instance was not found"
  echo "0 passed, 1 failed"
  exit 1
fi
export BENCH_BUILD=$build
# The trial RTL predates the fixes of either reset in mid-access (a counter
# read ends with an error on a core reset of any length, and either reset
# clears both halves of the count handshake), so the reset runs leave out
# those races, which the bench judges against the specification on its own.
export BENCH_PLUSARGS="+no_core_races +no_apb_races"
export BENCH_SOURCES="rtl/*.sv rtl/models/*.sv tests/lockstep/trial_rtl/*.sv tests/lockstep/vfu_lockstep.sv $build/vfu_lockstep_tb.sv"
exec tb/run.sh
