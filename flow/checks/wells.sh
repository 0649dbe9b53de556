#!/bin/sh
# Well rules of the kit's DRC deck on a GDS with every memory's own layout in place.
#
# The sign-off command's DRC reads the kit's memories as black boxes: in the layout it checks, a
# 256x32 memory keeps its NWell columns but not their taps, so the deck takes each column for a
# net of its own and reports NW.b1 (PWell under 1.8 um between NWells of different nets) inside
# the kit's cell. This check runs the deck's NWell and NBuLay tables, as the sign-off command's
# well part does, on the GDS that the flow wrote, where the columns keep their taps. It passes
# only on a finished run whose report holds no marker.
#
# usage: flow/checks/wells.sh GDS TOPCELL WORKDIR
set -u
gds=$1
top=$2
work=$3
deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
mkdir -p "$work"
# The deck resolves a relative report path against the input's folder.
work=$(cd "$work" && pwd)
report=$work/wells.lyrdb
rm -f "$report"
if [ ! -f "$gds" ] || [ ! -f "$deck" ]; then
  echo "FAIL  wells: missing input ($gds or $deck)"
  exit 1
fi
if ! klayout -b -r "$deck" -rd input="$gds" -rd report="$report" -rd topcell="$top" -rd thr=1 \
    -rd run_mode=deep -rd no_recommended=false -rd no_feol=true -rd no_beol=true -rd no_offgrid=true \
    -rd no_angle=true -rd no_pin=true -rd no_forbidden=true -rd 'tables=nwell nbulay' > "$work/wells.log" 2>&1; then
  echo "FAIL  wells: the deck stopped, see $work/wells.log"
  exit 1
fi
if grep -q "^ERROR" "$work/wells.log"; then
  echo "FAIL  wells: the deck reported an error, see $work/wells.log"
  exit 1
fi
if ! grep -q "KLayout DRC run for tables 'nwell nbulay' completed" "$work/wells.log"; then
  echo "FAIL  wells: the deck did not report its end, see $work/wells.log"
  exit 1
fi
"${PYTHON_EXE:-python3}" - "$report" <<'PY'
import collections
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL  wells: the report cannot be read ({error})")
    sys.exit(1)
items = root.find("items")
if items is None:
    print("FAIL  wells: the report has no item list")
    sys.exit(1)
counts = collections.Counter(item.findtext("category", "?").strip("'") for item in items)
if counts:
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"FAIL  wells: {sum(counts.values())} markers ({rules})")
    sys.exit(1)
print("PASS  wells: the deck's NWell and NBuLay tables report no marker")
PY
