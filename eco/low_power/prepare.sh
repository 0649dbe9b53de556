#!/bin/bash
# Writes release 1.0.2's patched RTL into a copy of the project's RTL, benches and tests.
# Usage: eco/low_power/prepare.sh OUT
set -euo pipefail

cd "$(dirname "$0")/../.."
ECO=eco/low_power
OUT=${1:?usage: $0 OUT}

# COPY
# The benches and vectors are release 1.0's, unchanged.
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl tb tests designs design.json "$OUT"/

# PATCH
# A patch that does not apply exactly (fuzz or offset) fails the step.
echo "prepare: applying $ECO/rtl.patch"
if ! patch -p1 -d "$OUT" -F 0 --no-backup-if-mismatch -i "$(realpath "$ECO/rtl.patch")" > "$OUT/patch.log" 2>&1 \
    || grep -E 'offset|fuzz|Hunk .* FAILED' "$OUT/patch.log"; then
  cat "$OUT/patch.log"
  echo "prepare: $ECO/rtl.patch does not apply exactly"
  exit 1
fi
echo "prepare: patched sources in $OUT"
