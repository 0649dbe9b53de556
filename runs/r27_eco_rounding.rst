===============================================================================
r27: the rounded baseline as an ECO on release 1.0's routed tile
===============================================================================

Release 1.1 rounds the subtracted baseline half up (specification, section Baseline). We made it as an ECO on
release 1.0's databases, which ``make THREADS=8 TOP_THREADS=8 signoff-build`` rebuilt in the working tree of commit
776da80 with the md5 sums of release 1.0 (4c7aed93d1a4e6ca59a9545c345cfc9f for build/dpp_tile/6_final.odb,
8358371668b750875c9dfabd900b02f2 for build/dpp_top/6_final.odb). The ECO's scripts and patches are in
eco/baseline_rounding/, and everything it builds lies under build/eco/baseline_rounding/.

Netlist edit
============

Because ``(B + 128) >>> 8`` equals ``B[19:8] + B[7]``, the new ``y1`` is the old one less ``B[7]``. The script
keeps release 1.0's subtractor and puts a borrow chain between its outputs and the 13 ``y1_4`` registers of each
lane. The registers and the ``baseline_3[7]`` register are found by name, and every new cell and net is named
``eco_round_laneL_*``:

.. code-block:: text

   borrow 0      = baseline_3[7] (Q)
   borrow i+1    = sg13g2_nor2b_1 (A = old y1[i], B_N = borrow i)       12 a lane
   new y1[i]     = sg13g2_xor2_1 (A = old y1[i], B = borrow i) -> D     13 a lane

The chain takes the whole borrow, so a case such as ``B`` = -524,160 with ``x`` = -2048 (old ``y1`` = 0, new -1)
runs through all 13 bits. Only the registers' D pins are reconnected; their scan inputs keep their chains.

Placement and routing: the fill cells are taken out, every start cell is locked, and the 50 new cells are legalized
into the free sites nearest their registers (largest move 12.3 um). The 78 nets whose pins changed lose their wires,
and the incremental global route and a detailed route on the whole tile follow. The flow's final stage then fills,
extracts and writes the database, and the GDS is streamed as for release 1.0.

.. code-block:: text

   cells added: 50
   nets touched: 78
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   drc violations 0
   unrouted nets 0
   eco stage eco took 230 s

The slack of the changed stage, with the sign-off command's extraction of each database, the functional constraints,
propagated clocks and OCV, one corner a session (eco/baseline_rounding/report.tcl):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.0
     - ECO
   * - y1_4 setup at slow, lane 0 / lane 1
     - 2.584 / 2.927 ns
     - 1.703 / 1.701 ns
   * - y1_4 hold at fast, lane 0 / lane 1
     - 0.228 / 0.247 ns
     - 0.243 / 0.239 ns
   * - tile setup at slow, hold at fast
     - +0.509 / +0.064 ns
     - +0.509 / +0.067 ns

The worst new path starts at ``baseline_3[8]``, ripples the subtractor into old ``y1[0]`` and runs down the twelve
``nor2b`` stages (0.24 to 0.40 ns each) into ``y1_4[12]``, arriving at 6.72 ns. The review had estimated 1.8 ns of
slack for it.

Sign-off
========

A first ECO database lost the router's minimum-area patches, because the script extracted parasitics before it wrote
the database (routing: 8,730 Min_Area markers on Metal2, and 11 spacing markers). The script now writes the
database first. A first route left the 50 new nets unrouted, because the incremental global route was opened after
the edit; it now opens before it.

On the corrected database (8461ef61defeeec52c6c21758fd3e44d), ``signoff run signoff/dpp_tile_rounding.toml``
gave ``SIGNOFF PASS dpp_tile_rounding: 29 passed``, with the frozen check's figures:

.. code-block:: text

   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   cells_added 50, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 453

The router touched 453 nets, the 78 of the edit and neighbours that it moved aside. The fill cells do not count in
these figures. The top's run failed its frozen check with ``error run: frozen.start is the final layout itself``,
since the ECO's top database is a byte copy of release 1.0's (the tile's LEF is unchanged), and with it the goals
that need its figures. Every other check of the top passed, levels among them, with setup +0.121 ns and hold
+0.024 ns. The top's configuration now starts from release 1.0's DEF, which its final stage wrote beside the
database; ``--only frozen`` then passed with 16 items and no change on any layer.

The project's checks on the ECO layout all passed on that database: flat timing at both corners (setup +0.121 ns
at slow, hold +0.030 ns at fast, insertion 4.037 ns, skew 0.675 and 0.308 ns, exchange and feedthrough paths),
pin alignment, utilization (tile 57.44%) and hold buffers (1.09%), the scan shift of all ten chains, the four-state
check on the patched RTL, the well check, and the views with their check (largest difference 0.001 ns at the top's
fast corner), each with its negative run failing as it must. The floorplan and scan target check was tried on the
ECO's final database and failed there by design (fill counts as placed cells, and the chains pass through hold
buffers that come after placement), so the ECO relies on release 1.0's check of the placed tile, whose placement,
pins and outline the frozen check holds.

The final script, with the analysis before the edit taken out, gives a different database
(067aa88085822e7bff204c43fada2c7b) that repeats exactly at 8 threads. Run r28 signs it off from a clean checkout.

The strict antenna deck (run by hand, as in run r24) on the GDS of that database finds the same four gates as release 1.0 and
nothing new: the trim SRAM's pins at 204.9 and 204.6, ``_05481_`` at 201.1, and the tile's scan flop at 200.3.
