==========================
Svishtov-DPP specification
==========================

Svishtov-DPP is the digital pulse processor of a 32-strip photon-counting readout ASIC on IHP SG13G2. It runs at
140 MHz on ``clk`` (7.142 ns) and holds four copies of one hardened tile (``dpp_tile``, instances ``u_tile0`` to
``u_tile3``, all R0) and a top level (``dpp_top``) with six SRAMs. Each tile has two lanes, and each lane takes one
12-bit offset-binary ADC word per cycle and serves four strips in turn, so each strip is sampled every fourth cycle
(35 MS/s).

A lane restores the baseline, removes the preamplifier's exponential tail, shapes the pulse with a symmetric Wiener
filter, finds peaks, resolves charge sharing against the neighbouring strips and counts each hit into four energy
bins. A dead-time tracker counts pile-up and live time. At each line strobe every counter is copied to its shadow.
The top collects each line into four line buffers and sends it as a header and 64 words on a 32-bit valid/ready bus.
It also loads per-strip trims into the lanes, stores each strip's learned baseline and pole in an SRAM, and hosts an
AXI4-Lite slave.

The ports, registers and every rule that is seen at them are specified in the interface specification. The design
review lists the faults found in the plan and the test or run that covers each.


Overview and strip numbering
============================

We number strip ``s = 8t + 4l + k`` for tile ``t`` (0 is the west tile), lane ``l`` (0 or 1) and slot ``k`` (0 to
3). Lane ``L = 2t + l`` takes its ADC word from ``adc_data[12L+11:12L]``, so in a cycle with slot ``k`` the word on
lane ``L`` belongs to strip ``4L + k``. Strips ascend from west to east, LSB first, as in the ADC bank's pin order.
For example strip 13 is tile 1, lane 1, slot 1, and its words arrive on ``adc_data[47:36]``.

One slot counter in the top gives every lane the same slot in the same cycle. The slot number travels down each
lane's pipeline with its sample, and no later stage reads the counter.

Neighbouring strips meet in three ways:

- Inside a lane they are adjacent slots, so the peak unit sees both in its own pipeline.
- Strips ``8t+3`` and ``8t+4`` meet between the two lanes of a tile.
- Strips ``8t+7`` and ``8t+8`` meet across the tile boundary through the neighbour exchange.

Strips 0 and 31 have no outside neighbour.


Clocks, resets and modes
========================

Clocks
------

The core clock ``clk`` enters at the east end. The AXI4-Lite slave runs on ``axi_clk``, which is ``clk`` passed
through a clock gate (``dpp_clock_gate`` around the kit's ``sg13g2_slgcp_1``). The gate's enable is a phase
register that toggles in every ``clk`` cycle, so ``axi_clk`` rises on every second rising edge of ``clk``. The SDC
defines ``axi_clk`` as a generated clock on the gate's output with ``-edges {1 2 5}`` (14.284 ns). Both clocks come
from one source, so every path between them is timed by STA at its real edge relationship and no synchronizer sits
between them.

The block drives ``axi_phase`` from a register. It is high in the ``clk`` cycle that ends on a rising edge of
``axi_clk``. The AXI4-Lite master outside can therefore run on ``clk`` and use ``axi_phase`` as its enable, which
is how a port on a divided clock gets that clock's phase at the boundary.

The phase register and ``axi_phase`` have no reset. If the core reset cleared the phase register, an assertion close
to a rising edge of ``clk`` would change the gate's enable while its latch closes, and ``axi_clk`` could carry a
runt pulse into AXI channel registers that the core reset does not touch. While the reset was held, the frozen phase
would either stop ``axi_clk``, so that an AXI reset is missed, or let it run at the full ``clk`` rate. The toggle
works from either start state, so ``axi_clk`` keeps running through a core reset. The four-state simulation deposits
a start value on the phase register from its testbench.

In shift mode ``scan_en`` drives the gate's test enable, so the gate passes every ``clk`` pulse. The gate's latch
holds its enable while ``clk`` is high, and ``scan_en`` changes only while ``clk`` is low, so a mode change never
makes an extra edge. There is no clock mux.

Every other clock gate in the design is a ``dpp_clock_gate`` with its test enable on ``scan_en``. Per-strip state
registers load once in four cycles, so each strip's registers are gated by their slot. Counters, shadows, trims and
configuration registers are gated by their load enables.

Resets
------

``rst_n`` is asynchronous at the pin. It passes through a two-flop synchronizer (``dpp_sync``) on ``clk`` whose flops
have no reset of their own, so the internal core reset both asserts and releases at rising edges of ``clk``. The
synchronizer's output is the reset warning for the AXI slave, and two more plain flops delay it to the core reset,
which drives the asynchronous clear of the core flops and which STA times as recovery and removal. The core reset
therefore asserts and releases four edges after the pin (five when the first flop resolves late). The slave closes
its port at the first ``axi_clk`` edge that sees the warning, so no transfer is accepted at an edge at which the core
is in reset.
Note that ``clk`` must run while ``rst_n`` is low, because the assertion also passes the synchronizer.

We synchronize the assertion as well as the release because of the SRAM pin registers. With an assertion straight
from the pin, ``rst_n`` falling just before an edge can clear the flops that feed an SRAM address while the enable
register still captures a write, and the next edge then overwrites a wrong word. With a synchronous assertion the
core reset is an ordinary timed signal into the logic of those registers. Registers that drive SRAM address, data,
mask and enable pins have no asynchronous reset, and the enables are cleared synchronously by the core reset. A write
that the pin registers captured before the reset completes at its own address, and no other word is written.

In test mode (``test_mode`` = 1) a mux drives the core reset straight from ``rst_n``, so the tester controls it
without the synchronizer. The synchronizer's flops are not scan flops.

``s_axi_aresetn`` is synchronous to ``axi_clk`` and is sampled at its rising edges. It resets only the AXI slave's
channel state, because the master outside is reset with it and the two must agree on which requests are open.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 4 ``clk`` cycles low
     - The synchronizer samples the pin low on at least three edges, so the internal core reset is asserted for at
       least three ``clk`` cycles. That clears every core flop, clears the SRAM enables at an edge, and spans at least
       one rising edge of ``axi_clk``, so the AXI slave sees the core reset.
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` cycles low (4 ``clk`` cycles)
     - It is sampled on ``axi_clk``. The master outside must be held in reset over the same cycles.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 28 24 24 24

   * - state
     - core reset alone
     - AXI reset alone
     - both
   * - control and settings registers, RUN
     - reset to 0
     - kept
     - reset to 0
   * - slot counter, per-strip state, counters, shadows, tile trims
     - cleared
     - kept
     - cleared
   * - line buffer pointers and header records
     - cleared (buffer empty)
     - kept
     - cleared
   * - trim and learned SRAM contents
     - kept
     - kept
     - kept
   * - AXI channel state
     - kept
     - cleared
     - cleared
   * - phase register, ``axi_clk``, ``axi_phase``
     - running
     - running
     - running

Trim and learned SRAM contents are never cleared by hardware. The line buffer contents need no clearing because the
pointers are. The tile trim registers read 0 after a core reset until the next trim load. The outcome of an AXI
request in flight at either reset is given in the interface specification, section Resets and requests in flight.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.142 ns, ``axi_clk`` 14.284 ns
   * - ``capture``
     - 1
     - 0
     - as in ``func``, with capture at speed and the AXI clock gate dividing
   * - ``shift``
     - 1
     - 1
     - the AXI clock gate is held open, so every scan flop shifts on ``clk`` at 40 ns (25 MHz). The shift SDC defines
       no divided clock.

``func`` is the main mode.


Sample timing
=============

Let edge ``e`` be a rising edge of ``clk``. The tile registers ``adc_data`` at its south edge, and the top captures
``line_strobe`` and ``frame_strobe`` at the same edges.

RUN is bit 0 of CTRL. When RUN goes from 0 to 1 the slot counter is armed. The first frame strobe captured high at an
edge ``f`` while the counter is armed aligns it. The ADC word captured at edge ``f`` is slot 0 of sample index 0, and
the word captured at edge ``f + j`` has slot ``j mod 4`` and sample index ``floor(j / 4)``. From then on the lanes are
running and every captured word is a valid sample. We call ``j`` the run cycle. So strip ``4L + k``'s sample ``n``
is the word on lane ``L`` at run cycle ``4n + k``.

Once the counter is aligned, a frame strobe captured at an edge whose slot is not 0 sets STATUS.FRAME_MISALIGNED and
does not move the counter, so a strip's four-cycle rotation is never broken. It otherwise acts as a frame strobe for
line numbering and the learned writer.

When RUN goes from 1 to 0, no new samples enter. Samples already in the pipeline complete and per-strip state is kept.
Setting RUN again re-arms the counter, and the next frame strobe aligns it.

The top captures a strobe at the same edge as the tile captures the sample, so it can only tell the tiles one cycle
later. It sends every tile ``tag_valid``, ``tag_slot`` and ``line_tick`` from top registers loaded at the edge after
the word's capture edge ``E0``. The tile registers them at ``E2`` together with its own copy of the word, which waits
one stage for them. The tile's stage table and latencies are given in section Tile.

The bit-exact rules of section Lane arithmetic hold for one continuous run from a core reset, with RUN set once and
the settings and trims unchanged during the run. For a restart we specify only that state is kept, the counter is
re-armed and the next frame strobe aligns it. A change of settings or trims during a run takes effect at a sample
that is not specified. A setting changes in every lane at one edge, all its written bits at once, within the bound
that the interface specification gives (section Registers).


Lane arithmetic
===============

Every rule here is per strip, and ``n`` is the strip's sample index in the run. Every intermediate value truncates
(floor, an arithmetic shift right). Only the Wiener output rounds, and only the Wiener output, the pole and the
counters saturate. The reference model in Python computes every stage bit-exactly from these rules.

A strip's baseline and pole recursions (read the state, multiply, subtract, update) complete within its four-cycle
slot, so each sample uses the state left by the strip's previous sample. No multicycle path is used for them.

Input
-----

The 12-bit offset-binary word ``a`` becomes the signed sample ``x = {~a[11], a[10:0]}`` (range -2048 to 2047).

Baseline
--------

The baseline state ``B`` is signed 20 bits in Q11.8 (12 integer and 8 fraction bits) and resets to 0. The unit
subtracts its integer part from the sample, truncated like every value but the Wiener output::

    b     = B >>> 8                      signed 12 bits, -2048 to 2047
    y1[n] = x[n] - b                     signed 13 bits, -4095 to 4095

Each update moves ``B`` toward ``xd <<< 8`` and never past it (the step is a floor of part of the difference), and
``B`` starts at 0, so ``B`` stays within -524,288 to 524,032 (``-2048 * 256`` to ``2047 * 256``). Both ends are
reached with BASE_SHIFT 0. A fraction of one half truncates like any other (``B`` = 896 gives 3, ``B`` = -896 gives
-4).

The update averages the raw sample delayed by ``D = 7`` samples, ``xd = x[n - D]``, from a per-strip delay line that
is cleared by reset (``xd = 0`` for ``n < D``). When the baseline gate is open at sample ``n``::

    B <= B + (((xd <<< 8) - B) >>> BASE_SHIFT)

``BASE_SHIFT`` is 0 to 15. The intermediate is signed 21 bits and the result always fits in 20 bits. ``y1[n]`` uses
``B`` as it was before sample ``n``'s update.

We average a delayed copy because the gate is decided late. The hold-off that closes the gate is set from the tail
filter's output and reaches the baseline ``G_B = 3`` samples after the sample that crossed the threshold (section
Gates). If the update used the current sample, the pulse's leading samples would already be in the average when the
gate closed, and the baseline would settle high by an amount that changes with the count rate. With ``D = 7`` the
first closed update would have used the sample four samples before the crossing, so ``D - G_B = 4`` samples of the
pulse's rise stay out of the average.

Tail filter and LMS
-------------------

Each strip holds a pole ``p`` (unsigned 14 bits, Q0.14, reset 0) and ``y1prev`` (signed 13 bits, reset 0)::

    prod  = (p * y1prev) >>> 14          p zero-extended, signed 28-bit product
    y2[n] = y1[n] - prod                 signed 14 bits
    y1prev <= y1[n]

When the pole gate is open at sample ``n``, a sign-sign LMS step adapts the pole. Let ``e = y2[n]`` and
``g = y1[n-1]`` (the value of ``y1prev`` before its update). If ``e`` or ``g`` is zero, no step is taken. Otherwise,
with ``sgn = sign(e) * sign(g)``::

    p <= clamp(p + sgn * LMS_STEP, 0, 16383)

``LMS_STEP`` is unsigned 6 bits (0 to 63). The pole saturates at 0 and 16383 and never wraps. A zero sign takes no
step, because a sign taken from the MSB would count zero as positive and walk a quiet strip to the top. ``y2[n]``
uses ``p`` as it was before sample ``n``'s step.

Wiener filter
-------------

The filter has ``N = WIENER_TAPS`` taps (odd, 3 to 7, 3 in ``dpp_pkg``) and ``M = (N - 1) / 2``. The coefficients
COEF0 to COEF3 are signed Q1.8, 10 bits each (-512 to 511, in units of 1/256). COEF0 is the centre tap, and COEFj
applies to both taps at distance ``j`` from the centre. Coefficients with ``j > M`` are ignored::

    v[n] = COEF0 * y2[n-M] + sum over j = 1..M of COEFj * (y2[n-M-j] + y2[n-M+j])
    w[n] = saturate((v[n] + 128) >>> 8, -8192, 8191)

``v`` is kept at full precision (15-bit pre-add, 25-bit products, 27-bit signed sum). The output rounds half up and
saturates to 14-bit two's complement. History values before the run are 0. Note that ``w[n]`` is centred on
``y2[n-M]``, so the filter delays the pulse by ``M`` samples.

Peak and charge sharing
-----------------------

The peak unit keeps ``w[n-1]`` and ``w[n-2]`` for each strip (reset 0). The thresholds ``low_i`` and ``high_i`` are
signed 14 bits and come from the strip's trims. Sample ``n`` gives a candidate when::

    w[n-1] > w[n-2]  and  w[n-1] >= w[n]  and  w[n-1] >= low_0

The amplitude is ``A = w[n-1]``. The rising side is strict and the falling side is not, so a flat top gives one
candidate at its first sample. The candidate's time is ``tau = 4n + k``, the run cycle of sample ``n``. All lanes
share the slot timing, so candidate times compare across lanes and tiles.

Neighbouring strips are sampled in different cycles, so one photon shared by two strips can peak in different
rotations of the two. We therefore compare a candidate with every neighbour candidate that lies within three cycles
of it:

- Strip ``s - 1`` at ``tau - 1`` or ``tau + 3``.
- Strip ``s + 1`` at ``tau + 1`` or ``tau - 3``.

A neighbour's candidate times differ from ``tau`` by 1 or 3 modulo 4, so these are all its candidates less than four
cycles away. Strips ``s - 1`` and ``s + 1`` exist only within 0 to 31.

The candidate is kept as a hit when, for every such neighbour candidate, ``A_s > A_nb``, or ``A_s == A_nb`` and
``s < nb``. Equal amplitudes are won by the lower strip number. The comparisons use raw candidates, so a candidate that
loses to one neighbour still takes part in its other neighbour's comparison.

The hardware holds each candidate for one rotation and decides once the neighbours' later candidates are known,
including the one three cycles later across the tile boundary. The hit still counts with sample ``n``, the sample
that revealed the candidate, for line membership and dead time.

Gates
-----

The two loops need different gates. The baseline is updated only outside pulses and their tails. The pole is adapted
only in a window of tail samples after a candidate, because on plain noise a sign-sign step drifts the pole towards
zero. Both gates are per-strip state kept in the peak unit.

- Hold-off (baseline gate). ``H`` is 6 bits, reset 0. At each sample ``m``, if ``y2[m] > GATE_THR`` (a signed
  compare with the unsigned 13-bit threshold zero-extended) then ``H = HOLDOFF``, else if ``H > 0`` then ``H`` is
  decremented. The baseline is updated at sample ``n`` only when ``H`` after sample ``n - G_B`` is 0.
- Tail window (pole gate). ``W`` is 6 bits, reset 0. At each sample ``m``, if ``m`` gives a candidate (before charge
  sharing) then ``W = TAIL_WINDOW``, else if ``W > 0`` then ``W`` is decremented. The LMS step at sample ``n`` is
  taken only when ``W`` after sample ``n - G_T`` is above 0, together with the sign conditions of the tail filter.

The lags are exactly ``G_B = 3`` and ``G_T = 4`` samples. For a negative index the state is 0. The hardware pads the
per-strip gate bit by whole samples (four cycles each) where its pipeline distance is shorter. A candidate at sample
``m`` therefore opens the pole gate for the ``TAIL_WINDOW`` samples ``m + 4`` to ``m + 3 + TAIL_WINDOW``.

Bins, dead time and live count
------------------------------

Each strip holds a dead-time count ``DT`` (8 bits), four bin counters (12 bits), a live counter (16 bits) and a
shadow of each counter, all reset to 0. At sample ``n``, with ``hit`` the kept candidate of sample ``n`` and ``A`` its
amplitude:

- The sample is live when ``DT`` is 0 before it, and the live counter counts it (saturating at 65535).
- A hit with ``DT`` = 0 is binned. Each bin ``i`` with ``low_i <= A <= high_i`` (signed, inclusive) counts it,
  saturating at 4095, so a hit may count in several bins. ``DT`` is loaded with ``DEAD_TIME``.
- A hit with ``DT`` > 0 is pile-up. It is not binned, it gives one pulse on the lane's ``pileup`` output, and ``DT``
  is loaded with ``DEAD_TIME``.
- A sample without a hit decrements ``DT`` when it is above 0.

So a binned hit makes the next ``DEAD_TIME`` samples dead, and every hit among them extends the dead time.
``DEAD_TIME`` = 0 means no dead time and no pile-up.

Line strobe and shadows
-----------------------

A line strobe that the top accepts reaches every tile as ``line_tick``. The ADC word captured at the strobe's edge is
the first sample of the new line, and words captured before it belong to the closing line. When the strobe reaches the
bins stage with that sample, every counter of the lane is copied to its shadow and loaded with that cycle's own
increment (0 for the three strips that are not at the bins stage). No sample is lost or counted twice. Strobes act
whether or not RUN is set, and with no valid samples the counters simply copy.

Line word
---------

.. list-table:: Line word of strip ``s`` (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:52]
     - bin 3
   * - [51:40]
     - bin 2
   * - [39:28]
     - bin 1
   * - [27:16]
     - bin 0
   * - [15:0]
     - live count


Tile
====

``dpp_tile`` holds two ``dpp_lane`` instances, a small configuration slave and the feedthrough. All its logic runs on
``clk``. Each lane is a pipeline whose per-strip state is held in register sets of four entries, indexed by slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``dpp_lane``
     - registers the sample at the tile edge and converts it to signed
   * - ``dpp_baseline``
     - subtracts the baseline and updates it from the delayed raw sample
   * - ``dpp_tail``
     - inverse tail filter and LMS pole update
   * - ``dpp_wiener``
     - symmetric FIR with pre-add, rounding and saturation
   * - ``dpp_peak``
     - candidates, charge sharing with both neighbours, hold-off and tail-window gates
   * - ``dpp_bins``
     - bins, dead time, live count, shadows and the ``pileup`` pulse

The lane's stages are counted from the edge ``E0`` that captures the word into the input register. Stage ``s`` is
the register loaded at edge ``Es``, and a strip's next sample passes the same stage four cycles later.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 12 66 22

   * - stage
     - registers and work
     - unit
   * - 0
     - input register at the pins
     - ``dpp_lane``
   * - 1
     - offset binary to signed
     - ``dpp_lane``
   * - 2
     - sample with its tags (valid, slot, line)
     - ``dpp_lane``
   * - 3
     - per-strip reads of B, ``x[n-7]``, p and the previous ``y1``; ``x[n-7] * 256 - B``
     - baseline, tail
   * - 4
     - ``y1``, the shifted baseline step, the two halves of ``p * y1prev``; B written at ``E5``
     - baseline, tail
   * - 5
     - ``y2``; p written at ``E6`` with the LMS step, hold-off count written at ``E6``
     - tail, peak
   * - 6 to 8
     - Wiener pre-add, Booth products, sum, rounding and saturation
     - ``dpp_wiener``
   * - 9
     - candidate flag and amplitude
     - ``dpp_peak``
   * - 10
     - tail-window count written; exchange words on ``nbr_*_out``
     - ``dpp_peak``
   * - 11 to 15
     - partner words registered; comparisons with earlier and later neighbour candidates; bin windows; dead time
     - ``dpp_peak``, ``dpp_bins``
   * - 16
     - counters, dead time and shadows written; ``pileup`` and ``line_done`` registered
     - ``dpp_bins``

The hold-off count reaches the baseline with a lag of one sample and the tail window reaches the LMS step with two.
Per-strip history bits bring them to exactly ``G_B = 3`` and ``G_T = 4``. B is visible on ``lrn_data`` six cycles
after the capture of the sample that wrote it and p seven. The shadows update at ``E16``, and ``line_done`` is high in
the cycle after.

The configuration slave writes trims (four threshold pairs per strip) into lane registers through ``trim_wr``,
``trim_addr`` and ``trim_data``, and reads back each strip's learned baseline and pole through ``lrn_sel`` and
``lrn_data``. The shared settings (Wiener coefficients, baseline shift, LMS step, dead time, hold-off, tail window and
gate threshold) arrive as static inputs from top registers.

The line port lets the top read the tile's eight shadow words by index (``line_sel``, ``line_data``) after
``line_done``.

The neighbour exchange carries a flag and a 14-bit amplitude (bit 14 is the flag). Each tile drives the candidate
stream of strip ``8t+7`` from a register straight to ``nbr_e_out`` and that of strip ``8t`` to ``nbr_w_out``, and
captures ``nbr_w_in`` and ``nbr_e_in`` straight into registers. The path is one cycle, register to register, with no
logic between. A word carries ``{1, A}`` only in the cycle of the edge strip's candidate and is zero in every other
cycle. The relation between lane 0 slot 3 and lane 1 slot 0 inside the tile is padded to the same latency, so
it gives the same result. The top ties tile 0's west inputs and tile 3's east inputs to zero.

The feedthrough carries the readout bus (``rd_last``, ``rd_valid``, ``rd_data``) from the north edge to the south edge
and ``rd_ready`` from south to north, with buffers only. Every copy has it and only ``u_tile1`` uses it. The top ties
the unused inputs of the other copies.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``dpp_clock_reset``
     - phase register and AXI clock gate, reset synchronizer and test-mode bypass, slot counter, strobe capture,
       ``axi_phase``
   * - ``dpp_axi_slave``
     - AXI4-Lite slave on ``axi_clk``, 12-bit address, 32-bit data, one outstanding read and one outstanding write
   * - ``dpp_regs``
     - control and status registers on ``clk``, windows onto the trim and learned SRAMs
   * - ``dpp_trim_loader``
     - copies the 128 trim words from the trim SRAM into the tiles on command
   * - ``dpp_learned_writer``
     - writes each strip's learned baseline and pole (64 words) into the learned SRAM at each frame strobe
   * - ``dpp_line_collector``
     - after ``line_done`` reads the eight shadow words of every tile in parallel and writes them into line buffer
       ``t``
   * - ``dpp_line_buffer``
     - 32-line circular buffer over the four line buffer SRAMs, with a header record for each line
   * - ``dpp_readout``
     - sends a header and 64 words per line on ``rd_data``, from a prefetch FIFO, with registered outputs

Strobes and line numbers
------------------------

Both strobes are captured in top registers at the edge where they are high, and each such edge counts as one strobe.

A line strobe captured less than 32 cycles after the previous accepted line strobe is ignored. It is not sent to the
tiles and not numbered, and it sets STATUS.LINE_TOO_SOON. The 32 cycles give the collector time to read the eight
shadows of every tile and write them into the line buffers before the next ``line_tick`` overwrites the shadows. The
reads take eight cycles, and the eight writes into one line buffer take at most sixteen, since the readout uses that
port at most in every second cycle. The first line strobe after a core reset is accepted.

Every accepted line strobe closes a line, and the closed line gets two numbers:

- ``frame_line`` (16 bits, wrapping) counts the accepted line strobes since the last frame strobe, from 0.
- ``line_count`` (16 bits, wrapping) counts the accepted line strobes since the core reset, from 0, and frame strobes
  never clear it.

A frame strobe clears ``frame_line``, so the line closed by the next accepted line strobe is number 0. A core reset
clears ``frame_line`` as well. When a frame strobe and a line strobe are captured at the same edge, the frame strobe
acts first, so that line is number 0 of the new frame. Dropped lines use up their numbers, so a receiver sees every
dropped line as a gap in ``line_count``, also across a frame strobe, and uses ``frame_line`` to place a line in its
frame. The header word carries both numbers, ``line_count`` in [31:16] and ``frame_line`` in [15:0].

Line buffer
-----------

Line buffer ``t`` (256 x 64) holds tile ``t``'s eight words of each of 32 stored lines. Strip ``s`` of the line in
buffer slot ``q`` (0 to 31, circular) is at word address ``8q + (s mod 8)``. The header record (32 bits) of each
stored line is kept in flops beside the pointers.

A line takes a buffer slot when its line strobe is accepted and gives it back once its last word (``rd_last``) has
transferred on the readout bus. A line strobe captured at the edge at which that word transfers still finds the slot
taken, and one captured at any later edge finds it free. A line whose strobe is accepted while all 32 slots are taken
is dropped. Its numbers are used up, STATUS.LINE_DROPPED is set and DROP_COUNT counts it. The tiles still copy their
counters, so the line's counts are lost. LINES_STORED reads the number of taken slots (0 to 32).

A line becomes visible to the readout once the collectors have written all 32 of its words. The readout sends only
visible lines, in the order of their strobes.

Readout
-------

For each visible line in order, the readout sends one header word and then 64 data words, two for each strip's line
word. The bus format, the valid/ready rules and when a line's header is presented are in the interface
specification, section Readout bus: from its header to its last word, a line sends one word in every cycle that
``rd_ready`` is high, so the measured ``words_per_ready_cycle`` is 1.0. A line takes 65 ready cycles, so with
``rd_ready`` held high the readout keeps up with one accepted line strobe every 65 cycles.

A read takes about five cycles from the readout's decision to its output register (design review, R2), so about
five words are in flight when ``rd_ready`` falls. The prefetch FIFO is deep enough for that round trip plus the
output skid. The ``rd_*`` outputs are registered in the top and pass ``u_tile1``'s feedthrough to the south pins.

Arbitration on the SRAMs
------------------------

Every SRAM is single-port. Where two units meet on one, one has priority and the other waits and retries in the next
free cycle. The outcomes seen at the ports are given in the interface specification, section Shared resources.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - SRAM
     - users
     - priority
     - what the loser sees
   * - line buffer ``t``
     - readout (reads), collector (writes)
     - readout
     - the collector's write waits, which is short because each 64-bit read yields two bus words and the readout
       needs the port at most in every second cycle
   * - trim
     - AXI (reads, writes), trim loader (reads)
     - AXI
     - the loader waits, and TRIM_BUSY stays set longer
   * - learned
     - learned writer (writes), AXI (reads)
     - learned writer
     - the AXI read waits and its response comes later

The learned writer's pass starts at the edge ``f`` that captures the frame strobe. It reads ``lrn_data`` from edge
``f + 1`` on, and STATUS.LEARNED_BUSY is set until the pass ends, at most 160 cycles after the strobe. The order of
the words within the pass is not fixed. Because B is visible on ``lrn_data`` six cycles after the capture of its
sample and p seven, and each strip takes a sample every fourth cycle, a learned baseline must equal the strip's state
after a sample captured in run cycles ``f - 9`` to ``E - 7``, and a pole ``f - 10`` to ``E - 8``, where ``E`` is the
edge by which LEARNED_BUSY reads clear. The top bench checks every learned word against that window.


Memories and wrappers
=====================

Wrappers hide the kit's cells. The SRAMs' BIST ports are tied off and ``A_DLY`` is tied high. The write mask drives
``A_BM``. The SRAM's clock-to-output is about 5.2 ns at the slow corner (5.48 ns with derate), which leaves about
1.1 ns of a cycle, so each wrapper registers ``A_DOUT`` in flops placed at the macro's pins. Read data appears two
cycles after the request cycle. The wrapper's input registers have no asynchronous reset, and their enables are
cleared synchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 30

   * - wrapper
     - cell
     - count
     - use
   * - ``dpp_sram_256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um)
     - 4
     - line buffer ``t``, tile ``t``'s eight words of 32 lines
   * - ``dpp_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um)
     - 2
     - trim (32 strips x 4 threshold pairs) and learned (32 strips x baseline and pole)
   * - ``dpp_clock_gate``
     - ``sg13g2_slgcp_1`` (``GATE`` = enable, ``SCE`` = test enable)
     - many
     - every clock gate, including the AXI clock gate
   * - ``dpp_sync``
     - two plain flops without reset
     - 1
     - the ``rst_n`` synchronizer


Floorplan
=========

The outline is a rectangle about three times as wide as tall. The four tiles stand in one row along the south edge in
strip order. The north strip holds the SRAMs and the top logic.

Tile size
---------

The tile's core is sized from its synthesized area after scan ``A_scan`` and the growth ``g`` from there to the
routed cells (clock tree, repair and hold buffers), as measured on the last routed tile. The routed utilization must
lie between 57 and 58% (58% is the target, design review R13), so the core is sized for the middle of that window::

    tile core area = A_scan x g / 0.575
    tile side a    = sqrt(tile core area), rounded up to the track grid
    g              = 524,897 / 463,528 = 1.132 (run r07: routed cells over cells after scan)

The first tiles were sized with an assumed ``g`` of 1.2 and routed at 54.7% (run r07). With ``A_scan`` = 463,528 um2
the core is 955.68 x 956.34 um and the die 975.84 x 979.02 um (955,360 um2, within the 965,000 um2 goal), which
routed at 57.4% (run r16). The tile is kept about square, within a pitch that also fits the 784.48 um line buffer
above it.

Block outline
-------------

The tiles are spaced by channels of ``c`` = 14.88 um (the limit is 20 um), with margins of ``m`` = 10.08 um west and
11.34 um south of them, so every south port lies straight below its tile pin. The north strip holds, from the north
edge:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - north strip, from the north edge
     - height (um)
   * - one row, then the line buffer row
     - 3.78 + 118.78
   * - pin channel at the line buffers' pins
     - at least 80
   * - top logic band, with the trim and learned SRAMs at its east end
     - ``h_B``, below
   * - pin channel over the tiles' north pins
     - 80, rounded up to whole rows
   * - total ``h_N``
     - 483.84 (run r16)

The pin channels are 80 um, twice the plan's 40 um, because the tiles block Metal1 to Metal5 and every bus between
the tiles, the memories and the east end runs along the north strip. Global routing overflowed with 40 and 60 um
channels (run r04).

::

    tile pitch     P = a + c
    block width    W = 4a + 3c + 2m
    block height   H = m + a + h_N

With the tile above this gives 3,968.16 x 1,474.20 um (5,849,867 um2, within the 5,900,000 um2 goal), 2.69 times as
wide as tall (run r16).

North strip
-----------

The four line buffers stand in a row along the north edge, line buffer ``t`` centred over tile ``t``, pins facing
south. Below that row at the east end, the trim and learned SRAMs (833.28 um together) stand at the bottom of the
logic band, also with pins facing south, with a corridor between them over ``u_tile3``'s ``line_data`` pins and a pin
channel east of them for the east ports. The pair cannot join the north row, which would need about 3,970 um. The top
logic fills the rest of the band. The collector and line buffer control for tile ``t`` sit under line buffer ``t``,
the readout above ``u_tile1``, and the AXI slave and registers just west of the trim and learned SRAMs.

The band's height ``h_B`` is set by the top's cells after scan ``C_scan`` and their growth ``g_T`` to routing, at
52.5%, the middle of the 52 to 53% window around the 53% target. The band area counts the band's full width less the
strip that the pair, its corridor and the east pin channel take (``S_pair``)::

    h_B  = (C_scan x g_T / 0.525 + S_pair) / W, rounded to 0.42 um
    g_T  = 333,372 / 225,650 = 1.477 (run r13: routed top cells over top cells after scan)

The growth is large at the top, because the clock gates' branches, the memories' clock delay chains and the hold
repair of the ECO rounds all add cells. With ``C_scan`` = 225,650 um2 the band is 196.56 um tall (run r16). The pin
channel under the line buffers takes up the rounding of the outline to whole rows, so the band keeps that height.

Each memory keeps a halo of 3 um free of standard cells. A 256x32 memory's NWell reaches its west, east and north
edges and runs 0.225 um past its south edge. A standard cell's NWell runs 0.24 um past its sides and 0.39 um past its
row edge, and NW.b1 asks 1.8 um between NWells of different nets, so the south edge needs 2.415 um. With the 2 um
halo of the runs up to r15, the cells above each 256x32 memory stood 1.79 um from its NWell, which DRC reported as
NW.b1 (264 items on run r13).

Pins
----

- ``adc_data`` sits on the south edge under each tile, strips ascending west to east, LSB first, each tile's 24 bits
  under that tile.
- ``rd_data``, ``rd_valid``, ``rd_last`` and ``rd_ready`` sit on the south edge under ``u_tile1``, straight below the
  feedthrough's south pins.
- ``clk``, ``rst_n``, the strobes, ``s_axi_*``, ``axi_phase``, ``scan_*`` and ``test_mode`` sit on the east edge,
  within the north strip's height.

Each tile has ``adc_data`` and the feedthrough's south pins on its south edge, the neighbour pins on its west and east
edges, and every other pin on its north edge, with ``clk`` at the middle of that edge. A west pin and its east partner
share one y, so tile ``t``'s east output meets tile ``t + 1``'s west input on one horizontal track across the channel.
Each feedthrough pin's north and south ends share one x.

Every pin must meet its partner at zero track offset. The kit's routing pitch is 0.48 um in x on the vertical layers
(Metal2, Metal4) and 0.42 um in y on the horizontal layers (Metal1, Metal3, Metal5). The tile's width, height and
pitch and every tile origin are multiples of these pitches in their direction, and the block and the tile use the same
track offset.


Clock tree and power plan
=========================

Clock tree
----------

The core clock runs from the east pin along the north strip to the centre of the block and splits into a balanced
tree whose four leaves are the tiles' clock pins. Each tile's own tree is built once and is the same in every copy.
The top's own registers and SRAMs, and the AXI clock gate with its registers, get a separate tree balanced to the
tiles' mean register latency.

The top's clock tree stage (``flow/top/cts.tcl``) builds this in steps:

- The tiles and the SRAMs come off the clock net, and the tree builder makes the register tree alone.
- The tiles get an H trunk of ``sg13g2_buf_8`` in the pin channel above them: a spine from the east pin to the middle
  of the row, two equal branches and four equal legs to the tiles' clock pins.
- A clock gate whose registers lie more than 0.15 ns from the registers' mean moves onto the ungated net, within
  400 um, that brings them nearest to it. A gate that is still more than 0.3 ns late is fed from the clock pin by a
  buffer chain of its own. The AXI clock gate needs this, because its branch holds two levels of gating.
- A delay chain ahead of the register tree brings the top's mean register arrival to the tiles' clock pin arrival
  plus the tile's own mean latency, which the tile's final stage writes beside its views.
- Each SRAM hangs on the register tree net whose arrival lies nearest to 0.3 ns before the registers' mean, within
  300 um of its clock pin. The early clock adds to the read path and takes part of the 0.95 ns write hold.

The stage builds, measures and edits the tree with the AXI registers counted in ``clk``, through their gate, and
defines the AXI clock only for the setup repair that follows in a session of its own. Hold is repaired in sessions
with one corner loaded, after the tree and again after global route. With both corners loaded, the timer gives a
generated clock's latency wrongly: the AXI registers read on the mean while flat timing found them 1.4 ns late, and
hold repair chased misses of 2 ns that do not exist.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - plan (ns)
   * - insertion, east pin to a tile clock pin
     - 2.0
   * - insertion, tile clock pin to a tile register
     - 1.5
   * - total insertion, against the limit of 4.6 ns
     - 3.5
   * - difference between the four tile clock pins
     - 0.1
   * - skew across the block, tile pairs included (limit)
     - 0.7

Neighbour exchange hold
-----------------------

The neighbour exchange is the hold-critical path (design review, R12). At the fast corner a flop's clock-to-output of
0.157 ns, less a hold time of -0.085 ns and the 0.05 ns hold uncertainty, leaves 0.19 ns. The derate on the clock path
that the two tiles do not share, plus the 0.1 ns between tile clock pins, takes 0.185 ns of it. So:

- The exchange registers sit at the tile edges, and the tile tree holds them within 50 ps of each other.
- The tile's input budgets for ``nbr_w_in`` and ``nbr_e_in`` model the partner's earliest launch, so the tile's own
  hold repair puts delay buffers in front of the receiving registers.

Buffers are not logic, so the path stays register to register. Flat timing at the fast corner checks hold on every
exchange path.

Power
-----

Signals of both levels use Metal1 to Metal5. The tile grid has Metal1 rails and TopMetal1 straps, which are its supply
pins. The top adds Metal5 and TopMetal1 over the SRAMs, whose supply pins run on Metal4, and TopMetal2 straps across
the whole block that join the tiles' TopMetal1 pins. Supply enters at the ends of the TopMetal2 straps on the east
and west edges, and those points are the top's power sources. The drops of the two levels add, so the 2% static
IR-drop limit is shared as 1% in the tile and 1% in the top.


Port budgets and the reference edge
===================================

Every port budget counts from the mean clock arrival at the port registers, not from the ``clk`` pin. The AXI4-Lite
budgets count from the mean arrival of ``axi_clk`` at the AXI port registers. So the integrator must clock the ADC,
the serializer, the strobe source and the AXI4-Lite master with the block's published insertion delay, which is the
mean clock arrival at the port registers at each corner. The published figures come from the clock-tree run and are
recorded in the runs table. We keep the insertion close to the plan's 3.5 ns, so that the delay the integrator
matches stays as planned.

A pin reference does not work here. The readout registers are clocked about 3.5 ns after the ``clk`` pin, and a
serializer that captured on the pin's edge would need the data at the pin by 7.142 - 0.2 - 3.2 = 3.74 ns, which
leaves about 0.24 ns for the clock-to-output and the 900 um feedthrough. ADC data that changes at the pin's edge would
need over 3 ns of hold delay at the slow corner.

With the reference at the port registers, the budgets inside the block are the period less 0.2 ns of setup
uncertainty, the outside delay and about 5% of derate:

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - port
     - outside (ns)
     - inside (ns)
     - path inside the block
   * - ``adc_data``
     - 2.9
     - about 3.9
     - south pin to the tile's input register
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - 3.2
     - about 3.5
     - top register through ``u_tile1``'s feedthrough to the south pin
   * - ``rd_ready``
     - 3.2
     - about 3.5
     - south pin through the feedthrough to the readout's register
   * - ``line_strobe``, ``frame_strobe``
     - 3.6
     - about 3.2
     - east pin to the capture register
   * - ``s_axi_*`` (on ``axi_clk``, 14.284 ns)
     - 7.1
     - about 6.6
     - east pin to the AXI slave's registers, and back

The minimum outside delay is 0, so an input may change at the reference edge itself and every input register meets
hold against its own clock arrival.


Scan
====

Full scan runs in ten chains, two per tile and two at the top. Top chains 0 to 7 feed the tiles in order (chains
``2t`` and ``2t + 1`` are tile ``t``'s ``scan_in[1:0]``), and chains 8 and 9 are the top's own. The scan ports are
declared in the RTL with ``scan_out`` tied to 0, so the tile's RTL and its LEF agree. The flow replaces flops in the
floorplan stage and stitches the chains by location after global placement, with lockup latches where a chain changes
clock.

From the design review, R8:

- There is no clock mux, and ``axi_clk`` comes from a clock gate whose test enable is ``scan_en``, so the AXI
  registers shift on every ``clk`` pulse and a mode change makes no extra edge.
- The reset synchronizer's flops are not scanned, and no chain ends on a synchronizer's first stage.
- In test mode the reset tree is driven straight from ``rst_n``.

Shift runs at 40 ns (25 MHz) and capture at speed.


Recommended settings
====================

The settings are parameters of the application. Each has a rule that follows from the arithmetic above, and their
values for the preamplifier's pulse come from the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - setting
     - rule
   * - BASE_SHIFT
     - The average's time constant is about ``2^BASE_SHIFT`` open samples. A larger shift lowers the noise of the
       baseline and slows its tracking.
   * - GATE_THR
     - A few times the noise of ``y2``, so that noise alone rarely closes the baseline gate.
   * - HOLDOFF
     - The baseline stays closed for ``HOLDOFF - 4`` delayed samples after the last sample above GATE_THR. So
       HOLDOFF must cover the raw pulse's tail after that sample plus ``D - G_B`` = 4 samples.
   * - TAIL_WINDOW
     - The number of LMS steps after each candidate. It should cover the tail samples in which the tail is well
       above the noise.
   * - LMS_STEP
     - The pole moves by this many Q0.14 units a step. A larger step converges faster and dithers more around the
       preamplifier's pole.
   * - DEAD_TIME
     - At least the shaped pulse's length in samples, so that one pulse is never counted twice.
   * - COEF0 to COEF3
     - The Wiener coefficients for the pulse shape and the noise. The DC gain is ``(COEF0 + 2 x (COEF1 + ... +
       COEFM)) / 256``.
   * - ``low_i``, ``high_i``
     - ``low_0`` is also the peak threshold, so it must be the lowest of the four low thresholds.

The values are printed by the model's study script (``python3 model/studies.py``). With a preamplifier pole of 0.951
and 3 LSB of noise the script uses BASE_SHIFT 6, LMS_STEP 8, HOLDOFF 63, TAIL_WINDOW 32, GATE_THR 40 and a smoothing
filter of unit DC gain.

Known limits of the arithmetic
------------------------------

These follow from the rules above, and the model shows each of them.

- HOLDOFF has 6 bits, so the baseline gate reopens at most 63 samples after a pulse. A tail of pole 0.951 is still
  above the noise then, and part of it enters the average. The study reads a raw baseline error of +11 LSB at one
  photon per 100 samples and +5 LSB at one per 200. After the tail filter the error is scaled by ``1 - p``, about
  0.05.
- B resets to 0. If a strip's quiet level lies above ``GATE_THR / (1 - p)``, ``y2`` stays above the threshold, the
  hold-off never expires and the baseline never learns. Software should start with GATE_THR at 8191 until B has
  settled, then lower it.
- The baseline gate closes only on the positive side (``y2 > GATE_THR``), so negative excursions enter the average.
- The pole adapts only after candidates, so it converges at a rate set by the photon rate (about 240 us at one photon
  per 100 samples) and starts again from 0 after every core reset, since learned values are not loaded back.
- ``b = B >>> 8`` floors, so the subtracted baseline sits on average about 0.5 LSB below B / 256.


Verification plan
=================

The top bench drives the whole block with the tiles as RTL and checks it against the reference model. The tile bench
checks the lane arithmetic against the model. Both are self-checking and end with ``BENCH PASS`` or ``BENCH FAIL``.
The design review's items are named R1 to R13 and the second review's cases S1 to S6.

.. list-table:: Tile bench runs
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - items
   * - ``+test=arith``
     - every stage bit-exact against the model, all formats, Wiener rounding and saturation, delayed baseline update
     - S2
   * - ``+test=pole``
     - LMS pole at 0 and 16383, no wrap, zero sign inputs take no step
     - R7
   * - ``+test=strobe``
     - line strobe with a hit and a pile-up in the strobe cycle, copy-and-load, line word format
     - R5
   * - ``+test=converge``
     - pole converges to the stimulus pole from a wrong start and baseline settles at the stimulus baseline under a
       hit rate, within the limits that the model's study prints, with both gates at their exact lags
     - R3, S2
   * - ``+test=sharing``
     - shared pulses at every arrival phase across the lane seam, equal amplitudes, rejected candidates in a chain
     - S1
   * - ``+test=feedthrough``
     - feedthrough in both directions, neighbour exchange word and timing
     -
   * - ``+test=booth_a`` to ``booth_d``
     - four Wiener coefficient pairs that between them use every radix-4 digit pattern, against full-scale steps,
       alternating signs and spikes; large random words with ``tag_valid`` low before the run, which must leave every
       per-strip state at its reset value
     -
   * - ``+test=saturation``
     - two strips with a hit on every second sample and no dead time, so that every bin saturates at 4095 in one line
     -

Words with ``tag_valid`` low before the first valid word are legal input. They leave every per-strip state at its
reset value, so the run that follows starts from reset.

A second tile bench checks the trims, the bin windows and the neighbour decisions on isolated spikes. With B and p
held at 0 and only a unit centre tap, ``w[n] = x[n - M]``, so its expected line words, exchange words and pile-up
pulses follow from the rules above without the model. It reads no vectors.

.. list-table:: Tile hits bench runs
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - items
   * - ``+test=windows``
     - spikes at each end of every trim window and one step outside it, one line per step, after a load in
       ascending address order and, after a core reset, a second table loaded in descending order
     -
   * - ``+test=trim_reset``
     - the same spikes after a core reset without a trim load, where every trim reads 0 and no spike may be binned
     -
   * - ``+test=ties``
     - every pair of neighbours, the partner tiles' edge strips on ``nbr_w_in`` and ``nbr_e_in`` included, at
       ``tau + 1`` and ``tau - 3``, with equal amplitudes and amplitudes one apart, 682 and 1365 holding alternate bits
     - S1
   * - ``+test=stall``
     - negative test, not a sign-off run: waits for a line that is never strobed, so the bench's watchdog must end
       it with ``BENCH FAIL``
     -
   * - ``+test=trim_overrun``
     - negative test, not a sign-off run: queues more trim writes than the lead of a run can take, so the check for
       writes left at the start of the run must fail it
     -

``make hits-bench-negative`` runs both negative tests and ``+test=ties`` as a control, and the same on a copy of the
bench without those two checks, where it must report a failure.

A unit bench of the baseline (``make baseline-floor``) checks ``y1`` and ``B`` against the model where ``B[7:0]`` is
128 at both signs, the case ``B`` = 896 of section Baseline among them. It must pass on the RTL and fail on a copy
that rounds ``b`` half up.

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it checks
     - items
   * - ``+test=workload``
     - sustained pulses on all 32 strips, ``rd_ready`` patterns, prints ``FIGURE words_per_ready_cycle X`` (1.0 is
       required) and gives the activity for power
     - R2
   * - ``+test=stalls``
     - single-cycle and random ``rd_ready`` drops, no lost or repeated word
     - R2
   * - ``+test=drops``
     - a stall long enough to drop lines, in mid-frame and across frame strobes, every header's numbers
     - R4, S6
   * - ``+test=align``
     - frame periods that are not a multiple of four, a strobe mid-rotation, FRAME_MISALIGNED, LINE_TOO_SOON
     - R1
   * - ``+test=axi``
     - every register, WSTRB, SLVERR cases, a write and a read meeting, trim load with AXI writes, learned reads
       during the writer's pass
     -
   * - ``+test=core_reset``
     - ``rst_n`` alone at its minimum length between AW and W, during a read, in each cycle of a register write's
       transfer from ``axi_clk`` to ``clk``, and an access in the first cycle after release, with ``axi_clk`` running
     - R6, S3
   * - ``+test=axi_reset``
     - ``s_axi_aresetn`` alone at its minimum length in mid-traffic and in each cycle of a transfer, and an access in
       the first cycle after release
     - R6, S3
   * - ``+test=both_resets``
     - both resets at their minimum lengths, overlapping in either order, from a random start state
     - R6, S3
   * - ``+test=sram_reset``
     - ``rst_n`` asserted in each cycle of a trim SRAM write, every other word checked, trim and learned contents kept
     - R9, S4
   * - ``+test=sharing``
     - shared pulses across every tile boundary and lane seam, equal amplitudes, a lower neighbour three cycles
       late between the peak and the next sample; then, after a core reset, tails that meet a zero sign in every
       strip's pole gate, with the learned poles read back after the second frame strobe
     - S1, R3

.. list-table:: Flow runs and own scripts
   :header-rows: 1
   :widths: 40 40 20

   * - run or script
     - what it checks
     - items
   * - top floorplan and global route
     - SRAM rows, channels, no overflow
     - R10
   * - utilization script on the routed tile and top
     - 58% in the tile, 53% at the top
     - R10, R13
   * - placed timing at slow
     - SRAM read paths, listed in the run record
     - R11
   * - flat timing at fast and slow
     - hold and setup on every neighbour exchange path and the feedthrough readout path
     - R12
   * - sign-off timing with port budgets from the mean arrival
     - port budgets against the reference edge, recovery and removal of the core reset
     - S4, S5
   * - clock-tree run
     - insertion per corner published in the runs table, skew
     - S5
   * - scan shift simulation through every chain
     - shift, capture and shift transitions, ``axi_clk`` edges only with ``clk`` edges
     - R8
   * - four-state simulation (Icarus)
     - no control output unknown after reset, phase register started from a deposited value
     - S3
   * - pin alignment script
     - every tile-to-tile and tile-to-top pin at zero track offset
     -
