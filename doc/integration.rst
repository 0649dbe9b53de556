=================================
Svishtov-DPP integration notes
=================================

The block (``dpp_top``) is delivered as one hard macro. It contains four copies of the hardened tile (``dpp_tile``)
in a row along its south edge and the kit's six SRAMs in its north strip, and the chip sees only the top ports of the
interface specification. These notes give what the chip must do to place, power, clock and test the block so that
its sign-off figures hold.

Every figure of the layout stands in section Figures of the layout, with the run that made it. Everything else here
comes from the constraints and the flow's scripts.


Placement
=========

The outline is a rectangle (see section Figures of the layout). The block is placed R0, with its south edge
facing the ADC bank. The strips ascend from west to east along that edge in the ADC bank's pin order, so a mirrored
or rotated placement would reverse or move them, and the views are made for R0 only.

- The block uses every routing layer of the kit. Signals run on Metal1 to Metal5, the power grid on Metal1, Metal5
  and TopMetal1, and TopMetal2 straps cross the whole block. The chip places and routes nothing over the outline.
- The block's cell rows reach its west and east edges and stop one row (3.78 um) inside its south and north edges.
  No run has given a halo for the chip's cells beside the block, so the chip's DRC with the block's GDS merged in is
  the check at the boundary.
- The block's signal tracks start at its origin, 0.48 um apart in x on Metal2 and Metal4 and 0.42 um apart in y on
  Metal1, Metal3 and Metal5. An origin on multiples of those pitches keeps every pin on a chip track.


Pins and port budgets
=====================

South pins are 0.2 x 0.8 um on Metal2, each straight below its tile pin. East pins are 0.8 x 0.2 um on
Metal3, within the north strip's height, in this order from south to north: ``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``, ``line_strobe``, ``frame_strobe``, ``rst_n``, ``clk``, ``axi_phase``, ``s_axi_aresetn``, then the
AW, W, B, AR and R channels. The pin order file of the views lists every port with its edge, layer and position, and
it is the reference for the chip's routing.

The budgets are the SDC's outside delays (flow/constraints/dpp_top_ports.sdc). Each counts from a reference edge,
which is the rising edge of ``clk`` at the block's ``clk`` pin delayed by the block's published insertion of that
corner (section Clocks).

- An input budget of X means that the input changes no earlier than the reference edge and settles no later than X
  after it.
- An output budget of X means that the output changes no earlier than the reference edge and settles X before the
  next reference edge. That X is the chip's, for its wire, its capture register's setup and any difference between
  its clock and the reference edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 17 20 24

   * - port
     - dir
     - width
     - edge, layer
     - reference edge
     - budget, max and min (ns)
   * - ``adc_data``
     - in
     - 96
     - south, Metal2, under each tile
     - ``clk``
     - 2.9, 0
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - out
     - 34
     - south, Metal2, under ``u_tile1``
     - ``clk``
     - 3.2, 0
   * - ``rd_ready``
     - in
     - 1
     - south, Metal2, under ``u_tile1``
     - ``clk``
     - 3.2, 0
   * - ``line_strobe``, ``frame_strobe``
     - in
     - 2
     - east, Metal3
     - ``clk``
     - 3.6, 0
   * - ``axi_phase``
     - out
     - 1
     - east, Metal3
     - ``clk``
     - 3.2, 0
   * - ``s_axi_*`` inputs, ``s_axi_aresetn`` included
     - in
     - 66
     - east, Metal3
     - ``axi_clk``
     - 7.1, 0
   * - ``s_axi_*`` outputs
     - out
     - 41
     - east, Metal3
     - ``axi_clk``
     - 7.1, 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - east, Metal3
     - ``clk``
     - a quarter of the period, 0 (10 in ``shift``, 1.786 in ``func`` and ``capture``)
   * - ``clk``
     - in
     - 1
     - east, Metal3
     -
     -
   * - ``rst_n``
     - in
     - 1
     - east, Metal3
     - none, asynchronous
     - 7.142 inside the block, pin to the reset synchronizer, no hold check
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - east, Metal3
     - none, static in each mode
     -

Every input, ``clk`` included, is timed as driven by a ``sg13g2_buf_4``, and every output with a load of 10 fF. A
weaker driver or a longer wire at the pin moves the block's timing and must be checked with the block's Liberty.

The readout bus leaves registers in the top and crosses ``u_tile1`` through buffers alone, and ``rd_ready`` takes the
same route upwards. The whole path lies inside the block and is timed there, so the chip sees ordinary clocked ports.


Clocks
======

The block takes one clock, ``clk`` at 7.142 ns. ``axi_clk`` is made inside the block, by a clock gate that passes
every second ``clk`` edge. The published insertion of a clock is the mean clock arrival, from the ``clk`` pin, at the
block's port registers of that clock, and it is the reference edge of every budget above. It comes from the sign-off
timing of the current layout, one figure per corner (section Figures of the layout).

- The ``clk`` figure is the reference of the ADC input, the readout bus, the strobes, ``axi_phase`` and the scan
  ports. The chip must clock the ADC bank's output registers, the serializer's capture registers and the strobe
  source so that their clock edge arrives with the block's port registers', that is, at the ``clk`` pin's edge plus
  the published insertion, at every corner.
- Any difference is the chip's and comes out of the outside budget. An ADC clock late by d takes d of the 2.9 ns. An
  ADC clock early by d must be covered by the ADC's minimum clock-to-output and wire, because the block allows no
  change before the reference edge, and its own hold margin on ``adc_data`` is small at the fast corner. The
  serializer is the mirror case.
- The insertion differs widely between the slow and fast corners, so a matching delay in the chip's tree must track
  the block's tree across corners and be checked at each of them.
- The block's Liberty gives the port timing from the ``clk`` pin with the insertion inside, so the chip's timing with
  it checks the match directly.

AXI4-Lite master and axi_phase
------------------------------

The AXI4-Lite budgets count from the ``axi_clk`` figure, the mean arrival of ``axi_clk`` at the AXI port registers.
``axi_phase`` is a registered output that is high in the ``clk`` cycle that ends on a rising edge of ``axi_clk``.

- The master runs on ``clk``, with its clock matched to the ``axi_clk`` figure, and uses ``axi_phase`` directly as the
  clock enable of every register that drives or samples ``s_axi_*``. Its registers then move only at the ``clk``
  edges that are rising edges of ``axi_clk`` inside the block.
- ``axi_phase`` has 3.2 ns of the ``clk`` cycle outside the block for its wire and the master's enable logic.
- A path between the master and an ``s_axi_*`` port is therefore a two-cycle path of ``clk``, and the chip's
  constraints must say so, with that reason, or time the master on a divided clock in phase with ``axi_phase``.
- ``axi_phase`` has no reset and toggles in every ``clk`` cycle from power-up and through a core reset. The master
  must follow it and keep no divider of its own.


Resets
======

``rst_n`` is asynchronous at the pin and active low. ``clk`` must run while it is low, because the block
synchronizes the assertion as well as the release. ``s_axi_aresetn`` is synchronous to ``axi_clk`` and comes from the
master's side, from a register enabled by ``axi_phase``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - condition
   * - ``rst_n``
     - 4 ``clk`` cycles low
     - ``clk`` running. The core reset asserts and releases four ``clk`` edges after the pin (five when the first
       synchronizer flop resolves late).
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` cycles (4 ``clk`` cycles) low
     - The master is held in reset over the same cycles.

What each reset does alone and together is given in the specification, section Resets, and the AXI outcomes in the
interface specification, section Resets and requests in flight. After a core reset the tile trims and the settings
registers read 0. Software loads the trims with CTRL.TRIM_LOAD (the trim SRAM keeps its contents through the reset),
writes the settings and sets CTRL.RUN, and the next frame strobe aligns the lanes.


Power
=====

The block has one supply pair, VDD and VSS at 1.2 V. The SRAMs' periphery and array supplies are joined to VDD
inside the block.

- The supply pins are the ends of the block's TopMetal2 straps, 2.8 um wide at a pitch of 20 um for each supply, on
  the west and east edges. The straps run east to west across the whole block, over the tiles too, and join the
  tiles' TopMetal1 supply pins.
- TopMetal2 is the kit's top layer, so the chip connects to the strap ends at the edges, with straps of its own at the
  same y, and never from above.
- The IR-drop figures hold with every strap end on both edges at the supply. A chip that connects fewer ends must run
  the drop again.

The static IR drop inside the block is measured from its own pins, and the specification shares its 2% per rail as
1% in the tile and 1% in the top. The tile's drop counts from its TopMetal1 pins and the top's from the block's
TopMetal2 strap ends, so the two add for a cell in a tile (section Figures of the layout). The chip's own
grid drop up to the strap ends adds to both.


Test
====

Full scan runs in ten chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 2t and 2t + 1 are tile t's
two chains, and chains 8 and 9 hold the top's own flops. The only flops outside the chains are the two of the reset
synchronizer. The modes and their settings are given in the specification, section Modes.

- In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every scan flop shifts on ``clk`` at 40 ns (25 MHz), because
  ``scan_en`` holds the AXI clock gate open.
- In ``capture`` (``test_mode`` = 1, ``scan_en`` = 0) ``clk`` runs at speed and the AXI clock gate divides, so the
  AXI registers capture only when the loaded phase register enables the gate.
- ``scan_en`` may change only while ``clk`` is low.
- In test mode ``rst_n`` drives the reset tree directly. The tester holds it high through shift and capture and
  changes it only while ``clk`` is stopped.
- In the application ``test_mode`` and ``scan_en`` are held at 0, ``scan_in`` may be tied to 0 and ``scan_out`` is
  left open.


Metal fill and density
======================

The block carries no metal fill, and its DRC did not check density. The chip must therefore fill the block's area
with the rest of the die, on every layer that the kit's density rules cover (the kit's KLayout filler macros for
Activ and GatPoly, for Metal1 to Metal5 and for TopMetal1 and TopMetal2), and run the density rules on the whole
chip.

Fill adds capacitance that the block's SPEF does not hold. The block's margins are small (section Figures of the
layout), so the chip must extract the block again with its fill and repeat the block's timing before it
relies on the delivered SPEF and Liberty.


Antennas
========

The delivered LEFs of the tile and the block carry ANTENNAGATEAREA on every connected input and ANTENNADIFFAREA on
every output, on the pin's own layer, taken from the cells that each port's net reaches inside (flow/views). They
carry no metal area of the wires inside, so the chip's router sees the gates behind a pin but not the block's own
wire. The chip must either place a diode on each input wire next to the pin or check every port net with the kit's
antenna deck on the merged GDS, which sees the whole net.

The kit's stricter antenna deck, in which diodes no longer excuse a net, finds four gates of release 1.0's block over
200 (run r24): two inputs of the trim SRAM (``A_BIST_BM[12]`` at 204.9 and ``A_BIST_BM[9]`` at 204.6), one
``sg13g2_a21oi_2`` of the top at 201.1 and one scan flop in each tile at 200.3. Release 1.0.1 reroutes the four
nets in metal, and the deck finds no gate at or over 200 in its layout (run r29, section Release 1.0.1). Every such
net lies wholly inside the block, so the chip's routing cannot change it. The deck runs by hand, outside ``make
signoff``.


Hand-off views
==============

``make views`` writes the views of both levels into build/views/. The tile's views are delivered as well as the
block's, because the block's netlist and layout hold the tile as a cell.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents, for ``dpp_tile`` and for ``dpp_top``
   * - GDS
     - the full layout. The block's GDS holds the tiles' and the kit's SRAMs' layouts.
   * - LEF
     - the abstract: outline, pins, supply pins and obstructions
   * - Liberty
     - timing at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - Verilog netlist
     - the final netlist. The block's holds the tile as a cell.
   * - SPEF
     - parasitics at each of the three corners
   * - SDC
     - one file for each mode (``func``, ``shift``, ``capture``)
   * - pin order file
     - every port with its edge, layer and position

The tile's Liberty is written from the tile's netlist on the sign-off command's extraction of each corner, one
corner a session, and is the view that the top's flow and sign-off read. The block's Liberty is written the same way
from the flat hierarchy, both netlists with each tile copy's extraction, so its arcs follow the tiles' real wiring.
Each view folder holds a sources.txt that names the database and extraction behind every file.

``make views-check`` holds each level's LEF, Liberty at the three corners, netlist and pin order file to the same
pins and directions, and compares each Liberty's setup, hold and output arcs at a set of ports (ADC, readout,
strobes, AXI, ``axi_phase``) with flat timing of that level at that corner. The tolerance is 50 ps, the
specification's hold uncertainty, which is the smaller of the two margins that the chip's own timing adds to every
path. ``make views-negative`` spoils a LEF pin, a hold arc and an antenna area in copies and must see the check fail
on each.

The Liberty arcs are single values at an ``sg13g2_buf_4`` input driver, and output arcs are tables on load alone. The
AXI ports are timed against ``clk`` in the block's Liberty, because the generated ``axi_clk`` gives them no arcs, so
the chip must treat the AXI paths as two-cycle paths qualified by ``axi_phase``. The SDC files name internal register
clock pins as reference pins, so they serve with the netlist and SPEF, not with the Liberty model.


Release 1.0.1
=============

Release 1.0.1 is release 1.0 with four nets rerouted in metal, so that the kit's stricter antenna deck finds no gate
at or over 200. Its function, netlist, cells and their places, pins and outline are release 1.0's. It was signed
off by run r31 (``make signoff`` in a clean clone of commit 156211b, ``SIGNOFF PASS`` at every configuration). For
the chip:

- Nothing changes at the pins or in function. Both LEFs, both netlists and the pin order files are release 1.0's
  but for the lines that name their source (runs r29 and r31; run r31's views equal run r29's but for the dates in
  the SPEF headers).
- The GDS of both levels changes on Metal2 to Metal5 and their vias alone, on four nets: ``net5881`` in each tile,
  and ``net667``, ``net695`` and ``net4964`` at the top. No base layer, no fill and no other net changes, which the
  sign-off command's frozen check holds (1 net rerouted in the tile, 3 at the top).
- The SPEF and Liberty of both levels are written again from the new extraction. The changed nets carry a scan
  input and a port path in the tile, two tied memory pins and one readout data path at the top. The slack through
  them moves by at most 0.018 ns (section Figures of the layout), and the top's sign-off slack is release 1.0's
  (+0.121 ns setup, +0.021 ns hold).
- The block's SDC names another AXI port register as the ``axi_clk`` reference pin, because the register nearest the
  mean clock arrival moved. The budgets are the same.
- Software cannot tell release 1.0 and release 1.0.1 apart: the ID register is the same.

``make signoff`` builds release 1.0, then releases 1.0.1 and 1.0.2 on it. The views of release 1.0.1 are written into
build/eco/metal_antenna/views/, with the same files and checks as release 1.0's in build/views/.


Release 1.0.2
=============

Release 1.0.2 is a low-power implementation of release 1.0.1 that drops into the same place in the chip, and is the
release for the chip, signed off by run r35 (``make signoff`` in a clean clone of commit 208b59a, ``SIGNOFF PASS``
at every configuration). Each lane clocks its copies of the top's settings and its ``valid`` and ``line`` tag
pipelines only when an input differs from the copy, and the tile's clock tree is rebuilt with its buffers sized to
their loads and activity. The tile is built again from synthesis on release 1.0.1's outline and pins; the top's
layout is release 1.0.1's. For the chip:

- Nothing changes at the pins or in function. The tile's LEF equals release 1.0.1's, the top's database and netlist
  are release 1.0.1's, and the locked benches pass on the patched RTL bit for bit (design review, items L1 to L3).
- Block power at typical falls from 178.3 mW to 158.9 mW (runs r34 and r35), which the sign-off configuration holds
  to at most 160.0 mW; each tile's own run falls from 41.5 to 36.6 mW. Static IR drop falls from 0.61% to 0.54% at
  the top and from 0.13% to 0.11% in the tile.
- The tile's GDS, netlist, SPEF and Liberty are new, and so are the block's GDS, SPEF and Liberty, which carry the
  new tile. The tile's clock insertion delay rises from 1.72 ns to 1.90 ns at the slow corner (the sign-off
  command's mean register latency), which the block's Liberty and the flat timing include: the block's flat skew at
  the slow corner is 0.683 ns of its 0.7 ns (0.675 ns in release 1.0.1).
- Software cannot tell release 1.0.2 from release 1.0.1: the ID register is the same.

``make signoff`` builds release 1.0.2 after release 1.0.1, in build/eco/low_power/, and writes its views into
build/eco/low_power/views/.

Estimates and what was not checked
==================================

These figures rest on an abstract or a partial model and are estimates:

- Timing through the block's or the tile's Liberty is a model of the layout, not the layout. The top's sign-off
  timing reads the tiles as their Liberty, and flat timing of the whole block on the extraction of both levels
  checks the paths between the levels.
- The kit has no SRAM model at 1.32 V, -40 C, so the fast corner reads the SRAMs' 1.32 V, -55 C model. No port arc
  of the block's fast Liberty passes through an SRAM, which the views stage checks at every run, so the delivered
  Liberty does not rest on that model.
- Power and static IR drop are typical-corner figures from one workload, with the SRAMs' power from their typical
  Liberty and each tile at the power of its own run.
- The sign-off command's DRC reads the kit's SRAMs as black boxes. The kit's well rules on the flow's own GDS, where
  the SRAMs keep their layout, stand in for the wells inside them (``make wells-check``).

Not checked on the block: metal density, timing with fill, and the strict antenna deck by ``make signoff`` (it runs
by hand).


Figures of the layout
=====================

Every figure below is from run r26, ``make signoff`` from a clean checkout of commit b3bc828, release 1.0, in which
both levels signed off, unless its row names another run. The timing figures come from that run's sign-off of the
top, the positions from its pin order file, the scan figures from its scan shift simulation.

.. list-table:: Published insertion, mean clock arrival from the ``clk`` pin at the port registers (run r26)
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - ``clk`` (ns)
     - ``axi_clk`` (ns)
   * - slow (1.08 V, 125 C)
     - 3.859
     - 3.769
   * - typical (1.20 V, 25 C)
     - 2.436
     - 2.388
   * - fast (1.32 V, -40 C)
     - 1.651
     - 1.613

.. list-table:: Layout, power, timing and test (run r26)
   :header-rows: 1
   :widths: 30 52 18

   * - figure
     - value
     - run
   * - outline
     - 3968.16 x 1474.20 um
     - r26
   * - south pins (y = 0)
     - ``adc_data`` at x 71.04 to 3604.32 um, ``rd_*`` at x 1706.40 to 1924.80 um
     - r26
   * - east pins (on the east edge)
     - y 997.08 to 1467.48 um
     - r26
   * - supply pins on TopMetal2
     - 73 VDD and 74 VSS strap ends on each of the west and east edges, VSS at y 1.4 to 1461.4 um and VDD at y 6.2 to
       1466.2 um (centres)
     - r26
   * - static IR drop, tile, from its pins
     - 0.13%
     - r26
   * - static IR drop, top, from the strap ends
     - 0.608% (7.29 mV, VDD)
     - r26
   * - power at typical, workload (estimate)
     - 178.3 mW
     - r26
   * - sign-off slack of the top
     - setup +0.121 ns at slow, hold +0.021 ns at fast
     - r26
   * - flat slack of the block
     - setup +0.121 ns at slow, hold +0.027 ns at fast
     - r26
   * - scan chains
     - 2541 flops in chains 0, 2, 4 and 6, 2540 in chains 1, 3, 5 and 7, 1250 in chains 8 and 9, no lockup latch and
       no inversion
     - r26
   * - strict antenna deck, gates over 200
     - trim SRAM ``A_BIST_BM[12]`` 204.9 at x 3598.6, y 1074.6 um and ``A_BIST_BM[9]`` 204.6 at x 3564.9, y 1074.6 um;
       ``sg13g2_a21oi_2`` 201.1 at x 2348.7 to 2350.4, y 1248.0 to 1250.5 um; a scan flop in each tile at 200.3, at
       x 785.1, y 737.7 um of the tile
     - r24, on run r22's GDS, whose databases equal run r26's

.. list-table:: Release 1.0.1, the rerouted nets (run r29)
   :header-rows: 1
   :widths: 30 52 18

   * - figure
     - value
     - run
   * - strict antenna deck, gates at or over 200
     - none at either level
     - r29
   * - slack through ``net5881`` (tile)
     - setup at slow 3.419 to 3.401 ns, hold at fast 0.361 to 0.367 ns (functional mode)
     - r29
   * - slack through ``net4964`` (top)
     - setup at slow 3.542 to 3.539 ns, hold at fast 0.825 to 0.827 ns (functional mode)
     - r29
   * - ``net667``, ``net695`` (top)
     - tied low, no timed path
     - r29
   * - sign-off slack of the top
     - setup +0.121 ns at slow, hold +0.021 ns at fast
     - r29
