==================================================================
r16: the outline from measured growth, and a 3 um memory halo
==================================================================

Both levels were built again in build/ at 8 threads, with the tile core and the top band sized from the growth that
runs r07 and r13 measured (specification, section Floorplan), and with a 3 um halo around every memory.

.. image:: r16_top_floorplan.png
   :width: 600

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - before (r07, r13)
     - r16
     - target
   * - tile die
     - 999.84 x 1001.70 um (1,001,540 um2)
     - 975.84 x 979.02 um (955,370 um2)
     - at most 965,000 um2
   * - tile routed utilization
     - 54.73%
     - 57.38%
     - 57 to 58%
   * - block outline
     - 4064.16 x 1481.76 um (6,022,110 um2)
     - 3968.16 x 1474.20 um (5,849,860 um2), 2.69 : 1
     - at most 5,900,000 um2
   * - top band utilization
     - 55.75%
     - 52.67%
     - 52 to 53%
   * - logic band
     - 183.00 um (its floor, memories plus 60 um)
     - 196.56 um
     -

The tile's growth from scan to routing is 1.132 (r07), not the assumed 1.2, and the core sized for 57.5% routed at
57.38% with no router violation (tile setup +0.509 ns, hold +0.064 ns at sign-off). The top's growth is 1.477 (r13),
because the ECO's clock buffers and the hold repair add cells after routing. Its band was held at the floor of 183 um
until now, so it ran over. The pin channel under the line buffers takes up the rounding of the outline to whole
rows (81.56 um), so the band keeps the computed height. Channels stay 14.88 um between tiles and 80 um or more at the
pins, and every tile pin meets its partner at 0.000 um.

NW.b1 beside the 256x32 memories
================================

All 524 NW.b1 markers of run r13's DRC were read against the memory outlines (learned memory at x 2858.88, trim
memory at x 3535.68, both y 1096.20 to 1214.98 um). 260 lie wholly inside a memory, and the sign-off command drops
those. The other 264, the items that it counted, all span y 1214.98 to 1216.77 um, between a memory's north edge and
the first cell row above it, for example::

   (3678.431, 1214.98, 3679.959, 1216.77)
   (3903.581, 1214.98, 3905.109, 1216.77)
   (3951.351, 1214.98, 3952.509, 1216.77)

The memory's NWell reaches its north edge, and a cell flipped in its row reaches 0.39 um below the row. With a 2 um
halo the rows above snap to y 1217.16 um, which leaves 1.79 um against the 1.8 um of NW.b1. The memory's NWell also
runs 0.225 um past its south edge and a cell's 0.24 um past its sides, so the south edge needs 2.415 um. Every memory
now has a 3 um halo, kept on the instance in the database and read by the placement and the physical check. The
earlier reading of these items as a fault of the sign-off command was wrong, and its ``tool:`` row is gone.

``make signoff-top-drc`` on run r16's first GDS: ``PASS  drc  3 of 3 items passed, 444 s``, with the note that
nothing fails under the pending row. ``make wells-check`` passed as well.

Setup lost to a fast-corner delay cell
======================================

The first sign-off of the top, every check but DRC, failed on setup alone::

   fail setup/func/slow_1p08V_125C: -0.10236 ns (at least 0), u_line_buffer.line_count[1]$_DFFE_PN0P_/Q to
        u_line_buffer.line_count[15]$_DFFE_PN0P_/D; 2 of 6118 endpoints miss, by 0.1381 ns in all

The path starts with ``hold8598`` (``sg13g2_dlygate4sd3_1``, 0.629 ns at slow) on the counter bit's output, ahead of
the fanout tree that feeds both the carry chain and the next flop's scan input. The fast round had put it there:
that round times the fast corner alone, where the counter has 2.3 ns to spare. The fast round now starts with a short
session (flow/top/eco_critical.tcl) that times its input on the sign-off command's slow extraction of it and lists
the nets of every functional path within 0.7 ns of failing at slow (128 endpoints, 497 nets on this database). The
round keeps those nets from the hold repair and gives an endpoint that is still short a delay cell at its own pin.

The same first pass also stopped the slow round twice, on the AXI clock gate's net (0.171 ns at its loads), which
the sizing table did not know: a gate now gets a ``sg13g2_buf_8`` after it.

A second pass of the ECO rounds with the first form of that list, the worst path of each endpoint alone, gave the
same sign-off setup, -0.10236 ns on the same path: the counter path (0.49 ns at slow before the round) is not
line_count[15]'s worst path (0.17 ns, from another bit), so its start net was not on the list. Commit b347205 lists
every net whose driver has under 0.7 ns of slow setup (818 nets on that database, the start net among them).
