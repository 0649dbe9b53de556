==================================================
r15: make signoff from a clean checkout (634b78c)
==================================================

``make THREADS=6 TOP_THREADS=6 signoff`` in a fresh clone of commit 634b78c, with an empty build folder, started
at 08:43. It built the tile to GDS and views, the top to GDS with both ECO rounds, and then ran each step of the
sign-off in turn. The top's DEF came out identical to run r13's, line for line below the header, and every
figure below equals run r13's. The bench change of run r14 came after this commit and was not part of the run.

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1109 s
   signoff-top passed in 460 s
   flat-timing passed in 225 s
   flat-negative passed in 116 s
   physical-check FAILED in 5 s
   physical-negative passed in 45 s
   scan-shift passed in 183 s
   scan-negative passed in 369 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 1 s
   wells-check passed in 472 s
   wells-negative passed in 8 s
   signoff-top-drc passed in 404 s
   signoff: 13 passed, 1 failed

The tile signed off again (``SIGNOFF PASS dpp_tile: 27 passed``). The top's run of every check but DRC ended in
``SIGNOFF PARTIAL dpp_top (not signed off): 28 passed; not applicable: lock, frozen, rebuilt, faults, record; not
run: drc``; the lock is not applicable because the clean clone has no locked limits beside it, and the record
was written, not compared. Its DRC step counts as passed because an OPEN verdict exits 0: it ended ``OPEN`` on the ``tool:`` row alone (``OPEN  drc  3 of 4 items passed``, 404 s).

Flat timing passed at both corners (setup +0.019 ns at slow, hold +0.014 ns at fast, block skew 0.623 ns at slow),
and the physical check failed on the top band alone (55.75% against 53%), as in run r13. The scan shift
simulation, the four-state check, both floorplan checks, the well check and every negative run passed.
