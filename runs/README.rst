====
Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with the func SDC, 0.2 ns setup
uncertainty, 5% derates and ideal clocks unless a record says otherwise. Placement figures are from the project's
own stages. "n/r" means the stage did not reach that figure. Each record beside this file gives the tool's lines, the
diagnosis and what followed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 9 9 9 8 8 18

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area
   * - r01
     - tile
     - quick synthesis, 3/5/7 taps
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 19,325 / 21,140 / 23,081
     - 395k / 431k / 467k um2 before scan
   * - r02
     - tile
     - placement, 5 taps
     - +0.13
     - 0
     - n/r
     - 0
     - n/r
     - 22,277
     - 418,605 um2 synthesized, core 1021 x 1021 um
   * - r03
     - tile
     - placement, 3 taps
     - +0.35
     - 0
     - n/r
     - 0
     - n/r
     - 19,682
     - 382,970 um2 synthesized, 51.0% placed, die 999.84 x 1001.70 um
   * - r04
     - top
     - placement with the 3-tap tile
     - -0.17
     - -0.70
     - -0.72
     - 0
     - n/r
     - 7,768 top cells in synthesis
     - die 4064.16 x 1481.76 um, band 37.7%
   * - r06
     - tile
     - detailed route (trial)
     - -1.00 (global route)
     - -33.00
     - +0.033 (fast)
     - 0
     - 0 (router)
     - 25,709 placed
     - 526,608 um2 of cells
   * - r07
     - tile
     - GDS and views; full sign-off, SIGNOFF PASS
     - +0.430 (sign-off)
     - 0
     - +0.064 (fast)
     - 0
     - 0 (kit deck)
     - 25,755 placed
     - 524,897 um2 of cells, 54.7% of the core
   * - r08
     - top
     - first routed top; sign-off without DRC
     - -1.652 (sign-off)
     - -34.64
     - -1.535 (shift, slow)
     - 0
     - 0 (router)
     - n/r
     - die 4064.16 x 1481.76 um
   * - r09
     - both
     - make signoff from a clean checkout; tile PASS, top all but DRC
     - -0.913 (top, sign-off)
     - -31.06
     - -1.324 (shift, slow)
     - 0
     - 0 (router)
     - n/r
     - top band 54.5%
   * - r10
     - top
     - tree with the AXI registers in clk; all but DRC
     - -1.057 (sign-off)
     - -39.69
     - -0.087 (slow)
     - 0
     - 0 (router)
     - 17,402 placed
     - 325,489 um2 of cells, band 54.4%
   * - r11
     - top
     - ECO rounds on r10's database (trial); all but DRC
     - +0.030 (sign-off)
     - 0
     - -0.032 (shift, fast)
     - 0
     - 0 (router)
     - n/r
     - 332,394 um2 of cells
   * - r12
     - top
     - power grid to GDS with the ECO rounds; all but DRC, partial DRC
     - +0.141 (sign-off)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (router)
     - 17,872 placed
     - 333,200 um2 of cells, band 55.7%; flat skew 0.775 ns
   * - r13
     - top
     - ECO rounds with early register groups; all but DRC, DRC
     - +0.100 (sign-off)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (router)
     - 17,881 placed
     - 333,372 um2 of cells, band 55.75%; flat timing passes
   * - r14
     - top
     - bench: two more checks in the sharing test; design, bench, coverage, mutants
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - mutants 100% and 100%
   * - r15
     - both
     - make signoff from a clean checkout (634b78c); 13 of 14 steps pass
     - +0.100 (top, sign-off)
     - 0
     - +0.073 (fast)
     - 0
     - 0 (router); deck OPEN on the tool row
     - 17,881 placed
     - top band 55.75%; identical to r13
   * - r16
     - both
     - new outline and 3 um memory halo, to GDS and sign-off checks
     - -0.102 (top, sign-off)
     - n/r
     - +0.041 (fast)
     - 0
     - 0 (router); deck passes
     - tile 524,394 um2, top 334,383 um2
     - tile 975.84 x 979.02 um at 57.38%; block 3968.16 x 1474.20 um, band 52.67%
   * - r17
     - top
     - bench: learned-word window, faster build
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - bench 27 s; mutants 30 of 30 and 20 of 20
   * - r18
     - both
     - make signoff from a clean checkout (69c5f66); 15 of 17 steps pass
     - -0.250 (top, sign-off)
     - -0.461
     - +0.020 (fast)
     - 0
     - 0 (router); deck passes
     - tile 524,394 um2, top 334,461 um2
     - tile PASS; top fails slack and one slew pin
   * - r19
     - top
     - ECO with a slew repair, on r18's route (dropped)
     - -0.743
     - -18.69
     - n/r
     - 0
     - deck passes
     - top 335,444 um2
     - band 52.84%; worse on both misses
   * - r20
     - top
     - ECO with the fast round's kept nets, on r18's route
     - +0.125
     - 0
     - +0.037 (fast)
     - 0
     - n/r
     - n/r
     - one slew pin still over (A_REN 0.621 ns)
   * - r21
     - top
     - r20 and memory input drivers sized up, on r18's route
     - +0.121
     - 0
     - +0.037 (fast)
     - 0
     - n/r
     - n/r
     - no slew, capacitance or fanout miss; timing checks only
   * - r22
     - both
     - make signoff from a clean checkout (9c77e44); 17 of 17 steps pass
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast)
     - 0
     - 0 (router); deck passes
     - tile 524,394 um2, top 334,428 um2
     - tile PASS; top's two partial runs end PARTIAL, so not signed off
   * - r23
     - top
     - r18's database signed off without patience
     - -0.250
     - n/r
     - +0.020 (fast)
     - n/r
     - deck passes
     - n/r
     - no check timed out
   * - r24
     - both
     - strict antenna deck on r18's and r22's GDS
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - r22: 4 gates over 200, at most 204.9
   * - r25
     - top
     - every check in one run, no patience, on r22's database
     - +0.121
     - 0
     - +0.021 (fast)
     - 0
     - deck passes
     - top 334,428 um2
     - SIGNOFF PASS dpp_top
   * - r26
     - both
     - make signoff from a clean checkout (b3bc828), release 1.0
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast)
     - 0
     - 0 (router); deck passes
     - tile 524,394 um2, top 334,428 um2
     - SIGNOFF PASS at both levels; 16 of 16 steps
   * - r27
     - tile ECO
     - rounded baseline: netlist edit, incremental route, sign-off of both ECO configurations
     - +0.509 (tile, sign-off)
     - 0
     - +0.067 (fast)
     - 0
     - 0 (router); deck passes
     - 50 cells added, 453 nets rerouted
     - SIGNOFF PASS dpp_tile_rounding; top's frozen start refused, then passed from the DEF
   * - r28
     - both
     - make signoff from a clean checkout (ca544ba), releases 1.0 and 1.1
     - +0.121 (top, sign-off)
     - 0
     - +0.024 (fast, ECO top)
     - 0
     - 0 (router); deck passes
     - ECO tile 524,989 um2, top 334,428 um2
     - SIGNOFF PASS at all four configurations; 29 of 29 steps
   * - r29
     - both
     - release 1.0.1: metal-only antenna ECO (jumpers at the top, driver's run lowered in the tile), sign-off of both
       ECO configurations and the project checks in the working tree; strict deck and extra DRC rules by hand
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast, top)
     - 0
     - 0 (router); deck passes; extra rules clean but latch-up not finished
     - 0 cells changed; 1 and 3 nets rerouted
     - SIGNOFF PASS dpp_tile_metal and dpp_top_metal; strict deck: no gate at or over 200
   * - r30
     - both
     - make signoff from a clean checkout (0ead41c), releases 1.0, 1.1 and 1.0.1
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - stopped after 70 minutes in the build: ECO top built before the ECO tile's views (fixed in f7281ba)
   * - r31
     - both
     - make signoff from a clean checkout (156211b), releases 1.0, 1.1 and 1.0.1, the steps side by side
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast, top)
     - 0
     - 0 (router); deck passes
     - 0 cells changed in release 1.0.1; 1 and 3 nets rerouted
     - SIGNOFF PASS at all six configurations; 42 of 42 steps in 158 minutes; the 17 files of the release sums
       (databases, DEFs, GDS with dates masked) equal to runs r26, r28 and r29
   * - r32
     - both
     - make signoff from a clean checkout (e379e96), releases 1.0, 1.1 and 1.0.1 with the release sums step
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast, top)
     - 0
     - 0 (router); deck passes
     - 0 cells changed in release 1.0.1; 1 and 3 nets rerouted
     - SIGNOFF PASS at all six configurations; 44 of 44 steps in 157 minutes; release sums 17 of 17
   * - r33
     - both
     - power breakdown of release 1.0.1; clock tree trials at the tile's placement
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 178.3 mW: tile clock tree 10.8 of 41.5 mW, 493 ungated buf_8; trials save up to 5.7 mW a tile but leave the
       utilization window beyond about 2 mW
   * - r34
     - both
     - release 1.0.2 built and signed off in the working tree (f640bbd), four builds of the tile
     - +0.121 (top, sign-off)
     - 0
     - +0.033 (fast, tile); flat +0.037
     - 0
     - 0 (router); DRC, strict deck and the kit's full tile DRC clean
     - tile 26,040 placed, 57.27%
     - SIGNOFF PASS dpp_tile_power and dpp_top_power; block 158.93 mW (goal 160.0); builds 1 to 3 missed flat hold,
       top setup and flat setup between the levels
   * - r35
     - both
     - make signoff from a clean checkout (208b59a), releases 1.0, 1.0.1 and 1.0.2
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast, top of 1.0 and 1.0.1)
     - 0
     - 0 (router); deck passes
     - tile of 1.0.2 byte for byte run r34's
     - SIGNOFF PASS at all six configurations; 46 of 46 steps in 184 minutes; block 158.93 mW; release sums 12 of
       12; the rounded baseline fails the locked benches
   * - r36
     - both
     - make signoff from a clean checkout (f5089af), releases 1.0, 1.0.1 and 1.0.2; release 1.0.2's top with the
       kit's extra rules
     - +0.121 (top, sign-off)
     - 0
     - +0.021 (fast, top of 1.0 and 1.0.1)
     - 0
     - 0 (router); deck passes; top's extra rules of 1.0.2 0 markers
     - tile of 1.0.2 byte for byte run r34's
     - SIGNOFF PASS at all six configurations; 46 of 46 steps in 159 minutes; block 158.93 mW; release sums 18 of
       18
   * - r05
     - both
     - RTL benches and mutants
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r

Cells are counted without buffers and ties, except where a row says placed. From r07 on, timing is the sign-off
command's, with extracted parasitics and propagated clocks. The records are r01_tile_size.rst, r03_tile_place.rst,
r04_top_place.rst, r05_benches.rst, r06_tile_route.rst, r07_tile_final.rst, r08_top_route.rst, r09_make_signoff.rst,
r10_top_tree.rst, r11_top_eco.rst, r12_top_eco.rst, r13_top_eco.rst, r14_top_bench.rst, r15_make_signoff.rst, r16_outline.rst, r17_top_bench.rst, r18_make_signoff.rst,
r19_eco_trial.rst, r20_eco_critical.rst, r21_eco_memory_edges.rst, r22_make_signoff.rst, r23_no_patience.rst,
r24_strict_antenna.rst, r25_top_one_run.rst, r26_make_signoff.rst, r27_eco_rounding.rst, r28_make_signoff.rst,
r29_eco_metal.rst, r30_make_signoff.rst, r31_make_signoff.rst, r32_make_signoff.rst, r33_power_breakdown.rst,
r34_power_release.rst, r35_make_signoff.rst and r36_make_signoff.rst. Run r02 was the first placement of the tile at 5 taps, and r03 repeats it at 3 taps with the same
scripts, so r03's record covers both.
