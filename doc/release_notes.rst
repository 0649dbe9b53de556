=============
Release notes
=============

Svishtov-DPP has three releases. Release 1.0 is the design as first signed off. Release 1.0.1 repairs four antenna
gates in metal. Release 1.0.2 is the low-power implementation of release 1.0.1 and is the release that the chip
takes. Each subtracts the baseline truncated, ``b = B >>> 8`` (specification, section Baseline). Every release stays
buildable exactly, and ``make release-sums`` holds the files of releases 1.0, 1.0.1 and 1.0.2 to the sums of their
run records.

A rounded baseline, which the customer's requirements do not allow (design review, item E1), is not built. Its ECO
scripts and patches stay in eco/baseline_rounding/ and run at commit ca544ba.

Release 1.0
===========

**Release 1.0 is commit b3bc828**, signed off by run r26: ``make THREADS=8 TOP_THREADS=8 signoff`` in a clean clone of
that commit passed all 16 steps, with ``SIGNOFF PASS dpp_tile`` and ``SIGNOFF PASS dpp_top``, and built the hand-off
views, which passed their check.


Every figure comes from run r26, ``make THREADS=8 TOP_THREADS=8 signoff`` in a clean clone of commit b3bc828
(release 1.0), unless its row names another run. Timing is the sign-off command's, with its own extraction and 5%
derates, unless a row says flat.

.. list-table::
   :header-rows: 1
   :widths: 32 20 32 16

   * - target
     - limit
     - measured
     - run
   * - tile setup at slow, hold at fast, every mode
     - 0 ns
     - +0.509 ns, +0.064 ns
     - r26
   * - top setup at slow, hold at fast, every mode
     - 0 ns
     - +0.121 ns, +0.021 ns
     - r26
   * - slew, capacitance, fanout
     - the Liberty limits
     - no pin over at either level; top's worst slew 0.442 ns against 0.595 ns
     - r26
   * - tile die area (goal)
     - at most 965,000 um2
     - 975.84 x 979.02 um, 955,367 um2
     - r26
   * - block die area (goal)
     - at most 5,900,000 um2
     - 3968.16 x 1474.20 um, 5,849,861 um2, 2.69 : 1
     - r26
   * - tile utilization, routed
     - 58%, window 57 to 58%
     - 57.38%
     - r26
   * - top band utilization, routed
     - 53%, window 52 to 53%
     - 52.68%
     - r26
   * - channels between tiles
     - at most 20 um
     - 14.88 um
     - r26
   * - pin alignment, tile to tile and tile to top
     - zero track offset
     - 90 east-west pairs, 131 south pins, 1,421 tile pins met by the top's wires: worst offset 0.000 um
     - r26
   * - clock insertion, every flop and SRAM (flat)
     - at most 4.6 ns
     - 4.037 ns at slow, 1.724 ns at fast
     - r26
   * - clock skew across the block (flat)
     - at most 0.7 ns
     - 0.675 ns at slow, 0.308 ns at fast
     - r26
   * - flat timing of the block, both corners
     - setup and hold met
     - setup +0.121 ns at slow, hold +0.027 ns at fast; feedthrough and exchange paths pass
     - r26
   * - hold buffers
     - under 8% of cell area
     - 1.09% of the block (tile 0.20%, top 6.67%)
     - r26
   * - static IR drop
     - 1% in the tile, 1% in the top
     - tile 0.13%; top 0.61%
     - r26
   * - DRC (kit's main rules), LVS
     - clean
     - both pass at both levels
     - r26
   * - antenna
     - the kit's rules
     - 0 nets over in the sign-off command's check; the stricter deck of the kit's notes finds 4 gates from 200.3 to
       204.9 (open items)
     - r26; r24
   * - scan chains
     - ten, two per tile and two at the top
     - ten traced and shifted: 2541 and 2540 flops in each tile, 1250 and 1250 at the top
     - r26
   * - words per ready cycle while lines wait
     - 1.0
     - 1.0000
     - r26 (bench)
   * - hand-off views against flat timing
     - within 50 ps
     - largest difference 0.003 ns at the top, 0.014 ns at the tile (both at slow)
     - r26
   * - SIGNOFF PASS at every level
     -
     - ``SIGNOFF PASS dpp_tile: 27 passed``; ``SIGNOFF PASS dpp_top: 29 passed``
     - r26

Release 1.0.1
=============


**Release 1.0.1 is commit 156211b**, signed off by run r31: ``make THREADS=8
TOP_THREADS=8 signoff`` in a clean clone of that commit rebuilt release 1.0 with its sums, made release 1.0.1's ECO
and passed all 42 steps in 158 minutes, with ``SIGNOFF PASS`` at every configuration, ``dpp_tile_metal`` and
``dpp_top_metal`` among them. Release 1.0.1 is
release 1.0 with four nets rerouted in metal alone (eco/metal_antenna/), one in the tile and three at the top, so
that the kit's stricter antenna deck finds no gate at or over 200 (run r29, by hand). No cell, pin, port or function
changes. Later commits change no RTL, flow script or release configuration. Run r32, ``make signoff`` in a clean
clone of commit e379e96, repeated run r31 with the release sums as two more steps: all 44 steps passed in 157
minutes, with ``SIGNOFF PASS`` at every configuration. The later commits add the release sums step; two negative
tests in the tile hits bench, which the tile configurations run but do not list (the bench, coverage and mutants
groups of ``dpp_tile`` pass with them in CI, and those of ``dpp_tile_metal`` by hand at commit e379e96); a patience of 5 in the configuration of
the extra DRC rules, which runs by hand; and records.

Release 1.0.1 is held to the same limits by its own sign-off configurations (signoff/dpp_tile_metal.toml and
signoff/dpp_top_metal.toml), which freeze every item that a metal-only change keeps and add the ECO's own goals. Its
figures, from run r31 (the clean-checkout run, which repeated every figure of run r29 in the working tree) unless a
row names run r29:

.. list-table::
   :header-rows: 1
   :widths: 32 20 32 16

   * - target
     - limit
     - measured
     - run
   * - cells added, removed, resized, moved, each level (goal)
     - 0
     - 0 at both levels; ports, netlist, logic, clock tree, placement, base layers, pins, outline, Metal1, TopMetal1
       and TopMetal2 unchanged
     - r31
   * - nets rerouted (goal)
     - at most 20 a level
     - tile 1, top 3
     - r31
   * - antenna, strict deck of the kit's notes
     - under 200
     - no gate at or over 200 at either level; the four gates of release 1.0 now at 18.5, 15.6, 5.1 and under 5; the highest of any gate 196.8
     - r29 (by hand, on a GDS equal to run r31's but for its dates)
   * - tile setup at slow, hold at fast, every mode
     - 0 ns
     - +0.509 ns, +0.064 ns
     - r31
   * - top setup at slow, hold at fast, every mode
     - 0 ns
     - +0.121 ns, +0.021 ns
     - r31
   * - slack through the rerouted nets, before and after
     - 0 ns
     - tile ``net5881`` setup 3.419 to 3.401 ns, hold 0.361 to 0.367 ns; top ``net4964`` setup 3.542 to 3.539 ns,
       hold 0.825 to 0.827 ns; the two memory pins are tied
     - r31
   * - flat timing of the block, both corners
     - setup and hold met
     - setup +0.121 ns at slow, hold +0.027 ns at fast; insertion 4.037 and 1.724 ns, skew 0.675 and 0.308 ns; feedthrough
       and exchange paths pass
     - r31
   * - hand-off views against flat timing
     - within 50 ps
     - largest difference 0.003 ns at the top, 0.014 ns at the tile (both at slow)
     - r31
   * - top DRC with the kit's extra rules
     - clean
     - 862 rules, 0 markers, the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1 among them; the tiles and the
       SRAMs are black boxes in it; 14,751 s
     - by hand, in run r31's record, on the working tree's GDS (equal to r31's but for its dates)
   * - SIGNOFF PASS at every configuration
     -
     - ``SIGNOFF PASS dpp_tile_metal: 29 passed``; ``SIGNOFF PASS dpp_top_metal: 31 passed``
     - r31

Hand-off views
==============

``make views`` writes release 1.0's views into build/views/, release 1.0.1's into build/eco/metal_antenna/views/ and
release 1.0.2's into build/eco/low_power/views/, with the same files. Between release 1.0 and release 1.0.1, in run
r29, the LEFs and netlists are the same, and the GDS, SPEF and Liberty of both levels and the block's SDC (its
``axi_clk`` reference pin) differ (integration notes, section Release 1.0.1).

Release 1.0.2
=============

Release 1.0.2 is a low-power implementation of release 1.0.1 that drops into the same place in the chip: the same
function, outline, pins and pin order, Liberty ports and targets, held by its own sign-off configurations
(signoff/dpp_tile_power.toml and signoff/dpp_top_power.toml), whose frozen tables start from release 1.0.1's layout
and whose top adds the goal of at most 160.0 mW of block power at typical. Run record r33 breaks release 1.0.1's
178.3 mW down by class and unit and gives the ideas tried, and run record r34 the build.

- Each lane clocks its copies of the top's settings and its ``valid`` and ``line`` tag pipelines through a clock gate
  that opens only when an input differs from the copy (eco/low_power/rtl.patch, design review items L1 to L3). The
  locked benches pass on the patched RTL, and every drawn mutant is caught.
- The tile is built from synthesis in build/eco/low_power/ on release 1.0's core target. Its clock tree stage
  (eco/low_power/cts.tcl) keeps release 1.0's settings, takes out the delay buffers in front of the clock gates,
  sizes the buffers down to their loads, the ungated part first, up to the area that the utilization window allows,
  and repairs timing with the settings' and samples' budgets tightened for the block's flat timing.
- The top is release 1.0.1's routed top with the new tile; its database is byte for byte release 1.0.1's.

**Release 1.0.2 is commit 208b59a, the release for the chip**, signed off by run r35: ``make THREADS=8
TOP_THREADS=8 signoff`` in a clean clone of that commit passed all 46 steps in 184 minutes, with ``SIGNOFF PASS`` at
all six configurations of releases 1.0, 1.0.1 and 1.0.2 and block power 158.93 mW against 178.30 mW. Every project
check passes on its layout. Its tile database is byte for byte run r34's, built in the working tree of commit
f640bbd, where the strict antenna deck and the kit's full DRC of the tile were clean by hand. Its figures stand beside
release 1.0.1's in the README's table of targets and results, and ``make release-sums`` holds its six files to run
r35's sums. The later commits add a baseline bench to CI, the release sums of release 1.0.2, documents and records.
Run r36, ``make signoff`` in a clean clone of commit f5089af, passed all 46 steps again with the same figures, and its
release sums step held release 1.0.2's six files to run r35's sums.
The top's DRC with the kit's extra rules (``make top-power-extra-drc``) ran by hand on release 1.0.2's top GDS in run
r36's record: 862 rules, 0 markers, the latch-up rules among them, with the tiles and the SRAMs as black boxes.
