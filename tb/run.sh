#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sources=${BENCH_SOURCES:-rtl/*.sv rtl/models/*.sv tb/vfu_tb.sv}
runs=(
  "+test=workload"
  "+test=accumulate"
  "+test=formats"
  "+test=random +cases=random_1 +seed=1"
  "+test=random +cases=random_2 +seed=2"
  "+test=context"
  "+test=stalls"
  "+test=core_reset"
  "+test=apb_reset"
  "+test=registers"
)

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal --top-module vfu_tb -j 4 -Mdir "$build/obj" -o vfu_tb \
    $sources > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s%N)
  timeout 120 "$build/obj/vfu_tb" $run +period_ns=1.176 ${BENCH_PLUSARGS:-} > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  # verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %6d ms\n' "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-40s %6d ms  %s\n' "$name" "$milliseconds" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
