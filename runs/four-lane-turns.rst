Four-lane port turns
====================

Release 1.5 left the mixed sector above 30,000 / 4 = 7,500 cycles at four lanes in order A
(7,619) and in 144 of 2,000 random clustered orders. Release 1.6 changes the mask port's turns
at four lanes only. Its two-lane synthesized netlist is the same file as release 1.5's, so the
layout of release 1.5 is the one handed off.

Cause
-----

Counters on the lanes and the mask port, added to a simulation of order A at four lanes (commit
829a6b1) and not kept, showed the port, not the lanes, as the limit. The lanes stood without a
span for 2,908 lane cycles in all, and the port was idle in 1,634 of the first 7,500 cycles of
the rerun, mostly while every lane stepped a long span. On rows of one-position spans each row takes a scan read, a write and a merger read.
Behind a cluster of long spans the merger was behind its bound, and between two clusters its
turns, and its catch-up 512 cycles after the last long span, took the scan's reads. Between
cycles 2,000 and 3,000, in a stretch of short spans, the merger had 87 to 131 port cycles in
every 250 and the scan 61 to 79, and the four lanes stepped 217 to 288 spans in every 250
cycles, against the 1.3 a cycle that they can take.

Change
------

With LANES above three only (commit 5bfe5ed):

- While a lane has held a long span in the last 1,023 cycles, the scan also takes the merger's
  turn whenever some lane without a long span has a free place. The rows that the merger is
  behind on are then read in the idle port cycles of the next long spans.
- A merger far behind its bound goes ahead of the scan once no lane has held a long span for
  1,023 cycles, or from cycle 512 of a rerun that has had no long span (512 cycles in both
  cases before).

A catch-up wait of 1,023 cycles in reruns without long spans as well cost 67 and 148 cycles at
four lanes on the short-span and tail sectors. Letting the scan go first only while a lane held
a long span kept order A at 7,512. With deeper places and span lists (8 and 16, 12 and 20), 23
and 25 of 330 orders chosen among the slowest stayed above 7,500, against 24 without.

Results
-------

Mixed sector, rerun cycles at four lanes (``make bench-mixed-clusters`` and ``make
bench-mixed-orders``, simulator):

.. list-table::
   :header-rows: 1

   * - order
     - release 1.5 (3a64152, 80748b1)
     - release 1.6 (5bfe5ed)
   * - A
     - 7,619
     - 7,017
   * - B
     - 7,492
     - 7,139
   * - C
     - 7,421
     - 6,936
   * - even clusters 3, 6, 7, 8, 9
     - 7,147 to 7,500
     - 6,864 to 7,140
   * - long spans first
     - 6,901
     - 7,265
   * - long spans last
     - 6,777
     - 6,777
   * - six random orders
     - 6,918 to 7,169
     - 6,913 to 7,159
   * - 2,000 random clustered orders
     - 6,692 to 7,806, 144 above 7,500
     - 6,692 to 7,728, 24 above 7,500

``make bench-mixed-clusters`` ran 6,030 runs in 713 s and 24 failed, all at four lanes and all
within the stepped-position model of 7,824. Every figure at two and three lanes is the same as
in release 1.5. Each of the 24 orders has a stretch of at least 1,932 one-position spans between
two clusters, which 230 passing orders have as well. In the slowest (seed 830, clusters 16, 1,
5, 3 and 2 after one-position spans 415, 624, 708, 1,109 and 4,546) the merger fell 436 rows
behind in the 1,023 cycles before its catch-up, read them back over about 1,700 cycles while the
scan had about a quarter of the port, and two lanes stood idle for the last 400 cycles while the
other two stepped the last two long spans. The row ``four_lane_clustered_orders`` stays open.

``make bench-lanes`` passes all 36 runs. At four lanes the workload takes 5,414 cycles (5,398
before), the lane-choice sector 528 (526) and the pinned-end sector of spans of 512 4,743
(4,715). The other sectors are unchanged. In ``make probe-model-outside`` at four lanes the
long-then-sparse shape takes 6,370 cycles (6,040 before) and now exceeds its corrected limit of
6,229, and the dense shape with spans of 480 takes 5,981 (5,607), within 6,793. Both put their
long spans first, like the long-first order, and the merger then catches up only after 1,023
cycles.

Two lanes
---------

``make synth`` on 5bfe5ed wrote a netlist with the same SHA-256 as release 1.5's (72628ab3…,
44,365 cells in the synthesis report). Synthesis at four lanes gives 87,199 cells (86,128 at
829a6b1) and estimates the clock missed by 27 ps at the output stream's valid and in the lanes'
metric paths, whose RTL did not change (10 ps before).

Release
-------

``make release`` on commit 6338e71 took 70 minutes. Synthesis wrote the same netlist, so no
layout stage ran again, and the routed DEF kept its SHA-256 (2ab02329…). The sign-off and
release runs ended as follows, with the recorded figures of release 1.5 compared::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views check passed, every arc within 0.69 ps of the layout's timing, and so did every
project check (``MUTANT PORTS PASS``, survivors 14, 16, 18, 27, 92, 97, 104 and 108) and every
bad-input check.

Not run
-------

The four-lane configuration was synthesized and simulated, not laid out.
