=============================================================
r13: the ECO rounds with early register groups, and the DRC
=============================================================

``make top-final TOP_BUILD=build/dpp_top_r13 TOP_THREADS=6`` at commit 0cf09dd, in a copy of run r12's build: the
stamps of every stage up to the detailed route matched, so the flow ran the final stage, both ECO rounds and the
GDS from run r12's detailed route, as it does from a clean checkout. The build then became build/dpp_top, and
``make signoff-top THREADS=6`` (every check but DRC, ``--record``), ``make flat-timing``, ``make physical-check``,
``make scan-shift`` and ``make wells-check`` ran on it. The top's DRC ran in checkouts of their own, with copies of
the build.

.. image:: r13_top_eco.png
   :width: 600

The rounds (``reports/eco_slow.txt``, ``reports/eco_fast.txt``): slow 835 s, 510 nets routed again; fast 409 s,
464 nets; 0 router violations and 0 antenna violations after each::

   slow before the round    setup wns -1.057 ns tns -43.218 ns, hold wns -0.087 ns tns -0.558 ns
   target arrival 3.588 ns (the tiles' registers)
   gates delayed 56 with 122 buffers
   register groups delayed 15 with 21 buffers
   memories: 12 buffers; memory 0 and the trim memory stay 0.106 and 0.263 ns late
   clock drivers sized up: 8
   slow functional, before  setup wns -1.010 ns
   slow functional, repaired setup wns 0.000 ns (margin 0.25 ns)
   slow after hold repair   hold wns 0.000 ns
   fast before the round    hold wns -0.030 ns tns -0.262 ns
   fast after hold repair   hold wns 0.000 ns

The register groups now include ``clknet_3_6_2_clk_regs``, a third-level net of the tree that carries
``u_line_buffer.g_memory[2].u_memory.read_returning`` among leaf buffers: 3 buffers, from 0.51 ns ahead of the
target to 0.07 ns.

Sign-off, every check but DRC (``build/signoff/dpp_top/report.json``): ``SIGNOFF PARTIAL dpp_top (not signed
off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc``. Figures::

   setup slack   +0.100 ns (func and capture, slow)
   hold slack    +0.153 slow, +0.073 fast (func, capture and shift alike)
   clocks        latency 3.616 ns, skew 0.623 ns, port skew 0.350 ns, slew 123 ps
   cells         17,881 placed, 333,372 um2; router violations 0; IR drop 0.58%; power 177 mW

Flat timing on the sign-off extraction of both levels (build/flat): every check passes::

   slow  setup +0.019 ns (u_learned_writer.write_address[5] -> u_regs.u_learned_memory.write_data_q[0]), hold +0.115 ns
         feedthrough up setup +0.299 ns, down +2.017 ns; exchange setup 4.88 ns and hold 0.90 ns or more
         insertion 3.853 ns, block skew 0.623 ns (u_line_buffer.frame_line[0] at 3.231, g_header[31].record[10] at 3.853)
         exchange register skew 0.042, 0.107, 0.036 ns
   fast  setup +2.414 ns, hold +0.014 ns, insertion 1.595 ns, block skew 0.253 ns

Physical checks: alignment passes at 0.000 um everywhere; tile 54.73%; top band 55.75% against 53% (FAIL);
hold buffers 6.89% of the top's cell area (1,407 cells), 1.09% of the block's. The scan shift simulation passes:
ten chains of 2541, 2540 (each tile) and 1250, 1250 (top), two captures and the AXI clock edges, 190 s.

DRC
===

Three runs of ``signoff run --only drc`` are in this record, each in a checkout of its own:

- Run r10's GDS, with the extra rules, started at 05:07: front end, back end (two ``TM1.b``, since fixed), well
  part (524 ``NW.b1``), extra0 (110 minutes), extra1, extra2, extra3 and extra5 ended; extra4, the latch-up rules
  LU.c and LU.c1, had run for over three hours in flat mode on one thread when it was stopped.
- Run r12's GDS, with the extra rules, started at 07:13: front end, back end, extra1, extra2, extra3 and extra5
  reported nothing, the well part 524 ``NW.b1``. It was stopped with extra0 and extra4 still running, once run r13
  replaced run r12.
- Run r13's GDS, with the main rules alone (``decks.extra_rules = false`` in signoff/dpp_top.toml, ``make
  signoff-top-drc``): 424 s, ``OPEN  drc  3 of 4 items passed``. The one miss is ``rule/NW.b1``, 264 items, all
  under the ``tool:`` row. The command notes that the tile is a black box whose own run passed, that the kit's
  memories are black boxes, that the extra rules were not run, and that density was not checked.
- Run r13's GDS, with the extra rules, in a checkout of commit 0cf09dd, started at 07:57: front end, back end,
  extra0 (ended at 09:35), extra1, extra2, extra3 and extra5 report nothing, and the well part 524 ``NW.b1``
  markers. extra4 (LU.c, LU.c1) ended at 11:17, also with nothing. The run took 11,978 s and ended
  ``OPEN  drc  3 of 4 items passed``, the one miss being ``rule/NW.b1``.

The well check (``make wells-check``) passes on run r13's GDS: the kit deck's NWell and NBuLay tables, in deep
mode, report no marker on the flow's GDS, where the memories keep their layout.

The stricter antenna deck of the kit's notes (the kit's antenna.drc with diodes no longer excusing a net), on the GDS
of runs r12 and r13 alike: one gate over 200, at 202.0 (Metal1 to Metal5), at x = 3230.6 um, y = 1097.3 um, an input pin of the
learned memory, whose LEF carries no antenna area. The notes let a ratio up to 220 stand at such a pin. On run
r10's GDS the same deck found two gates, at 205.2 and 202.0.

Whole run
=========

``signoff run signoff/dpp_top.toml -j 6 --out build/signoff/dpp_top_full``, every check of the top in one run, on
this build, with the main rules of the DRC deck::

   OPEN  drc          3 of 4 items passed, 487 s
   SIGNOFF OPEN dpp_top (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
