#!/bin/bash
# Writes the patched sources of the ECO into a copy of the project's RTL, bench, model and tests.
# Usage: eco/baseline_rounding/prepare.sh OUT
set -euo pipefail

cd "$(dirname "$0")/../.."
ECO=eco/baseline_rounding
OUT=${1:?usage: $0 OUT}

# COPY
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl tb model tests designs design.json "$OUT"/
rm -rf "$OUT"/tests/cases

# PATCHES
# Applied in name order. A patch that does not apply exactly (fuzz or offset) fails the step.
shopt -s nullglob
patches=("$ECO"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "prepare: no patch in $ECO"
  exit 1
fi
for file in "${patches[@]}"; do
  echo "prepare: applying $file"
  if ! patch -p1 -d "$OUT" -F 0 --no-backup-if-mismatch -i "$(realpath "$file")" > "$OUT/patch.log" 2>&1 \
      || grep -E 'offset|fuzz|Hunk .* FAILED' "$OUT/patch.log"; then
    cat "$OUT/patch.log"
    echo "prepare: $file does not apply exactly"
    exit 1
  fi
done

# VECTORS
# The benches' vectors come from the patched model.
python3 "$OUT"/tests/gen_tile_cases.py > "$OUT/gen_tile_cases.log"
python3 "$OUT"/tests/gen_top_cases.py > "$OUT/gen_top_cases.log"
echo "prepare: patched sources in $OUT"
