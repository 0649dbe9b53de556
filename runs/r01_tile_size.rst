=====================================
r01: tile size against the tap count
=====================================

The plan sizes the tile at about 18,000 cells and lets the Wiener tap count move between 3 and 7. We synthesized the
tile quickly in Yosys with the flow's area script (``ABC_AREA = 1``) at each tap count and counted cells without buffers and ties.

.. list-table::
   :header-rows: 1

   * - taps
     - cells
     - area before scan
     - flops
     - clock gates
   * - 3
     - 19,325
     - 395k um2
     - 5,081
     - 116
   * - 5
     - 21,140
     - 431k um2
     - 5,445
     - 116
   * - 7
     - 23,081
     - 467k um2
     - 5,809
     - 116

About 3,800 of the flops are state that the specification requires (trims, the baseline's delayed samples, counters and
their shadows, filter histories and per-strip registers), so the tile stays above the plan's figure at every tap
count. We set ``WIENER_TAPS`` to 3, the nearest to 18,000 cells per tile. With the top's 7,760 cells in synthesis
(run r04) the block comes to about 4 x 19,700 + 7,800 = 86,600 cells, against the plan's 83,000.

The tile's outline follows from the sizing rule of design review R13 and grows with it (run r03).
