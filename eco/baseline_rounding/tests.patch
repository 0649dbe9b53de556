--- a/model/dpp_model.py
+++ b/model/dpp_model.py
@@ -141,7 +141,8 @@
 # BASELINE
 
 def baseline_level(state):
-    return state >> 8
+    # Rounded half up, so that b carries no bias from the dropped fraction
+    return (state + 128) >> 8
 
 
 def baseline_update(state, delayed_sample, shift):
@@ -386,13 +387,16 @@
         check_trims(self.trims, n_strips)
         self.constants = PACKAGE if constants is None else constants
 
-    # Gate decisions, kept as methods so that a study can replace them.
+    # Gate decisions and the subtracted baseline, kept as methods so that a study or a generator can replace them.
     def baseline_gate_open(self, holdoff_lagged):
         return holdoff_lagged == 0
 
     def pole_gate_open(self, window_lagged, holdoff_lagged):
         return window_lagged > 0
 
+    def baseline_level(self, state):
+        return baseline_level(state)
+
     def run(self, adc, line_marks, trace=True):
         if hasattr(adc, "tolist"):
             adc = adc.tolist()
@@ -458,6 +462,7 @@
         lag_pole = self.constants.gate_lag_pole
         baseline_gate_open = self.baseline_gate_open
         pole_gate_open = self.pole_gate_open
+        level = self.baseline_level
 
         # Each history list starts with the reset zeros, so that index n reads the lagged value directly.
         x = [to_signed(code) for code in codes]
@@ -482,7 +487,7 @@
         w_before = 0
         for sample, x_sample in enumerate(x):
             # BASELINE
-            y1 = x_sample - baseline_level(baseline)
+            y1 = x_sample - level(baseline)
 
             # TAIL FILTER
             y2 = tail_output(y1, pole, y1_previous)
--- a/model/studies.py
+++ b/model/studies.py
@@ -146,7 +146,7 @@
                 hits_end.append(mean(poles[HIT_SAMPLES - 5000:HIT_SAMPLES]))
                 noise_end.append(mean(poles[n_samples - 5000:]))
                 levels = trace["B"][HIT_SAMPLES // 2:HIT_SAMPLES]
-                baseline_error.append(mean([level >> 8 for level in levels]) - POLE_PEDESTAL)
+                baseline_error.append(mean([model.baseline_level(level) for level in levels]) - POLE_PEDESTAL)
             worst_entry = None if None in entered else max(entered)
             entry_text = "never" if worst_entry is None else f"{worst_entry} ({worst_entry * SAMPLE_NS / 1000:.0f} us)"
             print(f"  {name:14s} 1/{round(1 / rate):<5d} {entry_text:>16s} "
@@ -166,7 +166,7 @@
             elif rate_index == 0:
                 if min(abs(value - TRUE_POLE_Q14) for value in hits_end) < WANDER_LIMIT:
                     failures.append("quiet-sample gate did not show the drift")
-    print("  Baseline error is the mean of b = B >>> 8 less the pedestal over the second half of the photon phase.")
+    print("  Baseline error is the mean of b = (B + 128) >>> 8 less the pedestal over the photon phase's second half.")
     print("  The preamplifier's tail outlasts HOLDOFF, so part of it enters the average. After the tail filter")
     print(f"  this offset is scaled by 1 - p, about {1 - TRUE_POLE:.3f}.")
     return failures
@@ -178,7 +178,7 @@
     print("BASELINE UNDER A HIT RATE")
     print(f"  {N_STRIPS} strips, {STEP_AMPLITUDE:.0f} LSB peaks decaying by {STEP_DECAY} per sample, "
           f"pedestal {BASELINE_PEDESTAL} LSB, noise {NOISE_SIGMA} LSB rms, {BASELINE_SAMPLES} samples")
-    print("  error = mean of B / 256 and of b = B >>> 8 less the pedestal, over the second half of the run")
+    print("  error = mean of B / 256 and of b = (B + 128) >>> 8 less the pedestal, over the second half of the run")
     print(f"  {'update from':22s} {'rate':>7s} {'B / 256 error':>15s} {'b error':>10s} {'strip range of b':>18s} "
           f"{'pole':>7s}")
     failures = []
@@ -197,7 +197,7 @@
             for trace in result.trace:
                 levels = trace["B"][BASELINE_SAMPLES // 2:]
                 fine_errors.append(mean(levels) / 256 - BASELINE_PEDESTAL)
-                errors.append(mean([level >> 8 for level in levels]) - BASELINE_PEDESTAL)
+                errors.append(mean([model.baseline_level(level) for level in levels]) - BASELINE_PEDESTAL)
                 poles.append(trace["p"][-1])
             print(f"  {name:22s} 1/{round(1 / rate):<5d} {mean(fine_errors):+11.2f} LSB {mean(errors):+10.2f} "
                   f"{min(errors):+8.2f} to {max(errors):+6.2f} {mean(poles):7.0f}")
--- a/model/test_dpp_model.py
+++ b/model/test_dpp_model.py
@@ -124,10 +124,52 @@
     assert model.baseline_update(0, -1, 4) == -16
     assert model.baseline_update(-300, 1, 3) == -300 + (556 >> 3)
     assert model.baseline_update(100, 3, 0) == 768
-    assert model.baseline_level(-1) == -1
-    assert model.baseline_level(255) == 0
-    assert model.baseline_level(-256) == -1
-    assert model.baseline_level(-257) == -2
+
+
+# Ends of B's range: 2047 and -2048 in Q11.8, and the halves next to them
+B_TOP = 2047 * 256
+B_BOTTOM = -2048 * 256
+
+
+@pytest.mark.parametrize("state, expected", [
+    (0, 0), (127, 0), (128, 1), (255, 1), (256, 1), (383, 1), (384, 2), (895, 3), (896, 4),
+    (-1, 0), (-128, 0), (-129, -1), (-256, -1), (-257, -1), (-384, -1), (-385, -2),
+    (B_TOP, 2047), (B_TOP - 1, 2047), (B_TOP - 128, 2047), (B_TOP - 129, 2046),
+    (B_BOTTOM, -2048), (B_BOTTOM + 127, -2048), (B_BOTTOM + 128, -2047), (B_BOTTOM + 255, -2047),
+])
+def test_baseline_level_rounds_half_up(state, expected):
+    assert model.baseline_level(state) == expected
+
+
+def test_baseline_level_has_no_bias():
+    # Over every fraction, b sits 1/512 LSB above B / 256 on average, where a floor would sit 0.5 LSB below.
+    errors = [state / 256 - model.baseline_level(state) for state in range(-2048, 2048)]
+    assert sum(errors) / len(errors) == pytest.approx(-1 / 512)
+
+
+def test_baseline_reachable_range():
+    # The update moves B towards xd << 8 and never past it, so B stays within the ends from any start inside.
+    for shift in range(16):
+        for state in (B_BOTTOM, B_BOTTOM + 1, B_BOTTOM + 128, -1, 0, 1, B_TOP - 128, B_TOP - 1, B_TOP):
+            for delayed in (model.SAMPLE_MIN, model.SAMPLE_MAX):
+                assert B_BOTTOM <= model.baseline_update(state, delayed, shift) <= B_TOP
+
+    # BASE_SHIFT 0 reaches both ends; with 1, B climbs to one unit short of the top and falls to the bottom.
+    assert model.baseline_update(0, model.SAMPLE_MAX, 0) == B_TOP
+    assert model.baseline_update(0, model.SAMPLE_MIN, 0) == B_BOTTOM
+    rising = falling = 0
+    for _ in range(40):
+        rising = model.baseline_update(rising, model.SAMPLE_MAX, 1)
+        falling = model.baseline_update(falling, model.SAMPLE_MIN, 1)
+    assert (rising, falling) == (B_TOP - 1, B_BOTTOM)
+
+    # Over the whole range b keeps to 12 bits, and y1 to -4095..4095
+    levels = {model.baseline_level(state) for state in range(B_BOTTOM, B_TOP + 1)}
+    assert (min(levels), max(levels)) == (model.SAMPLE_MIN, model.SAMPLE_MAX)
+    assert model.SAMPLE_MIN - model.baseline_level(B_TOP - 128) == -4095
+    assert model.SAMPLE_MAX - model.baseline_level(B_BOTTOM) == 4095
+    assert model.SAMPLE_MAX - model.baseline_level(B_BOTTOM + 128) == 4094
+    assert model.SAMPLE_MIN - model.baseline_level(B_BOTTOM + 128) == -1
 
 
 def test_baseline_uses_delayed_sample():
@@ -143,7 +185,27 @@
         assert trace["B"][sample] == expected
     assert trace["B"][delay - 1] == 0
     assert trace["B"][delay] == (-37 * 256) >> 2
-    assert trace["y1"][delay + 1] == -37 - (((-37 * 256) >> 2) >> 8)
+    assert trace["y1"][delay + 1] == -37 - ((((-37 * 256) >> 2) + 128) >> 8)
+
+
+def test_baseline_rounding_at_the_ends():
+    # From reset, BASE_SHIFT 1 halves B's distance to xd << 8 in each sample, so B passes the half below the
+    # top (and above the bottom) after 12 updates, at sample D + 12.
+    delay = model.PACKAGE.baseline_delay
+    half_sample = delay + 12
+    n_samples = half_sample + 8
+    for level, half, y1_at_level in ((model.SAMPLE_MAX, B_TOP - 128, 0), (model.SAMPLE_MIN, B_BOTTOM + 128, -1)):
+        trace = run_strips(Settings(base_shift=1, gate_thr=8191), {0: [level] * n_samples}).trace[0]
+        assert trace["B"][half_sample - 1] == half
+        assert trace["y1"][half_sample] == y1_at_level
+        assert trace["y1"][half_sample] == level - (half >> 8) - 1     # one less than with a floor
+
+    # x = -2048 under the rounded top gives the most negative y1, and the largest product with the pole near 1
+    x = [model.SAMPLE_MAX] * half_sample + [model.SAMPLE_MIN] + [model.SAMPLE_MAX] * 8
+    trace = run_strips(Settings(base_shift=1, gate_thr=8191), {0: x}).trace[0]
+    assert trace["y1"][half_sample] == -4095
+    assert model.tail_output(0, model.POLE_MAX, -4095) == 4095
+    assert model.tail_output(4095, model.POLE_MAX, -4095) == 8190
 
 
 # TAIL FILTER AND LMS
--- a/tb/dpp_tile_tb.sv
+++ b/tb/dpp_tile_tb.sv
@@ -13,7 +13,7 @@
   localparam int RUN_START = 128;          // bench cycle whose edge captures run cycle 0
   localparam int DRAIN_CYCLES = 160;
   localparam int FEEDTHROUGH_CYCLES = 400;
-  localparam int REPORT_LIMIT = 12;        // messages printed per check
+  localparam int REPORT_LIMIT = 12;        // messages printed per check; +report_limit=N overrides
 
   // HEADER LAYOUT (written by tests/gen_tile_cases.py)
   localparam int H_MAGIC = 0;
@@ -164,6 +164,7 @@
   // RESULTS
   int checked [C_COUNT];
   int failed [C_COUNT];
+  int report_limit;
   string test_name;
 
   function automatic string group_name(int group);
@@ -187,9 +188,9 @@
   task automatic fail(int group, string message);
     checked[group]++;
     failed[group]++;
-    if (failed[group] <= REPORT_LIMIT)
+    if (failed[group] <= report_limit)
       $display("MISMATCH %s: %s", group_name(group), message);
-    if (failed[group] == REPORT_LIMIT)
+    if (failed[group] == report_limit)
       $display("MISMATCH %s: further messages of this check are not printed", group_name(group));
   endtask
 
@@ -1094,11 +1095,14 @@
       test_name = "arith";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("report_limit=%d", report_limit))
+      report_limit = REPORT_LIMIT;
     void'($urandom(seed));
     $display("tile bench: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
-      "arith", "pole", "strobe", "converge", "sharing", "booth_a", "booth_b", "booth_c", "booth_d", "saturation": begin
+      "arith", "pole", "strobe", "converge", "sharing", "booth_a", "booth_b", "booth_c", "booth_d", "saturation",
+      "rounding": begin
         load_case(test_name);
         if (!finished)
           run_vectors();
--- a/tests/gen_tile_cases.py
+++ b/tests/gen_tile_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import bisect
 import math
 import random
 import sys
@@ -802,9 +803,205 @@
     return case, {"hits in the first line": hits}
 
 
+# CASE 11: BASELINE ROUNDING
+# Each case is a sample where b = (B + 128) >>> 8 differs from release 1.0's B >>> 8, placed so that a candidate
+# shows it. BASE_SHIFT 1 reaches a chosen fraction of B within a few samples, and the identity filter makes each
+# candidate's amplitude the y2 of its peak. The guards hold B[7:0] = 127, where both rules agree.
+
+class FlooredBaseline(model.Block):
+    # Release 1.0's rule, b = B >>> 8
+    def baseline_level(self, state):
+        return state >> 8
+
+
+class StripStimulus:
+    def __init__(self, level=0, count=0):
+        self.values = [level] * count
+        self.cases = []         # (kind, sample where b differs, sample of the peak that shows it)
+
+    def hold(self, level, count):
+        self.values += [level] * count
+
+    def ramp_to(self, level, slope):
+        current = self.values[-1]
+        while abs(level - current) > slope:
+            current += slope if level > current else -slope
+            self.values.append(current)
+        self.values.append(level)
+
+    def settle(self, level):
+        # B reaches xd << 8 exactly only from above; rising, it stops one unit short. A slope of 10 keeps the
+        # ramp's y1 under the candidate threshold.
+        if self.values[-1] < level + 2:
+            self.ramp_to(level + 2, 10)
+            self.hold(level + 2, 4)
+        self.hold(level, 28)
+
+    def spike(self, kind, level, height):
+        sample = len(self.values)
+        self.cases.append((kind, sample, sample))
+        self.hold(level + height, 1)
+        self.hold(level, 30)
+
+    def fraction_probe(self, level, height, fraction):
+        # A spike where B = 256 * level + fraction. One sample of level + 1 lifts a settled B by exactly 128. A
+        # long run of level + 1 leaves B one unit short of it (255), and one sample of level then takes 128 off
+        # again (127).
+        self.settle(level)
+        if fraction == 128:
+            self.hold(level + 1, 1)
+            self.hold(level, 7)
+            self.spike("half", level, height)
+        elif fraction == 127:
+            self.hold(level + 1, 20)
+            self.hold(level, 8)
+            self.spike("guard", level, height)
+        else:
+            self.hold(level + 1, 28)
+            self.spike("one unit short", level + 1, height)
+
+
+def rounding_strips():
+    # B[7:0] = 128, 127 and 255, positive and negative, from the units next to zero to the ends
+    positive = StripStimulus(0, 40)
+    negative = StripStimulus(0, 40)
+    for stimulus, levels in ((positive, (0, 1, 3, 300, 1000, 1700)), (negative, (-1, -2, -300, -1000, -2000))):
+        for index, level in enumerate(levels):
+            for fraction in (128, 127):
+                stimulus.fraction_probe(level, 300 + 4 * index + fraction % 2, fraction)
+        stimulus.fraction_probe(levels[0], 320, 255)
+
+    # Top of the range. From reset, x = 2047 raises B as 524032 * (1 - 2^-k), which passes 523904 (2046.5) at
+    # sample 19. One low sample before it makes the peak.
+    top = StripStimulus(2047, 18)
+    top.hold(2045, 1)
+    top.cases.append(("top, x 2047", 19, 19))
+    top.hold(2047, 60)
+
+    # B stops at 524031, the top of the range with BASE_SHIFT 1, from sample 26
+    top_end = StripStimulus(2047, 33)
+    top_end.hold(2040, 1)
+    top_end.cases.append(("top, x 2047", 34, 34))
+    top_end.hold(2047, 60)
+
+    # Pole near 1 and y1prev = -4095. A sawtooth on a rising ramp gives a candidate every four samples and
+    # three rising samples in each tail window, which walks the pole to 16383. The smooth end of the ramp and
+    # the settling at 2047 give no candidate, so the pole stays. The sawtooth starts after the neighbouring
+    # strips' cases, whose hits it would otherwise take.
+    pole = StripStimulus(-2000, 60)
+    level = -2000
+    while level < 1700:
+        for rise in (0, 1, 3, 6):
+            pole.values.append(level + 30 * rise)
+            level += 8
+    while level < 2047:
+        level = min(2047, level + 8)
+        pole.values.append(level)
+    pole.hold(2047, 40)
+
+    # x = -2048 under B = 524031, then under B = 523904 (2046.5, from 2046 and one sample of 2047). One sample
+    # of 2046 at n - 7 takes B under the half at n + 1, so that the product does not cancel the difference in
+    # y1, and the peak at n + 1 shows it.
+    sample = len(pole.values) + 7
+    pole.hold(2046, 1)
+    pole.hold(2047, 6)
+    pole.hold(-2048, 1)
+    pole.cases.append(("pole, x -2048", sample, sample + 1))
+    pole.hold(2047, 60)
+    pole.hold(2046, 30)
+    pole.hold(2047, 1)
+    pole.hold(2046, 7)
+    sample = len(pole.values)
+    pole.hold(-2048, 1)
+    pole.cases.append(("pole, x -2048", sample, sample + 1))
+    pole.hold(2046, 60)
+
+    # Bottom of the range. From reset, x = -2048 lowers B as -524288 * (1 - 2^-k), which passes -524160
+    # (-2047.5) at sample 19.
+    bottom_spike = StripStimulus(-2048, 19)
+    bottom_spike.hold(2047, 1)
+    bottom_spike.cases.append(("bottom, x 2047", 19, 19))
+    bottom_spike.hold(-2048, 60)
+
+    # With x = -2048 throughout, y1 = -1 at sample 19 moves the flat top of y1's rise to 0 one sample later.
+    # The borrow of b's rounding runs through every bit of y1 there.
+    bottom_flat = StripStimulus(-2048, 80)
+    bottom_flat.cases.append(("bottom, x -2048", 19, 20))
+
+    # Strip 6 stays at 0 beside the negative cases
+    quiet = StripStimulus(0, 80)
+    return [positive, top, top_end, pole, bottom_spike, bottom_flat, quiet, negative]
+
+
+def case_rounding():
+    settings = model.Settings(base_shift=1, lms_step=63, dead_time=0, holdoff=0, tail_window=3, gate_thr=8191,
+                              coef=(256, 0, 0, 0))
+    half = settings.taps // 2
+    stimuli = rounding_strips()
+    n_samples = max(len(stimulus.values) for stimulus in stimuli) + 8
+    strip_values = [stimulus.values + [stimulus.values[-1]] * (n_samples - len(stimulus.values))
+                    for stimulus in stimuli]
+
+    # The flat top at the bottom lands on a line strobe, so that release 1.0 counts it in the line before. The
+    # next strobes put the top case and the two pole cases in lines of their own.
+    candidates = {strip: [peak + half + 1 for _, _, peak in stimulus.cases] for strip, stimulus in enumerate(stimuli)}
+    flat_strip = 5
+    flat_mark = SLOTS * candidates[flat_strip][0] + flat_strip % SLOTS
+    marks = [-24, flat_mark, flat_mark + 32, SLOTS * candidates[3][0] + 100, n_samples * SLOTS + 140]
+
+    # Bins at each strip's case amplitudes, so that a difference of one shows in the line word
+    low0 = (150, 0, 0, 30, 150, 0, 150, 150)
+    probe = Case("rounding", settings, [[(low, model.WIENER_MAX)] * 4 for low in low0], strip_values, marks)
+    trims = []
+    for strip in range(N_STRIPS):
+        amplitudes = sorted({probe.trace(strip, "amp")[sample] for sample in candidates[strip]}) or [300]
+        if len(amplitudes) == 1:
+            amplitudes.append(amplitudes[0] + 1)
+        trims.append([(low0[strip], model.WIENER_MAX), (amplitudes[0], amplitudes[0]),
+                      (amplitudes[1], amplitudes[1]), (low0[strip], amplitudes[0] - 1)])
+    case = Case("rounding", settings, trims, strip_values, marks)
+    floored = FlooredBaseline(settings, trims, n_strips=N_STRIPS).run(case.adc, case.marks)
+
+    figures = []
+    for strip, stimulus in enumerate(stimuli):
+        trace = case.result.trace[strip]
+        old = floored.trace[strip]
+        lines = [bisect.bisect_right(case.marks, SLOTS * sample + strip % SLOTS) for sample in candidates[strip]]
+        for (kind, sample, peak), candidate, line in zip(stimulus.cases, candidates[strip], lines):
+            baseline = trace["B"][sample - 1]
+            fraction = baseline & 0xFF
+            pole = trace["p"][peak - 1]
+            amplitude = trace["amp"][candidate]
+            assert trace["y1"][sample] == trace["x"][sample] - model.baseline_level(baseline)
+            assert old["y1"][sample] == trace["x"][sample] - (baseline >> 8)
+            assert trace["cand"][candidate] and trace["hit"][candidate], (kind, strip, candidate)
+            assert fraction == {"half": 128, "guard": 127, "one unit short": 255}.get(kind, fraction)
+            assert (fraction >= 128) == (kind != "guard"), (kind, strip, baseline)
+            if kind.startswith(("top", "pole")):
+                assert model.baseline_level(baseline) == model.SAMPLE_MAX, (kind, baseline)
+            if kind.startswith("bottom"):
+                assert baseline >> 8 == model.SAMPLE_MIN, (kind, baseline)
+            if kind.startswith("pole"):
+                assert trace["y1"][sample] == -4095 and pole > 16000, (kind, pole)
+            if kind == "guard":
+                assert old["amp"][candidate] == amplitude, (kind, strip, candidate)
+            else:
+                # Release 1.0 gives another amplitude or no candidate here. The edge strips show it on their
+                # exchange ports, the others in a line word of their own.
+                assert old["amp"][candidate] != amplitude, (kind, strip, candidate)
+                if strip not in (0, N_STRIPS - 1):
+                    assert lines.count(line) == 1, (kind, strip, line)
+                    assert floored.lines[line][strip] != case.lines[line][strip], (kind, strip, line)
+            figures.append((strip, kind, sample, baseline, trace["x"][sample], pole, trace["y1"][sample],
+                            old["y1"][sample], candidate, amplitude, old["amp"][candidate]))
+    assert case.result.trace[3]["p"][stimuli[3].cases[0][1]] == model.POLE_MAX
+    return case, {"strip, case, sample, B, x, p, y1 and release 1.0's, candidate sample, amplitude and release "
+                  "1.0's": figures}
+
+
 CASE_BUILDERS = (case_arithmetic, case_pole_limits, case_strobe, case_convergence, case_sharing,
                  lambda: case_booth("booth_a"), lambda: case_booth("booth_b"), lambda: case_booth("booth_c"),
-                 lambda: case_booth("booth_d"), case_saturation)
+                 lambda: case_booth("booth_d"), case_saturation, case_rounding)
 
 
 def main():
