===============================================================================
r24: the kit's stricter antenna deck on the layouts of runs r18 and r22
===============================================================================

The sign-off command's antenna check and the kit's antenna deck let a driver's diffusion excuse a net that only a
higher metal joins to it. The kit's notes give a stricter copy of the deck, in which a diode no longer excuses a net,
and let a ratio up to 220 stand (against the rule's 200) where the LEF of a black box carries no antenna area. It runs
by hand, outside ``make signoff``, about 15 minutes for the top and 4 for the tile on one thread::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=build/dpp_top/6_final.gds -rd topcell=dpp_top -rd report=antenna.lyrdb

The deck is the one of runs r10 to r13 (the same text, compared by diff). Each flagged gate appears under every
cumulative rule from its worst layer up (``Ant.b_Metal3`` to ``Ant.b_TopMetal2``), so the table counts gates, not
markers. The cells under each marker were read from the routed database (odb, the instance whose outline holds the
marker's centre; for a marker inside a memory, the memory pin nearest in x). The deck reports a marker inside the
tile in the tile's own coordinates, once for the four copies.

Run r18's GDS (commit 69c5f66), the top:

.. code-block:: text

   ratio  worst sum   where (um)                 cell
   201.3  Metal1-3    x 3564.9, y 1074.6-1077.2  trim SRAM, pin A_BIST_BM[9]
   201.1  Metal1-3    x 2348.7-2350.4, y 1248-1250.5  _05481_ sg13g2_a21oi_2, four gates
   200.8  Metal1-4    x 3597.3-3597.7, y 1059-1061.6  u_regs.u_trim_memory.write_data_q[13] sg13g2_sdfrbpq_1
   200.3  Metal1-4    x 3537.8-3538.2, y 1331-1333.8  u_line_buffer.g_memory[3].u_memory.write_data_q[35] sg13g2_sdfrbpq_1
   200.3  Metal1-4    x 785.1-786.2, y 737.7-740.2 in the tile  g_trim[26].trim_pair[27] sg13g2_sdfrbpq_1

Run r18's tile GDS alone gives the last line only, at the same coordinates: one gate pair at 200.3 in each tile.
Run r22's tile database is bit-identical to run r18's (the same md5 of 6_final.odb), so the tile result stands for
run r22.

Run r22's GDS (commit 9c77e44, release 1.0), the top:

.. code-block:: text

   ratio  worst sum   where (um)                 cell
   204.9  Metal1-3    x 3598.6, y 1074.6-1077.2  trim SRAM, pin A_BIST_BM[12] (net667)
   204.6  Metal1-3    x 3564.9, y 1074.6-1077.2  trim SRAM, pin A_BIST_BM[9] (net695)
   201.1  Metal1-3    x 2348.7-2350.4, y 1248-1250.5  _05481_ sg13g2_a21oi_2, four gates
   200.3  Metal1-4    x 785.1-786.2, y 737.7-740.2 in the tile  g_trim[26].trim_pair[27] sg13g2_sdfrbpq_1

Every gate lies under the 220 that the kit's notes let stand, and the largest, 204.9, is at an SRAM input whose LEF
carries no antenna area. Runs r18 and r22 share their route up to the ECO rounds (the same md5 of 5_2_route.odb); the rounds of commit
9c77e44 rerouted other nets, and with them the two flop gates fell under 200 while a second pin of the trim SRAM
rose over it. Which edit moved each ratio was not traced. The learned SRAM's pin at 202.0 of runs r12 and r13 is no longer
flagged on the current outline. The sign-off command's antenna check passes on both runs (0 nets).

Not run: the strict deck is not part of ``make signoff``, and no repair was tried for the gates between 200 and 220.
