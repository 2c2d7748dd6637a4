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
