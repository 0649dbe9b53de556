==============================================================================
r22: make signoff from a clean checkout (9c77e44)
==============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` in a fresh clone of commit 9c77e44, with an empty build folder, started at
18:35 and ended after 118 minutes. The clone had no locked limits beside it, so the lock check was not applicable
there; the checkout's own limits files are copies of the locked ones.

.. image:: r22_top.png
   :width: 600

The picture is the top after the fast ECO round (build/dpp_top/reports/eco_fast.png, scaled to 800 pixels).

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1100 s
   signoff-top passed in 401 s
   flat-timing passed in 196 s
   flat-negative passed in 106 s
   physical-check passed in 5 s
   physical-negative passed in 52 s
   scan-shift passed in 197 s
   scan-negative passed in 403 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 1 s
   wells-check passed in 586 s
   wells-negative passed in 12 s
   views passed in 65 s
   views-check passed in 42 s
   views-negative passed in 12 s
   signoff-top-drc passed in 516 s
   signoff: 17 passed, 0 failed

Every step passed, and every check of both levels passed. The verdicts, though, were::

   SIGNOFF PASS dpp_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PARTIAL dpp_top (not signed off): 28 passed; not applicable: lock, frozen, rebuilt, faults, record; not run: drc
   SIGNOFF PARTIAL dpp_top (not signed off): 1 passed; not run: lock, design, ... (the DRC's own run)

The top's sign-off was split into two runs (every check but DRC, then DRC alone), a split made when the DRC's extra
rules took over 95 minutes. Each part ends PARTIAL, and only SIGNOFF PASS is signed off, so this run does not sign the
top off and is not release 1.0's run. The next commit runs every check of the top in one run (run r25 shows the
verdict on this database).

Layout: the routed database before the ECO rounds is bit-identical to run r18's (the same md5 of 5_2_route.odb), and
the final database is bit-identical to run r21's (6_final.odb), so the ECO stages repeat exactly at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run r22
     - limit
   * - tile setup at slow, hold at fast (sign-off)
     - +0.509 ns, +0.064 ns
     - 0 ns
   * - top setup at slow, hold at fast (sign-off, every mode)
     - +0.121 ns (``u_learned_writer.write_address[4]`` to ``u_regs.u_learned_memory.write_data_q[3]``), +0.021 ns
     - 0 ns
   * - slew, capacitance, fanout at the top
     - no pin over; worst slew 0.442 ns at the trim SRAM's ``A_BM[24]`` (limit 0.595 ns)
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
     - tile 955,367 um2, block 5,849,861 um2 (3968.16 x 1474.20 um)
     - 965,000 and 5,900,000 um2
   * - power at typical, workload (estimate)
     - 178.3 mW
     -
   * - DRC (kit's main rules), LVS
     - pass at both levels
     - clean
   * - scan
     - ten chains traced and shifted (2541, 2540 in each tile; 1250, 1250 at the top)
     -
   * - views check
     - largest difference 0.003 ns at the top's ports and 0.014 ns at the tile's (both at slow), every pin and direction agrees
     - 50 ps

Every negative run failed its spoiled input, as it must. runs/signoff.csv is not taken from this run; run r26, the
release run, writes it.
