=================================
Svishtov-DPP integration notes
=================================

The block is delivered as a hardened macro with four copies of one hardened tile inside. The chip sees only the top
ports of the interface specification. These notes cover what the chip around the block must do so that the block's
figures hold.


Clocks and the reference edge
=============================

``clk`` enters at the east end. Every port budget counts from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. So the chip must clock the ADC bank, the serializer, the strobe source and the AXI4-Lite
master with the block's published insertion delay, which is that mean arrival at each corner. The figures come from
the block's clock-tree run and are recorded in the runs table for the slow, typical and fast corners. The block keeps
its insertion close to the planned 3.5 ns. The reason and the budgets are given in the specification, section Port
budgets and the reference edge.

The figures of the current layout come from run r13, the sign-off command's timing of the top with extracted
parasitics, after the ECO rounds brought the top's gated branches to the tiles' register arrival. They are
estimates until the top signs off, because its clock tree may still change.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the ``clk`` port registers (ns)
     - mean arrival at the ``axi_clk`` port registers (ns)
   * - slow (1.08 V, 125 C)
     - 3.592
     - 3.616
   * - typical (1.20 V, 25 C)
     - 2.254
     - 2.274
   * - fast (1.32 V, -40 C)
     - 1.514
     - 1.522

The AXI4-Lite master runs on ``clk`` and uses ``axi_phase`` as its clock enable, so its registers move only at the
``clk`` edges that are rising edges of ``axi_clk`` inside the block. ``s_axi_aresetn`` comes from the master's side in
the same way, because the block samples it on ``axi_clk``. ``axi_phase`` has no reset and toggles in every
``clk`` cycle from power-up, also through a core reset.


Resets
======

``rst_n`` is asynchronous at the pin, and ``clk`` must run while it is low, because the block synchronizes its
assertion too. It must be low for at least 4 ``clk`` cycles, and ``s_axi_aresetn`` for at least 2 ``axi_clk``
cycles, with the master held in reset over the same cycles. What each reset does alone and together is given in the
specification, section Resets, and the AXI outcomes in the interface specification, section Resets and requests in
flight.

After a core reset the tiles' trim registers are 0, and the settings registers are 0. Software loads the trims with
CTRL.TRIM_LOAD (the trim SRAM keeps its contents through the reset), writes the settings, sets CTRL.RUN, and the next
frame strobe aligns the lanes.


Tie-offs
========

Inside the block:

- Tile 0's ``nbr_w_in`` and tile 3's ``nbr_e_in`` are tied to zero, so strips 0 and 31 have no outside neighbour.
- The feedthrough inputs of ``u_tile0``, ``u_tile2`` and ``u_tile3`` are tied, and their feedthrough outputs are left
  open.
- The SRAMs' BIST ports are tied off and ``A_DLY`` is tied high.

At the chip, ``test_mode`` and ``scan_en`` must be held at 0 in the application, and ``scan_in`` may be tied to 0.
``scan_out`` carries the chain outputs once the flow has stitched the chains.


Feedthrough
===========

The readout bus (``rd_data``, ``rd_valid``, ``rd_last``) leaves registers in the top, crosses ``u_tile1`` from its
north edge to its south edge through buffers only, and reaches the south pins straight below the tile's feedthrough
pins. ``rd_ready`` takes the same route upwards. The whole path, about 900 um, lies inside the block and is timed in
the block's flat timing at both corners, so the chip sees ordinary clocked ports with the budgets of the interface
specification.


Pins and power
==============

The pin order file delivered with the views lists every port with its edge and its order along that edge, and it is
the reference for the chip's routing. On the south edge the ADC bits run west to east, strips ascending, LSB first,
each tile's 24 bits under that tile, and the readout bus sits under ``u_tile1``. The AXI4-Lite port, ``clk``,
``rst_n``, the strobes, ``axi_phase`` and the scan and test ports sit at the east end, within the north strip's
height.

Signals use Metal1 to Metal5. The block's power enters at the ends of its TopMetal2 straps on the east and west edges.
The block is signed off at 1% of static IR drop in each tile and 1% in the top, so the chip's grid up to those points
adds its own drop on top of that.


Hand-off views
==============

For the tile and for the block:

- GDS and LEF.
- Liberty at each corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
- The final netlist, SPEF and the SDC of each mode (``func``, ``capture``, ``shift``).

The pin order file comes with the block's views.
