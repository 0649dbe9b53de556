===============================================================================
r31: make signoff from a clean checkout (156211b), releases 1.0, 1.1 and 1.0.1
===============================================================================

``make THREADS=8 TOP_THREADS=8 signoff`` ran in a fresh clone of commit 156211b, with an empty build folder, an
empty environment but for the tool paths, and the locked limits beside it. It started at 15:12 and ended at 17:50,
after 158 minutes: the build of release 1.0's tile and top and both ECOs to 16:32 (80 minutes), then the three
releases' steps side by side for 78 minutes. It rebuilt release 1.0, made release 1.1's and release 1.0.1's ECOs on
it and ran every step of the three. This is release 1.0.1's run, and the first whole run of the side-by-side steps.

.. image:: r31_tile_metal.png
   :width: 480

The picture is release 1.0.1's tile (build/eco/metal_antenna/dpp_tile/reports/final.png). The repaired top net is
shown in run r29's record (r29_jumper.png): this run's picture of it, build/eco/metal_antenna/dpp_top/reports/jumper.png,
has the same md5 sum (ba09607742fd8a1aea1f7ecff6be244d).

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1298 s
   signoff-top passed in 766 s
   flat-timing passed in 222 s
   flat-negative passed in 111 s
   physical-check passed in 6 s
   physical-negative passed in 52 s
   scan-shift passed in 459 s
   scan-negative passed in 906 s
   four-state passed in 1 s
   tile-check passed in 3 s
   top-check passed in 1 s
   wells-check passed in 596 s
   wells-negative passed in 10 s
   views passed in 59 s
   views-check passed in 41 s
   views-negative passed in 11 s
   signoff-tile-rounding passed in 1349 s
   signoff-top-rounding passed in 796 s
   flat-timing-rounding passed in 209 s
   flat-negative-rounding passed in 108 s
   physical-check-rounding passed in 5 s
   physical-negative-rounding passed in 49 s
   scan-shift-rounding passed in 457 s
   scan-negative-rounding passed in 914 s
   four-state-rounding passed in 1 s
   wells-check-rounding passed in 579 s
   views-rounding passed in 75 s
   views-check-rounding passed in 47 s
   views-negative-rounding passed in 13 s
   signoff-tile-metal passed in 1386 s
   signoff-top-metal passed in 802 s
   flat-timing-metal passed in 217 s
   flat-negative-metal passed in 105 s
   physical-check-metal passed in 5 s
   physical-negative-metal passed in 58 s
   scan-shift-metal passed in 457 s
   scan-negative-metal passed in 902 s
   four-state-metal passed in 1 s
   wells-check-metal passed in 581 s
   views-metal passed in 83 s
   views-check-metal passed in 46 s
   views-negative-metal passed in 10 s
   signoff: 42 passed, 0 failed

The three rows ran side by side, so each step took longer than alone: the three tile runs at 8 threads each shared
15 cores with each other and with the extra DRC run of this session (section DRC with the extra rules below). A CI
run shared the machine during the build, from 15:43 to 16:00.

Verdicts::

   SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpp_tile_rounding: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_rounding: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS dpp_tile_metal: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_metal: 31 passed; not applicable: rebuilt, faults, record

runs/signoff.csv in the clone is unchanged by the runs' ``--record``.

Sign-off figures of release 1.0.1 (report.json of each configuration), the same as run r29's:

.. code-block:: text

   dpp_tile_metal  setup +0.509 ns, hold +0.064 ns, 0 cells added, removed, resized or moved, 1 net rerouted
   dpp_top_metal   setup +0.121 ns, hold +0.021 ns, 0 cells added, removed, resized or moved, 3 nets rerouted

Release 1.0.1's project checks on this run's layout, from the step logs:

.. code-block:: text

   flat timing   setup +0.121 ns at slow, hold +0.027 ns at fast; insertion 1.724 ns and skew 0.308 ns at fast;
                 feedthrough and exchange paths pass at both corners
   physical      top utilization 52.68 %, hold buffers 0.20 % (tile), 6.67 % (top), 1.09 % (block): 13 checks, 0 failed
   scan shift    10 chains traced and shifted (2541, 2540 in each tile, 1250 and 1250 at the top)
   four-state    FOUR-STATE PASS
   wells         the deck's NWell and NBuLay tables report no marker
   views check   largest difference 0.014 ns (tile, slow) and 0.003 ns (top, slow), tolerance 0.050 ns

The slack through the rerouted nets (build/eco/metal_antenna/dpp_*/reports/slack.txt) equals run r29's: tile
``net5881`` setup 3.419 to 3.401 ns and hold 0.361 to 0.367 ns, top ``net4964`` setup 3.542 to 3.539 ns and hold
0.825 to 0.827 ns, and no timed path through the two tied memory pins.

Repeatability
=============

The sums of the build, by ``md5sum``:

.. code-block:: text

   4c7aed93d1a4e6ca59a9545c345cfc9f  build/dpp_tile/6_final.odb                      release 1.0, as run r26
   8358371668b750875c9dfabd900b02f2  build/dpp_top/6_final.odb                       release 1.0, as run r26
   47adca1dbcbaa68de8465d93d2b4be4d  build/eco/baseline_rounding/dpp_tile/gds/6_final.def   release 1.1, as run r28
   a93778f92986274cb3ba6929456ad008  build/eco/metal_antenna/dpp_tile/6_final.odb    release 1.0.1, as run r29
   57d40fbb359ed22180ac6a68370eb624  build/eco/metal_antenna/dpp_tile/gds/6_final.def       as run r29
   6b08c2b89af043d7db838f5fe20f591e  build/eco/metal_antenna/dpp_top/6_final.odb     as run r29
   867ee4544423b40111b777ba7b8fe3f8  build/eco/metal_antenna/dpp_top/gds/6_final.def        as run r29

The GDS files' md5 sums differ from runs r28 and r29 (for example release 1.0.1's top: f851cd16... here,
39647d39... in run r29), because the GDS writer stamps the time of writing into the library header and into every
cell. flow/checks/gds_md5.py, written for this record, hashes every record with those dates set to zero. With it,
each GDS of this run equals run r28's build (release 1.0 and 1.1, compared with that run's clone before it was
removed) or run r29's (release 1.0.1, the working tree's build); the views of release 1.0.1 equal run r29's but for
the dates in the SPEF headers and the sums in sources.txt that follow from the GDS dates. These sums are now listed
in flow/checks/release_sums.txt, and ``make release-sums`` (commit e379e96, after this run's commit) compares them.
It ran on this run's build, from a separate folder that links to it, and passed, 17 sums of 17, with its negative
run failing on a changed md5 sum and a changed GDS sum as it must.

DRC with the extra rules
========================

The top's DRC with the kit's extra rules ran again, by hand, on release 1.0.1's top GDS in the working tree (md5
39647d39a3115196b7ea656321e2b2aa, equal to this run's with the dates masked): ``make THREADS=4 top-metal-extra-drc``
with signoff/dpp_top_metal_extra_drc.toml at commit 4dad7db, whose patience of 5 gives each part 300 minutes in place
of run r29's 180. It started at 15:13 and ended at 19:18, after 14,751 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14751 s
         deck         ran 862 KLayout rules, 0 markers
   front end, back end, wells      0 markers (184 to 321 s each)
   extra0                          0 markers, 7,022 s
   extra1 (LU.a among them)        0 markers, 892 s
   extra2 (LU.d among them)        0 markers, 392 s
   extra3 (LU.d1 among them)       0 markers, 359 s
   extra4 (LU.c, LU.c1)            0 markers, 14,558 s
   extra5                          0 markers, 194 s

Every latch-up rule of the deck (LU.a, LU.c, LU.c1, LU.d, LU.d1) reports 0 errors on the top. The command reads the
tiles and the kit's SRAMs as black boxes here: the tile's own sign-off DRC runs the kit's main rules, and the extra
rules have not run on the tile's layout. Density was not checked.

Strict antenna deck
===================

Not run again: the deck ran by hand on run r29's GDS of both levels, which equal this run's with the dates masked.

Not run in this record: the strict antenna deck and the extra DRC rules on the clone's own files; ``make
release-sums`` as a step of ``make signoff`` (it came after this run's commit, and ran by hand on its build).
