#!/bin/bash
set -u -o pipefail

usage() {
  cat <<'EOF'
usage: flow/checks/flat_timing.sh slow|fast [--negative]

Environment, with defaults:
  FLAT_OUT                build/flat
  FLAT_TOP_NETLIST        build/dpp_top/6_final.v
  FLAT_TOP_SPEF           build/dpp_top/6_final.spef
  FLAT_TILE_NETLIST       build/dpp_tile/6_final.v
  FLAT_TILE_SPEF          build/dpp_tile/6_final.spef (FLAT_TILE0_SPEF to FLAT_TILE3_SPEF for one copy)
  FLAT_MAX_INSERTION_NS   4.6 (may only be tightened)
  FLAT_MAX_SKEW_NS        0.7 (may only be tightened)
  FLAT_WITHOUT_TOP_SPEF   0 (1 leaves the top's parasitics out, and the run then fails)
  FLAT_THREADS            4

With --negative the clock nets of u_tile2 get FLAT_NEGATIVE_FACTOR (20) times their
capacitance, and the run passes only if the clock skew check over the exchange
registers of u_tile1 and u_tile2 then fails.
EOF
}

script=$(readlink -f "$0")
cd "$(dirname "$script")/../.." || exit 1

corner=${1:-}
mode=${2:-}
if [[ $corner != slow && $corner != fast ]] || [[ -n $mode && $mode != --negative ]]; then
  usage
  exit 2
fi

output=${FLAT_OUT:-build/flat}

# NEGATIVE TEST
if [[ $mode == --negative ]]; then
  negative=$output/negative
  mkdir -p "$negative"
  scaled=$negative/dpp_tile_clock_scaled.spef
  python3 flow/checks/flat_scale_clock.py "${FLAT_TILE_SPEF:-build/dpp_tile/6_final.spef}" "$scaled" \
    "${FLAT_NEGATIVE_FACTOR:-20}" || exit 1
  FLAT_OUT=$negative FLAT_TILE2_SPEF=$scaled "$script" "$corner"
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^FAIL  clock skew over the exchange registers of u_tile1 and u_tile2" \
    "$negative/flat_timing_$corner.rpt"; then
    echo "PASS  negative test: flat timing failed with the clock nets of u_tile2 scaled (exit $status)"
    exit 0
  fi
  echo "FAIL  negative test: flat timing did not fail on the skew between u_tile1 and u_tile2 (exit $status)"
  exit 1
fi

# FLAT RUN
mkdir -p "$output"
report=$output/flat_timing_$corner.rpt
rm -f "$report"
FLAT_CORNER=$corner sta -no_init -no_splash -threads "${FLAT_THREADS:-4}" -exit flow/checks/flat_timing.tcl \
  2>&1 | tee "$output/flat_timing_$corner.log"
status=$?

# A run that stopped without its report, or without its last line, has failed.
if [[ ! -f $report ]] || ! tail -n 1 "$report" | grep -q "^Flat timing $corner: PASS"; then
  echo "FAIL  flat timing $corner (exit $status, report $report)"
  exit 1
fi
exit "$status"
