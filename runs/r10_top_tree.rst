=====================================================
r10: top tree built with the AXI registers in clk
=====================================================

The top's flow at commit da18ef2 from placement to GDS (eight threads), on the tile of run r07, then
``signoff run signoff/dpp_top.toml --record`` with every check but DRC, and the project's checks on the result.
The change from r09 (commit 50fdf36) is in the clock tree stage alone: the tree is built, measured and edited with the
AXI registers counted in ``clk`` through their gate, and setup is repaired in a session of its own with the AXI clock
defined (run r08 has the cause).

.. image:: r10_top_route.png
   :width: 600

Stage times: placement 62 s, tree 56 s, setup repair 39 s, hold 5 + 6 s, global route 130 s, hold after global
route 6 + 10 s, detailed route 1004 s (0 violations), final 14 s.

Tree report (``reports/cts.txt``, placement parasitics, arrivals in ns)::

   slow top registers min 3.325 mean 3.609 max 3.805 ns (2502)
   slow memories      3.666 3.162 3.249 3.022 3.283 3.616
   slow tile means    3.657 3.656 3.658 3.658
   fast top registers min 1.610 mean 1.789 max 1.884 ns (2502)
   fast tile means    1.728 1.727 1.728 1.728

Flat timing (``make flat-timing``, on the sign-off command's extraction of both levels)::

   FAIL  setup slack of the block -1.146 ns (u_learned_writer.write_address[5]$_DFFE_PN0P_/Q -> u_regs.u_learned_memory.write_data_q[0]$_DFF_P_/D)
   FAIL  hold slack of the block -0.125 ns (u_line_buffer.g_memory[1].u_memory.write_data_q[11]$_DFF_P_/Q -> ...u_macro/A_DIN[11])
   FAIL  feedthrough up setup slack -0.422 ns over 36 paths (rd_ready -> u_readout.rd_data[23]$_DFFE_PN0P_/D)
   PASS  exchange, every direction: setup 4.883 ns or more, hold 0.904 ns or more (slow)
   PASS  clock insertion 3.722 ns at most 4.600 over 22832 sinks
   FAIL  clock skew across the block 0.880 ns at most 0.700 (u_line_buffer.g_memory[3].u_memory.u_macro/A_CLK 2.842, ...pole_hold[10]$_DFF_P_/CLK 3.722)
   PASS  clock skew over the exchange registers of u_tile1 and u_tile2 0.106 ns at most 0.700
   fast: hold -0.086 ns (a scan data pin), insertion 1.568 ns, skew 0.391 ns

Physical checks (``make physical-check``): every alignment check passes at 0.000 um (90 east-west pairs, 131 south
pins, 1421 tile pins on the top's tracks and met by its wires); tile utilization 54.73%; top band 54.44% against 53%
(FAIL); hold buffers 0.17% of the tile's cell area, 5.49% of the top's and 0.89% of the block's. The scan shift
simulation passes: ten chains, two captures and the AXI clock edges, 188 s.

Sign-off, all checks but DRC: every check passes but these three (``report.json``)::

   antenna  1 nets break an antenna rule: g_collector[1].u_collector.line_data[42] on Metal3 at hold8060/A (ratio 254.50)
   slack    setup/func/slow_1p08V_125C: -1.0569 ns, 105 of 6118 endpoints miss, by 39.69 ns in all
            hold/func/slow_1p08V_125C: -0.086947 ns, ...write_data_q[11]$_DFF_P_/Q to ...u_macro/A_DIN[11]
            hold/func/fast_1p32V_m40C: -0.059547 ns, ...write_data_q[1]$_DFF_P_/Q to ...record[11]$_DFF_P_/SCD
   clocks   slew/func/typ_1p20V_25C: 159.09 ps (at most 150), g_collector[0].u_collector.line_sel[1]$_DFFE_PN0P_/CLK

Figures: clock_latency_ns 3.377, clock_skew_ns 0.622, port_skew_ns 0.143, ir_drop_pct 0.576, power 176 mW, cell area
325,489 um2, coverage 99.0% of lines and 97.7% of branches, mutants 96.7% and 95.0%. The pending rows of the run were
still the placement-stage ones, so every other check reported only that nothing failed under its row; those rows are
gone now.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 build
     - r09 (commit 50fdf36)
     - r10
   * - flat clock insertion, slow
     - 4.919 ns
     - 4.818 ns (flow extraction)
     - 3.722 ns
   * - flat block skew, slow / fast
     - 2.116 / 0.883 ns
     - 2.008 ns / n/r
     - 0.880 / 0.391 ns
   * - sign-off setup, slow
     - -1.652 ns
     - -0.913 ns
     - -1.057 ns
   * - sign-off hold, worst corner
     - -1.535 ns (shift)
     - -1.324 ns (shift)
     - -0.087 ns
   * - sign-off port skew, shift, slow
     - 1.546 ns
     - 1.400 ns
     - passes (at most 1.2)
   * - sign-off clock latency, skew (top registers)
     - n/r
     - 4.795 ns, 1.775 ns
     - 3.377 ns, 0.622 ns
   * - antenna
     - passes
     - passes
     - 1 net over

What is left, and why:

- Setup at slow is 0.14 ns worse than in r09, where the AXI registers were late and gave those paths time. The
  worst paths run from the learned-SRAM writer into ``u_regs.u_learned_memory.write_data_q``
  across the north strip; the flow's repair sees -0.56 ns with its own extraction and the sign-off's maximum RC adds
  the rest. The readout ready (``rd_ready`` through u_tile1's feedthrough) misses by 0.42 ns in flat timing.
- Block skew at slow is the early memories: the tree hangs them 0.3 ns ahead of the registers' mean on purpose, and
  memory 3 landed 0.77 ns ahead. At fast the skew is 0.39 ns.
- Hold after detailed route: 20 endpoints at SRAM data pins and scan inputs, by at most 0.09 ns. The repair after
  global route left -0.070 ns at fast, so the margin there was too small.
- DRC of the top was not run here (run r09 has its status).
