#!/usr/bin/env bash
# usage: tests/reset_domains/run.sh [--rtl DIR]
# DIR (or RESET_DOMAINS_RTL) replaces rtl/ and holds the same files, models included.
# RESET_DOMAINS_BUILD replaces build/reset_domains.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

rtl=${RESET_DOMAINS_RTL:-rtl}
if [ "${1:-}" = --rtl ]; then
  rtl=${2:?}
fi
build=${RESET_DOMAINS_BUILD:-build/reset_domains}
mkdir -p "$build" || exit 1

for tool in yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "RESET DOMAINS FAIL: $tool not found"
    exit 1
  fi
done

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || exit 1
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
files=""
for file in $sources; do
  file="$rtl/${file#rtl/}"
  if [ ! -f "$file" ]; then
    echo "RESET DOMAINS FAIL: $file not found"
    exit 1
  fi
  files="$files $file"
done

# cell and macro models are read for their ports only
blackboxes=""
for model in "$rtl"/models/*.sv; do
  [ -f "$model" ] || continue
  for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$model"); do
    blackboxes="$blackboxes --blackboxed-module $module"
  done
  files="$files $model"
done

# proc only, so that no register is merged or removed
if ! timeout 120 yosys -q -l "$build/yosys.log" -p "read_slang $files $blackboxes; hierarchy -top $top;
    proc; flatten; opt_clean; write_json $build/vfu.json" > /dev/null 2>&1; then
  tail -n 20 "$build/yosys.log"
  echo "RESET DOMAINS FAIL: yosys did not read the design"
  exit 1
fi

timeout 120 python3 scripts/reset_domains.py "$build/vfu.json" --design design.json
