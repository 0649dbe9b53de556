====================================================
r08: first routed top, and the clock tree that led to it
====================================================

The top's new stages (``flow/top/cts.tcl``, ``hold.tcl``, ``route.tcl``, ``droute.tcl`` and ``final.tcl``) on the
tile views of run r07, eight to ten threads. Four tries of the clock tree stage came first; each taught one thing.

.. image:: r08_top_final.png
   :width: 600

Clock tree tries
================

- The tile views written from the placed tile gave the tile's clock pin 4.57 pF, the whole unbuilt clock net, and
  a leg of the tile trunk read 2.7 ns. The views from the routed tile (r07) give 0.072 pF.
- Memories were first hung on any clock net near them, and three landed behind clock gates (``data_clk``,
  ``gclk``). Only nets that reach the clock pin through buffers alone are taken now.
- One gate moved onto a leg of the tile trunk. The trunk's nets are now left out.
- The tree builder's latency balancer put 29 delay buffers ahead of the AXI clock gate (``CTS-0179 No paths found``
  for every AXI register), which left the AXI registers 2.2 ns behind the others at slow. The gate now moves onto
  an earlier net.

Hold with both corners loaded
=============================

The first complete tree stage repaired hold with the slow and fast corners in one session. The AXI clock, a
generated clock, then gets the slow corner's latency at the fast corner as well, and the report showed::

   hold  fast  wns -5.086 ns  tns -862.816 ns
   u_axi_slave.write_data[31]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    6.96    1.87   -5.09 (VIOLATED)

In a session with the fast corner alone, the same endpoint missed by 0.267 ns. The repair had inserted
``sg13g2_dlygate4sd3_1`` cells of 0.64 ns each, five in a row on ``u_regs.write_ack``, and that path then missed setup
by 1.76 ns. Hold is now repaired in sessions of one corner each (``flow/top/hold.tcl``), slow first.

Route and sign-off
==================

Global route with the tile's layer adjustments (0.65 on Metal2) was still clearing overflow after 12 rip-up passes
and was stopped. With 0.3, as in the placement estimate, it ended at 0 overflow. Detailed route took 537 s and ended
with 0 violations. The first final stage stopped on 956 ``STA-1652`` warnings: the trunk's nets had the same names as
their buffers, so the SPEF reader took the nets' nodes for the buffers' pins. The nets now end in ``_net``.

``signoff run signoff/dpp_top.toml`` on this build (run stopped in DRC after 95 minutes; every other check finished)::

   OPEN  slack        46 of 57 items passed
         setup/func/slow: -1.6518 ns, u_tile3/lrn_data[5] to u_regs.u_learned_memory.write_data_q[5]$_DFF_P_/D
         hold/func/slow: -0.30326 ns, ...write_data_q[63]$_DFF_P_/Q to u_axi_slave.s_axi_arready$_SDFF_PN0_/SCD
         hold/shift/slow: -1.5347 ns, s_axi_wdata[28] to u_axi_slave.write_data[28]$_DFF_P_/D
   OPEN  electrical   13 of 28 items passed
         slew/func/slow: 161 pins over; worst u_regs.u_trim_memory.address_q[0]$_DFF_P_/D 4.06 ns (at most 2.507)
         capacitance/func/slow: 79 pins over; worst u_trim_loader.trim_data[9]$_DFF_P_/Q 982 fF (at most 600)
   OPEN  clocks       port_skew/shift/slow/clk: 1.5459 ns (at most 1.2), u_axi_slave.s_axi_rdata[10] at 5.094, mean 3.548
   OPEN  lvs          inside/dpp_tile: nothing shows that this macro is clean

The long wires from the tiles' outputs to the top's registers were never buffered: the kit's cells allow 2.5 ns of
slew, so repair saw nothing to do (``u_tile3/lrn_data[5]`` drove 0.283 pF at 1.457 ns of slew). The AXI registers sat
1.5 ns behind the mean. The LVS item needs the tile's passing run in the top's sign-off folder.

What followed (commit 57e7079)
==============================

- The flow's constraints bound slew at 0.75 ns, for the top's flow alone.
- Hold is repaired again after global route, one corner a session, with incremental routing.
- A clock gate whose registers stay more than 0.3 ns late gets a buffer chain of its own from the clock pin.
- Tie cells that drive output ports move beside their ports.
- Metal3's global route adjustment went from 0.3 to 0.2, after one gcell at a memory's pin row overflowed by one
  track.

On the routed result of those changes (flow extraction, one corner a session, functional mode), slow setup went from
-1.00 to -0.59 ns and slow hold from -0.28 to -0.39 ns. Flat timing (``flow/checks/flat_timing.sh slow``) gave:

.. list-table::
   :header-rows: 1

   * - figure at slow
     - r08 build
     - after the changes
   * - block setup
     - -1.118 ns
     - -0.740 ns
   * - block hold
     - -0.325 ns
     - -0.455 ns
   * - feedthrough up, setup
     - +0.079 ns
     - -0.178 ns
   * - clock insertion, latest sink
     - 4.919 ns
     - 4.818 ns
   * - skew across the block
     - 2.116 ns
     - 2.008 ns
   * - exchange skew, worst tile pair
     - 0.072 ns
     - 0.047 ns

The AXI registers were still the latest sinks. The tree stage had measured them 0.03 ns from the mean, with both
corners loaded, and flat timing found them 1.4 ns late at slow: the measurement is wrong for a generated clock in a
two-corner session, as for hold.
