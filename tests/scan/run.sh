#!/bin/bash
set -u

NEGATIVE=0
if [ "${1:-}" = "--negative" ]; then
  NEGATIVE=1
  shift
fi
if [ $# -ne 0 ] && [ $# -ne 2 ]; then
  echo "usage: $0 [--negative] [TOP_NETLIST TILE_NETLIST]"
  exit 1
fi
ROOT=$(realpath "$(dirname "$0")/../..")
TOP_NETLIST=$(realpath -m "${1:-${SCAN_TOP_NETLIST:-$ROOT/build/dpp_top/6_final.v}}")
TILE_NETLIST=$(realpath -m "${2:-${SCAN_TILE_NETLIST:-$ROOT/build/dpp_tile/6_final.v}}")

cd "$ROOT"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
OUT=build/scan
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS=("$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
GATE_MODEL=tb/models/sg13g2_slgcp_1.v
CELLS=("$OUT/cells.v" "$GATE_MODEL")
SEED=${SCAN_SEED:-1}
mkdir -p "$OUT"

# trace NAME TOP: chain report, chains.json and scan_chains.svh in $OUT/NAME
trace() {
  rm -rf "${OUT:?}/$1"
  mkdir -p "$OUT/$1"
  python3 tests/scan/trace_chains.py --top "$2" --tile "$TILE_NETLIST" \
    --cells "$OUT/cells.v" --cells "$GATE_MODEL" \
    --macro "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" --macro "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    --json "$OUT/$1/chains.json" --include "$OUT/$1/scan_chains.svh" 2>&1 | tee "$OUT/$1/trace.log"
  return "${PIPESTATUS[0]}"
}

# build NAME TOP TABLE: the whole block against the chain table in TABLE, into $OUT/NAME/obj
build() {
  local name=$1 top=$2 table=$3
  local start
  start=$(date +%s)
  mkdir -p "$OUT/$name"
  if ! test -f "$table/scan_chains.svh"; then
    echo "scan: no chain table in $table"
    return 1
  fi
  rm -rf "$OUT/$name/obj"
  if ! verilator --binary --timing -j 4 --top-module dpp_top_scan_tb -DFUNCTIONAL \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -I"$table" --Mdir "$OUT/$name/obj" -o simv \
      tests/scan/dpp_top_scan_tb.sv "${CELLS[@]}" "${SRAM_MODELS[@]}" "$top" "$TILE_NETLIST" \
      > "$OUT/$name/build.log" 2>&1; then
    tail -n 30 "$OUT/$name/build.log"
    echo "scan: simulation build failed ($OUT/$name/build.log)"
    return 1
  fi
  echo "simulation built in $(( $(date +%s) - start )) s"
}

# simulate NAME RUN PLUSARGS...: runs the build NAME into $OUT/NAME/RUN.log
simulate() {
  local name=$1 run=$2
  shift 2
  if ! test -x "$OUT/$name/obj/simv"; then
    echo "scan: no simulation built for $name"
    return 1
  fi
  timeout 600 "$OUT/$name/obj/simv" +verilator+rand+reset+2 +verilator+seed+$SEED +seed=$SEED "$@" \
    2>&1 | tee "$OUT/$name/$run.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "scan: simulation exited with status $status"
    return 1
  fi
  grep -q "^SCAN SIM PASS" "$OUT/$name/$run.log"
}

prepare() {
  local missing=0
  for tool in python3 yosys verilator; do
    command -v $tool >/dev/null || { echo "scan: $tool not found"; missing=1; }
  done
  for file in "$TOP_NETLIST" "$TILE_NETLIST" "$LIBERTY" "${SRAM_MODELS[@]}" "$GATE_MODEL"; do
    test -f "$file" || { echo "scan: missing $file"; missing=1; }
  done
  if [ $missing -ne 0 ]; then
    return 1
  fi
  echo "top netlist  $TOP_NETLIST"
  echo "tile netlist $TILE_NETLIST"

  # Verilator cannot read the kit's UDP models, so the cells are written from Liberty. Yosys
  # skips the clock gate's statetable, and that cell's model comes from tb/models.
  if ! TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT/cells.v" \
      > "$OUT/cells.log" 2>&1; then
    cat "$OUT/cells.log"
    echo "scan: cell models not written"
    return 1
  fi
}

# MAIN CHECK
main_check() {
  local start trace_status sim_status lengths
  start=$(date +%s)
  if ! prepare; then
    echo "SCAN FAIL: inputs missing"
    return 1
  fi
  trace main "$TOP_NETLIST"
  trace_status=$?
  build main "$TOP_NETLIST" "$OUT/main" && simulate main sim
  sim_status=$?
  lengths=$(grep -o "lengths .*" "$OUT/main/trace.log" | head -n 1)
  if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ]; then
    echo "SCAN PASS: 10 chains traced and shifted ($lengths), captures and AXI clock edges checked," \
      "$(( $(date +%s) - start )) s"
    return 0
  fi
  echo "SCAN FAIL: trace $([ $trace_status -eq 0 ] && echo passed || echo failed)," \
    "simulation $([ $sim_status -eq 0 ] && echo passed || echo failed), $(( $(date +%s) - start )) s"
  return 1
}

# NEGATIVE CHECK
# Each bad input must fail: two swapped chain links (traced, and simulated against the good
# table), one forced pulse on the AXI gate's output and one shift pulse held off it.
negative_check() {
  local start unexpected=0
  start=$(date +%s)
  if ! prepare; then
    echo "SCAN NEGATIVE FAIL: inputs missing"
    return 1
  fi
  trace good "$TOP_NETLIST" > /dev/null
  if ! test -f "$OUT/good/chains.json"; then
    echo "SCAN NEGATIVE FAIL: no chain table from the good netlist"
    return 1
  fi
  if ! python3 tests/scan/swap_links.py --table "$OUT/good/chains.json" --netlist "$TOP_NETLIST" \
      --output "$OUT/swapped_top.v"; then
    echo "SCAN NEGATIVE FAIL: swapped netlist not written"
    return 1
  fi

  echo "=== swapped links, trace"
  if trace swapped "$OUT/swapped_top.v"; then
    echo "scan: the tracer passed a netlist with swapped links"
    unexpected=1
  fi

  echo "=== swapped links, simulation against the good table"
  if ! build swapped "$OUT/swapped_top.v" "$OUT/good"; then
    unexpected=1
  elif simulate swapped sim; then
    echo "scan: the simulation passed a netlist with swapped links"
    unexpected=1
  fi

  echo "=== forced glitch on the AXI gate"
  if ! build good "$TOP_NETLIST" "$OUT/good"; then
    unexpected=1
  elif simulate good glitch +glitch; then
    echo "scan: the simulation passed a forced glitch"
    unexpected=1
  elif ! grep -q "AXI gate output rose while its clock was low" "$OUT/good/glitch.log"; then
    echo "scan: the glitch run failed, but not on the glitch"
    unexpected=1
  fi

  echo "=== AXI gate output held low through one shift pulse"
  if ! test -x "$OUT/good/obj/simv"; then
    unexpected=1
  elif simulate good drop +drop; then
    echo "scan: the simulation passed a dropped shift edge"
    unexpected=1
  elif ! grep -q "AXI gate missed a shift edge" "$OUT/good/drop.log"; then
    echo "scan: the dropped-edge run failed, but not on the missing edge"
    unexpected=1
  fi

  if [ $unexpected -eq 0 ]; then
    echo "SCAN NEGATIVE PASS: swapped links, a forced glitch and a dropped shift edge were all caught," \
      "$(( $(date +%s) - start )) s"
    return 0
  fi
  echo "SCAN NEGATIVE FAIL: a bad input was not caught, $(( $(date +%s) - start )) s"
  return 1
}

if [ $NEGATIVE -eq 1 ]; then
  negative_check 2>&1 | tee "$OUT/negative.log"
else
  main_check 2>&1 | tee "$OUT/scan.log"
fi
exit "${PIPESTATUS[0]}"
