=============
Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, and reviewed a second time
later. Items R1 to R13 come from the first review and S1 to S6 from the second. Each failing case was worked through
the plan by hand, and the plan was fixed as stated. The fixes are part of the specification. Bench runs are named by
their ``+test`` argument on the tile bench or the top bench. The state names the runs whose records or
reports show the item covered, and says where no run covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A first frame strobe at slot 1 gives the slots 0, 1, 0, 1, 2, 3, so strip 0 reads its state before its previous
       update is written, and one baseline update and one LMS step are lost.
     - medium
     - The slot travels with each sample. Only the first frame strobe after RUN aligns the counter, and a later strobe
       off slot 0 sets FRAME_MISALIGNED without moving it.
     - top ``align``
     - passes (runs r05, r14)
   * - R2
     - With the SRAM output registered, about five words are in flight when ``rd_ready`` drops for one cycle, against
       two words of storage, so words are lost or the readout falls to about 0.4 words per ready cycle.
     - medium
     - A prefetch FIFO deep enough for the round trip and the skid, and readout priority over the collector on the
       line buffers.
     - top ``stalls``, top ``workload`` (``words_per_ready_cycle`` 1.0)
     - passes, ``words_per_ready_cycle`` 1.0000 (run r05); the bench passes again in run r14
   * - R3
     - With one quiet gate for both loops, sign-sign LMS on noise walks a pole of 0.951 to zero in about 1.5 ms, and a
       gate on the filter output lets the baseline average the tails.
     - high
     - The pole adapts only in a tail window after a candidate, and the baseline updates only outside pulses and
       tails.
     - model convergence study, tile ``converge``
     - tile ``converge`` passes (runs r05, r07), and so does top ``sharing`` with its pole case (run r14). The
       model's convergence study has no run record.
   * - R4
     - After a stall drops L32 to L34, the next header sent is L1's, and the receiver puts the gap before L1 and
       misplaces 31 lines.
     - medium
     - Every header carries its line's numbers, counted on every accepted line strobe including dropped lines, from a
       header record kept for each stored line.
     - top ``drops``
     - passes (runs r05, r14)
   * - R5
     - Copy-and-clear at the line strobe loses the live sample and any hit of the strip at the bins stage.
     - low
     - Each counter is loaded with that cycle's own increment.
     - tile ``strobe``
     - passes (runs r05, r07)
   * - R6
     - A core reset between AW and W makes the slave pair that W with the next AW, so every later write is off by one,
       and a response owed at the reset is lost.
     - high
     - The channel state is reset only by ``s_axi_aresetn``, every ready is low during a core reset, and a request cut
       off by it is answered with SLVERR.
     - top ``core_reset``, ``axi_reset``, ``both_resets``
     - passes (runs r05, r14)
   * - R7
     - Pole 16376 plus a step of 16 stores as 8, and a zero sign taken from the MSB walks a quiet strip to the top.
     - high
     - The pole saturates at 0 and 16383, and no step is taken when either sign input is zero.
     - tile ``pole``
     - passes (runs r05, r07)
   * - R8
     - With a clock mux, ``scan_en`` falling while ``clk`` is low gives the AXI registers an edge without a ``clk``
       edge, and a 0 shifted through a scanned synchronizer resets the block mid-load.
     - medium
     - No mux. ``axi_clk`` comes from a clock gate with ``scan_en`` on its test enable, the synchronizer is not scanned
       and test mode drives the reset from ``rst_n``.
     - scan shift simulation through every chain, crossings in every mode
     - The scan shift simulation passes through all ten chains, with two captures and no extra or missing AXI clock
       edge (runs r10, r13, r15 and r26), and only the two synchronizer flops are outside the chains (run r13).
       Crossings pass in ``func`` and ``capture`` (runs r13, r26). The crossing check does not search ``shift``, so no
       run covers that mode.
   * - R9
     - ``rst_n`` falling just before the edge that writes trim word 77 clears the address register before the enable,
       so word 0 is overwritten and kept through the reset.
     - medium
     - SRAM pin registers have no asynchronous reset, their enables are cleared synchronously, and the specification
       states which SRAM contents survive.
     - top ``sram_reset``
     - passes (runs r05, r14)
   * - R10
     - A 280 um north strip leaves 42 um for two pin channels beside the 833 um pair of 256x32 SRAMs, with the AXI
       logic in the same area.
     - high
     - A north strip of about 320 um, the pair in a second row at the east end with pins facing south, and 40 um
       channels.
     - top floorplan and global route, utilization script on the top
     - Built with 80 um pin channels and a band sized from the top's measured growth (483.84 um north strip). Global
       route has no overflow (runs r04, r16), and the top routes with 0 violations (runs r08, r13, r16, r26). The
       band is 52.68% utilized against the 52 to 53% window, and the physical check passes it (run r26).
   * - R11
     - The SRAM's clock-to-output of 5.48 ns at slow with derate leaves about 1.1 ns, while the read data travels up to
       2.4 mm through a 4:1 select.
     - high
     - Each wrapper registers ``A_DOUT`` at the macro pins, and every read has two cycles of latency.
     - placed timing at slow, SRAM paths in the run record
     - SRAM read paths have 1.19 ns of slack or more after placement, with ideal clocks (run r04). Sign-off setup at
       slow passes in every mode, +0.121 ns worst (run r26).
   * - R12
     - The neighbour exchange has about 5 ps of hold margin at fast, since derate and 0.1 ns of pin skew take 0.185 ns
       of 0.19 ns.
     - medium
     - Exchange registers at the tile edges within 50 ps in the tile tree, and input budgets that model the partner's
       earliest launch, so hold repair adds delay buffers.
     - flat timing at fast
     - Flat timing passes on every exchange path, hold 0.400 ns or more at fast, setup 6.085 ns or more at slow
       (run r26). The exchange registers of two neighbouring tiles lie within 25 ps of each other at fast and 62 ps at
       slow in flat timing (run r26), and within 39 ps at slow in the tile tree (runs r06, r07).
   * - R13
     - Sized on its synthesized area, the tile would be placed at 67 to 70% once the tree and repairs add 15 to 20%.
     - medium
     - Tile core area is the synthesized area after scan x the growth measured on the last routed tile / 0.575.
     - utilization script on the routed tile
     - With the assumed growth of 1.2 the routed tile filled 54.73% (run r07). Sized with the measured 1.132, it fills
       57.38% of its core, in the 57 to 58% window, and the physical check passes it (runs r16, r26).
   * - S1
     - A photon shared by strips 7 and 8 that peaks between their samples gives candidates in different rotations, so
       both strips count it, for 3/4 of arrival times at a slot 3 to slot 0 seam.
     - high
     - Each candidate is compared with the neighbour candidates within three cycles either side, decided one rotation
       later, and equal amplitudes go to the lower strip.
     - tile ``sharing``, top ``sharing``
     - tile ``sharing`` passes (runs r05, r07), top ``sharing`` passes (runs r05, r14)
   * - S2
     - The gate closes after the peak and four tail samples are averaged, so with one 2000 LSB pulse every 50 samples
       the baseline settles about 220 LSB high, varying with the rate.
     - high
     - The average takes a per-strip copy of the raw sample delayed by D = 7, and the gate lag is exactly 3 samples.
     - tile ``converge``, tile ``arith``
     - passes (runs r05, r07)
   * - S3
     - A core reset that clears the phase register can give ``axi_clk`` a runt pulse, and the frozen phase then stops
       ``axi_clk`` or runs it at 140 MHz while the AXI slave must keep its state.
     - high
     - The phase register and ``axi_phase`` have no reset. The four-state simulation deposits a start value.
     - four-state simulation, top ``core_reset``, ``both_resets``
     - bench runs pass (runs r05, r14); the four-state reset check passes (runs r09, r15)
   * - S4
     - ``rst_n`` falling as an AXI write to trim word 0x55 moves into the pin registers can capture a mixed address
       such as 0x15 while the enable still captures the write.
     - medium
     - The core reset asserts as well as releases on ``clk`` edges, and STA times it into the SRAM pin registers'
       logic.
     - top ``sram_reset``, recovery and removal in sign-off timing
     - Bench run passes (runs r05, r14, r26). Sign-off timing passes recovery and removal in every mode and corner
       (run r26).
   * - S5
     - With the serializer capturing at the ``clk`` pin, the readout data must leave by 3.74 ns, which leaves 0.24 ns
       after 3.5 ns of clock insertion, and ADC data needs over 3 ns of hold delay.
     - high
     - Documented. Port budgets count from the mean clock arrival at the port registers, and the integrator clocks the
       ADC and the serializer with the block's published insertion delay, recorded per corner in the runs table.
     - sign-off timing of the port budgets, clock-tree run
     - Sign-off timing meets every port budget against the mean arrival in every mode and corner (run r26). The
       insertion of run r26 per corner is published in the integration notes.
   * - S6
     - When lines are dropped across a frame strobe, the receiver sees consecutive line numbers, for example 59 of one
       frame and 60 of the next, and merges two frames.
     - medium
     - The header carries ``line_count``, which counts every accepted line strobe since the core reset and is never
       cleared by a frame strobe, beside ``frame_line``.
     - top ``drops``
     - passes (runs r05, r14)

Baseline rounding
=================

A subtracted baseline rounded half up, ``b = (B + 128) >>> 8``, was reviewed as a change to release 1.0. Item E1
is the fault that keeps it out of the design. The review's other items concerned only that change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - The customer's requirements let only the Wiener output round, and every other value truncates. A rounded
       ``b`` departs from that rule. With ``x`` = 7 from reset and BASE_SHIFT 1, ``B`` = 896 at sample 8 gives
       ``y1`` = 3 instead of 4, and a peak on a bin edge is counted in the next bin.
     - high
     - Every configuration that is built subtracts ``b = B >>> 8``.
     - ``make baseline-floor`` (``B[7:0]`` = 128 at both signs, and a rounding copy that must fail); the tile and
       top benches on the rounding RTL
     - passes in CI; the tile and top benches fail on the rounding RTL (run r35)

Release 1.0.2
=============

The low-power changes of release 1.0.2 were proposed from the power breakdown of release 1.0.1 (run record r33)
and reviewed from that proposal, the specification and the RTL, by two reviewers with no part in them, one for the
trim bus and one for the settings and tag pipelines. The patch was drafted while the reviews ran and was changed
after them. Items L1 to L3 are the faults that they showed. The reviews also worked through cases that showed no
fault: in a four-state simulation of release 1.0.1's tile beside the patched tile over six seeds of 40,000 cycles,
with single-bit and back-to-back setting changes, tag pulse trains, reset released mid-cycle and unknown settings
and tags, no output and no copy differed. By hand, the enable's setup slack at the slow corner comes to about
3 ns, and the enable fed back from the gated flops arrives after the gate's clock edge at the fast corner. The
layout's sign-off timing then measures both.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - L1
     - Holding ``trim_data`` and ``trim_addr`` at zero while ``trim_wr`` is low takes 3.0 mW off each tile's power
       run, but only because the tile bench puts a random word on the bus in every idle cycle. In the block the trim
       loader changes the bus only during a trim load, so the chip would save nothing, and the 33 added gates would
       hold untestable faults.
     - high
     - The trim bus change was dropped. The breakdown reports the tile bench's idle bus as a share of the tile's
       power figure.
     - run record r33
     - closed, not built
   * - L2
     - Both benches apply the settings once, during reset, so a mutant of one bit of the settings comparator (for
       example ``cfg_tail_window[5]`` stuck at 0) or a lost reset of ``tail_window`` changes no output that a run
       sees. The default draw catches 30 of 30 and 20 of 20; seeds 3 and 4 leave one survivor each (29 of 30).
     - low
     - None in release 1.0.2, because the benches are locked at release 1.0.1. A run that changes each setting
       mid-run would catch them.
     - sign-off ``mutants`` of ``dpp_tile_power``
     - open
   * - L3
     - The patch under review also held the trim bus, which the proposal for the settings and tags did not describe.
     - low
     - The trim bus hunk was taken out of the patch (item L1).
     - ``eco/low_power/rtl.patch``
     - closed
