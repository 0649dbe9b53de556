#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import dpp_model as model

STRIPS = 4
BASE_SHIFT = 1

# LEVELS
# With BASE_SHIFT 1 and an odd level held from reset, the first update leaves B[7:0] = 128, where
# rounding half up and truncation differ by one. Strip 0 is the specification's worked case.
LEVELS = (7, -7, 2047, -2047)
SAMPLES = 24


def strip_trace(level):
    delay = model.PACKAGE.baseline_delay
    x = [level] * SAMPLES
    baseline = 0
    rows = []
    for n in range(SAMPLES):
        delayed = x[n - delay] if n >= delay else 0
        y1 = x[n] - model.baseline_level(baseline)
        updated = model.baseline_update(baseline, delayed, BASE_SHIFT)
        rows.append((x[n], y1, baseline, updated))
        baseline = updated
    return rows


def main():
    # One line a sample and strip, in the lane's order: x, y1 = x - (B >>> 8) and B after the update
    out = Path(sys.argv[1])
    traces = [strip_trace(level) for level in LEVELS]

    # The worked case: B = 896 (3.5 LSB) at sample 8 gives y1 = 4
    assert traces[0][8][2] == 896 and traces[0][8][1] == 4, traces[0][8]

    # CASES AT THE HALF
    halves = [(strip, n, baseline) for strip, rows in enumerate(traces)
              for n, (_, _, baseline, _) in enumerate(rows) if baseline & 0xFF == 128]
    assert any(b > 0 for _, _, b in halves) and any(b < 0 for _, _, b in halves), halves
    for strip, n, baseline in halves:
        assert (baseline + 128) >> 8 != baseline >> 8

    with out.open("w") as handle:
        for n in range(SAMPLES):
            for strip in range(STRIPS):
                x, y1, _, updated = traces[strip][n]
                handle.write(f"{x & 0xFFF:03x}_{y1 & 0x1FFF:04x}_{updated & 0xFFFFF:05x}\n")
    for strip, n, baseline in halves:
        print(f"strip {strip} sample {n}: B = {baseline}, B[7:0] = 128, y1 = {traces[strip][n][1]}")
    print(f"{SAMPLES * STRIPS} vectors, {len(halves)} at the half")


if __name__ == "__main__":
    main()
