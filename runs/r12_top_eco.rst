=====================================================================
r12: the top from its power grid to GDS, with the ECO rounds in the flow
=====================================================================

``make top-final TOP_THREADS=6`` at commit 4134b47, on the tile of run r07: the memory grid without TopMetal1
stripes of its own, then placement, tree, routes and the final stage as in run r10, then the ECO rounds of
flow/top/eco.tcl, each on the sign-off command's extraction of the database just before. The fast round stopped
after its detailed route when the layout picture failed (``invalid command name "ets"``) and lost its database;
it was run again by hand with the same inputs and eight threads, followed by the final stage and the GDS, as the
flow's recipe runs them. The picture now comes after the database and may fail. Then ``make signoff-top
THREADS=6`` (every check but DRC, with ``--record``), flat timing, the physical checks and the scan shift simulation.

.. image:: r12_top_eco.png
   :width: 600

Stage times: placement 72 s, tree 61 s, setup repair 40 s, global route and repairs about 150 s, detailed route
1,349 s (0 violations, 2 antenna nets repaired), final 14 s; slow ECO round 14 minutes (478 nets routed again),
fast round 6 minutes (475 nets).

The rounds (``reports/eco_slow.txt``, ``reports/eco_fast.txt``; the flow's timer on the sign-off extraction)::

   slow before the round    setup wns -1.057 ns tns -43.218 ns, hold wns -0.087 ns tns -0.558 ns
   target arrival 3.588 ns (the tiles' registers)
   gates delayed 56 with 122 buffers
   leaves delayed 9 with 10 buffers
   memories: 12 buffers; memory 0 and the trim memory stay 0.114 and 0.263 ns late
   clock drivers sized up: 8
   slow functional, before  setup wns -1.010 ns
   slow functional, repaired setup wns 0.000 ns (margin 0.15 ns)
   slow after hold repair   hold wns 0.000 ns
   fast before the round    hold wns -0.069 ns tns -0.342 ns
   fast after hold repair   hold wns 0.000 ns

After the slow round the sign-off extraction read setup +0.14 ns and hold +0.01 ns at slow in the flow's timer.

Sign-off (``build/signoff/dpp_top/report.json``), every check but DRC: every check passes. The three that the
command marked failed (antenna, slack, clocks) failed only because their pending rows had nothing under them; the
rows are gone. Figures::

   setup slack   +0.141 ns (func and capture, slow), +1.588 typ, +2.357 fast; shift +2.361 ns
   hold slack    +0.151 slow, +0.114 typ, +0.073 fast (func, capture and shift alike)
   clocks        latency 3.622 ns, skew 0.775 ns, port skew 0.327 ns, slew 120 ps
   cells         17,872 placed, 333,200 um2; router violations 0; IR drop 0.58%; power 177 mW
   coverage      99.0% of lines, 97.7% of branches; mutants 96.7% and 95.0%

Flat timing (``make flat-timing``, on the sign-off extraction of both levels)::

   FAIL  setup slack of the block -0.006 ns (u_readout.arriving[1]$_DFF_PN0_/Q -> u_readout.g_entry[4].data[13]$_DFF_P_/D)
   PASS  hold slack of the block 0.099 ns
   PASS  feedthrough up setup slack 0.194 ns, down 2.000 ns; hold 1.091 and 1.070 ns
   PASS  exchange, every direction: setup 4.883 ns or more, hold 0.904 ns or more
   PASS  clock insertion 3.849 ns at most 4.600
   FAIL  clock skew across the block 0.775 ns at most 0.700
         (u_line_buffer.g_memory[2].u_memory.read_returning$_SDFF_PN0_/CLK 3.074, u_line_buffer.g_header[31].record[10]$_DFF_P_/CLK 3.849)
   fast: every check passes; setup 2.386 ns, hold 0.017 ns, insertion 1.593 ns, skew 0.298 ns

The sign-off command reads setup on the worst flat path at about +0.13 ns: the flat check reads the kit's own
revision of the cell Liberty, whose delays on this path came out 0.13 ns longer than those of the platform's copy,
which the flow and the sign-off command read. The early register shares its leaf with memory 2's clock pin, which
the leaf step skipped whole.

Physical checks (``make physical-check``)::

   PASS  alignment: 90 east-west pairs, 131 south pins, 1421 tile pins on the top's tracks, worst offset 0.000 um
   PASS  tile_utilization     54.73 %, limit 58.0 %
   FAIL  top_utilization      55.73 % (333200 um2 of cells over a band of 597926 um2), target 53.0 %
   PASS  top_hold             6.92 % (1413 cells), limit 8.0 %; block 1.10 %; tile 0.17 %

What followed: the leaf step delays the registers of a leaf that also holds a memory's clock pin, and the setup
margin rose to 0.25 ns (run r13).
