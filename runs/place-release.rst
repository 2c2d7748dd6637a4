Place release
=============

Release 1.0 took 18,072 rerun cycles with two lanes on the mixed sector (4,580 one-position
spans, 27 of 512 and one of 28, each after four pinned positions), against 15,000 and its
model limit of 14,736, because a place was held from hand-off to the span's last row write.
The change frees a place after the span's last loop step, keeps an in-order span list in
each lane, bounds the merger by the list heads and the settled row, and reads each row once
for all the spans of a lane that need it, as the specification describes in "Fetch and
lanes", "Write combiner" and "Output merger".

Bench on release 1.0
--------------------

The bench of commit daa6772 judges the mixed sector inside the ``four_spans`` run and adds the
last-row and sector-end cases to ``pinned_head``. On the release 1.0 RTL, ``signoff run --only
lock,design,bench`` failed only ``run/test=four_spans``::

    fail run/test=four_spans: BENCH FAIL with 2 errors, first: rerun of result 3 took 17981
    cycles less 0 waits, above the model limit 14736 (4608 spans, 18432 stepped, longest 512,
    2048 rows)

In the simulator the mixed sector took 18,241, 12,772 and 10,286 cycles at two, three and four
lanes, against model limits of 14,736, 10,128 and 7,824. The last-row sector (its last span
at 36,855 to 36,863, alone in row 2,047) and the three sectors that end with one, two and three
pinned positions passed bit-exact at every lane count. The last-row sector took 10,403, 6,976
and 6,011 cycles against model limits of 11,429, 7,766 and 6,464, and the sector-end sectors
324 to 388 cycles with two lanes against 716 to 763. In the sector with one trailing pinned
position, the model gives 1 at P-2 and 0 when its trellis is cut before P-1, and the RTL
gives 1.

Occupancy before and after
--------------------------

A probe bound to the fetch, the scheduler and the combiner from outside the RTL measured the
mixed sector with two lanes in the simulator (seed 1). Lane 0 takes most of the 512-position
spans, so its spans wait longer behind them.

.. list-table::
   :header-rows: 1

   * - cycles a span, lane 0 / lane 1
     - release 1.0
     - commit a8b851e
   * - hand-off to first step
     - 28.2 / 14.4
     - 29.4 / 14.6
   * - steps
     - 6.0 / 2.7
     - 6.3 / 2.7
   * - last step to flush
     - 7.0 / 7.0 (place)
     - 7.0 / 7.0 (list only)
   * - flush to last write
     - 5.2 / 5.1 (place)
     - 8.6 / 7.3 (list only)
   * - place held
     - 46.4 / 29.2
     - 35.7 / 17.4
   * - row reads a span
     - 1.51 / 1.31
     - 0.73 / 0.46
   * - stepper cycles waiting for a row's read
     - 4,847 / 7,241
     - 74 / 233
   * - stepper cycles waiting for a free piece
     - none
     - 2,262 / 3,143

Before the change the five places were held for most of the rerun and the stepper waited for
row reads, since every span read its rows again. After it, half of all row tasks share the
read of the task before, and both lanes are full most of the time (the scheduler waited for a
lane in 7,350 of 12,010 cycles with a span pending), so the lanes set the rate.

Sizing, mixed sector with two lanes, before the mask port change:

.. list-table::
   :header-rows: 1

   * - configuration
     - mixed sector
     - cause
   * - places freed early, no row sharing, 10 tasks, 4 sample rows
     - 14,752
     - one read a task, two cycles a read
   * - row sharing, one ring of 10 tasks, 4 sample rows
     - 14,182
     - tasks held until the combiner takes them
   * - tasks and pieces apart, 5 pieces
     - 14,284
     - no free piece
   * - 6 pieces (chosen)
     - 13,862
     - lanes full
   * - 7 or 8 pieces
     - 13,847, 13,848
     - lanes full
   * - 4 places, lists of 8
     - 14,519
     -
   * - lists of 12 to 16
     - 13,786 to 13,788
     -
   * - 2 sample rows, 5 tasks
     - 14,101 (four-position 13,103)
     - short-span and pinned-head runs over their limits
   * - 15 combiner entries
     - 14,716
     - hand-off held for the reserve

Four lanes
----------

Commit a8b851e passed 35 of the 36 runs of ``make bench-lanes``. The mixed sector at four lanes
took 7,734 cycles, 30,936 lane cycles against 30,000, though under its model limit of 7,824. A
probe of the mask port found it idle for 1,581 cycles with nothing requested, the scheduler's
four-row buffer full for 3,926 cycles and the merger held by its bound for 2,961. A span is
handed only once its end has been scanned, so every stall of the scan before the last long
span adds to the rerun. An eight-row buffer gave 7,533 cycles. Letting the scheduler always go
before the merger gave 7,291 but pushed four runs without spans over their model limits.
Commit b316a43 lets the scan borrow up to 31 of the merger's turns while a lane holds a span,
buffers five rows and chooses lanes that hold a long span last. The port's idle cycles fell to
1,212 and the mixed sector at four lanes to 7,365.

Size
----

Synthesis of b316a43 gives 53,972 cells and 8,043 um2 of standard cells, against 50,418 and
about 7,517 um2 for release 1.0, so the floorplan check reports a starting utilization of
55.6% in the frozen outline against the ceiling of 54.6%. Each lane's fetch gains 384
registers for its pieces and span list, and the scheduler 760 cells for its lists, its
reserve and its fifth mask row.

A smaller fetch was tried and did not land. It gave each storage entry its own clock gate,
derived a task's row instead of storing it, took the step and tail samples from one shift of
the window, and kept the flush as it arrived. Synthesis put it at 612 um2 a lane against
885, and the block at 7,177 um2 of standard cells, under the ceiling. Every run passed in the
simulator at two, three and four lanes with the same figures, but all 12 runs failed under
Verilator, the sign-off command's simulator (the workload's first result differs at beat 2:
44444013 against 40404013). The same fetch without its extra clock gates failed in the same
cycles, so the gates are not the cause, and the fault was not found in the time available.
Two sample rows and five tasks would have saved storage, but put the short-span run at 9,982
cycles against its model limit of 9,972 and the pinned-head run at 11,657 against 11,429.

First build of release 1.1
--------------------------

``make release`` ran in a fresh clone of commit 665258a with an empty build folder. It rebuilt
synthesis, the layout and the ECO round, and the sign-off run passed with the recorded figures
compared::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks passed except ``make mutant_ports``, which failed on mutant 99 (run record
"Mutant survivors"), so the release target stopped after ``make signoff``. Its remaining steps
were run by hand on the same build: ``signoff run --release`` ended in SIGNOFF PASS with 29
checks passed, ``make views`` passed, the views check passed on the abstract, both SPEF files,
LVS and the constraints and failed on the Liberty comparison (up to 20.6 ps pessimistic at the
slow corner and 7.5 ps at the fast one, against 3 ps), and every bad-input check failed as it
must.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - commit 665258a
   * - mixed sector, two lanes
     - 17,981
     - 13,120
   * - four-position sector, two lanes
     - 12,164
     - 9,266
   * - setup slack, func, SS
     - +16.4 ps
     - +20.6 ps
   * - hold slack, FF
     - +12.2 ps
     - +12.3 ps
   * - clock slew
     - 58.0 ps
     - 41.2 ps
   * - synthesized cells
     - 50,412
     - 53,966
   * - starting utilization
     - 54.6%
     - 55.6%
   * - IR drop, worst rail
     - 0.85%
     - 0.76%
   * - power, workload
     - 57.1 mW
     - 57.8 mW
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 14 of 20

The mixed-sector figure of release 1.0 is that of the judged bench run of commit daa6772. The
power and IR figures rest on the typical-only SRAM model and are estimates.
