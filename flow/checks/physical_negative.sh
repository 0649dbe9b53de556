#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=$(mktemp -d /tmp/physical_negative.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
lef=${PHYSICAL_TILE_LEF:-build/dpp_tile/views/dpp_tile.lef}
status=0

# Each case spoils one input in memory or in a scratch copy, and must fail the checks named.
run_case() {
  name=$1
  expected=$2
  shift 2
  env "$@" openroad -no_init -no_splash -exit flow/checks/physical.tcl > "$scratch/$name.log" 2>&1
  missing=""
  for check in $expected; do
    grep -Eq "^FAIL  $check " "$scratch/$name.log" || missing="$missing $check"
  done
  if [ -n "$missing" ]; then
    echo "FAIL  case $name: passed where it must fail:$missing"
    status=1
  else
    echo "PASS  case $name: failed as expected on $expected"
  fi
  awk '/^(FAIL|PASS|test:)/ { shown = 0 } /^(FAIL|test:)/ { shown = 3 } shown > 0 { print "      " $0; shown-- }' \
    "$scratch/$name.log"
}

# One pin of nbr_e_out[0] moved up by one track in a copy of the LEF.
awk '/PIN nbr_e_out\[0\]/ { inside = 1 }
     inside && $1 == "RECT" { $3 += 0.42; $5 += 0.42; inside = 0 }
     { print }' "$lef" > "$scratch/moved_pin.lef"

run_case missing "inputs tile_lef tile_utilization block_hold" PHYSICAL_TILE_DATABASE=$scratch/none.odb
run_case tile_moved_one_site "south_ports top_wires" PHYSICAL_MOVE_TILE="u_tile2 0.48 0"
run_case tile_moved_one_row "east_west top_wires" PHYSICAL_MOVE_TILE="u_tile2 0 3.78"
run_case tile_off_track "top_tracks south_ports top_wires" PHYSICAL_MOVE_TILE="u_tile1 0.01 0"
run_case partner_missing "east_west" PHYSICAL_DISCONNECT="u_tile2 nbr_w_in[3]"
run_case port_missing "south_ports" PHYSICAL_DISCONNECT="u_tile1 adc_data[5]"
run_case tile_pin_moved "tile_lef tile_tracks tile_wires" PHYSICAL_MOVE_PIN="adc_data[0] 0.01 0"
run_case lef_pin_moved "tile_lef top_tile_master east_west" PHYSICAL_TILE_LEF=$scratch/moved_pin.lef
run_case limits_tightened "tile_utilization top_utilization tile_hold top_hold block_hold" \
  PHYSICAL_TILE_UTILIZATION=40 PHYSICAL_TOP_UTILIZATION=30 PHYSICAL_HOLD_LIMIT=0
run_case utilization_below_window "tile_utilization top_utilization" \
  PHYSICAL_TILE_UTILIZATION=70 PHYSICAL_TOP_UTILIZATION=70
run_case hold_names_unknown "tile_hold block_hold" PHYSICAL_HOLD_PATTERN='^none$'

exit $status
