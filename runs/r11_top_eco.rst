====================================================
r11: ECO rounds on run r10's routed top
====================================================

A trial of the ECO stage (flow/top/eco.tcl, first version) on a copy of run r10's routed database, before it
went into the flow: a slow round and then a fast round, each on the sign-off command's extraction of the
database at that corner (``signoff run --only parasitics``), then fill, the GDS, and ``signoff run`` with every
check but DRC (``-D top_build=build/dpp_top_eco``, eight threads). Run r12 runs the stage in the flow.

.. image:: r11_top_eco.png
   :width: 600

Diagnosis
=========

With the sign-off extraction read into the flow's own timer, run r10's worst path came out at the sign-off's
-1.057 ns to the picosecond. The flow had seen it at +0.138 ns after global route and -0.563 ns on its own
extraction. On that path (``u_learned_writer.write_address[5]`` to ``u_regs.u_learned_memory.write_data_q[0]``):

- the data path was 0.76 ns longer than after global route, with 9 ``sg13g2_buf_2`` repeaters on 2 mm of wire and a
  ``sg13g2_mux2_1`` driving 113 fF;
- the capture clock came 0.37 ns earlier and the launch clock 0.25 ns earlier. The capture register sits behind the
  memory's pin gate, whose registers were 0.45 ns ahead of the tiles' registers;
- the flow's setup repair in one-corner sessions also chased paths from the free test controls (``u_tile*/rst_n``
  at -1.24 ns through ``test_mode``), which no sign-off mode has.

The sign-off extraction notes that its maximum RC is the nominal capacitance times 1.12; it also takes 20 ohm a via.

Changes tried
=============

Slow round, on the slow extraction:

- each clock gate of the ungated tree whose registers' mean lay over 0.1 ns ahead of the tiles' registers
  (3.588 ns) got ``sg13g2_buf_4`` cells at its clock pin: 56 gates, 122 buffers;
- each memory clock pin more than 0.05 ns ahead of 0.3 ns before that arrival got buffers: 12 in all. Memory 0
  and the trim memory stayed late by 0.114 and 0.263 ns;
- eight clock buffers whose loads saw over 0.17 ns of slew were sized up to ``sg13g2_buf_16``;
- setup repair with the test controls held at 0 (margin 0.05 ns): -1.010 ns to 0.000 ns on the flow's timer;
- hold repair (margin 0.08 ns), then legalization of the new and resized cells alone, and detailed route of the
  416 changed nets: 0 violations, and 3 antenna nets repaired.

Fast round: hold -0.074 ns to 0 (margin 0.08 ns), 409 nets routed again, 0 violations. Each round took 7 to 13
minutes.

Result
======

Sign-off (``build/signoff/dpp_top_eco/report.json``), every check but DRC::

   slack    setup +0.030 ns at slow (func and capture), hold +0.177 / +0.112 / +0.072 ns (func, slow / typ / fast)
            hold/shift/typ_1p20V_25C:  -0.022 ns, s_axi_wdata[29] to u_axi_slave.write_data[29]$_DFF_P_/D (5 endpoints)
            hold/shift/fast_1p32V_m40C: -0.032 ns, the same path (12 endpoints)
   antenna  passes (the pending row failed only because nothing failed under it)
   clocks   passes: clock slew 122 ps, skew 0.780 ns, port skew 0.320 ns, latency 3.619 ns
   record   cell area 332,394 um2 (r10: 325,489), setup +0.030 ns (r10: -1.057)

Every other check passed. Shift mode times the AXI inputs against the mean arrival of ``clk``, the functional mode
against the AXI clock's, and the flow's constraints hold only the second.

Flat timing on the sign-off extraction of both levels (build/flat_eco_slow, build/flat_eco_fast)::

   slow  setup -0.095 ns (u_line_buffer.read_slot[0] -> u_readout.g_entry[4].data[28]), hold +0.117 ns
         feedthrough up (rd_ready) setup -0.021 ns; feedthrough down, exchange paths: pass
         insertion 3.854 ns (limit 4.6), block skew 0.780 ns (limit 0.7):
         u_line_buffer.g_memory[2].u_memory.read_returning at 3.074 ns, u_line_buffer.g_header[31].record[24] at 3.854 ns
   fast  setup +2.327 ns, hold +0.016 ns, insertion 1.595 ns, skew 0.299 ns: all pass

What followed (run r12)
=======================

- The ECO stage joined the flow after the final stage: a slow round, then a fast round, each on a fresh sign-off
  extraction.
- Hold is repaired against both references of the AXI inputs (``set_input_delay -add_delay`` from the mean arrival
  of ``clk``).
- The setup margin rose to 0.15 ns, which covers the difference between the tile's timing views and flat timing on
  the readout paths (0.1 to 0.15 ns here).
- Leaf nets of the ungated tree whose registers lie over 0.25 ns ahead of the target get buffers too, for the block
  skew.
- The memory grid's own TopMetal1 stripes were dropped (see the DRC below), so the floorplan's power grid and
  everything after it were built again.

DRC of run r10's GDS
====================

``signoff run --only drc`` on run r10's GDS (in a separate checkout with a copy of its build), started at the
beginning of the session: the front-end, extra1, extra2, extra3 and extra5 parts report nothing, the well part
reports 524 ``NW.b1`` markers in the two 256x32 memories, and the back-end part reports two ``TM1.b`` markers (TopMetal1
space 0.92 um against 1.64 um, at x = 3040.08 to 3041.00 um, y = 1103 to 1209 um): a TopMetal1 stripe of the memory
grid beside a cell-grid stripe over the learned memory. The extra0 and extra4 parts had not finished when this
record was written.

The ``NW.b1`` markers come from the layout that the sign-off command checks (``drc/checked.gds``), not from the
flow's GDS. There the 256x32 memory is a black box with 133 NWell shapes and no Activ, contacts or Metal1 beneath
them, so each NWell column of the array is a net of its own, and the columns stand 1.66 um apart. In the flow's GDS
the memory keeps its full layout, and the kit's NWell and NBuLay tables of the same deck, in the same deep mode, report
no marker on it (flow/checks/wells.sh, 570 s). The 256x64 memories' black boxes keep no such columns. The item is
a ``tool:`` row in signoff/pending.
