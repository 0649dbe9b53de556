=================================================
r09: make signoff from a clean checkout (50fdf36)
=================================================

``make THREADS=6 TOP_THREADS=6 signoff`` in a fresh clone of commit 50fdf36, with an empty build folder. It built the
tile to GDS and views, the top to GDS, and then ran each step of the sign-off in turn. The top's DRC deck was also
started by hand on the same GDS as soon as it existed, in build/signoff/dpp_top_drc_early, so that it had the most
time. Both levels rebuilt to the same results as the working builds: the tile's reports equal run r07's, and the
top's equal the build that run r10 compares against.

Steps (build/signoff/steps.txt)::

   signoff-tile passed in 1101 s
   signoff-top FAILED in 527 s
   flat-timing FAILED in 263 s
   flat-negative passed in 139 s
   physical-check FAILED in 6 s
   physical-negative passed in 69 s
   scan-shift passed in 248 s
   scan-negative passed in 480 s
   four-state passed in 1 s
   tile-check passed in 5 s
   top-check passed in 1 s
   signoff-top-drc FAILED in 273 s
   signoff: 8 passed, 4 failed

The tile signed off again: ``SIGNOFF PASS dpp_tile: 27 passed``. The top's run (every check but DRC) failed on
slack and clocks alone, once the checks whose pending rows had nothing under them are set aside::

   slack   setup/func/slow_1p08V_125C: -0.91314 ns, u_axi_slave.write_strobe[2]$_DFF_P_/Q to u_regs.pileup_count[2]$_DFF_PN0_/D
           hold/shift/slow_1p08V_125C: -1.324 ns, s_axi_wstrb[3] to u_axi_slave.write_strobe[3]$_DFF_P_/D
           hold/func/slow_1p08V_125C: -0.32902 ns, u_regs.read_error$_DFFE_PN0P_/Q to u_axi_slave.read_response_error$_SDFFE_PN0P_/D
   clocks  port_skew/shift/slow_1p08V_125C/clk: 1.3995 ns (at most 1.2), u_axi_slave.write_strobe[2]$_DFF_P_/CLK at 4.897, mean 3.498
           slew/func/typ_1p20V_25C: 167.88 ps (at most 150), 2 of 2502 pins over

Flat timing at slow found the same cause: insertion 4.897 ns at ``u_axi_slave.write_strobe[2]`` against 4.6 ns, and
block skew 1.988 ns. The AXI registers were 1.4 ns late, because the tree stage had measured the AXI clock with both
corners loaded. Run r10 has the fix. The exchange paths met setup and hold at both corners, the feedthrough down path
met both, and the feedthrough up (``rd_ready``) missed setup by 0.377 ns at slow.

The physical check failed on the top band (54.50% against 53%) and on hold buffer area, for a reason of its own: the
four ``sg13g2_dlygate4sd3_1`` cells in the AXI gate's clock chain are delay cells not named as hold buffers, and the
check fails on any such cell rather than guess what it is::

   FAIL  top_hold             5.72 % (1141 cells, 18632 um2 of 325895 um2), limit 8.0 %
         4 delay cells are not named as hold buffers (^hold[0-9]+$)

The check cannot tell a clock-path delay cell from a hold buffer; run r10's tree has none, and its hold share passes.

The scan shift simulation passed on the rebuilt netlists (ten chains, 2541 and 2540 flops in each tile, 1250 and 1250
at the top), and each project check's negative run failed its spoiled input as it must. The floorplan check now runs
on the top too: 10 checks, 0 failed.

The last step, the top's DRC, was stopped by hand after 273 s, because the same deck was already running on the same
GDS in build/signoff/dpp_top_drc_early and two copies shared the cores. That earlier run had not finished either when
this record was written: four of its parts had run for 46 minutes; on run r08's GDS one part had run for 95 minutes
before it was stopped. The top's DRC is listed in signoff/pending.

Parts of that run had written their reports by then, which are the deck's own files and no verdict of the sign-off
command. The front-end, extra1, extra2, extra3 and extra5 parts report nothing. The well part reports 524 ``NW.b1``
errors ("Min. PWell width between NWell regions (different net) is 1.8 um"), on two rows at y = 1141.6 and 1215.0 um
across the two 256x32 memories (learned and trim). The same well rules on the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist``
GDS alone report none, so the cause lies in how the top joins or surrounds those memories. It was not found in this
session.
