==================================================================
r19: ECO rounds with a slew repair, on run r18's detailed route
==================================================================

The ECO rounds of commit b347205 (every net under 0.7 ns of slow setup kept from the fast round's hold repair) ran
on a copy of run r18's build from its detailed route, which a clean checkout of that commit rebuilds exactly, with
``repair_design -slew_margin 5 -cap_margin 5`` added to the slow round ahead of its setup repair, for the slew miss at
the learned memory's ``A_REN``. The slow round added 47 cells, the fast round kept 1,118 nets from its repair and
needed no delay cell at an endpoint, and 1,505 nets were routed again (500 in run r18).

Sign-off, timing and layout checks alone (build/signoff/r19_timing)::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_regs.u_learned_memory.u_macro/A_REN 0.6495 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.74278 ns (at least 0), u_line_buffer.read_slot[4]$_DFFE_PN0P_/Q to
        u_readout.g_entry[4].data[24]$_DFF_P_/D; 53 of 6118 endpoints miss, by 18.69 ns in all

The worst path now runs through ``fanout8511``, an ``sg13g2_buf_1`` that the slew repair added, with a 1.21 ns edge
at its output. The round timed its new nets on estimates, where the sign-off extraction found them slow, so the
repair made both misses worse. It was dropped and never committed. DRC passed (``PASS  drc  3 of 3 items passed``),
and the physical check passed (tile 57.38%, top band 52.84%, hold buffers 6.76% of the top).
