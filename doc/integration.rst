Lilacwood-PRD integration
=========================

Lilacwood-PRD is the pinned-bit retry detector of the read channel. It is a flat ASAP7 block with
the top module ``prd_top``, built with two trellis lanes (CONFIG.LANES reads 2), each with a
pipelined tail, five span places and a list of ten spans, and six ``fakeram7_2048x39`` SRAMs. It
takes the AXI4-Stream of the primary detector on ``clk``, sends one to the LDPC decoder on the
same clock, and is
configured over APB on ``pclk``. What the block computes is defined in the Lilacwood-PRD
specification, and its ports and registers in the Lilacwood-PRD interface. This document gives what
the SoC needs to place, supply, clock, reset, test and time the block.

The block handed off is release 1.7, a full layout of the RTL from synthesis to the routed
database. Its sign-off run and release run ended in SIGNOFF PASS. One sector still misses the
requirement's literal rerun bound (see Known limits). Every table names the run that its figures
come from, and the runs are listed under Sources.

Outline and orientation
-----------------------

.. figure:: layout.png
   :width: 96px
   :align: right

   The layout of release 1.7, north up.

The block is a strip in the read-channel row, with the primary detector to its west and the LDPC
decoder to its east. Its outline is 7:1 with the long axis north to south, and it is placed
unrotated (orientation N). The input stream, ``clk`` and ``rst_n`` lie on the west long edge at
mid-height, the output stream on the east long edge at mid-height, and APB, ``pclk``,
``presetn`` and scan on the north short edge. The south edge has no pins.

Figures from the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 87.48 um by 599.94 um (52,483 um2)
   * - core
     - 85.32 um by 597.78 um, 1.08 um inside every die edge
   * - placed cells
     - 53,510, tap, fill and decap cells aside
   * - standard-cell area
     - 8,213 um2, tap cells aside (172 um2)
   * - utilization, cells and SRAMs over the core
     - 55.9%, or 56.3% with the tap cells (52.9% at the start)
   * - signal routing
     - M2 to M7
   * - supply routing
     - M1, M2, M5, M8 and M9 (see Power)

The SRAMs stand in two columns against the west and east core edges. The GDS holds them as empty
cells (see Hand-off views), and the SoC places the SRAM layout at these positions. Positions are
the lower-left corner of the placed macro, from the die origin.

Figures from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 26 18 32 24

   * - instance
     - memory
     - lower-left corner (um)
     - orientation
   * - ``u_sample0.u_macro``
     - sample 0
     - 1.080, 407.792
     - S
   * - ``u_sample1.u_macro``
     - sample 1
     - 1.080, 216.672
     - FN
   * - ``u_sample2.u_macro``
     - sample 2
     - 1.080, 25.584
     - FN
   * - ``u_count0.u_macro``
     - count 0
     - 66.070, 407.792
     - FS
   * - ``u_mask.u_macro``
     - mask
     - 66.070, 216.672
     - N
   * - ``u_count1.u_macro``
     - count 1
     - 66.070, 25.584
     - N

Each macro is 20.33 um by 166.6 um.

Pins
----

The stream pins are placed within a band 40 um high centred on the core's mid-height, and the
north pins along the north edge. Pins on one layer are at least 0.128 um apart, and all pins are
2 um clear of the corners.
Each pin is a single rectangle on the die edge, and the abstract gives the exact rectangle of
each. Ranges below are pin centres, from the die origin.

Figures from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 9 21 30 10 16 14

   * - side
     - interface
     - ports
     - layer
     - position (um)
     - pin (um)
   * - west
     - input stream, core clock and reset
     - ``clk``, ``rst_n``, ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tready``
     - M6
     - y 280.080 to 285.072, ``clk`` at 283.664
     - 0.069 x 0.032
   * - east
     - output stream
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tready``
     - M6
     - y 280.080 to 284.560
     - 0.069 x 0.032
   * - north
     - scan inputs
     - ``scan_in[16:0]``
     - M5, M7
     - x 2.028 to 3.088
     - see below
   * - north
     - unused address bits
     - ``paddr[1:0]``
     - M5, M7
     - x 3.180 to 3.216
     - see below
   * - north
     - scan outputs
     - ``scan_out[16:0]``
     - M5, M7
     - x 38.032 to 39.568
     - see below
   * - north
     - APB, bus clock and reset, scan enable
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:2]``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``, ``scan_en``
     - M5, M7
     - x 39.900 to 53.776, ``scan_en`` at 38.800, ``pclk`` at 46.236
     - see below

North pins are on M5 (0.024 um by 0.084 um) or M7 (0.032 um by 0.069 um). ``scan_en`` is on
M7, and ``pclk`` and ``presetn`` are on M5. The block has 192 signal pins and the two supply
pins.

Power
-----

The block has one supply domain with the rails VDD and VSS. Its supply pins are the M9 straps of
its grid, eight on each rail, which run nearly the full height of the die. M8 and M9 carry no
signals. Pitches are those of one rail.

Figures from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 16 20

   * - layer
     - shapes
     - width (um)
     - pitch (um)
     - direction
   * - M1, M2
     - rails along every row
     - 0.018
     - 0.54
     - horizontal
   * - M5
     - straps over the core, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
     - vertical
   * - M5
     - straps over each SRAM, on its horizontal M4 supply bars
     - 0.12
     - 2.7
     - vertical
   * - M8
     - mesh, VDD and VSS 1.6 um apart
     - 1.6
     - 10.8
     - horizontal
   * - M9
     - mesh and supply pins, VDD and VSS 1.6 um apart
     - 1.6
     - 10.8
     - vertical
   * - M9 pins
     - VDD centred at x = 6.28 + 10.8 k, VSS at x = 3.08 + 10.8 k, for k = 0 to 7, from
       y = 1.071 to 598.869
     - 1.6
     - 10.8
     - vertical

The static IR drop was computed for VDD and VSS bumps that the SoC places over the block in a
checkerboard. The bump positions below are taken from the die origin, and a bump feeds only the
straps of its rail.

Assumptions of the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - assumption
     - value
   * - bump grid
     - 25 um along both axes, first bump centred at x = 12.5 um, y = 12.5 um
   * - rail of a bump
     - VDD where column + row is even and VSS otherwise, which gives each rail a 50 um pitch
       along both axes
   * - pad
     - 16 um square
   * - feed points
     - three points on every M9 strap of the bump's rail that passes under its pad, level with
       the pad centre and 5.33 um above and below it (180 on VDD, 144 on VSS)
   * - SRAM power
     - 4 mW each, at full access
   * - logic power
     - from the activity of the workload run

Figures from the sign-off run. All three are estimates (see Estimates).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - rail
     - static drop
     - limit
     - worst point (um)
   * - VDD
     - 0.54% (3.81 mV)
     - 2%
     - 24.33, 116.91
   * - VSS
     - 0.60% (4.17 mV)
     - 2%
     - 24.49, 322.92
   * - power, workload, TT
     - 52.6 mW
     -
     -

The 2% limit of each rail belongs to the block alone. It is measured from ideal supplies at the
feed points, and because the block is flat none of it is handed on to a sub-block. The SoC's
drop, from its supply through the package and bumps down to the feed points, is not part of it
and adds to it on each rail. The SoC therefore holds its own drop to its total budget less the
block's 2%. The block's full 2% should be counted rather than its measured drop, because that
figure rests on the estimated SRAM power.

The figure holds only for bumps at the positions above. With another bump pitch or offset the
feed points change, and the IR check of the sign-off must be run again with feed points written
for the SoC's bumps.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 200 MHz, and the two are asynchronous. Every path
between them lies inside the block, passes through a synchronizer or is qualified by one, and is
bounded to one ``clk`` period whatever the tree latencies. The SoC therefore needs no phase or
latency relation between the two clocks. Each clock has one buffered tree. The ``clk`` tree is
driven from the west pin and reaches every register and SRAM clock pin. The ``pclk`` tree drives
only the APB bridge and its synchronizers. Both clocks run at 100 MHz during scan shift.

The block was timed with 30 ps setup and 8 ps hold uncertainty on both clocks, with 5% OCV on
cells and wires. The SoC's clock jitter at the block's pins must fit within that uncertainty.

The arrival at a register is taken midway between its early and late arrival. The sign-off
figures count from an ideal edge at the input of the ``BUFx4_ASAP7_75t_R`` that the constraints
place on each clock port. The column "mean from the pin" leaves that driver out. Port registers
are those that face a port, and their column gives the one farthest from the mean.

Figures from ``make clock_arrivals`` on the routed layout, which times every register and SRAM
clock pin at each corner on the router's extraction (10,363 pins on ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 13 12 13 12 14 16

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - mean from the pin (ps)
   * - ``clk``
     - SS
     - 292.3
     - 310.6
     - 335.8
     - 43.5
     - 10.8
     - 295.4
   * - ``clk``
     - FF
     - 162.3
     - 171.8
     - 185.4
     - 23.1
     - 6.0
     - 163.9
   * - ``pclk``
     - SS
     - 72.0
     - 72.6
     - 73.7
     - 1.7
     - 1.1
     - 67.6
   * - ``pclk``
     - FF
     - 38.5
     - 39.1
     - 40.0
     - 1.5
     - 0.9
     - 36.4

The port budgets of the specification (section "Timing budgets") count from the mean arrival at
the block's registers. The SoC must balance ``clk`` so that the registers of the primary detector
and the LDPC decoder that face the streams are clocked at the block's mean arrival, at SS and at
FF alike. In other words, the block's ``clk`` pin is a sink whose insertion delay is the mean
from the pin in the table. The same holds for ``pclk`` and the APB master. The remaining spread
of the port registers is inside the block's budgets.

Resets
------

Both resets are active low and are asserted and released by the SoC synchronously to their own
clock. The block synchronizes each through two flops and acts on it synchronously, except that
the handshake outputs are gated by the raw reset at the port. The lengths below come from the
specification, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - reset
     - clock
     - input delay after the clock edge
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 0 to 400 ps
     - 20 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - 0 to 2.5 ns
     - 4 ``pclk`` cycles

Both resets must be low from power-up until their clock runs and their minimum length has
passed. They may be asserted alone or together, and each then needs only its length. A core
reset shorter than its minimum can leave the APB bridge waiting for an acknowledge that never
comes.

E1 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high, and E2 to E4 are the
edges after it. P1 is the first rising edge of ``pclk`` at which ``presetn`` is sampled high, and
P2 and P3 the edges after it. The cycles seen at each port are given in the Lilacwood-PRD
interface, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - ``rst_n`` low
     - after ``rst_n`` rises
     - ``presetn`` low
     - after ``presetn`` rises
   * - ``s_axis_tready``
     - 0 from the first instant. A beat in flight is not accepted.
     - 1 from E3, and the first beat can be accepted at E4. Beats are dropped until one carries
       ``s_axis_tuser``.
     - not affected
     - not affected
   * - ``m_axis_tvalid`` and the output beat
     - 0 from the first instant. A result in progress is abandoned and never completed.
     - 0 until a result is produced. The next result starts with ``m_axis_tuser``.
     - not affected
     - not affected
   * - ``pready``, ``pslverr``, ``prdata``
     - Once the bridge sees the core reset, three ``clk`` edges and up to three ``pclk``
       edges after ``rst_n`` falls, every transfer completes with ``pslverr`` = 1,
       ``prdata`` = 0 and no effect. A transfer that completes at the fourth ``pclk`` edge after
       the ``clk`` edge that sets the reset register, or later, ends with ``pslverr`` = 1.
     - A transfer that starts after the fourth ``pclk`` edge after E3 is served normally.
     - ``pready`` = 0 from the second ``pclk`` edge that samples ``presetn`` low. The first such
       edge clears it, and a transfer that the bridge has already answered completes there. At
       power-up ``pready`` is unknown up to that edge.
     - ``pready`` = 0 up to P2. A held transfer completes normally, at P3 at the earliest.
   * - registers
     - return to their reset values, configuration included
     - reset values until written
     - keep their values
     - keep their values

A transfer in flight at either reset may or may not take effect. An APB reset clears only the
bridge, and the streams and any read or result in progress go on.

Scan
----

Scan is full. Every flop is a scan flop on one of 17 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``. Both ends of every chain
lie near the scan pins at the north end, and no chain ends on the first flop of a synchronizer.

In shift, ``scan_en`` is 1 and both clocks run at 100 MHz. The ports of a chain are timed
against its clock with 2.0 ns of input and output delay, which is the tester's budget.
``scan_en`` is also the test enable of the clock gates, which keeps the gated clocks running
during shift, and it has a buffer tree of its own. Capture runs at the shift rate with
``scan_en`` at 0, and its setup is covered by the functional constraints. Hold between ``clk``
and ``pclk`` is timed in no mode, so the two clocks are pulsed in separate capture cycles, or the
registers that receive a crossing are masked. In functional
operation ``scan_en`` must be held at 0.

A chain that inverts gives at ``scan_out`` the complement of the bit shifted in.

Figures from the chain trace of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flops
     - polarity
   * - 3, 6, 9, 12 and 15
     - ``clk``
     - 648
     - non-inverting
   * - the other 11 of 0 to 15
     - ``clk``
     - 647
     - inverting
   * - 16
     - ``pclk``
     - 86
     - non-inverting
   * - all
     -
     - 10,443
     -

In the netlist each ``scan_out`` is driven by the last flop of its chain. It therefore toggles
during functional operation and carries no defined value there, although the RTL ties it to 0.
Only the shift through every chain has been simulated on the netlist. No test patterns or fault
coverage are delivered with the block.

Hand-off views
--------------

``make views`` writes the views from the routed layout into ``build/prd/views/``. The GDS is
written by ``make layout`` and copied into the views. Each view below is of the layout named
under Sources.

.. list-table::
   :header-rows: 1
   :widths: 17 23 26 14 20

   * - view
     - file
     - serves
     - corner
     - made from
   * - GDS
     - ``prd_top.gds``
     - final merge, DRC and LVS of the SoC
     -
     - routed DEF and the standard cells' GDS
   * - abstract LEF
     - ``prd_top.lef``
     - floorplan, placement and routing of the SoC
     -
     - routed database
   * - netlist
     - ``prd_top.v``
     - gate-level simulation, equivalence check, flat static timing with the SPEF
     -
     - routed database
   * - Liberty, slow
     - ``prd_top_slow.lib``
     - static timing of the SoC, setup
     - SS, 0.63 V, 100 C
     - routed database with the slow SPEF, functional SDC without the input driving cell, SS
       libraries alone
   * - Liberty, fast
     - ``prd_top_fast.lib``
     - static timing of the SoC, hold
     - FF, 0.77 V, 0 C
     - routed database with the fast SPEF, functional SDC without the input driving cell, FF
       libraries alone
   * - SPEF, slow and fast
     - ``prd_top_slow.spef``, ``prd_top_fast.spef``
     - flat static timing with the netlist
     - one RC corner
     - extraction of the routed database in each corner's session
   * - SDC, functional
     - ``prd_top_func.sdc`` (also ``prd_top.sdc``)
     - the block's constraints and port budgets in ``func``
     - all
     - the functional constraints as committed
   * - SDC, shift
     - ``prd_top_shift.sdc``
     - the block's constraints in ``shift``
     - all
     - the shift constraints as committed

The SPEF and the Liberty view of a corner are written in a session of their own, one corner at a
time, with only that corner's cell libraries loaded, since a view written with both corners loaded
took the slow clock-to-output. The session extracts the routed database, writes the SPEF and reads
it back before it writes the model, so the model holds the wire parasitics of its SPEF. Its SDC
leaves out the input driving cell, because a timing model would fold the clock port's driver into
each arc and the SoC sets its own drivers. The SRAM's typical view is used at both corners with the
derate of the constraints. The models are of ``func`` with ``scan_en`` held at 0, so ``scan_en``
and ``scan_in`` have no arcs and ``scan_out`` has only a clock-to-output arc. Scan is timed in the
SoC from the netlist, the SPEF and the shift SDC. Bits 7, 15, 23 and 31 of ``s_axis_tdata`` reach
no register and have no arc either. The model leaves out path exceptions given with ``-through`` or
``-to``, which can make it tighter than the block.

The views check passes on the abstract, both SPEF files, the LVS section and the constraints,
and on the Liberty comparison, which allows 3 ps on each arc of the stream ports. The router
times the inputs of a gate that share one net as switching together unless told otherwise,
where static timing in the SoC takes each input alone, and the models are written with each
input timed alone so that they agree with it. Every arc lies within 0.64 ps of static timing of
the routed layout with the SPEF, at both corners, in the views check of release 1.7. The worst is
the slow corner's minimum clock-to-output arc of ``m_axis_tdata[24]``. The LVS section of the
check takes over the result of the LVS check of the release run, which passed.

Both SPEF files come from one set of the platform's extraction rules and differ only in node
numbering. The fast corner therefore has the same RC as the slow one. The sign-off timing uses
one set of RC rules at every corner as well.

The SDC files source the SDC procedures of the sign-off command (``at_mean_arrival``), which set
each port delay against the register nearest the mean clock arrival. A session that reads them
needs those procedures and the variable ``clock_tree_built`` set to 1, or the port delays fall
back to the ideal clock edge. With ``timing_view`` set to 1 the functional SDC leaves out the
driving cell.

The GDS holds the six SRAMs as empty cells, because ``fakeram7_2048x39`` has an abstract and no
layout. DRC and LVS of the block took them as black boxes with their LEF pins. The netlist
leaves out fill, decap and tap cells.

Estimates
---------

The SRAM has one Liberty view, at the typical corner. Both mode constraints use it at SS and FF
with a 10% derate (0.90 early, 1.10 late). The figures that rest on it are estimates:

* the timing of every path to or from an SRAM, in sign-off and in the Liberty views of the block,
* the SRAMs' share of the power,
* the static IR drop, which takes 4 mW for each SRAM.

The workload power also comes from activity without cell delays and leaves out glitch power.

Rerun throughput
----------------

The rerun requirement bounds a sector with half its positions disputed, in spans of up to 512
positions, at 30,000 / LANES cycles, which is 15,000 with two lanes. It is read as a sector whose
spans hold half its positions, with short pinned runs inside the spans counted with them
(specification, section "Throughput"). Where the table gives a model, the sector is held to the
specification's stepped-position model or to its corrected model instead.

Figures from the sign-off run, two lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - sector
     - bound
     - rerun cycles
   * - workload
     - 15,000
     - 9,876
   * - short spans
     - 15,000
     - 9,442
   * - four-position
     - 15,000
     - 9,266
   * - mixed
     - 15,000, model 14,736
     - 13,085
   * - one to seven
     - 15,000
     - 10,096
   * - tail decisions
     - 15,000
     - 9,340
   * - lane choice at a rerun start
     - model, 897
     - 646
   * - long spans
     - model, 19,268
     - 18,451, a miss against 15,000, within its listed 18,456
   * - pinned end, long and one-position spans
     - model, 7,190
     - 6,967
   * - pinned end, spans of 512
     - corrected model, 6,399
     - 5,620

The mixed sector holds 4,580 spans of one position, one of 28 and 27 of 512, each after four
pinned positions, and is the limiting case for the cost of a span. Every order of its spans must
meet the bound. Its figures at two, three and four lanes are given below, each against
30,000 / LANES. The simulator's random sequence differs from the sign-off's, so its two-lane
figures differ from the sign-off run's.

Figures from the mixed-order runs (``make bench-mixed-orders``).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - order of the spans
     - two lanes
     - three lanes
     - four lanes
   * - bound
     - 15,000
     - 10,000
     - 7,500
   * - long spans first
     - 13,810
     - 9,294
     - 7,452
   * - long spans last
     - 14,169
     - 9,390
     - 6,703
   * - random, seed 1
     - 13,422
     - 8,985
     - 6,995
   * - random, seed 2
     - 13,321
     - 8,925
     - 6,882
   * - random, seed 3
     - 13,362
     - 9,172
     - 7,158
   * - random, seed 4
     - 13,157
     - 8,938
     - 6,933
   * - random, seed 5
     - 13,045
     - 8,977
     - 6,932
   * - random, seed 6
     - 13,832
     - 9,151
     - 6,994

With its long spans in clusters the sector costs more, since a long span is handed only once the
scan has read to its end, and the lanes drain while the scan reads a cluster. At four lanes the
mask port binds too, since the merger falls behind while lanes step long spans (specification,
section "Throughput"). In the orders A, B, D, E and F the clusters follow the given counts of
one-position spans (specification, section "Bench patch"), and even clusters lie in the middle
of equal shares of them, the smaller first.

Figures from the clustered runs (``make bench-mixed-clusters``).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - clusters of the long spans
     - two lanes
     - three lanes
     - four lanes
   * - bound
     - 15,000
     - 10,000
     - 7,500
   * - A, nine clusters
     - 14,002
     - 9,561
     - 6,950
   * - B, twelve clusters
     - 13,808
     - 9,307
     - 7,092
   * - C, four even clusters
     - 13,752
     - 9,299
     - 6,862
   * - D, five clusters
     - 13,880
     - 9,463
     - 7,000
   * - E, three clusters
     - 13,877
     - 9,352
     - 7,116
   * - F, three clusters
     - 13,691
     - 9,262
     - 6,978
   * - three even clusters
     - 13,706
     - 9,431
     - 6,803
   * - six even clusters
     - 13,818
     - 9,210
     - 7,091
   * - seven even clusters
     - 14,029
     - 9,251
     - 7,103
   * - eight even clusters
     - 13,704
     - 9,631
     - 7,085
   * - nine even clusters
     - 13,447
     - 9,768
     - 7,094

Over 2,000 random clustered orders at each lane count, of 1 to 14 clusters placed at random, the
sector takes 13,264 to 14,239 cycles at two lanes, 8,847 to 9,803 at three and 6,613 to 7,454 at
four. Every run meets the bound and the stepped-position model (14,736, 10,128 and 7,824
cycles).

Known limits
------------

The long-span sector is half disputed in spans of up to 512, yet its spans hold 36,576
positions. No design that steps one position a cycle can meet the requirement's literal bound
on it, so it is held to the stepped-position model instead. It meets that model (18,451
cycles against 19,268) and is listed as a miss against 15,000 cycles, held by the bench to its
listed 18,456 cycles with two lanes.

The corrected rerun model bounds the testbench's sectors but not every sector. The
specification (section "Throughput") gives shapes that exceed it at two or three lanes, and two
that also exceed it at four, with their figures.

A pinned stretch that ends one row before the sector end is not skipped. It takes 7,858 cycles
against the stepped-position limit of 7,191 and stays within the corrected limit of 8,357
(``make probe-short-tail``, a probe outside the judged bench, on the simulator).

The sign-off checks also have these limits:

* DRC ran on 108 of the die's 540 windows.
* The kit has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, and no
  device was extracted.
* The kit has no antenna rules, and antennas are unchecked.

Sources
-------

The runs of the routed layout were made on commit 937353b.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - name
     - run
   * - sign-off run
     - The sign-off run of ``make release`` on configuration ``signoff/prd.toml``, which ended in
       SIGNOFF PASS (29 checks passed, the recorded figures compared).
   * - release run
     - The sign-off command's release run (``--release``) of the same ``make release``, which
       ended in SIGNOFF PASS (29 checks passed).
   * - routed layout
     - The full layout of the RTL (``build/prd/7_eco.*``) that the sign-off run judged: the
       routed database after the flow's timing repair on the extracted wires.
   * - views
     - ``make views`` and the views check of ``make release`` on the routed layout.
   * - chain trace
     - The chain trace of the scan shift check, on the netlist of the routed layout.
   * - clock arrivals
     - ``make clock_arrivals`` on the routed layout, which times every register and SRAM clock
       pin at both corners on the router's extraction.
   * - mixed-order runs
     - ``make bench-mixed-orders`` at commit b207771, on the simulator, whose random sequence
       differs from the sign-off's.
   * - clustered runs
     - ``make bench-mixed-clusters`` at commit b207771, on the simulator.
