#!/bin/sh
# usage: tests/xcheck/run.sh [file.sv ...]
# a file given here replaces the file of the same name in rtl/ or rtl/models/

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/xcheck"
cd "$root" || exit 1
mkdir -p "$out" || exit 1

sources=""
for file in rtl/*.sv rtl/models/*.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file="$replacement"
    fi
  done
  sources="$sources $file"
done

if ! iverilog -g2012 -Wall -Wno-timescale -s vfu_xcheck_tb -o "$out/vfu_xcheck.vvp" \
    tests/xcheck/vfu_xcheck_tb.sv $sources > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "XCHECK FAIL: the bench does not build"
  exit 1
fi

timeout 300 vvp -n "$out/vfu_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: the simulator exited with status $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$out/run.log"; then
  exit 1
fi
