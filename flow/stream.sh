#!/usr/bin/env bash
# Streams a level's final DEF to GDS with the kit's cell layouts merged in.
# Usage: flow/stream.sh DESIGN DEF OUT_GDS [EXTRA_LEF ...] -- [EXTRA_GDS ...]
# The klayout technology file is written beside the DEF, because its LEF paths count from the
# DEF's folder; a DEF streamed from elsewhere loses its vias with only a warning.
set -euo pipefail
design=$1 def=$2 out=$3
shift 3
lefs=() gds=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do lefs+=("$(realpath "$1")"); shift; done
[ $# -gt 0 ] && shift
while [ $# -gt 0 ]; do gds+=("$(realpath "$1")"); shift; done
platform=$FLOW_HOME/platforms/ihp-sg13g2
folder=$(dirname "$(realpath "$def")")
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$folder/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "${lefs[@]}" \
  --reference-dir "$folder" --map-files "$platform/sg13g2.map"
# The memories' bit cell layouts are empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
log=$(mktemp)
klayout -zz -rd design_name="$design" -rd in_def="$(realpath "$def")" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds ${gds[*]}" -rd seal_file="" \
  -rd out_file="$(realpath -m "$out")" -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"
# A via or cell that klayout cannot resolve is only a warning there, so it fails here.
if grep -E '^\[ERROR\]|Warning.*(not found|unknown|cannot find)' "$log"; then
  echo "stream: $design has unresolved cells or vias"; rm -f "$out" "$log"; exit 1
fi
rm -f "$log"
test -s "$out"
