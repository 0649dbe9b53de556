=======================================================================
r17: learned values checked against the writer's pass, faster top bench
=======================================================================

Learned values
==============

Up to r15 the workload's learned check accepted any value that a strip held from 32 cycles before to 160 cycles
after the frame strobe, 48 or 49 samples of each strip, so a small pole error could hide in it. The specification
does not give the cycle at which the learned writer takes a strip's words. The interface specification (section
Registers) says only that a word holds the strip's state at some sample during the writer's pass, so the bench now
derives the window from what the documents state:

- The pass starts at the frame strobe's capture edge ``f`` and reads ``lrn_data`` from edge ``f + 1`` on.
- B reaches ``lrn_data`` six cycles after its sample's capture and p seven (specification, section Tile), so a word
  taken at edge ``t`` holds the state after a sample captured at ``t - 7`` or earlier (``t - 8`` for p).
- STATUS.LEARNED_BUSY is set while the writer runs. The bench reads STATUS right after the strobe, where the bit must
  be set, and then until it reads clear. The pass has ended by the edge ``E`` at which that read's data transfers.

A baseline must equal the model's state after a sample captured in run cycles ``f - 9`` to ``E - 7``, and a pole in
``f - 10`` to ``E - 8``. tests/gen_top_cases.py now writes the model's state after every sample from ``f - 16`` to
``f + 160`` with its run cycle, instead of a set of values per frame strobe. The read of word 63 during a pass must
now return exactly the word read after the previous pass or the one read after this pass.

All ten runs pass on the frozen RTL, so the stricter check exposes no RTL fault. The passes ended by::

   learned words after frame strobe 0 at run cycle 0 checked, pass ended by run cycle 73
   learned words after frame strobe 1 at run cycle 900 checked, pass ended by run cycle 983
   learned words after frame strobe 2 at run cycle 1800 checked, pass ended by run cycle 1873
   learned words after frame strobe 1 at run cycle 1232 checked, pass ended by run cycle 1304

The window is now 76 cycles (19 samples) wide, 86 cycles where the bench reads word 63 during the pass. We ran the
new check on three bad inputs, each in a scratch copy under build/:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bad input
     - bench before
     - bench after
   * - generator copy whose model B and p run six samples (24 cycles) late
     - ``+test=axi`` and ``+test=sharing`` pass
     - ``+test=axi`` fails, 14 errors
   * - case copy with strip 6's pole plus 1 in the pole case
     - not run
     - ``+test=sharing`` fails, 1 error
   * - RTL copy with STATUS.LEARNED_BUSY cleared once the writer reaches word 32
     - ``+test=axi`` and ``+test=sharing`` pass
     - ``+test=axi`` fails at the error limit (20)

For example::

   ERROR [axi] cycle 6194: learned word 40 (strip 20 baseline) after frame strobe 0 at run cycle 0: fffffd99 is not
   the model's state after a sample captured in run cycles -9 to 34 (the pass ended by 41)
   ERROR [sharing] cycle 6044: learned word 13 (strip 6 pole) after frame strobe 1 at run cycle 1232: 00000de0 is not
   the model's state after a sample captured in run cycles 1222 to 1296 (the pass ended by 1304)

Bench time
==========

The ten runs take 2 to 3 s together. Building the bench took most of the check: Verilator inlines a task at every
call, so the blocking AXI tasks and their messages were written out at about 2,700 places in one function of
105,706 lines (8 MB of C++), which the command compiles without optimization. One process now carries out every
blocking AXI transfer and its check, and the tests hand each transfer to it. The function has 45,085 lines (3.5 MB).
The ten runs print the same lines as before, with the same cycle counts, apart from the new learned lines.

Both columns were measured on the same shared machine at a load average of 8 to 11, with ``-j 2``. "Without
patience" is a scratch copy of the top's configuration under build/ with the ``patience`` line removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench check
     - before
     - after
   * - ``--only lock,design,bench`` (``patience = 3``)
     - 45 s (Verilator 6.0 s, C++ 35.9 s, runs 1.8 s)
     - 28 s (3.0 s, 20.8 s, 3.2 s)
   * - ``--only bench``, without patience
     - 35 s (4.7 s, 27.9 s, 1.7 s), passes
     - 27 s (2.8 s, 21.2 s, 2.2 s), passes

.. list-table:: Verilator's wall time per run (s)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 0.175
     - 0.199
   * - ``stalls``
     - 0.182
     - 0.170
   * - ``drops``
     - 0.194
     - 0.165
   * - ``align``
     - 0.125
     - 0.122
   * - ``axi``
     - 0.312
     - 0.331
   * - ``core_reset``
     - 0.188
     - 0.158
   * - ``axi_reset``
     - 0.020
     - 0.024
   * - ``both_resets``
     - 0.691
     - 0.695
   * - ``sram_reset``
     - 1.016
     - 1.016
   * - ``sharing``
     - 0.220
     - 0.227

At this load the whole bench check, build included, now takes 27 to 28 s against the 40 s that the sign-off command
allows for the bench's runs, and it passes without patience. Under the heavier load that gave 67 s before, it may
still come near 40 s. ``patience`` multiplies every tool's time-out at the top, and the top's other checks (DRC,
timing, gate-level simulation, mutants) were not run without it here.

Sign-off runs
=============

``signoff run signoff/dpp_top.toml --only lock,design,bench -j 2``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 28 s
   SIGNOFF PARTIAL dpp_top (not signed off): 3 passed

``signoff run signoff/dpp_top.toml --only coverage,mutants -j 2``::

   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 375 s
   SIGNOFF PARTIAL dpp_top (not signed off): 2 passed

Coverage is 99.05% of lines and 97.7% of branches, and the mutants were caught 30 of 30 and 20 of 20 (one set aside
by the command's rule). The bench was not run on the netlists (gate-level check) here. The new transfer process's idle
flag is set in its declaration, so the random starts of that check should leave it idle, but this was not run.

What is still open
==================

- The window is 19 samples of each strip wide, so a writer that took a strip's words at the wrong sample inside its
  own pass would pass. An exact check needs the specification to give the writer's schedule (the edge at which each
  word is taken from ``lrn_data``).
- The window's end follows STATUS.LEARNED_BUSY, so a slow writer widens it, up to the bench's own limit of 160
  cycles after the strobe. The documents give no limit for the pass.
- The pole case's poles have settled before its second frame strobe, so that case does not test the timing of the
  learned words.
