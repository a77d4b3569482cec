#!/usr/bin/env bash
# usage: scripts/eco_tree.sh TREE PATCH...
# Copies the checkout into TREE and applies the patches in order. TREE's own
# build folder is kept, so that its simulators need not start from nothing.
set -euo pipefail
cd "$(dirname "$0")/.."
tree=$1
shift

# copy
mkdir -p "$tree"
find "$tree" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
tar -cf - --exclude=./build --exclude=./.git --exclude=__pycache__ . | tar -xf - -C "$tree"

# patches
for patch in "$@"; do
  if ! patch -s -p1 --no-backup-if-mismatch -d "$tree" < "$patch"; then
    echo "$patch does not apply to the checkout"
    exit 1
  fi
done

python3 scripts/eco_designs.py "$tree"
echo "revision b in $tree: $*"
