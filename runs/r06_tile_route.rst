======================================================
r06: first tile clock tree, global and detailed route
======================================================

A trial of the tile's next stages (``flow/tile/cts.tcl``, ``route.tcl`` and ``droute.tcl``, four threads) on the
placed tile of run r03. The placement predates the tile bench changes of commit b9f73de, which changed no RTL, so the
netlist is the current one. No parasitics were extracted and the sign-off command was not run on this database.

.. image:: r06_tile_route.png
   :width: 400

Clock tree (``reports/cts.txt``)::

   latency slow  min 1.622  mean 1.757  max 1.863 ns  spread 0.241 ns  (5081 registers)
   latency fast  min 0.724  mean 0.794  max 0.849 ns  spread 0.125 ns  (5081 registers)
   exchange slow min 1.737  max 1.776 ns  spread 0.039 ns  (60 registers, at most 46.6 um from an edge)
   exchange fast min 0.772  max 0.796 ns  spread 0.024 ns  (60 registers, at most 46.6 um from an edge)
   hold buffers      44 (cells added by hold repair 44), 719 um2 = 0.14 % of cell area

Global route (``reports/grt.txt``)::

   setup slow  wns -0.999 ns  tns -33.002 ns  worst -0.999 ns
   hold  slow  wns 0.000 ns  tns 0.000 ns  worst 0.146 ns
   setup fast  wns 0.000 ns  tns 0.000 ns  worst 0.236 ns
   hold  fast  wns 0.000 ns  tns 0.000 ns  worst 0.033 ns
   Metal2           88874         51278           57.70%             0 /  0 /  0
   Total           725769        165978           22.87%             0 /  0 /  0

Detailed route: violations fell 5768, 1147, 842, 2, 0 over the router's passes; antenna repair added 3 diodes and a
second route ended at 0 DRC violations, 0 antenna violations and 0 unrouted nets. CTS took 53 s, global route 222 s
and detailed route 1021 s.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (r03)
     - after CTS
     - after global route
   * - setup WNS, slow
     - +0.35 ns (ideal clocks)
     - -1.21 ns
     - -1.00 ns (35 endpoints, all feedthrough)
   * - hold WNS, fast
     - not judged
     - +0.042 ns
     - +0.033 ns
   * - cells
     - 24,037
     - 25,708
     - 25,709

Diagnosis and what follows:

- Every failing endpoint is a feedthrough output (``ft_down_out``, ``ft_up_out``) against its 1.5 ns pin-to-pin bound.
  The input delay counts from the mean register arrival, 1.80 ns after the tree, while the output side counts no
  latency, so the bound loses the whole insertion delay. The tile's own part of the path is about 0.66 ns. The
  constraint has to bound the feedthrough without clock latency (``set_max_delay -ignore_clock_latency``, or
  feedthrough delays that do not use the mean arrival); this is the next change, and the sign-off timing check would
  show the same miss.
- The tree builder left four exchange registers on a trunk buffer or a late leaf (142 ps spread at slow). The CTS stage
  moves such registers onto another exchange register's leaf, which brought the spread to 39 ps at slow and 24 ps at
  fast, inside the 50 ps that design review R12 asks for.
- ``report_clock_skew`` reads 1.13 ns, but that is the clock-gating check against a gate's clock pin at 0.91 ns;
  across the registers the spread is 241 ps at slow.
- Mean insertion is 1.76 ns at slow, against the plan's 1.5 ns for the tile and within the 4.6 ns limit with the top's
  tree still to come.
- Hold buffers are 0.14% of cell area, far under 8%. Fast hold is +0.033 ns, under the 0.05 ns margin that repair
  aimed at, because detailed placement ran after it.
