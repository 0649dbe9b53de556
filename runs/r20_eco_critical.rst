================================================================
r20: the fast round's kept nets, on run r18's detailed route
================================================================

The ECO rounds of commit b347205 alone (no slew repair) ran on the copy of run r18's build from its detailed route,
which a clean checkout of that commit rebuilds exactly (only the ECO scripts differ from 69c5f66). The session before
the fast round listed 1,161 nets with under 0.7 ns of slow setup; the fast round kept them from its hold repair,
fixed hold everywhere else, and put one delay cell at an endpoint's own pin.

Sign-off, timing checks alone (build/signoff/r20_timing), with run r18's pending rows in place::

   figures: setup_slack_ns=0.12525 hold_slack_ns=0.036947
   fail pending/*: nothing fails under the pending row dpp_top:slack: remove the row
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_regs.u_learned_memory.u_macro/A_REN 0.6205 ns (at most 0.5952)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r18
     - r20
     - limit
   * - setup at slow (sign-off)
     - -0.250 ns
     - +0.125 ns
     - 0
   * - hold at fast (sign-off)
     - +0.020 ns
     - +0.037 ns
     - 0
   * - slew at the learned memory's A_REN
     - 0.625 ns
     - 0.621 ns
     - 0.595 ns

The setup miss is mended by the kept nets. The slew miss stays, because no step of the rounds looks at signal edges
after routing. DRC, the physical check and flat timing were not run on this database, and no clean checkout of
b347205 has run.
