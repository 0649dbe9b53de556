#!/bin/bash
set -u

cd "$(dirname "$0")/../.."
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=build/four_state
mkdir -p "$OUT"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "four-state: iverilog or vvp not found"
  exit 1
fi
iverilog -V 2>&1 | head -n 1

# BUILD
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#RTL[@]} -eq 0 ]; then
  echo "four-state: no RTL files read from design.json"
  exit 1
fi
if ! iverilog -g2012 -DFUNCTIONAL -s dpp_top_reset_tb -o "$OUT/dpp_top_reset.vvp" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.v \
    "${RTL[@]}" \
    tests/four_state/dpp_top_reset_tb.sv > "$OUT/build.log" 2>&1; then
  cat "$OUT/build.log"
  echo "four-state: build failed"
  exit 1
fi

# RUN
timeout 300 vvp -n "$OUT/dpp_top_reset.vvp" > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
if [ $status -ne 0 ]; then
  echo "four-state: simulation exited with status $status"
  exit 1
fi
if ! grep -q "^FOUR-STATE PASS" "$OUT/run.log"; then
  echo "four-state: no FOUR-STATE PASS in the output"
  exit 1
fi
