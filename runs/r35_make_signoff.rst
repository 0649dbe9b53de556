===============================================================================
r35: make signoff from a clean checkout (208b59a), releases 1.0, 1.0.1 and 1.0.2
===============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` ran in a fresh clone of commit 208b59a, with an empty build folder, an
empty environment but for the tool paths, and the locked limits beside it. It started at 09:51 and ended at 12:55,
after 184 minutes (``real 183m44s``), with a CI run (10:00 to 10:13) and short bench runs sharing the 15 cores in
its first hour. It is the first clean-checkout run of release 1.0.2 and the first without the rounded baseline's ECO,
which commit 208b59a took out of the build, CI and ``make signoff``.

All 46 steps passed (runs/r35/steps.txt)::

   signoff: 46 passed, 0 failed

Verdicts::

   SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpp_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_metal: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS dpp_tile_power: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_power: 31 passed; not applicable: rebuilt, faults, record

Release 1.0.2's top run holds its goal (signoff-top-power.log)::

   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=158.93 period_ns=7.142 setup_slack_ns=0.12086 hold_slack_ns=0.041902 ...

The breakdown (runs/r35/power_dpp_top_power.txt) gives the top's own instances 12.428 mW and the four tiles at their
own runs' power 146.507 mW. Every figure of release 1.0.2 equals run r34's in the working tree of f640bbd: tile
36.627 mW, tile setup +0.455 ns and hold +0.033 ns, flat setup +0.121 ns at slow and hold +0.037 ns at fast, flat
insertion 4.045 ns and skew 0.683 ns at slow, top band utilization 52.68% and hold buffers 1.07% of the block. The
tile's database is byte for byte run r34's (md5 8e67070a48e6841a7c77e487d6d1ddf7), so the rebuild from synthesis
repeats at eight threads. Its layout picture is therefore run r34's (r34_tile_power.png).

Release sums
============

The release sums step compared the 12 listed files of releases 1.0 and 1.0.1 with the sums of runs r26 and r29::

   12 sums compared, 0 failed
   RELEASE SUMS PASS

Release 1.0.2's six files (tile database, both DEFs, both GDS with the dates masked, and the top's database, which is
release 1.0.1's) were then added to flow/checks/release_sums.txt from this run, and the same script ran once more in
this run's clone with the longer list (runs/r35/release_sums.txt)::

   18 sums compared, 0 failed
   RELEASE SUMS PASS

The later check of those six sums is the next clean-checkout run.

Rounded baseline on the benches
===============================

The rounded baseline (eco/baseline_rounding/rtl.patch, ``b = (B + 128) >>> 8``) was applied to a copy of rtl/ in the
working tree, and the sign-off command's bench group ran on it with the locked benches and vectors, which come from
the truncating model (runs/r35/rounded_rtl_benches.txt). The tile bench failed in ``arith``, ``strobe`` and
``converge``, and the top bench in ``workload``, ``stalls``, ``drops``, ``align``, ``axi`` and ``core_reset``::

   fail run/test=arith: ... nbr_w_out (strip 0) at run cycle 114 (sample 26): expected amplitude 670, got 668
   fail run/test=align: ... line 15 word 17 (strip 8,  low half): 00010009, expected 00000009

On rtl/ as it is, both bench groups passed (14 of 14 and 13 of 13 items). The baseline bench of ``make
baseline-floor`` (tests/baseline_floor) ran on the same rounded copy and failed at every case where ``B[7:0]`` is
128, at both signs::

   MISMATCH y1: strip 0 sample 8: got 3, expected 4
   MISMATCH y1: strip 1 sample 8: got -4, expected -3
   MISMATCH y1: strip 2 sample 8: got 1023, expected 1024
   MISMATCH y1: strip 3 sample 8: got -1024, expected -1023
   BASELINE FLOOR FAIL: 34 of 192 checks failed

It passes on rtl/ (192 checks) and fails on its own rounding copy in CI.

Not run
=======

The strict antenna deck and the kit's full DRC by hand were not repeated: this run's tile database equals run r34's,
where both were clean. The top's DRC with the kit's extra rules has not run on release 1.0.2's top GDS. Its top
database is release 1.0.1's, on which those rules ran clean (run r31's record), and the tile inside it differs.
