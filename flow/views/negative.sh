#!/bin/bash
# Usage: flow/views/negative.sh LEVEL VIEWS_FOLDER FLAT_TABLES_FOLDER OUT
set -uo pipefail
level=$1 views=$2 flat=$3 out=$4
rm -rf "$out"
mkdir -p "$out"

# The spoiled items. Each must pass on the unspoiled views, so that its failure is the spoil's.
case $level in
  dpp_top) dropped=rd_ready held=s_axi_awvalid bare=rd_valid ;;
  dpp_tile) dropped=line_tick held=tag_valid bare=line_done ;;
  *) echo "FAIL  negative: no spoiled items for level $level"; exit 1 ;;
esac

# Runs the check on a spoiled copy; passes only if the check fails and names the spoiled item.
expect_failure() {
  local name=$1 expected=$2
  python3 flow/views/check.py --level "$level" --views "$out/$name" --flat "$flat" \
    --report "$out/$name.rpt" > "$out/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -qF -- "$expected" "$out/$name.rpt"; then
    echo "PASS  negative $level $name: the check failed (exit $status) with: $(grep -F -- "$expected" "$out/$name.rpt" | head -1)"
    return 0
  fi
  echo "FAIL  negative $level $name: the check did not fail on: $expected (exit $status, see $out/$name.log)"
  return 1
}

copy() {
  mkdir -p "$out/$1"
  cp "$views/$level.lef" "$views/$level.v" "$views/$level.pins" "$views/${level}"_*.lib "$out/$1"/ || exit 1
}

# DROPPED PIN
copy dropped_pin
awk -v pin="$dropped" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } $1 == "END" && $2 == pin { skip = 0 }' \
  "$views/$level.lef" > "$out/dropped_pin/$level.lef"
if grep -q "PIN $dropped\$" "$out/dropped_pin/$level.lef"; then
  echo "FAIL  negative: $dropped was not dropped from the LEF copy"
  exit 1
fi

# SHIFTED ARC
# The rising hold value of one input in the slow view, 0.1 ns later.
copy shifted_arc
python3 - "$views/${level}_slow.lib" "$out/shifted_arc/${level}_slow.lib" "$held" <<'PYTHON' || exit 1
import re, sys
text = open(sys.argv[1]).read()
pin = text.index(f'pin("{sys.argv[3]}")')
hold = text.index("timing_type : hold_rising;", pin)
value = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)').search(text, hold)
shifted = f"{float(value.group(1)) + 0.1:.5f}"
text = text[:value.start(1)] + shifted + text[value.end(1):]
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[3]} hold_rising rise {value.group(1)} -> {shifted} in the spoiled copy")
PYTHON

# BARE PIN
# One output's diffusion area removed from the LEF.
copy bare_pin
awk -v pin="$bare" '$1 == "PIN" && $2 == pin { inside = 1 } !(inside && $1 == "ANTENNADIFFAREA") { print } $1 == "END" && $2 == pin { inside = 0 }' \
  "$views/$level.lef" > "$out/bare_pin/$level.lef"
if [[ $(diff "$views/$level.lef" "$out/bare_pin/$level.lef" | grep -c '^<') -ne 1 ]]; then
  echo "FAIL  negative: the LEF copy does not lack exactly one line, the diffusion area of $bare"
  exit 1
fi

python3 flow/views/check.py --level "$level" --views "$views" --flat "$flat" --report "$out/unspoiled.rpt" > "$out/unspoiled.log" 2>&1
held_line=$(printf '%s slow %-16s hold  rise' "$level" "$held")
for item in "PASS  $level LEF and Liberty slow:" "PASS  $held_line" "PASS  $level LEF antenna areas:"; do
  if ! grep -qF -- "$item" "$out/unspoiled.rpt"; then
    echo "FAIL  negative: the unspoiled views of $level do not pass '$item', so a failure there would prove nothing"
    exit 1
  fi
done

status=0
expect_failure dropped_pin "$dropped in Liberty slow but not in LEF" || status=1
expect_failure shifted_arc "FAIL  $held_line" || status=1
expect_failure bare_pin "$bare has no ANTENNADIFFAREA" || status=1
exit $status
