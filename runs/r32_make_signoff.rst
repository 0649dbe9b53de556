===============================================================================
r32: make signoff from a clean checkout (e379e96), with the release sums
===============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` ran in a fresh clone of commit e379e96, the first commit with the release
sums step, with an empty build folder, an empty environment but for the tool paths, and the locked limits beside it.
It started at 18:02 and ended at 20:39, after 157 minutes, with a CI run (18:43 to 18:58) sharing the machine. It repeats run r31 at the later commit, whose changes since 156211b are the
release sums step, the hits bench's negative tests and the extra DRC configuration's patience.

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1296 s
   signoff-top passed in 702 s
   flat-timing passed in 239 s
   flat-negative passed in 119 s
   physical-check passed in 5 s
   physical-negative passed in 53 s
   scan-shift passed in 455 s
   scan-negative passed in 908 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 2 s
   wells-check passed in 540 s
   wells-negative passed in 8 s
   views passed in 53 s
   views-check passed in 39 s
   views-negative passed in 9 s
   signoff-tile-rounding passed in 1547 s
   signoff-top-rounding passed in 724 s
   flat-timing-rounding passed in 214 s
   flat-negative-rounding passed in 113 s
   physical-check-rounding passed in 5 s
   physical-negative-rounding passed in 60 s
   scan-shift-rounding passed in 450 s
   scan-negative-rounding passed in 893 s
   four-state-rounding passed in 1 s
   wells-check-rounding passed in 513 s
   views-rounding passed in 69 s
   views-check-rounding passed in 35 s
   views-negative-rounding passed in 9 s
   signoff-tile-metal passed in 1378 s
   signoff-top-metal passed in 757 s
   flat-timing-metal passed in 230 s
   flat-negative-metal passed in 95 s
   physical-check-metal passed in 6 s
   physical-negative-metal passed in 62 s
   scan-shift-metal passed in 466 s
   scan-negative-metal passed in 892 s
   four-state-metal passed in 2 s
   wells-check-metal passed in 518 s
   views-metal passed in 67 s
   views-check-metal passed in 39 s
   views-negative-metal passed in 8 s
   release-sums passed in 26 s
   release-sums-negative passed in 3 s
   signoff: 44 passed, 0 failed

Verdicts::

   SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpp_tile_rounding: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_rounding: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS dpp_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_metal: 31 passed; not applicable: rebuilt, faults, record

The release sums step (build/signoff/release-sums.log) compared the 17 listed files of releases 1.0, 1.1 and 1.0.1
with the sums of runs r26, r28 and r29::

   17 sums compared, 0 failed
   RELEASE SUMS PASS

Its negative run::

   release sums negative: a changed md5 sum was caught, as expected
   release sums negative: a changed gds sum was caught, as expected

Not run in this record: the strict antenna deck and the extra DRC rules (run r29 and run r31's record, on GDS files
equal to this run's with the dates masked).
