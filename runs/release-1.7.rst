Release 1.7
===========

Release 1.7 mends the rerun scheduler's hand-off of long spans, which had slowed the long-span
sector in release 1.5, and changes the mask port's turns at four lanes so that the mixed sector
meets 30,000 / 4 cycles in every order that was run. The two-lane netlist is new, so the block
was laid out again from synthesis. Release 1.6 runs at commit 554a6ea.

Long spans behind long spans
----------------------------

Release 1.5 let a long span go to no lane that held one. On the long-span sector every span is
long, so each lane took its next span only after the last step of the one before and stood
while the first rows of the new span were fetched, about six cycles a span. The sector took
18,684 cycles with two lanes against the 18,456 listed, 12,546 with three and 9,498 with four.

When every lane holds a long span, a long span now goes to a lane whose fetch has asked for every
row of its own long span (commit 585297f). A first version read ``rows_asked`` as it stood, but
that signal falls only a cycle after ``span_valid``, so the next long span went to the same lane
in the following cycle. At four lanes one lane then held a span more than the others at the
end, and the sector took 9,762 cycles. The lane that was handed a span in the cycle before is
no longer counted as done asking.

Four-lane port turns
--------------------

A trace of order D at four lanes on 585297f, whose port turns are those of release 1.6, with
port and lane counters added to a simulation and not kept, showed where the cycles went. After the first cluster the scan took the
merger's turns for 1,023 cycles, and the merger fell about 450 rows behind its bound. Its
catch-up then took about half of the port for 1,500 cycles, in windows of 250 cycles like this
one:

.. code-block:: text

   cycle 2,749  lanes idle 32 24 36 43  port scan 58 write 58 merge 134  scan row 878, bound 872, merger 553

The lanes stood without a span for about a sixth of those cycles. Every cluster start cost
another 300 lane cycles while the scan read the first long spans, and the last cluster left
three lanes idle for the last 150 cycles.

With LANES above three only (commit b207771):

- The scan goes before the merger whenever some lane without a long span has a free place.
- A merger more than 32 rows behind its bound goes first only once its lag exceeds 13/8 of the
  rows that the scan has left to read, or from cycle 512 of a rerun with no long span. The
  output takes 9/8 cycles a row and four lanes step a row of one-position spans in about 2.7,
  so a larger lag would leave the merger sending well after the lanes. Before that, its rows
  are read in the idle port cycles under the next long spans.
- The merger keeps every row written within 64 rows of its next read (8 before).

Variants at four lanes, on the 13 named orders with, where given, the slowest random orders of
release 1.6 (155 runs in all) or of the first full runs of these variants (163):

.. list-table::
   :header-rows: 1

   * - variant
     - runs
     - above 7,500
     - slowest
     - long spans first
   * - the merger first whenever more than 4 rows behind, the scan first only while a lane has
       no span
     - 13
     - A, B, C and D
     - 7,714 (B)
     - 6,761
   * - the merger first once its lag exceeds the rows left to scan, 8 kept rows
     - 155
     - 8
     - 7,660
     - 7,467
   * - the same at 14/8 of the rows left
     - 163
     - 1
     - 7,501
     - 7,499
   * - the same at 13/8 of the rows left, 32 kept rows
     - 163
     - 0
     - 7,490
     - 7,473
   * - the same at 13/8 of the rows left, 64 kept rows (taken)
     - 163
     - 0
     - 7,454
     - 7,452
   * - 14/8 of the rows left, 8 kept rows, with release 1.6's catch-up 1,023 cycles after the
       last long span kept as well
     - 155
     - 21
     - 7,693
     - 7,244

Without the catch-up from cycle 512 in reruns with no long span, the short-span and tail sectors
took 5,593 and 5,602 cycles at four lanes instead of 4,722 and 4,876. With release 1.6's port
turns, a found-span queue of 8 instead of 4 gained up to 58 cycles on order D, and one of 16
failed the bench on a decision for a row that the stepper had not left, so the queue is
unchanged.

Results
-------

Rerun cycles on the simulator (``make bench-lanes``, ``make bench-mixed-orders`` and ``make
bench-mixed-clusters``):

.. list-table::
   :header-rows: 1

   * - sector or order
     - lanes
     - release 1.6 (554a6ea)
     - 585297f
     - release 1.7 (b207771)
   * - long spans
     - 2 / 3 / 4
     - 18,684 / 12,546 / 9,498
     - 18,451 / 12,385 / 9,377
     - 18,451 / 12,385 / 9,360
   * - workload
     - 2 / 3 / 4
     - 9,641 / 6,677 / 5,414
     - 9,540 / 6,615 / 5,378
     - 9,540 / 6,615 / 5,284
   * - short spans
     - 4
     - 5,300
     - 5,300
     - 4,722
   * - tail spans
     - 4
     - 5,055
     - 5,055
     - 4,876
   * - mixed, order A
     - 2 / 3 / 4
     - 14,030 / 9,574 / 7,017
     - 14,002 / 9,561 / 6,991
     - 14,002 / 9,561 / 6,950
   * - mixed, order B
     - 2 / 3 / 4
     - 13,825 / 9,318 / 7,139
     - 13,808 / 9,307 / 7,141
     - 13,808 / 9,307 / 7,092
   * - mixed, order C
     - 2 / 3 / 4
     - 13,794 / 9,330 / 6,936
     - 13,752 / 9,299 / 6,902
     - 13,752 / 9,299 / 6,862
   * - mixed, order D
     - 2 / 3 / 4
     - 13,937 / 9,500 / 7,715
     - 13,880 / 9,463 / 7,693
     - 13,880 / 9,463 / 7,000
   * - mixed, order E
     - 2 / 3 / 4
     - 13,933 / 9,389 / 7,583
     - 13,877 / 9,352 / 7,534
     - 13,877 / 9,352 / 7,116
   * - mixed, order F
     - 2 / 3 / 4
     - 13,744 / 9,292 / 7,573
     - 13,691 / 9,262 / 7,580
     - 13,691 / 9,262 / 6,978
   * - mixed, long spans first
     - 2 / 3 / 4
     - 13,875 / 9,350 / 7,265
     - 13,810 / 9,294 / 7,244
     - 13,810 / 9,294 / 7,452
   * - mixed, long spans last
     - 2 / 3 / 4
     - 14,240 / 9,446 / 6,777
     - 14,169 / 9,390 / 6,735
     - 14,169 / 9,390 / 6,703
   * - mixed, 2,000 random clustered orders
     - 4
     - 6,692 to 7,728, 24 above 7,500
     - not run
     - 6,613 to 7,454

``make bench-mixed-clusters`` on b207771 ran 6,039 runs in 802 s and none failed. At two and
three lanes the random clustered orders take 13,264 to 14,239 and 8,847 to 9,803 cycles.
``make bench-lanes`` passes all 36 runs. Long spans first is the slowest named order at four
lanes and the one that this change slows: the merger is 110 rows behind when its last long span
ends, falls about 630 rows behind over the one-position spans, and catches up over the last
quarter of the rerun while the lanes wait for about an eighth of their cycles.

In ``make probe-model-outside`` at four lanes the long-then-sparse shape takes 6,307 cycles
(6,370 in release 1.6) and still exceeds its corrected limit of 6,229, the short-then-long shape
now meets its limit in both layouts (6,118 and 6,101 against 6,132), and the dense shape with
spans of 480 takes 6,635 cycles (5,981), within 6,793. ``make probe-short-tail`` gives 7,842
cycles (7,858).

Before the mend the bench patch's new checks fail on release 1.6: the long-span sector at 18,684,
12,546 and 9,498 cycles against its listed 18,456, 12,393 and 9,386, and orders D, E and F at four
lanes at 7,715, 7,583 and 7,573 against 7,500.

Synthesis
---------

At two lanes ``make synth`` on 585297f gives 44,207 cells (44,365 in release 1.6) and estimates
the clock missed by 4 ps, and b207771 writes the same netlist (SHA-256 d478e69f…). At four lanes
b207771 gives 88,792 cells and 21,696 registers, 2,688 registers and 56 clock gates more than
585297f for the merger's kept rows, and estimates the clock missed by 5 ps.

Layout and sign-off
-------------------

``make layout`` on 585297f ran every stage from the floorplan in 2 minutes 16 seconds. Sign-off's
slack and electrical checks passed on it (setup +24.9 ps, hold +12.1 ps), but the clocks check
of the whole sign-off run failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 498 s
         fail slew/func/TT: 77.559 ps (at most 60), u_count0.rdata[5]$_DFF_P_/CLK; 2 of 10443 pins over

The leaf ``clknet_leaf_78_clk`` clocked both the count 0 and the mask SRAMs, whose clock pins face
each other across the column gap, and five flops. The clock tree stage now gives each SRAM the
nearest leaf that no other SRAM has taken (commit 0e969bb), and the six SRAMs hang on six leaves.
The layout was run again from the clock tree, and a whole sign-off run of it with ``--record``
ended in SIGNOFF PASS prd (28 passed) and wrote the new figures to ``runs/signoff.csv``
(937353b).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.7
   * - setup, SS
     - +25.7 ps
     - +31.1 ps
   * - hold, FF
     - +11.8 ps
     - +12.0 ps
   * - shift setup
     - +272.1 ps
     - +322.4 ps
   * - add-compare-select loop, tail
     - +90.3, +19.2 ps
     - +99.5, +24.8 ps
   * - port registers from the mean (project check, limit 30)
     - 28.0 ps
     - 9.6 ps
   * - clock skew, worst slew
     - 41.3, 37.3 ps
     - 39.8, 48.4 ps
   * - synthesized cells, starting utilization
     - 44,359, 52.90%
     - 44,201, 52.89%
   * - placed cells, utilization after layout
     - 53,855, 56.3%
     - 53,510, 56.3%
   * - IR drop, power (estimates)
     - 0.65%, 52.8 mW
     - 0.60%, 52.6 mW
   * - sign-off bench, workload, mixed, long spans
     - 10,009, 13,080, 18,684
     - 9,876, 13,085, 18,451

The flow's own timing after the ECO round is -6.8 ps at the slow corner on the router's
extraction, at the output stream's valid, against +31.1 ps in sign-off. The ECO round's setup
repair changed no cell, and its hold repair added 1,351 buffers and resized 271 cells for the
10 ps hold margin. Global routing
left one track of overflow on one edge, and detailed routing ended with no violation.

The mutant draw caught 26 of 30 and 16 of 20, as before. The survivors are 14, 16, 18, 27, 92,
97, 104 and 109 (108 in release 1.6), and ``make mutant_ports`` passes: ``MUTANT PORTS PASS: 8
mutants change no transfer at the ports on 12 runs``.

``make port_traces`` against release 1.3 on b207771 fails as listed in ``port_traces_apb_reset``:
the resets run alone has different transfers, one_to_seven alone sends its transfers in the same
cycles, and the others send the same transfers in other cycles.

Release
-------

``make release`` on commit 937353b took 72 minutes. The sign-off run and the release run ended as
follows, the recorded figures compared:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views check passed, every arc within 0.64 ps of the layout's timing, and so did every project
check and every bad-input check. The routed DEF has the SHA-256 f32f6f53…. A clean checkout of
653e4b8 beside the working tree, with an empty build folder, passed ``make release`` in 79
minutes with the same results and the same routed DEF. The pins of the west
and north edges were placed again with the new netlist, and the integration notes give their new
positions (section "Pins"). ``pclk`` and ``presetn`` are now on M5.

Not run
-------

The four-lane configuration was synthesized and simulated, not laid out. The 2,000 random
clustered orders are random draws, so a four-lane order outside them can still exceed 7,500
cycles. The slowest run, 7,454 cycles, is 46 below the bound, and long spans first is at 7,452.
