#!/bin/bash
# The subtracted baseline against the truncating model where B[7:0] = 128, at both signs.
#
#   tests/baseline_floor/run.sh              the bench must pass on rtl/dpp_baseline.sv
#   tests/baseline_floor/run.sh --negative   the bench must fail on a copy whose subtracted baseline
#                                            rounds half up, (B + 128) >>> 8
set -u

cd "$(dirname "$0")/../.."
MODE=${1:-normal}
OUT=build/baseline_floor/${MODE#--}
rm -rf "$OUT"
mkdir -p "$OUT"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "baseline floor: iverilog or vvp not found"
  exit 1
fi

# SOURCE
BASELINE=rtl/dpp_baseline.sv
case "$MODE" in
  normal) ;;
  --negative)
    BASELINE=$OUT/dpp_baseline.sv
    sed -e "s/13'(baseline_3 >>> 8)/13'((21'(baseline_3) + 21'sd128) >>> 8)/" rtl/dpp_baseline.sv > "$BASELINE"
    if [ "$(diff rtl/dpp_baseline.sv "$BASELINE" | grep -c '^>')" -ne 1 ]; then
      echo "baseline floor: the rounding line was not made in the copy"
      exit 1
    fi
    ;;
  *)
    echo "usage: tests/baseline_floor/run.sh [--negative]"
    exit 1
    ;;
esac

# VECTORS
if ! python3 tests/baseline_floor/gen_vectors.py "$OUT/vectors.hex"; then
  echo "baseline floor: the vectors were not written"
  exit 1
fi

# BUILD AND RUN
if ! iverilog -g2012 -s dpp_baseline_tb -o "$OUT/bench.vvp" rtl/dpp_pkg.sv rtl/dpp_clock_gate.sv tb/models/sg13g2_slgcp_1.v \
    "$BASELINE" tests/baseline_floor/dpp_baseline_tb.sv > "$OUT/build.log" 2>&1; then
  cat "$OUT/build.log"
  echo "baseline floor: build failed"
  exit 1
fi
timeout 60 vvp -n "$OUT/bench.vvp" +vectors="$OUT/vectors.hex" > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
if [ $status -ne 0 ]; then
  echo "baseline floor: simulation exited with status $status"
  exit 1
fi

# VERDICT
if grep -q "^BASELINE FLOOR PASS" "$OUT/run.log"; then verdict=pass
elif grep -q "^BASELINE FLOOR FAIL: [1-9][0-9]* of [0-9]* checks failed" "$OUT/run.log"; then verdict=fail
else
  echo "baseline floor: no verdict in the output"
  exit 1
fi
case "$MODE$verdict" in
  normalpass) echo "baseline floor: PASS" ;;
  --negativefail) echo "baseline floor negative: the rounded baseline was caught, as expected" ;;
  normalfail) echo "baseline floor: FAIL"; exit 1 ;;
  --negativepass) echo "baseline floor negative: the rounded baseline was not caught"; exit 1 ;;
esac
