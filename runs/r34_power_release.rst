===============================================================================
r34: release 1.0.2 built and signed off in the working tree, at 158.93 mW
===============================================================================

Release 1.0.2 is the low-power implementation of release 1.0.1 chosen in run r33: the lanes' setting copies and
tag pipelines clocked only when an input differs from them (eco/low_power/rtl.patch, design review items L1 to L3),
and the tile's clock tree with its delay buffers thinned and its buffers sized by activity within the utilization
window (eco/low_power/cts.tcl and clock_sizing.tcl). The tile is built from synthesis in build/eco/low_power/dpp_tile
on release 1.0's core target, so its outline and pins are release 1.0.1's; the top is release 1.0.1's routed top
with the new tile's views and layout. Everything ran in the working tree of commit f640bbd with ``make -f
eco/low_power/eco.mk THREADS=8 TOP_THREADS=8 top``, ``make signoff-tile-power`` and ``make signoff-top-power``, and
each project check's ``-power`` target. No clean-checkout ``make signoff`` has run release 1.0.2 yet.

.. image:: r34_tile_power.png
   :width: 480

The picture is release 1.0.2's tile (build/eco/low_power/dpp_tile/reports/final.png).

Builds
======

Four builds of the tile were made in the same folder; the first three missed the block's flat timing or the top's
setup on a path between the levels, each for a reason that the tile's own sign-off cannot see, because its port
budgets count from its own mean clock arrival, which the sized tree moves.

- Build 1, the hold repair to 0.05 ns as in release 1.0: both levels signed off (``SIGNOFF PASS dpp_tile_power: 29
  passed``, ``SIGNOFF PASS dpp_top_power: 31 passed``, block 158.88 mW), but flat hold failed at both corners
  (runs/r34/flat_first.txt)::

     FAIL  hold slack of the block -0.004 ns (adc_data[38] -> u_tile1/g_lane[1].u_lane.adc_0[2]$_DFF_P_/D)   slow
     FAIL  hold slack of the block -0.025 ns (adc_data[38] -> u_tile1/g_lane[1].u_lane.adc_0[2]$_DFF_P_/D)   fast

  The sized tree clocks the tile's registers about 0.18 ns later at the slow corner (mean 1.90 ns against 1.72 ns)
  and 0.06 ns later at the fast one, and the top delivers ``adc_data`` at the time that its own clock sets. Build
  1's figures, clock tree report and breakdowns are runs/r34/first_figures.txt, tile_first_cts.txt,
  tile_first_breakdown.txt and top_first_breakdown.txt.
- Build 2, the hold repair to 0.10 ns everywhere (a trial at 0.12 ns added 580 hold buffers, 9,471 um2, and went
  over the tile's 58% bound before routing): the tile signed off, but the top's setup failed by 0.176 ns from
  ``u_regs.u_gate_thr_low.value[2]`` into ``u_tile0/cfg_gate_thr[2]``, since the hold buffers on the settings'
  inputs slowed the new setting gates' enables.
- Build 3, the repair to 0.05 ns with the samples' minimum input delay taken 0.08 ns before the mean arrival for the
  hold repair alone: flat hold passed (+0.038 ns at fast), and flat setup failed by 0.028 ns at slow from
  ``u_regs.u_holdoff.value[3]`` to a setting gate's enable, on the views stage's extraction. The top's settings
  reach the tile's pins about 2.1 ns after its mean arrival, not the budget's 1.5 ns, and the 73-bit comparator
  then takes 3.6 ns in weak cells against a gate clock 0.9 ns ahead of the mean.
- Build 4, as build 3 with the settings' maximum input delay taken at 2.4 ns for the setup repair alone: the repair
  resized 49 cells on 106 endpoints (about 100 um2). This is the build of the results below.

Result
======

.. code-block:: text

   SIGNOFF PASS dpp_tile_power: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS dpp_top_power: 31 passed; not applicable: rebuilt, faults, record

Before and after, the sign-off command's figures (release 1.0.1 from the in-tree build of run r31's commit, equal to
run r31's), flat timing from ``make flat-timing-power``:

.. code-block:: text

                                          release 1.0.1     release 1.0.2
   block power at typical                 178.30 mW         158.93 mW   (goal at most 160.0 mW)
   tile power, its own workload           41.47 mW          36.63 mW
   tile clock power (the command's class) 11.27 mW          7.73 mW
   top's own instances                    12.43 mW          12.43 mW
   tile setup at slow, hold at fast       +0.509, +0.064    +0.455, +0.033 ns
   top setup at slow, hold at fast        +0.121, +0.021    +0.121, +0.042 ns
   tile clock latency, skew (slow)        1.722, 0.284      1.896, 0.399 ns
   flat setup at slow, hold at fast       +0.121, +0.027    +0.121, +0.037 ns
   flat insertion, skew at slow           4.037, 0.675      4.045, 0.683 ns
   flat insertion, skew at fast           1.724, 0.308      1.724, 0.308 ns
   tile utilization                       57.38%            57.27%
   tile hold buffers                      54, 0.17%         57, 0.18%
   static IR drop, tile and top           0.13%, 0.61%      0.11%, 0.54%
   strict antenna deck, highest gate      193.4 tile, 196.8 top (run r29)   190.8 tile, 194.9 top

Power is bought with margin: the tile's setup slack falls by 0.05 ns and its hold slack by 0.03 ns, its skew rises
by 0.12 ns and its insertion delay by 0.17 ns at the slow corner, and the block's flat skew at the slow corner rises
from 0.675 to 0.683 ns of its 0.7 ns, the latest register now a tile's.

The tile's breakdown, release 1.0.1 and release 1.0.2 (runs/r33/tile_1.0.1_breakdown.txt and
runs/r34/tile_breakdown.txt):

.. code-block:: text

   class                              release 1.0.1        release 1.0.2
                                      cells    mW          cells    mW
   clock tree buffers                  1637   10.796        1633    7.246
   clock gates                          116    0.475         120    0.478
   flops, clock pin every cycle        1443   12.712        1241   11.373
   flops, gated clock                  3638    7.808        3840    7.854
   combinational                      14520    5.803       14816    5.806
   repair buffers                      3405    3.784        3410    3.820
   hold buffers                          64    0.089          57    0.049

   clock tree, ungated part            release 1.0.1: 493 buf_8, 8.38 mW
                                       release 1.0.2: 290 buf_2, 18 buf_4, 133 buf_8, 4.90 mW

- The clock tree gives 3.5 mW: 27 delay buffers in front of the clock gates are gone, and 306 ungated and 37 gated
  buffers are smaller, 4,886 um2 in all, the most that the utilization window allowed.
- The gated settings and tag pipelines take 202 flops off the ungated tree, 1.3 mW, for four gates and their
  comparators (3,457 um2 more after synthesis).
- The top's own layout and its 12.43 mW are release 1.0.1's; its database is byte for byte release 1.0.1's.

Checks
======

Project checks on the layout (``make <check>-power``): all pass::

   physical-check-power passed in 5 s       (tile utilization 57.27%, hold buffers 0.18% tile, 1.07% block)
   physical-negative-power passed in 56 s
   tile-check-power passed in 3 s           (28 floorplan and scan targets on the placed tile)
   four-state-power passed in 2 s
   scan-shift-power passed in 218 s         (ten chains, 2541 and 2540 flops in each tile)
   scan-negative-power passed in 426 s
   wells-check-power passed in 620 s
   flat-timing-power passed in 219 s
   flat-negative-power passed in 121 s
   views-power passed in 82 s
   views-check-power passed in 38 s         (largest difference 0.014 ns in the tile, 0.003 ns at the top)
   views-negative-power passed in 8 s

The strict antenna deck (the kit's notes, by hand on one thread): no marker at either level. With its bar for Ant.b
lowered to 5, the highest ratio of any gate is 190.8 in the tile and 194.9 at the top.

The kit's DRC with every rule, by hand (``run_drc.py --mp=3 --no_density``, its 37 tables and its maximal rule set
with the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1), on the tile's own GDS of both releases: no error in
any part (runs/r34/tile_drc_1.0.1.txt, tile_drc_1.0.2.txt, with each part's time). The maximal set, the longest
part, took 2,869 s on release 1.0.1's tile and 2,844 s on release 1.0.2's; each whole run took about 48 minutes
(release 1.0.2's GDS md5 43c8fa57f248525846d4cd4c62c34f8e, build 4's). Note that the sign-off command's own DRC of
the tile runs these rules too (its parts extra0 to extra5, LU rules in extra1 to extra4), in every tile run, on the
tile's own GDS, and has found nothing in any of them.

md5 sums (reports/md5.txt of each level)::

   build/eco/low_power/dpp_tile/6_final.odb   8e67070a48e6841a7c77e487d6d1ddf7
   build/eco/low_power/dpp_tile/6_final.gds   43c8fa57f248525846d4cd4c62c34f8e
   build/eco/low_power/dpp_top/6_final.odb    6b08c2b89af043d7db838f5fe20f591e (release 1.0.1's)
   build/eco/low_power/dpp_top/6_final.gds    f8e9c729fb6462bd9e650d87af37bba1

Not run in this record: a clean-checkout ``make signoff``, and the top's DRC with the kit's extra rules.
