=============================================================================================
r36: make signoff from a clean checkout (f5089af), and release 1.0.2's top with the extra rules
=============================================================================================

Clean-checkout run
==================

``make THREADS=8 TOP_THREADS=8 signoff`` ran in a fresh clone of commit f5089af, with an empty build folder, an
empty environment but for the tool paths, and the locked limits beside it. Commit f5089af differs from release
1.0.2's commit 208b59a in documents, records and flow/checks/release_sums.txt only. The run started at 14:02 and
ended at 16:41, after 159 minutes (``real 158m59s``), with two CI runs (14:02 to 14:12 and 14:14 to 14:25) and the
extra-rules DRC below (four threads, all through) sharing the 15 cores.

All 46 steps passed (runs/r36/steps.txt)::

   signoff: 46 passed, 0 failed

Verdicts::

   SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpp_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_metal: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS dpp_tile_power: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_power: 31 passed; not applicable: rebuilt, faults, record

The figures read from the logs equal run r35's: release 1.0.2's block power 158.93 mW, top setup +0.121 ns and hold
+0.042 ns, tile power 36.627 mW, tile setup +0.455 ns and hold +0.033 ns, flat skew at the slow corner 0.683 ns of
0.7, block hold buffers 1.07%, tile utilization 57.27% and top band utilization 52.68%.

Release sums
============

This is the first check of release 1.0.2's six sums by a run that did not make them. The release sums step compared
all 18 listed files of releases 1.0, 1.0.1 and 1.0.2 (runs/r36/release_sums.txt)::

   18 sums compared, 0 failed
   RELEASE SUMS PASS

Release 1.0.2's tile database is again 8e67070a48e6841a7c77e487d6d1ddf7, so it has now come out byte for byte the
same in three builds at eight threads (runs r34, r35 and r36). Its negative run failed on a changed md5 sum and a
changed GDS sum, as it must.

Release 1.0.2's top with the extra rules
========================================

``make THREADS=4 top-power-extra-drc`` (signoff/dpp_top_power_extra_drc.toml, commit fd8fa8a, copied into run r35's
clone of commit 208b59a, whose build holds release 1.0.2's files with the sums above; top GDS md5
398ca3d3186ea5ecb4ca2ef2a7a2ae06) started at 14:02 and ended at 17:50, after 13,663 s, sharing the cores with the
clean-checkout run above::

   PASS  drc          3 of 3 items passed, 13663 s
           note: black boxes, not checked inside: dpp_tile (passed in build/signoff/dpp_tile_power/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL dpp_top_power_extra_drc (not signed off): 1 passed; not run: lock, design, bench, ...

The drc group's three items in its report.json are gds/wires (0 shapes of the database are missing from the GDS),
gds/cells (0 cells differ between the GDS and the database) and deck (ran 862 KLayout rules), with the figure
drc_violations 0.

Each part's time from its log, and its report database:

.. code-block:: text

   front end, back end, wells      0 items (156 to 311 s each)
   extra0                          0 items, 6,533 s
   extra1                          0 items, 877 s
   extra2                          0 items, 369 s
   extra3                          0 items, 372 s
   extra4 (LU.c, LU.c1)            0 items, 13,475 s
   extra5                          0 items, 213 s

Every latch-up rule of the deck (LU.a, LU.c, LU.c1, LU.d, LU.d1) reports 0 errors on release 1.0.2's top, as on
release 1.0.1's in run r31. The command reads the tiles and the kit's SRAMs as black boxes here; the tile's own
sign-off DRC runs all 862 rules in every tile run, release 1.0.2's tile among them. Density was not checked.

Not run in this record
======================

The strict antenna deck (it ran on the GDS files of release 1.0.2 in run r34, which equal this run's with the dates
masked), and the kit's extra rules on the tile's own layout outside the sign-off command's tile runs.
