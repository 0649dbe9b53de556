=====================================================================
r21: memory input drivers sized up, on run r18's detailed route
=====================================================================

The ECO rounds of run r20 with one step more in the slow round: each memory input pin whose edge is over 0.5 ns at
slow gets its driver sized up one step in place (flow/top/eco.tcl, section MEMORY INPUT EDGES), so that no net is
added and no new wire is timed on estimates, which is how run r19's slew repair went wrong. It ran on the copy of run
r18's build from its detailed route. The slow round found one pin::

   memory pin u_regs.u_learned_memory.u_macro/A_REN: 0.627 ns, u_regs.u_learned_memory.read_enable$_SDFF_PN0_ sized to sg13g2_sdfrbpq_2

Sign-off, timing checks alone (build/signoff/r21_timing), with run r18's pending rows still in place::

   figures: setup_slack_ns=0.12086 hold_slack_ns=0.036515
   fail pending/*: nothing fails under the pending row dpp_top:electrical: remove the row
   fail pending/*: nothing fails under the pending row dpp_top:slack: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r18
     - r21
     - limit
   * - setup at slow (sign-off)
     - -0.250 ns
     - +0.121 ns
     - 0
   * - hold at fast (sign-off)
     - +0.020 ns
     - +0.037 ns
     - 0
   * - slew, capacitance and fanout
     - one pin over (A_REN 0.625 ns)
     - none over
     - the Liberty limits

Both of run r18's misses are mended on its route, and the two pending rows are gone. Only the timing checks and the
slow flat timing ran on this database (below); DRC, LVS, the physical check, scan and views did not, and no clean
checkout of these scripts has run, so the top is still not signed off.

Flat timing at slow on this database (build/flat_r21, the sign-off command's slow extraction of both levels)::

   PASS  setup slack of the block 0.121 ns (u_learned_writer.write_address[4]$_DFFE_PN0P_/Q -> u_regs.u_learned_memory.write_data_q[3]$_DFF_P_/D)
   PASS  hold slack of the block 0.211 ns
   PASS  clock insertion 4.037 ns at most 4.600
   PASS  clock skew across the block 0.675 ns at most 0.700

The fast corner of flat timing was not run on it.
