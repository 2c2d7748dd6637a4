Lilacwood-PRD interface
=======================

The block has an AXI4-Stream input from the primary detector, an AXI4-Stream output to the
LDPC decoder and an APB slave for configuration and status, with scan ports for test. Both
streams run on ``clk``, and APB runs on ``pclk``, asynchronous to it. What the block computes is
defined in the Lilacwood-PRD specification. This document gives what is seen at each port and
register.

Ports
-----

The module is ``prd_top`` with the parameter ``LANES`` (2, legal values 2 to 4), and its ports
are in this order.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, asserted and released synchronously to ``clk``
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - west
     - four positions of a read
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a read
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - west
     - first beat of the first read of a new sector
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - input beat accepted, ANDed with the raw ``rst_n``
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - east
     - 16 positions of a result
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - output beat valid, ANDed with the raw ``rst_n``
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - last beat of a result
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - east
     - first beat of a result
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - output beat accepted by the decoder
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - 1
     - pclk
     - north
     - APB reset, active low, asserted and released synchronously to ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - north
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - north
     - byte address, bits 1 and 0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - north
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - north
     - transfer complete, cleared by the first ``pclk`` edge that samples ``presetn`` low
   * - ``pslverr``
     - out
     - 1
     - pclk
     - north
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan enable and clock-gate test enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - north
     - chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     -
     - north
     - chain outputs

The scan chains exist only in the netlist. In the RTL ``scan_in`` is unused and ``scan_out`` is
tied to 0. In the netlist each ``scan_out`` is driven by the last flop of its chain, so it
toggles in functional operation and must not be read as a constant.

Sector length
-------------

The sector length is set by SECTOR.UNITS_M1 in units of 144 positions. With U = UNITS_M1 + 1, a
sector has 144 U positions in 8 U rows, a read is 36 U input beats, and a result is 9 U output
beats. The default U = 256 gives 36,864 positions, 9,216 input beats and 2,304 output beats.

Input stream
------------

Byte i of input beat b (bits 8i+7 to 8i) carries position 4b+i of the read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of byte i
     - content
   * - 5 to 0
     - equalized sample, two's complement
   * - 6
     - hard decision
   * - 7
     - ignored

A beat is accepted in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` is high in every state except BUSY, so the block takes one beat in every cycle
through a whole read and the detector may insert idle cycles at will. ``s_axis_tlast`` and
``s_axis_tuser`` are read only on accepted beats.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - state
     - tready
     - accepted beat
   * - WAIT_SECTOR
     - 1
     - without ``tuser``, dropped. With ``tuser``, starts the first read of a new sector.
   * - IDLE
     - 1
     - with ``tuser``, starts the first read of a new sector. Without it, starts the next read of
       the current sector.
   * - READ
     - 1
     - counted and checked, the last one moves to BUSY
   * - DROP
     - 1
     - dropped, and a beat with ``tlast`` moves to WAIT_SECTOR
   * - BUSY
     - 0
     - none

The input is in WAIT_SECTOR after a core reset. After the last beat of a read is accepted,
``s_axis_tready`` is low from the next cycle up to and including the cycle in which the last
beat of the result is accepted, and the input is in IDLE from the cycle after that.

Framing
~~~~~~~

Every accepted beat of a read, the first included, is checked against the beat count of the
sector length. A framing error is any of the following:

* ``tlast`` on a beat before the counted last beat,
* no ``tlast`` on the counted last beat,
* ``tuser`` on a beat other than the read's first.

A framing error abandons the read and the sector. No result is sent, STATUS.READS becomes 0, or
1 where the erroneous beat starts a new sector's read, STATUS.FRAME_ERR is set, and the next read
must be a first read. The erroneous beat decides how the input recovers:

* A beat with ``tuser`` after the first beat of a read is taken at once as the first beat of a
  new sector's first read, and is not checked again, so a ``tlast`` on it is ignored.
* Otherwise a beat with ``tlast`` ends the dropping, and the input goes to WAIT_SECTOR. This
  includes a read's first beat that carries ``tlast``, with or without ``tuser``.
* Otherwise the input goes to DROP and drops beats up to and including the next ``tlast``,
  whatever ``tuser`` they carry.

An early ``tlast`` followed at once by a new sector therefore loses nothing of the new sector,
and neither does a ``tuser`` in the middle of a read.

Output stream
-------------

Output beat o of a result carries positions 16o to 16o+15. Position 16o+j has its decision in
bit 2j and its pinned flag in bit 2j+1. The decision of a pinned position is its pinned value,
and that of a disputed position is the trellis decision, both as the reference model gives them
for every lane count and every arrangement of spans. ``m_axis_tuser`` is 1 on beat 0 of every
result and ``m_axis_tlast`` on beat 9 U - 1.

Every read that ends without a framing error gives one result, in order, the overflow reads
included. A beat is sent in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` are stable while ``m_axis_tvalid`` is
high and the beat is not yet taken, and are undefined while ``m_axis_tvalid`` is low. The only
exception is a core reset, which drops ``m_axis_tvalid`` in the middle of a result. A decoder
discards an incomplete result when it sees ``m_axis_tuser``.

Backpressure on ``m_axis_tready`` delays only the output. The lanes and the mask writes go on,
the result and its order are unchanged, and the rerun time grows by the cycles in which the
block waited for the decoder.

APB
---

The slave follows APB with wait states and error response, without ``pprot`` and ``pstrb``, so every
write is a whole word. Each access is passed to the register file in the ``clk`` domain by a
four-phase request and acknowledge. ``pready`` therefore comes after a number of wait states
that depends on the phase of the two clocks. With the core out of reset, a transfer completes
within 12 ``pclk`` cycles of its setup phase, counted from the ``pclk`` edge that samples the setup
phase to the edge that samples ``pready``. ``prdata`` and ``pslverr`` are valid in the cycle in
which ``pready`` is high, and ``prdata`` is 0 on writes.

A transfer ends with ``pslverr`` high in exactly two cases, and then has no effect and returns
``prdata`` = 0:

* its address is unmapped (any word address above 0x018),
* the bridge sees the core in reset (see Resets below).

A write to a read-only register or field is ignored with ``pslverr`` low. ``pclk`` may be
stopped between transfers.

Registers
~~~~~~~~~

Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 53 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CONFIG
     - RO
     - [2:0] LANES, the lane count
     - ``LANES``
   * - 0x004
     - SECTOR
     - RW
     - [7:0] UNITS_M1, sector length in units of 144 positions, minus one
     - 0x000000FF
   * - 0x008
     - THRESH_A
     - RW
     - threshold T(n) for n = 1 to 8 at bits 4(n-1)+3 to 4(n-1)
     - 0x87654321
   * - 0x00C
     - THRESH_B
     - RW
     - threshold T(n) for n = 9 to 15 at bits 4(n-9)+3 to 4(n-9)
     - 0x0FEDCBA9
   * - 0x010
     - TAPS_A
     - RW
     - h0 [5:0], h1 [13:8], h2 [21:16], h3 [29:24], each 6-bit two's complement
     - 0x00040804
   * - 0x014
     - TAPS_B
     - RW
     - h4 [5:0], 6-bit two's complement
     - 0x00000000
   * - 0x018
     - STATUS
     - RO, W1C
     - [0] FRAME_ERR (W1C), [1] OVERFLOW (W1C), [7:4] READS, [8] BUSY
     - 0x00000000

The threshold defaults are T(n) = n, and the tap defaults are h0 = 4, h1 = 8, h2 = 4, h3 = 0
and h4 = 0.

FRAME_ERR is set by a framing error. OVERFLOW is set when the first beat of a read is accepted
while 15 reads have been voted, and stays set if the read is then abandoned. A first beat that
carries ``tlast`` is a framing error and sets only FRAME_ERR. Writing 1 to either bit clears it,
and writing 0 leaves it. READS is the number of reads voted in the current sector (0 to 15),
counting a read from the acceptance of its first beat. BUSY is 1 from the acceptance of a read's
first beat until the last beat of its result is accepted, or until a framing error abandons the
read.

The thresholds, the taps and the sector length are sampled when the first beat of a read is
accepted, the sector length only on the first read of a sector. A write therefore never
changes a read in progress, and a new SECTOR value takes effect with the next first read.

Resets
------

Both resets must be asserted and released synchronously to their own clock, within their input
delays (400 ps for ``rst_n`` and 2.5 ns for ``presetn``). ``rst_n`` must stay low for at least 20
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. Both must be low from power-up until
their clock runs and the minimum length has passed. An APB transfer must not start before
``clk`` has run three edges with ``rst_n`` low. An earlier one can wait until then.

Core reset
~~~~~~~~~~

``s_axis_tready`` and ``m_axis_tvalid`` are 0 in every cycle in which ``rst_n`` is 0, from the
first instant, because they are gated by the raw reset at the port.

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled 1, and E2, E3 and E4 the
edges after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - seen at the ports
   * - before E3
     - ``s_axis_tready`` = 0 and ``m_axis_tvalid`` = 0
   * - from E3 to E4
     - ``s_axis_tready`` = 1, input in WAIT_SECTOR
   * - at E4
     - the first beat can be accepted
   * - later
     - ``m_axis_tvalid`` stays 0 until a result is produced

A core reset abandons any read, rerun or result in progress. Beats before E4 are not accepted,
and after E4 the input drops beats until one carries ``tuser``. A result cut off by the reset is
never completed, and the next result starts with ``m_axis_tuser``. Every register returns to its
reset value, including the configuration.

The bridge learns of the core reset through a synchronizer. The register file's reset register
is set at the third ``clk`` edge at which ``rst_n`` is 0 and clears at E3, and the bridge follows
it within three ``pclk`` edges each way. A transfer that completes at the fourth ``pclk`` edge
after the ``clk`` edge that sets the reset register, or later, ends with ``pslverr`` = 1 until the
bridge sees the reset end. While the bridge sees the core in reset, every transfer completes
with ``pready`` = 1, ``pslverr`` = 1, ``prdata`` = 0 and no effect, and a transfer that was waiting
for the core is completed the same way. A transfer in the first ``pclk`` cycles after
``rst_n`` rises may therefore end either way, and both outcomes are correct. Every transfer that
starts after the fourth ``pclk`` edge after E3 is served normally.

APB reset
~~~~~~~~~

Let P1 be the first rising edge of ``pclk`` at which ``presetn`` is sampled 1, and P2 the next.
``pready`` is 0 from the second edge that samples ``presetn`` low up to P2, so a transfer can
complete at P3 at the earliest. A transfer whose setup or access phase lies in that time is held
and completes normally afterwards. The first edge that samples ``presetn`` low clears ``pready``,
so at that edge ``pready`` still shows the bridge's state, and a transfer that the bridge has
already answered completes there. At power-up ``pready`` is unknown up to that edge. The APB
reset clears only the bridge, so the stream ports, the registers and any read or result in
progress are not affected.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APB write to a configuration register, and the first beat of a read accepted at about the
       same time
     - A write that completed on APB before the beat was accepted is seen by that read. A write
       whose setup phase starts after it is not. Between the two the order is free.
   * - W1C clear of FRAME_ERR or OVERFLOW in the cycle in which the flag is set
     - The flag stays set.
   * - APB transfer in flight at a core reset
     - It may or may not take effect. A write that took effect before a core reset is undone by
       the reset in any case.
   * - APB transfer in flight at an APB reset
     - A transfer that the master holds completes normally and takes effect: at the first
       ``pclk`` edge that samples ``presetn`` low if the bridge has already answered it, otherwise
       after P2, a write that had already taken effect being written again. One that the master
       abandons may or may not take effect.
   * - input beat in flight at a core reset
     - not accepted (``s_axis_tready`` is 0 while ``rst_n`` is 0)
   * - output beat in flight at a core reset
     - withdrawn, and its result is abandoned
   * - output backpressure during a rerun
     - The rerun continues and only the output waits. The next read is accepted after the last
       output beat.
   * - scheduler read, decision writes and merger read on the mask SRAM port
     - Not visible at the ports. The port may grant them in any order with the same result,
       because the scheduler reads every row before any decision is written to it, and the
       merger reads a row only after every write to it has been granted.
   * - a read arriving while the previous result is still being sent
     - held by ``s_axis_tready`` = 0 until the cycle after the last output beat is accepted
