=====================================
r02 and r03: first tile placements
=====================================

Both runs take the tile from the flow's synthesis through the project's floorplan, scan, grid and placement stages
(``make tile-place``, four threads). r02 used 5 taps, r03 the chosen 3 taps, with the same scripts.

.. image:: r03_tile_place.png
   :width: 400

Figures of r03, from ``build/dpp_tile/reports``::

   cells after synthesis     20633 (5081 flops)
   area after scan           463528 um2
   core target               959024 um2 (growth 1.20, utilization 0.58)
   core                      979.68 x 979.02 um = 959126 um2
   die                       999.84 x 1001.70 um
   placed cells              24037
   utilization               51.0 %
   worst slack max 0.35

The placer's congestion estimate::

   [INFO GPL-0041] Total routing overflow: 0.0000
   [INFO GPL-0043] Average top 0.5% routing congestion: 0.4572
   [INFO GPL-1005] Routability final weighted congestion: 0.4023

The worst setup paths are the reset's recovery into the trim registers (0.38 ns) and the feedthrough
(``ft_down_in[1]`` to ``ft_down_out[1]``, 0.35 ns against its 1.5 ns bound). The worst register-to-register paths of
r02, at 5 taps, were all in the Wiener product stage from the shared coefficient registers (+0.13 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (5 taps)
     - r03 (3 taps)
   * - cells without buffers and ties
     - 22,277
     - 19,682
   * - core
     - 1021.44 x 1020.60 um
     - 979.68 x 979.02 um
   * - worst setup slack
     - +0.13 ns
     - +0.35 ns
   * - placed utilization
     - 51.0%
     - 51.0%

Diagnosis and what follows:

- The tile is about 1,000 um square, not the plan's 890 um, because the synthesized area after scan is 463,528 um2
  rather than 380,000 um2. The sizing rule is kept, so the block grows to about 4,070 um wide.
- The placed utilization (51.0%) is below the 58% target because placement adds less than the 20% growth that the
  rule allows for. The tree and repair still have to come (later work); the utilization script's figure is the one
  after routing.
- The logic gathers towards the north pins and leaves the south corners nearly empty. The ADC inputs pass straight
  to the input registers, so this costs little now.
- Clocks are ideal here, so hold is not judged. Nothing was routed, so DRC is not judged.
