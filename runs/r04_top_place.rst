======================================
r04: first top floorplan and placement
======================================

The top was synthesized with ``dpp_tile`` as a black box, then floorplanned, given its grid and placed by the
project's stages (``make top-place``, four threads), with the tiles fixed by their views from run r03
(999.84 x 1001.70 um) and timed by their slow Liberty. Clocks are ideal.

.. image:: r04_top_place.png
   :width: 600

Floorplan, from ``build/dpp_top/reports/floorplan.txt``::

   outline                 4064.16 x 1481.76 um (2.74 : 1)
   tile                    999.84 x 1001.70 um, pitch 1014.72 um, channel 14.88 um
   tile pins off track     0
   pin partners            1823, worst offset 0.000 um

Placement::

   placed cells            12363 (244783 um2), 243766 um2 in the north strip
   setup WNS -0.171 ns, TNS -0.695 ns
   hold  WNS -0.717 ns, TNS -226.565 ns

   worst setup paths
     -0.171  u_readout.strip[2]$_DFFE_PN0P_/Q -> u_line_buffer.read_slot[4]$_DFFE_PN0P_/D
     -0.135  u_line_buffer.gap[0]$_DFFE_PN0P_/Q -> u_line_buffer.lines_stored[4]$_DFF_PN0_/D

   worst memory read paths (setup)
      1.187  u_line_buffer.g_memory[0].u_memory.u_macro/A_DOUT[0] -> u_line_buffer.g_memory[0].u_memory.read_data[0]$_DFF_P_/D
      1.213  u_regs.u_learned_memory.u_macro/A_DOUT[4] -> u_regs.u_learned_memory.read_data[4]$_DFF_P_/D
      1.211  u_regs.u_trim_memory.u_macro/A_DOUT[24] -> u_regs.u_trim_memory.read_data[24]$_DFF_P_/D

Global route estimate::

   Metal3          323394        137159           42.41%             0 /  0 /  0
   Total          1324927        302100           22.80%             0 /  0 /  0

Diagnosis and what follows:

- Every bus between the tiles, the memories and the east end runs east to west in the north strip, because the tiles
  block Metal1 to Metal5. With the plan's 40 um pin channels a capped global route left 85,718 overflows, with 60 um
  24,483, and with 80 um 4,502. 80 um channels with 60 um of room above the trim and learned memories and a corridor
  above tile 3's ``line_data`` pins gave no overflow, and that floorplan is kept. The north strip is 468.72 um, not the
  plan's 320 um, and the band is at 37.7% placed against the 53% target (about 45% after the expected growth). The
  way to 53% is to leave Metal5 over the tiles free for the top's routing, which changes the tile's grid and is open.
- The SRAM read paths have at least 1.19 ns of slack from ``A_DOUT`` to the wrapper's register (design review R11).
- The memory write pins miss hold by up to 0.72 ns at slow, because the macros ask for about 0.95 ns of hold and the
  pin registers sit next to them. Clocking the memories earlier in the clock tree would fix it and add read margin.
  This is for the clock-tree stage.
- The setup misses (-0.17 ns, within 5% of the period) are in the readout's and line buffer's control.
- The readout through ``u_tile1``'s feedthrough has +2.04 ns setup on ``rd_data`` and +0.19 ns on ``rd_ready``. The
  neighbour exchange is timed here only through the tile's Liberty with ideal clocks, so flat timing is still needed.
- The floorplan check script ``flow/check_targets.tcl`` stops on the top's macros, so the top's floorplan targets were
  checked by the floorplan stage's own report only. This is open.

An earlier top placement with the 5-tap tile (1041.60 x 1043.28 um) and 40 um channels read -0.66 ns setup on scan
input paths and -0.71 ns hold.
