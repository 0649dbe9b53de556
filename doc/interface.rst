=========================
Svishtov-DPP interface
=========================

The block has a 96-bit ADC input, a 32-bit valid/ready readout bus, two strobes and an AXI4-Lite slave for control.
Everything runs on ``clk`` except the AXI4-Lite port, which runs on ``axi_clk``, the core clock divided by two inside
the block. Every budget below counts from the mean clock arrival at the port registers (the specification, section
Port budgets and the reference edge). A budget is the outside delay that the SDC gives as the port's maximum delay,
and the minimum delay is 0 ns for every port.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 9 10 12 37

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - east
     - core clock, 7.142 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - asynchronous
     - east
     - core reset, active low, at least 4 ``clk`` cycles with ``clk`` running
   * - ``adc_data``
     - in
     - 96
     - ``clk``
     - 2.9 ns
     - south
     - lane ``L`` at ``[12L+11:12L]``, offset binary, under each tile in strip order, LSB first
   * - ``rd_data``
     - out
     - 32
     - ``clk``
     - 3.2 ns
     - south
     - readout word, through ``u_tile1``'s feedthrough, under ``u_tile1``
   * - ``rd_valid``
     - out
     - 1
     - ``clk``
     - 3.2 ns
     - south
     - ``rd_data`` and ``rd_last`` hold a word
   * - ``rd_last``
     - out
     - 1
     - ``clk``
     - 3.2 ns
     - south
     - the word is a line's 64th data word
   * - ``rd_ready``
     - in
     - 1
     - ``clk``
     - 3.2 ns
     - south
     - the receiver takes the word
   * - ``line_strobe``
     - in
     - 1
     - ``clk``
     - 3.6 ns
     - east
     - closes a line, one-cycle pulse
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - 3.6 ns
     - east
     - starts a frame, one-cycle pulse
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 3.2 ns
     - east
     - high in the ``clk`` cycle that ends on a rising edge of ``axi_clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - AXI reset, active low, synchronous, at least 2 ``axi_clk`` cycles
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 7.1 ns
     - east
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 7.1 ns
     - east
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 7.1 ns
     - east
     - byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 7.1 ns
     - east
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 7.1 ns
     - east
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 7.1 ns
     - east
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 7.1 ns
     - east
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 7.1 ns
     - east
     - OKAY (00) or SLVERR (10)
   * - ``scan_in``
     - in
     - 10
     - ``clk`` in ``shift``
     - shift SDC
     - east
     - chains 0 to 7 feed tiles 0 to 3 (two each), chains 8 and 9 the top
   * - ``scan_out``
     - out
     - 10
     - ``clk`` in ``shift``
     - shift SDC
     - east
     - chain outputs, tied to 0 in the RTL and connected by the flow
   * - ``scan_en``
     - in
     - 1
     -
     - static
     - east
     - scan shift, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - east
     - 1 in ``shift`` and ``capture``, drives the core reset straight from ``rst_n``

There are no AWPROT or ARPROT ports. ``scan_en`` and ``test_mode`` are held by case analysis in each mode.


Tile ports
==========

Every tile port is synchronous to ``clk``, and every output is driven from a register unless the table says
otherwise. The tile's budgets are its SDC's port delays, maximum and then minimum, against the mean clock arrival at
the tile's registers. Signals between the top and a tile run from a register to a register in one cycle, and the
split of that cycle between the levels is checked in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 22 8 34

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - north, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 1.5 ns, 0.1 ns (recovery and removal)
     - north
     - core reset from the top, already synchronized, asynchronous clear of the tile's flops
   * - ``scan_en``
     - in
     - 1
     -
     - static
     - north
     - scan shift, test enable of every clock gate
   * - ``scan_in``
     - in
     - 2
     - ``clk`` in ``shift``
     - shift SDC
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``clk`` in ``shift``
     - shift SDC
     - north
     - chain outputs, tied to 0 in the RTL
   * - ``adc_data``
     - in
     - 24
     - ``clk``
     - 3.2 ns, 0 ns (the top's 2.9 ns and its wire from the south pin)
     - south
     - lane 0 at [11:0], lane 1 at [23:12], into the input register
   * - ``tag_valid``
     - in
     - 1
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - the word captured one edge earlier is a valid sample
   * - ``tag_slot``
     - in
     - 2
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - that word's slot
   * - ``line_tick``
     - in
     - 1
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - that word is the first of a new line
   * - ``cfg_base_shift``
     - in
     - 4
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - BASE_SHIFT
   * - ``cfg_lms_step``
     - in
     - 6
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - LMS_STEP
   * - ``cfg_dead_time``
     - in
     - 8
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - DEAD_TIME
   * - ``cfg_holdoff``
     - in
     - 6
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - HOLDOFF
   * - ``cfg_tail_window``
     - in
     - 6
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - TAIL_WINDOW
   * - ``cfg_gate_thr``
     - in
     - 13
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - GATE_THR
   * - ``cfg_coef``
     - in
     - 40
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - COEF0 at [9:0], COEF1 at [19:10], COEF2 at [29:20], COEF3 at [39:30]
   * - ``trim_wr``
     - in
     - 1
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - write one threshold pair
   * - ``trim_addr``
     - in
     - 5
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - strip in tile (``s mod 8``) at [4:2], bin at [1:0]
   * - ``trim_data``
     - in
     - 28
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - ``low`` at [13:0], ``high`` at [27:14]
   * - ``lrn_sel``
     - in
     - 3
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - strip in tile for the learned read-back
   * - ``lrn_data``
     - out
     - 34
     - ``clk``
     - 2.0 ns, 0 ns
     - north
     - pole at [33:20], baseline state ``B`` at [19:0], for the previous cycle's ``lrn_sel``
   * - ``line_sel``
     - in
     - 3
     - ``clk``
     - 1.5 ns, 0.1 ns
     - north
     - strip in tile for the shadow read
   * - ``line_data``
     - out
     - 64
     - ``clk``
     - 2.0 ns, 0 ns
     - north
     - shadow line word of the previous cycle's ``line_sel``
   * - ``line_done``
     - out
     - 1
     - ``clk``
     - 2.0 ns, 0 ns
     - north
     - one-cycle pulse, the cycle after a ``line_tick`` updated the shadows
   * - ``pileup``
     - out
     - 2
     - ``clk``
     - 2.0 ns, 0 ns
     - north
     - one pulse per pile-up event, bit ``l`` for lane ``l``
   * - ``nbr_w_in``
     - in
     - 15
     - ``clk``
     - 1.2 ns, 0 ns (the partner's earliest launch)
     - west
     - west partner's exchange word, flag at [14], amplitude at [13:0], straight into a register
   * - ``nbr_e_in``
     - in
     - 15
     - ``clk``
     - 1.2 ns, 0 ns (the partner's earliest launch)
     - east
     - east partner's exchange word, straight into a register
   * - ``nbr_w_out``
     - out
     - 15
     - ``clk``
     - 0.5 ns, 0 ns
     - west
     - strip ``8t``'s exchange word, straight from a register
   * - ``nbr_e_out``
     - out
     - 15
     - ``clk``
     - 0.5 ns, 0 ns
     - east
     - strip ``8t+7``'s exchange word, straight from a register
   * - ``ft_down_in``
     - in
     - 34
     - ``clk``
     - 1.5 ns pin to pin, with ``ft_down_out``
     - north
     - ``{rd_last, rd_valid, rd_data}`` from the top's registers
   * - ``ft_down_out``
     - out
     - 34
     - ``clk``
     - 1.5 ns pin to pin
     - south
     - the same, buffers only, no register
   * - ``ft_up_in``
     - in
     - 1
     - ``clk``
     - 1.5 ns pin to pin, with ``ft_up_out``
     - south
     - ``rd_ready`` from the south pin
   * - ``ft_up_out``
     - out
     - 1
     - ``clk``
     - 1.5 ns pin to pin
     - north
     - the same, buffers only

A west pin and its east partner share one y, and each feedthrough pin's north and south ends share one x. The tile's
trim registers (32 pairs of 28 bits) reset to 0.


Registers
=========

The registers sit in the ``clk`` domain behind the AXI4-Lite slave, at 12-bit byte addresses with 32-bit data.
Address bits [1:0] are ignored. Unused bits read 0. RW registers reset to 0 on a core reset
only, and an AXI reset leaves every register as it is.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 38

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x44505031
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] TRIM_LOAD
   * - 0x008
     - STATUS
     - RO, W1C on sticky bits
     - 0
     - [0] ALIGNED, [1] FRAME_MISALIGNED, [2] LINE_TOO_SOON, [3] LINE_DROPPED, [4] TRIM_BUSY, [5] LEARNED_BUSY
   * - 0x00C
     - LINES_STORED
     - RO
     - 0
     - [5:0] taken line buffer slots, 0 to 32
   * - 0x010
     - DROP_COUNT
     - RO, a write clears
     - 0
     - [15:0] dropped lines, saturating
   * - 0x014
     - PILEUP_COUNT
     - RO, a write clears
     - 0
     - [31:0] pile-up events of all strips, saturating
   * - 0x020
     - BASE_SHIFT
     - RW
     - 0
     - [3:0]
   * - 0x024
     - LMS_STEP
     - RW
     - 0
     - [5:0] unsigned, Q0.14 units
   * - 0x028
     - DEAD_TIME
     - RW
     - 0
     - [7:0] samples
   * - 0x02C
     - HOLDOFF
     - RW
     - 0
     - [5:0] samples
   * - 0x030
     - TAIL_WINDOW
     - RW
     - 0
     - [5:0] samples
   * - 0x034
     - GATE_THR
     - RW
     - 0
     - [12:0] unsigned
   * - 0x040 + 4j
     - COEFj, j = 0 to 3
     - RW
     - 0
     - [9:0] signed Q1.8
   * - 0x400 to 0x5FC
     - TRIM[a]
     - RW, trim SRAM word ``a``
     - not reset
     - ``a = 4s + i``: [13:0] ``low_i``, [27:14] ``high_i`` of strip ``s``, [31:28] stored as written
   * - 0x800 to 0x8FC
     - LEARNED[b]
     - RO, learned SRAM word ``b``
     - not reset
     - word ``2s`` is strip ``s``'s ``B`` sign-extended to 32 bits, word ``2s+1`` is ``{18'b0, p}``

.. list-table:: CTRL and STATUS bits
   :header-rows: 1
   :widths: 30 70

   * - bit
     - meaning
   * - CTRL.RUN
     - 1 runs the lanes. A change from 0 to 1 arms the slot counter (the specification, section Sample timing).
   * - CTRL.TRIM_LOAD
     - Writing 1 starts a trim load when none is running, and has no effect while one runs. Writing 0 has no effect.
       Reads 1 while a load runs.
   * - STATUS.ALIGNED
     - RO. Set by the frame strobe that aligns the slot counter, cleared when RUN is cleared and by a core reset.
   * - STATUS.FRAME_MISALIGNED
     - Sticky. A frame strobe captured off slot 0 while the counter was aligned.
   * - STATUS.LINE_TOO_SOON
     - Sticky. A line strobe was ignored because it came less than 32 cycles after the previous accepted one.
   * - STATUS.LINE_DROPPED
     - Sticky. A line strobe was accepted while all 32 slots were taken, and its line was dropped.
   * - STATUS.TRIM_BUSY
     - RO. A trim load runs.
   * - STATUS.LEARNED_BUSY
     - RO. The learned writer runs.

The RTL bounds the time that each result below takes, in ``clk`` cycles from the ``clk`` edge named. An ``axi_clk``
edge is also a ``clk`` edge. A presented response then waits for ``s_axi_bready`` or ``s_axi_rready``, which the
master controls.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 62 38

   * - from, until
     - at most, ``clk`` cycles
   * - a strobe's capture edge, until STATUS, LINES_STORED and DROP_COUNT show its event
     - 2
   * - the capture of the sample that gives a pile-up, until PILEUP_COUNT counts it
     - 18
   * - an accepted line strobe's capture edge, until its line is visible to the readout
     - 42 (34 while the readout does not read the line buffers)
   * - the acceptance of a write of 1 to CTRL.TRIM_LOAD, until the last trim word is written into the tiles
     - 133, plus 1 for each AXI access to the trim SRAM before the loader's last read
   * - a settings write's acceptance, until every lane uses the new value
     - 2, in every lane at the same edge
   * - a request's acceptance (a write's at the edge that accepts its last half), until its response is presented
     - a write 2, a register read 4, a trim word read 6, a learned word read 70 (6 while the learned writer is idle)

A sticky bit is cleared by writing 1 to it. The ADC input, the strobes and the readout are specified in the
specification, sections Sample timing, Strobes and line numbers, and Readout. The trim load copies the 128 trim words
into the tiles, word ``a = 4s + i`` to tile ``floor(s / 8)`` at ``trim_addr = {s mod 8, i}``. The learned writer runs
at every frame strobe that finds it idle, and a frame strobe while it runs does not restart it. It reads each strip
through ``lrn_sel`` while the lanes run, so a word holds the strip's state at some sample during the writer's pass.
With RUN clear the state does not change, so a frame strobe then stores exactly the state after the last sample.


AXI4-Lite behaviour
===================

The slave follows the AXI4-Lite handshake. A transfer takes place at a rising edge of ``axi_clk`` at which valid
and ready are both high. A valid never waits for its ready, and a valid once raised holds with its payload until its
transfer.

Outstanding requests
--------------------

- One write and one read can be outstanding, and each channel pair holds at most one. The write address and the
  write data can arrive in either order or together.
- Once a write's address or data is accepted, the slave accepts no further address or data of that kind until the
  write's response has transferred. Once a read's address is accepted, ``s_axi_arready`` stays low until the read's
  data has transferred.
- A write is carried out before its response is presented, so a read whose address is accepted after a write's
  response sees the written value.
- A read whose address is accepted at or after the edge that accepts a write's last half returns the written value.
- Reads of the trim window go to the SRAM and reads of the learned window wait for the learned writer, so a read's
  latency is not fixed. Reads have no side effects.

Responses and strobes
---------------------

- The response is OKAY except in these cases, which get SLVERR and have no effect:

  - A write or read at an address that no register or window maps.
  - A write to ID, LINES_STORED or the learned window.
  - A request cut off by a core reset (section Resets and requests in flight).

- A read with SLVERR returns 0.
- ``s_axi_wstrb`` is honoured byte by byte on every RW register and on the trim SRAM, where it drives the SRAM's bit
  mask. A write with no strobe set changes nothing, and gets OKAY unless its address answers SLVERR.
- On STATUS, a 1 in a sticky bit whose byte strobe is set clears that bit, and the RO bits ignore writes.
- On DROP_COUNT and PILEUP_COUNT, a write with any strobe set clears the whole counter, whatever its data.

Readys during a core reset
--------------------------

While the core is in reset, and until it is ready again after the release, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low. A response that was already presented (``s_axi_bvalid`` or ``s_axi_rvalid`` high) when the
core reset asserted holds with its payload until it transfers, as the handshake requires. The time from the release to
the readys' rise is not fixed, and a request presented in the first cycle after a reset ends is held by the master
until it is accepted and is then carried out normally.


Resets and requests in flight
=============================

For a core reset, a request is in flight if the slave holds any part of it and has not presented its response at the
first ``axi_clk`` edge that sees the reset warning. A half accepted at that edge counts as held. The warning comes two
``clk`` edges after ``rst_n`` falls and two edges before the core reset asserts, and no response is raised from then
until the core is ready again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - request at the reset
     - core reset alone
     - AXI reset alone
   * - write address or data accepted, not both
     - The missing half is accepted after the release, the write is discarded, and the response is SLVERR.
     - Forgotten, no response is owed.
   * - address and data accepted, response not yet presented
     - The response is SLVERR after the release. The reset clears a register in any case, and a trim word that the
       write was reaching holds its old or its new value, with no other word changed.
     - Carried out. No response is owed.
   * - read address accepted, data not yet presented
     - The response is SLVERR with data 0 after the release.
     - Forgotten, no response is owed.
   * - response presented, not yet transferred
     - Held until it transfers.
     - Withdrawn, since every valid is low in reset.

While ``s_axi_aresetn`` is low, every ready and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and the master must
hold its valids low. With both resets, the AXI reset clears the channel state, so no SLVERR is owed for a request that
the core reset cut off, and the core reset clears the registers. The two may be released in either order. After the
later release the first request is accepted normally.

A core reset also ends the readout and the trim load. ``rd_valid`` falls, a line that was partly sent is not completed,
and the next header after the release is that of line 0. The ADC input, the strobes and ``rd_ready`` are ignored while
the core is in reset.


Readout bus
===========

- A word transfers at a rising edge of ``clk`` at which ``rd_valid`` and ``rd_ready`` are both high.
- ``rd_valid`` never waits for ``rd_ready``. Once ``rd_valid`` is high, ``rd_valid``, ``rd_data`` and ``rd_last``
  hold until the word transfers.
- A line's header is presented at the latest five cycles after the line becomes visible, or in the cycle after the
  previous line's last word transfers if that is later. From its header to its last word, a line transfers a word in
  every cycle that ``rd_ready`` is high.
- ``rd_valid`` is low while no line is visible and while the core is in reset.

Each line is sent as one header word and then 64 data words, in the order of the line strobes. ``rd_last`` is high
on the 64th data word only, and low on the header.

.. list-table:: Words of one line
   :header-rows: 1
   :widths: 20 80

   * - word
     - ``rd_data``
   * - header
     - [31:16] ``line_count``, [15:0] ``frame_line``
   * - data word ``2s``, s = 0 to 31
     - bits [31:0] of strip ``s``'s line word
   * - data word ``2s + 1``
     - bits [63:32] of strip ``s``'s line word, ``rd_last`` high for ``s`` = 31

The line word's fields and the meaning of the two numbers are given in the specification, sections Line word and
Strobes and line numbers.


Strobes and ADC input
=====================

``line_strobe`` and ``frame_strobe`` are captured at every rising edge of ``clk`` at which they are high, and each
such edge is one strobe, so each strobe must be a one-cycle pulse. They act whether or not RUN is set. Which line
strobes are accepted, how lines are numbered and how the first frame strobe aligns the slot counter are given in the
specification, sections Strobes and line numbers and Sample timing.

``adc_data`` is captured at every rising edge of ``clk``. Only words captured while the lanes are running are samples.


Shared resources
================

Where two requests can meet on one address or resource, the outcome is fixed or the order is free as below.
Priorities are given in the specification, section Arbitration on the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - resource
     - requests that meet
     - outcome
   * - line buffer ``t``
     - readout read, collector write
     - Fixed. The readout goes first and the write waits. They never meet on one word, because the readout reads only
       visible lines and the collector writes only into its own line's slot.
   * - line buffer slot
     - line strobe and the transfer of the last word that frees the last slot
     - Fixed. A strobe captured at the edge of that transfer finds all 32 slots taken, so its line is dropped.
   * - trim SRAM
     - AXI read or write, trim loader read
     - The AXI access goes first and the loader waits. An AXI write to a trim word during a load can reach the tile
       before or after the loader passes that word. The order is free, and the tile holds either the old or the new
       word until the next load.
   * - learned SRAM
     - learned writer, AXI read
     - The writer goes first and the read waits. A read of a word that the current pass rewrites returns the old or
       the new value. The order is free.
   * - one register
     - AXI write and AXI read
     - Fixed. A read whose address is accepted at or after the edge that accepts the write's last half returns the
       written value.
   * - a sticky STATUS bit
     - W1C write and the event that sets it, in the same cycle
     - Fixed. The bit is set afterwards.
   * - DROP_COUNT, PILEUP_COUNT
     - clearing write and counted events, in the same cycle
     - Fixed. The counter is cleared and then counts the events of that cycle.
   * - CTRL.TRIM_LOAD
     - a write of 1 while a load runs
     - Fixed. The running load goes on and the write has no other effect.
   * - learned writer
     - frame strobe while it runs
     - Fixed. The pass is not restarted.
   * - tile trim and settings
     - a trim load or settings write while RUN is set
     - The change takes effect at a sample that is not specified.
