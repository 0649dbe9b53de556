==============================================================================
r26: make signoff from a clean checkout (b3bc828), release 1.0
==============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` in a fresh clone of commit b3bc828, with an empty build folder, started at
20:47 and ended at about 23:00, after about 133 minutes (the build to 22:02, then 3,500 s of steps). The clone had no locked limits beside it, so the lock check was not applicable
there; the checkout's own limits files are copies of the locked ones. The same ``make signoff`` built the hand-off
views (``views``) and ran their check (``views-check``, ``views-negative``). This is release 1.0's run.

.. image:: r26_top.png
   :width: 600

The picture is the top after the fast ECO round (build/dpp_top/reports/eco_fast.png, scaled to 800 pixels).

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 957 s
   signoff-top passed in 680 s
   flat-timing passed in 249 s
   flat-negative passed in 129 s
   physical-check passed in 7 s
   physical-negative passed in 74 s
   scan-shift passed in 243 s
   scan-negative passed in 443 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 2 s
   wells-check passed in 589 s
   wells-negative passed in 11 s
   views passed in 66 s
   views-check passed in 38 s
   views-negative passed in 9 s
   signoff: 16 passed, 0 failed

Verdicts::

   SIGNOFF PASS dpp_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels are signed off. The top's run holds every check, DRC with the kit's main rules among them, and has no
``patience``; its longest checks were DRC and mutants.

Repeatability: the tile's 6_final.odb and the top's 5_2_route.odb and 6_final.odb are bit-identical to run r22's (the
same md5), every figure of both sign-off reports equals run r22's and run r25's, and the flat timing and physical
checks print the same lines as in run r22. runs/signoff.csv is this run's, written by ``--record`` in the clone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run r26
     - limit
   * - tile setup at slow, hold at fast (sign-off, every mode)
     - +0.509 ns, +0.064 ns
     - 0 ns
   * - top setup at slow, hold at fast (sign-off, every mode)
     - +0.121 ns (``u_learned_writer.write_address[4]`` to ``u_regs.u_learned_memory.write_data_q[3]``), +0.021 ns
     - 0 ns
   * - slew, capacitance, fanout
     - no pin over at either level; top's worst slew 0.442 ns at the trim SRAM's ``A_BM[24]`` (limit 0.595 ns)
     - the Liberty limits
   * - flat setup at slow, hold at fast
     - +0.121 ns (the same path), +0.027 ns (``u_tile2/line_data[41]`` to a line-buffer write register)
     - 0 ns
   * - flat exchange paths
     - setup 6.085 ns or more at slow, hold 0.400 ns or more at fast
     - 0 ns
   * - flat insertion, block skew
     - 4.037 ns and 0.675 ns at slow, 1.724 ns and 0.308 ns at fast
     - 4.6 ns, 0.7 ns
   * - port register latency, mean (sign-off)
     - ``clk`` 3.859, 2.436, 1.651 ns; ``axi_clk`` 3.769, 2.388, 1.613 ns (slow, typical, fast)
     -
   * - clock slew at typical, port skew at slow
     - 127 ps; 0.303 ns (``clk``), 0.390 ns (``axi_clk``)
     - 150 ps; 0.5 ns
   * - utilization, routed
     - tile 57.38%, top band 52.68%
     - 57 to 58%, 52 to 53%
   * - hold buffers
     - 1.09% of the block (top 6.67%, tile 0.20%)
     - under 8%
   * - static IR drop
     - top 0.608% (7.29 mV, VDD), tile 0.13%
     - 1% each
   * - die area
     - tile 955,367 um2 (975.84 x 979.02 um), block 5,849,861 um2 (3968.16 x 1474.20 um)
     - 965,000 and 5,900,000 um2
   * - power at typical, workload (estimate)
     - 178.3 mW
     -
   * - DRC (kit's main rules), LVS, antenna (sign-off)
     - pass at both levels
     - clean
   * - scan
     - ten chains traced and shifted (2541, 2540 in each tile; 1250, 1250 at the top)
     -
   * - views check
     - largest difference 0.003 ns at the top's ports (72 values a corner) and 0.014 ns at the tile's (40 values a
       corner), both at slow; every pin and direction agrees across LEF, Liberty at three corners, netlist and pin
       order file
     - 50 ps

Every negative run failed its spoiled input, as it must.

Not run in this run: the strict antenna deck (run r24 ran it on run r22's GDS, whose databases equal this run's), the
DRC's extra rules, density.
