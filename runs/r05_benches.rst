================================
r05: benches and mutants on RTL
================================

Both benches were written from the specification and the reference model, apart from the RTL. We ran them through
``signoff run CONFIG --only lock,design,bench,mutants`` at both levels, at commit 9a51201 with ``WIENER_TAPS`` = 3, and the tile again after its new runs.

First runs
==========

The tile bench's five data runs failed on the first RTL, for example::

   MISMATCH neighbour exchange: nbr_w_out (strip 0) latency -3 cycles is outside 1..64
   MISMATCH learned B and p: B of strip 0 read at run cycle 33 (model sample 8): expected 0, got -9

The bench drove ``tag_valid``, ``tag_slot`` and ``line_tick`` one cycle earlier than the top's tag registers can, so
every word was paired with the tags of the word before it. The specification now gives the tag timing with the lane's
stage table (the tile registers the tags at ``E2`` with the word captured at ``E0``), and the bench drives them so.
All six tile runs then passed.

The top bench's four reset runs failed::

   ERROR [both_resets] cycle 1304: core reset -3 cycles into a register read: read taken at edge 1292, core reset at
   edge 1292, response valid from cycle 1302, answered 00 with 44505031, expected SLVERR and 0
   ERROR [sram_reset] cycle 794: BVALID raised during a core reset (BRESP 00); a cut-off request is answered after the
   release

Two causes. The bench counted the core reset from the synchronizer's output, two edges before the RTL's core reset,
which passes two more flops so that the AXI port can close first. And the slave answered OKAY for a request that the
reset met when the core had already acted on it, and could raise a response inside the reset. The specification now
gives the four-edge reset latency, and the slave cuts every request that is open when the reset warning arrives: it
takes the missing half after the release and answers SLVERR, and raises no response until the core is ready again.
All ten top runs then passed.

Results
=======

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all
     - mutants, control
     - time
   * - tile, first bench
     - 6 runs pass
     - 27 of 30 caught
     - 18 of 20 caught
     - bench 10 s, mutants 63 s
   * - tile, with the new runs
     - 11 runs pass
     - 30 of 30 caught
     - 20 of 20 caught
     - bench 13 s, mutants 27 s
   * - top
     - 10 runs pass, ``FIGURE words_per_ready_cycle 1.0000``
     - 29 of 30 caught
     - 19 of 20 caught
     - bench 36 s, mutants 207 s

Surviving mutants
=================

The first mutant runs left five survivors on the tile and two at the top:

- tile, ``dpp_lane.sv`` line 48, a Booth digit's decode stuck: no coefficient in the vectors had that digit pattern
  in COEF0's lowest digit.
- tile, ``dpp_bins.sv`` line 100, the bin counter's saturation stuck open: no line reached 4,095 counts.
- tile, ``dpp_wiener.sv`` line 94, one bit of a negative Booth row: the products that use it stayed below the bits
  that the rounding keeps.
- tile ``dpp_wiener.sv`` line 31 and ``dpp_peak.sv`` line 106, and top ``dpp_tail.sv`` line 100, a valid qualifier of
  a history or pole gate stuck at 1: per-strip state then loads on invalid words.
- top, ``dpp_peak.sv`` line 316, an index bit of the late-neighbour select: the top vectors have no candidate pair
  that needs that select.

The tile bench gained five runs: ``booth_a`` to ``booth_d`` (coefficient pairs that between them use every radix-4
digit pattern, against full-scale steps and alternating signs, with large random words before the run) and
``saturation`` (every bin of two strips saturates in one line). The tile then caught all 50 mutants drawn
(30 of 30 and 20 of 20, one proved equivalent, one set aside), and its bench took 13 s. Each new check was seen to
fail on a corrupted copy of its vectors. The gate mutants are caught through the random words before the run, which is
partly chance: on some strips only one run catches them. The top's two survivors were not revisited.

Coverage
========

``signoff run CONFIG --only coverage``:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - tile, first run
     - 90.2% (267 of 296)
     - 86.8% (79 of 91), under the 90% bar
   * - tile, with the reset falling after time 0
     - 100% (296 of 296)
     - 100% (91 of 91)
   * - top
     - 99.1% (834 of 842)
     - 97.7% (301 of 308)

The tile's first run missed the reset branches of flops on gated clocks (``if (!rst_n)`` in ``dpp_baseline``,
``dpp_bins``, ``dpp_peak``, ``dpp_tail``, ``dpp_wiener`` and ``dpp_tile``), because the bench held ``rst_n`` low
from time 0 and those blocks never saw a falling edge. The bench now lets the reset fall 1 ns after time 0.

The top bench's total of 36 s is close to the 40 s that the sign-off command allows for all runs together.
