#!/bin/bash
# Negative runs of the tile hits bench (tb/dpp_tile_hits_tb.sv): its watchdog and its check for trim
# writes left at the start of a run must each fail on an input made to break them. The sign-off
# command runs the bench's listed tests; this script runs the two negative tests that the bench
# keeps for this purpose, and one listed test as a control.
#
#   tests/hits_bench/run.sh            the control passes and both negative tests fail with their message
#   tests/hits_bench/run.sh --spoil    the same on a copy of the bench whose two checks are deleted;
#                                      the script must then report a failure
set -u

cd "$(dirname "$0")/../.."
MODE=${1:-normal}
OUT=build/hits_bench/${MODE#--}
rm -rf "$OUT"
mkdir -p "$OUT"

if ! command -v verilator >/dev/null; then
  echo "hits bench: verilator not found"
  exit 1
fi

BENCH=tb/dpp_tile_hits_tb.sv
case "$MODE" in
  normal) ;;
  --spoil)
    # Replaces the watchdog's failure and the trim check's failure by empty statements, and
    # changes nothing else.
    BENCH=$OUT/dpp_tile_hits_tb.sv
    sed -e 's/fail(C_SETUP, "watchdog: the run did not finish");/begin end/' \
        -e 's/fail(C_SETUP, $sformatf("%0d trim writes left at the start of the run", write_address.size()));/begin end/' \
        tb/dpp_tile_hits_tb.sv > "$BENCH"
    changed=$(diff tb/dpp_tile_hits_tb.sv "$BENCH" | grep -c '^>')
    if [ "$changed" -ne 2 ]; then
      echo "hits bench: the spoiled copy changed $changed lines, not 2"
      exit 1
    fi
    ;;
  *)
    echo "usage: tests/hits_bench/run.sh [--spoil]"
    exit 1
    ;;
esac

# BUILD
TILE_RTL=(rtl/dpp_pkg.sv rtl/dpp_clock_gate.sv rtl/dpp_baseline.sv rtl/dpp_tail.sv rtl/dpp_wiener.sv
  rtl/dpp_peak.sv rtl/dpp_bins.sv rtl/dpp_lane.sv rtl/dpp_tile.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$OUT/obj" --top-module dpp_tile_hits_tb -o bench -Itb -Irtl \
    -CFLAGS -O1 tb/models/sg13g2_slgcp_1.v "${TILE_RTL[@]}" "$BENCH" > "$OUT/build.log" 2>&1; then
  tail -n 30 "$OUT/build.log"
  echo "hits bench: build failed"
  exit 1
fi

# RUNS
# run TEST EXPECT MESSAGE: EXPECT is PASS or FAIL; with FAIL, MESSAGE must be printed too.
status=0
run() {
  local test=$1 expect=$2 message=${3:-}
  local log=$OUT/$test.log
  "$OUT/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=7.142 > "$log" 2>&1
  local code=$?
  local verdict=none
  grep -q '^BENCH PASS' "$log" && verdict=PASS
  grep -q '^BENCH FAIL' "$log" && verdict=FAIL
  if [ "$verdict" != "$expect" ]; then
    echo "hits bench: test $test gave BENCH $verdict (exit $code), expected BENCH $expect; see $log"
    status=1
    return
  fi
  if [ "$expect" = PASS ] && [ "$code" -ne 0 ]; then
    echo "hits bench: test $test passed but exited with $code; see $log"
    status=1
    return
  fi
  if [ "$expect" = FAIL ] && ! grep -q "MISMATCH .*$message" "$log"; then
    echo "hits bench: test $test failed without the message '$message'; see $log"
    status=1
    return
  fi
  echo "hits bench: test $test gave BENCH $verdict, as expected${message:+ ($message)}"
}

run ties PASS
run stall FAIL "watchdog: the run did not finish"
run trim_overrun FAIL "trim writes left at the start of the run"

if [ $status -ne 0 ]; then
  echo "hits bench: FAIL ($MODE)"
  exit 1
fi
echo "hits bench: PASS ($MODE)"
