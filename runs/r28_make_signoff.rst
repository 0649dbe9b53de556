==============================================================================
r28: make signoff from a clean checkout (ca544ba), releases 1.0 and 1.1
==============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` in a fresh clone of commit ca544ba, with an empty build folder and the
locked limits beside it, started at 04:54 and ended at about 07:50, after 10,536 s (176 minutes: the build to about 06:10, then 6,100 s of steps). It rebuilt release 1.0, made release
1.1's ECO on it, and ran every step of both. This is release 1.1's run.

.. image:: r28_eco_lane1.png
   :width: 600

The picture is lane 1 of the ECO tile (build/eco/baseline_rounding/dpp_tile/reports/eco_lane1.png): the 25 new
cells in green and their new nets in yellow, with the fill and the other nets hidden. runs/r28_eco_lane0.png shows
lane 0.

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1109 s
   signoff-top passed in 633 s
   flat-timing passed in 202 s
   flat-negative passed in 90 s
   physical-check passed in 5 s
   physical-negative passed in 52 s
   scan-shift passed in 204 s
   scan-negative passed in 388 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 1 s
   wells-check passed in 512 s
   wells-negative passed in 9 s
   views passed in 53 s
   views-check passed in 32 s
   views-negative passed in 8 s
   signoff-tile-rounding passed in 920 s
   signoff-top-rounding passed in 589 s
   flat-timing-rounding passed in 206 s
   flat-negative-rounding passed in 95 s
   physical-check-rounding passed in 5 s
   physical-negative-rounding passed in 49 s
   scan-shift-rounding passed in 183 s
   scan-negative-rounding passed in 365 s
   four-state-rounding passed in 1 s
   wells-check-rounding passed in 484 s
   views-rounding passed in 77 s
   views-check-rounding passed in 37 s
   views-negative-rounding passed in 12 s
   signoff: 29 passed, 0 failed

Verdicts::

   SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpp_tile_rounding: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_rounding: 31 passed; not applicable: rebuilt, faults, record

Release 1.0's runs now count the lock check, which run r26 could not compare, so they pass one check more.

Repeatability. Release 1.0's databases come out with its sums, and the ECO's layout repeats run r27's:

.. code-block:: text

   4c7aed93d1a4e6ca59a9545c345cfc9f  build/dpp_tile/6_final.odb
   8358371668b750875c9dfabd900b02f2  build/dpp_top/6_final.odb
   073f2fed1cd4a1703152ea5c49d46747  build/eco/baseline_rounding/dpp_tile/6_final.odb
   47adca1dbcbaa68de8465d93d2b4be4d  build/eco/baseline_rounding/dpp_tile/gds/6_final.def
   0445dc8186fff5fd1b869c742ef6d8bd  build/eco/baseline_rounding/dpp_tile/6_final.gds
   8358371668b750875c9dfabd900b02f2  build/eco/baseline_rounding/dpp_top/6_final.odb
   19a74d1af7ad58ce764d08263cdb7b84  build/eco/baseline_rounding/dpp_top/6_final.gds

The ECO tile's DEF equals that of run r27's final script in the working tree, but its database file does not
(067aa88085822e7bff204c43fada2c7b there); what differs inside the file was not traced. The ECO top's database is
release 1.0's. runs/signoff.csv is unchanged by this run's ``--record``: every recorded figure of the four
configurations equals the committed one.

ECO figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run r28
     - limit
   * - tile cells added, removed, resized, moved
     - 50, 0, 0, 0
     - at most 200, 200, -, 0
   * - tile nets rerouted
     - 453
     - at most 1,000
   * - tile frozen items
     - ports, pins, pin order, outline, clock tree, placement: no change
     -
   * - top frozen items
     - ports, netlist, logic, clock tree, placement, base layers, pins, pin order, outline, Metal1 to TopMetal2:
       no change; 0 cells added, removed or moved
     - 0
   * - y1_4 setup at slow (lane 0, lane 1)
     - 2.584 and 2.927 ns before, 1.703 and 1.701 ns after
     - 0 ns
   * - y1_4 hold at fast (lane 0, lane 1)
     - 0.228 and 0.247 ns before, 0.243 and 0.239 ns after
     - 0 ns
   * - tile setup at slow, hold at fast (sign-off, every mode)
     - +0.509 ns, +0.067 ns
     - 0 ns
   * - top setup at slow, hold at fast (sign-off, every mode)
     - +0.121 ns, +0.024 ns
     - 0 ns
   * - flat setup at slow, hold at fast
     - +0.121 ns, +0.030 ns
     - 0 ns
   * - flat insertion, block skew
     - 4.037 ns and 0.675 ns at slow, 1.724 ns and 0.308 ns at fast
     - 4.6 ns, 0.7 ns
   * - utilization, routed
     - tile 57.44%, top band 52.68%
     - 57 to 58%, 52 to 53%
   * - hold buffers
     - 1.09% of the block
     - under 8%
   * - power at typical, workload (estimate)
     - tile 41.5 mW, block 178.5 mW
     -
   * - scan
     - ten chains traced and shifted (2541, 2540 in each tile; 1250, 1250 at the top)
     -
   * - views check
     - largest difference 0.003 ns at the top (72 values a corner) and 0.014 ns at the tile (40 values a corner), both at slow, as for release 1.0
     - 50 ps

The worst new path starts at ``baseline_3[8]``, runs through the subtractor's lowest bit and the twelve ``nor2b``
stages of lane 0, and arrives at ``y1_4[12]`` at 6.72 ns, against 8.43 ns required at the slow corner. The shortest
new path, ``baseline_3[7]`` through one ``xor2`` into ``y1_4[0]``, holds with 0.24 ns at the fast corner.

Every negative run failed its spoiled input, as it must, on both releases.

The strict antenna deck of the kit's notes, run by hand after the run on this run's ECO GDS (tile 4 minutes, top 14
minutes on one thread), finds release 1.0's four gates and nothing new: the trim SRAM's pins at 204.9 and 204.6,
``_05481_`` at 201.1, and the tile's scan flop at 200.3 (in the tile's own GDS as well).

Not run in this run: the strict antenna deck (by hand, above), the DRC's extra rules at the top, density, and the
floorplan and scan target check on the ECO (it reads a placed database, which the ECO does not have).
