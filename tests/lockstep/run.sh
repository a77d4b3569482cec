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
# read ends with an error on a core reset of any length, either reset clears
# both halves of the count handshake, and the APB side sees a core reset
# through a synchronizer, two pclk edges later), so +no_core_races and
# +no_apb_races leave out those races: the core_reset run's races, the random
# runs' first counter poll and the core_reset run's counter read right after
# the reset, which both fall in the counter-read window. The bench judges them
# against the specification on its own.
# It also predates two later fixes, so two more groups are left out and judged
# by the bench alone: the accumulate run's last section (an FMA on an
# accumulator that an exact cancellation cleared, whose result the trial RTL
# gets wrong for a product 30 or more binades below the cancelled value), and
# the core_reset run's port races (rst_n falling within a cycle in which every
# port offers a transfer, where the trial RTL keeps iss_ready, ld_ready and
# st_valid high until the next clk edge). For the same reason vfu_lockstep
# compares those three outputs only while rst_n is high.
export BENCH_PLUSARGS="+no_core_races +no_apb_races +no_cancellation +no_port_races"
export BENCH_SOURCES="rtl/*.sv rtl/models/*.sv tests/lockstep/trial_rtl/*.sv tests/lockstep/vfu_lockstep.sv $build/vfu_lockstep_tb.sv"
exec tb/run.sh
