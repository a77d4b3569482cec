#!/usr/bin/env bash
# Runs every case of the testbench on the current RTL and the trial RTL side by
# side, every output port compared in every cycle.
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
runs=()
while IFS= read -r line; do
  runs+=("$line")
done < <(sed -n 's/^  "\(+test=[^"]*\)"$/\1/p' tb/run.sh)
if ! verilator --binary --timing -Wno-fatal --top-module vfu_tb -j 4 -Mdir "$build/obj" -o vfu_lockstep_tb \
    rtl/*.sv rtl/models/*.sv tests/lockstep/trial_rtl/*.sv tests/lockstep/vfu_lockstep.sv "$build/vfu_lockstep_tb.sv" \
    > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  timeout 120 "$build/obj/vfu_lockstep_tb" $run +period_ns=1.176 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'LOCKSTEP' -e '%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -e LOCKSTEP -e 'BENCH FAIL' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
