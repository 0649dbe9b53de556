==========================================
r14: two top tests for the surviving mutants
==========================================

The sign-off command's mutant check on the top left two mutants alive in every run up to r13, both in tile logic
that the top bench drives through the tiles' RTL:

- ``rtl/dpp_peak.sv:316``: bit 2 of the constant index of ``amplitude_stream[14]`` inverted in
  ``u_tile1.g_lane[0].u_lane.u_peak.late_win``. Only the strict comparison against the lower neighbour reads the
  wrong sample (index 10, the strip's next sample), so the result changes only when the lower strip's candidate,
  three cycles later, lies between the peak and that next sample. The sharing stream never made one.
- ``rtl/dpp_tail.sv:100``: ``step_taken`` stuck at 1 in the pole gate's enable of strip 2, lane 1, tile 0. The pole
  register then loads ``pole_5`` plus or minus ``lms_step`` at a zero sign, where the specification (section Tail
  filter) takes no step, so the mutant is not equivalent. The sharing case runs with ``lms_step`` = 0, and the
  workload's noisy tails never met a zero sign on that strip while its gate was open.

``+test=sharing`` now has four more rounds (a lower neighbour three cycles late at 1/1.15 of the upper strip's
amplitude, across the tile and lane seams and every slot pair), and then, after a core reset, a ``pole`` case:
noise-free tails on all 32 strips that reach an exact zero inside the pole gate, with ``lms_step`` = 24, and the
learned poles read back after a second frame strobe. The generator (tests/gen_top_cases.py) stops if the case holds
no zero-sign sample in an open gate, and reports 1888 of them. Expected values come from the reference model; the
earlier cases' files come out unchanged. No RTL changed.

Each mutation, applied by hand to a copy of the RTL, fails the bench with the sign-off command's Verilator
command line, and the unmutated RTL passes all ten runs (sharing 0.2 s)::

   mutant 1   BENCH FAIL (6 error(s)), e.g. line 25 word 17 (strip 8, low half): 0000000f, expected 0000000d
   mutant 2   BENCH FAIL (3 error(s)), learned word 13 (strip 6 pole) after frame strobe 1: 00001440 is not a
              value that the model's strip held

``signoff run signoff/dpp_top.toml -j 4 --only design,bench,coverage,mutants``::

   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed, 88 s
   PASS  coverage     3 of 3 items passed (99.0% of lines, 97.7% of branches)
   PASS  mutants      2 of 2 items passed, 246 s (100% and 100%; one mutant set aside by the command's rule)

Weaknesses seen on the way, left as they are: the workload's learned check accepts any value that a strip held
from 32 cycles before to 160 cycles after the frame strobe, so a small pole error could hide in it; and the bench's
"lines received" message counts across the core reset (a display line only).
