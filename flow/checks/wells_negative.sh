#!/bin/sh
# The well check must fail on a memory whose NWell columns have lost their taps, as in the sign-off
# command's black box: a copy of the kit's 256x32 memory without its contacts.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=$(mktemp -d /tmp/wells_negative.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
memory=RM_IHPSG13_1P_256x32_c2_bm_bist
source=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$memory.gds
status=0

"${PYTHON_EXE:-python3}" - "$source" "$scratch/untapped.gds" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
contact = layout.find_layer(6, 0)
for cell in layout.each_cell():
    cell.shapes(contact).clear()
layout.write(sys.argv[2])
PY

if flow/checks/wells.sh "$source" $memory "$scratch/kit" > "$scratch/kit.txt"; then
  echo "PASS  case kit_memory: the kit's memory passes"
else
  echo "FAIL  case kit_memory: the kit's memory fails"; cat "$scratch/kit.txt"; status=1
fi
if flow/checks/wells.sh "$scratch/untapped.gds" $memory "$scratch/untapped" > "$scratch/untapped.txt"; then
  echo "FAIL  case untapped_memory: passed where it must fail"; status=1
else
  echo "PASS  case untapped_memory: failed as expected"
fi
sed 's/^/      /' "$scratch/untapped.txt"
if flow/checks/wells.sh "$scratch/none.gds" $memory "$scratch/none" > "$scratch/none.txt"; then
  echo "FAIL  case missing_gds: passed where it must fail"; status=1
else
  echo "PASS  case missing_gds: failed as expected"
fi
sed 's/^/      /' "$scratch/none.txt"
exit $status
