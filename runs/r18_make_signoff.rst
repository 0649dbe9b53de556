==============================================================================
r18: make signoff from a clean checkout (69c5f66), candidate for release 1.0
==============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` in a fresh clone of commit 69c5f66, with an empty build folder, started at
15:21 and ended after 114 minutes. It built the tile to GDS and its views (from the sign-off command's own
extraction), the top to GDS with both ECO rounds, and then ran every step of the sign-off. The clone had no locked
limits beside it, so the lock check was not applicable there; the checkout's own limits files are copies of the
locked ones.

.. image:: r18_top.png
   :width: 600

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 831 s
   signoff-top FAILED in 362 s
   flat-timing FAILED in 195 s
   flat-negative passed in 94 s
   physical-check passed in 4 s
   physical-negative passed in 48 s
   scan-shift passed in 192 s
   scan-negative passed in 394 s
   four-state passed in 1 s
   tile-check passed in 2 s
   top-check passed in 2 s
   wells-check passed in 507 s
   wells-negative passed in 9 s
   views passed in 52 s
   views-check passed in 32 s
   views-negative passed in 8 s
   signoff-top-drc passed in 434 s

The tile signed off: ``SIGNOFF PASS dpp_tile: 27 passed`` (setup +0.509 ns, hold +0.064 ns). The top's run of every
check but DRC ended ``SIGNOFF FAIL dpp_top (not signed off): 26 passed; failed: slack, electrical``::

   fail setup/func/slow_1p08V_125C: -0.25002 ns (at least 0), u_line_buffer.line_count[1]$_DFFE_PN0P_/Q to
        u_line_buffer.line_count[15]$_DFFE_PN0P_/D; 2 of 6118 endpoints miss, by 0.4609 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_regs.u_learned_memory.u_macro/A_REN 0.6253 ns (at most 0.5952)

The setup miss is the one of run r16: the fast round's delay cell on the counter's start net, since this commit's
list of slow paths held each endpoint's worst path alone. The slew miss is new with this layout. The net
``u_regs.u_learned_memory.read_enable`` is driven by an ``sg13g2_sdfrbpq_1`` south of the memory and reaches the
memory's ``A_REN``, the next flop's scan input and an ``sg13g2_nor2b_1`` beyond the memory's west edge, so its route
runs round the memory. The top's DRC passed with the kit's main rules (``PASS  drc  3 of 3 items passed, 434 s``):
no NW.b1 with the 3 um halo.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run r18
     - limit
   * - top setup at slow, hold at fast (sign-off)
     - -0.250 ns, +0.020 ns
     - 0 ns
   * - flat setup at slow, hold at fast
     - -0.250 ns (the same path), +0.026 ns
     - 0 ns
   * - flat insertion, block skew
     - 4.041 ns and 0.682 ns at slow, 1.725 ns and 0.310 ns at fast
     - 4.6 ns, 0.7 ns
   * - port register latency, mean (sign-off)
     - ``clk`` 3.859, 2.436, 1.651 ns; ``axi_clk`` 3.774, 2.390, 1.614 ns (slow, typical, fast)
     -
   * - clock slew at typical, port skew
     - 127 ps; 0.309 ns (``clk``), 0.390 ns (``axi_clk``)
     - 150 ps; 0.5 ns
   * - utilization, routed
     - tile 57.38%, top band 52.69%
     - 57 to 58%, 52 to 53%
   * - hold buffers
     - 1.09% of the block (top 6.67%, tile 0.20%)
     - under 8%
   * - static IR drop
     - top 0.608% (VDD), tile 0.12%
     - 1% each
   * - die area
     - tile 955,370 um2, block 5,849,860 um2
     - 965,000 and 5,900,000 um2
   * - power at typical, workload (estimate)
     - 178.3 mW
     -
   * - views check
     - largest difference 0.003 ns at the top's ports (slow; 0.001 ns at fast), every pin and direction agrees
     - 50 ps

The scan shift simulation passed on ten chains (2541, 2540 in each tile and 1250, 1250 at the top), and every
negative run failed its spoiled input as it must. The flat timing check now reads the same cell models as the
sign-off command, and its slow setup figure equals the sign-off command's to the picosecond.

Release 1.0 was not made from this run, because the top did not sign off. runs/signoff.csv holds this run's figures.
