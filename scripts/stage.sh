#!/usr/bin/env bash
# scripts/stage.sh STAMP OUTPUT "INPUTS" COMMAND...
#
# Runs COMMAND unless OUTPUT exists and STAMP holds the digest of the command
# line and of the contents of INPUTS. A checkout laid anew gives every file a
# new date with the same content, so the flow's own date checks would redo
# every stage.
set -euo pipefail

stamp=$1
output=$2
inputs=$3
shift 3

digest=$(
  printf '%s\n' "$*"
  for file in $inputs; do
    printf '%s\n' "$file"
    if [ -f "$file" ]; then
      cat "$file"
    else
      echo "missing input: $file" >&2
      exit 1
    fi
  done | sha256sum | cut -d ' ' -f 1
)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi

rm -f "$stamp"
"$@"
if [ ! -e "$output" ]; then
  echo "stage finished without $output" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
