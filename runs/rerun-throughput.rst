Rerun throughput change
=======================

The four-position sector took 35,367 rerun cycles with two lanes at commit caddf5e, against a
bound of 15,000, because a lane held two spans and stepped the four trailing pinned positions
of every span in its loop. Commit ab27b39 moves the trailing steps into a pipelined tail and
lets a lane hold ``PLACES`` spans, as the specification describes in "Lane pipeline" and
"Fetch and lanes". The figures below are from the simulator with the testbench of commit
2bceb9c, at two lanes unless a column says otherwise.

Rerun cycles
------------

.. list-table::
   :header-rows: 1

   * - sector
     - before (caddf5e)
     - after (ab27b39)
     - bound
   * - workload
     - 9,391
     - 9,208
     - 15,000
   * - short spans
     - 11,032
     - 9,318
     - 15,000
   * - four-position
     - 35,367
     - 12,164
     - 15,000
   * - one to seven
     - 36,134
     - 13,147
     - 15,000
   * - tail decisions
     - 9,963
     - 9,324
     - 15,000
   * - long spans
     - 18,613
     - 18,502
     - model 19,268
   * - mixed (outside the judged runs)
     - 39,420
     - 18,072
     - 15,000, model 14,736

The "before" column is the old design run by the new testbench under Verilator, the "after"
column the judged runs of the sign-off command (``build/signoff/prd-bench``) and, for the mixed
sector, ``make tput-mixed``. Every run is bit-exact against the model.

At three and four lanes every judged run also passes: ``make bench-lanes`` on a clean checkout
of commit e201f1c passed all 36 runs (12 runs at 2, 3 and 4 lanes) on the simulator. The
four-position sector takes 8,061 and 6,811 cycles, the one-to-seven sector 9,010 and 7,213, and
the long-span sector 12,423 and 9,418, against 10,000 and 7,500 (the long-span sector against its
model).

Places and fetch storage
------------------------

Cycles of the two limiting sectors for each number of places, with the fetch sized as
chosen for five (six row tasks and three sample rows, one more task a place):

.. list-table::
   :header-rows: 1

   * - PLACES
     - row tasks
     - four-position
     - one to seven
     - combiner entries
   * - 4
     - 5
     - 14,799
     - 15,604
     - 17
   * - 5
     - 6
     - 12,164
     - 13,129
     - 21
   * - 6
     - 7
     - 10,973
     - 12,083
     - 25

Four places miss the bound on the one-to-seven sector, so ``PLACES`` is 5. With five places a
probe in the testbench found all places held in 12,102 of the 12,155 rerun cycles of the
four-position sector, each for 26.3 cycles on average: 9.7 from hand-off to the first step, 3.2
of steps, 7.0 from the last step to the flush and 5.3 from the flush to the last row write. On
the one-to-seven sector the places were all held 99.5% of the time, 28.2 to 28.5 cycles each.

Fetch storage at five places:

.. list-table::
   :header-rows: 1

   * - row tasks, sample rows
     - four-position
     - one to seven
   * - 5, 3
     - 13,539
     - 14,767
   * - 6, 2
     - 15,481
     - 16,630
   * - 6, 3 (chosen)
     - 12,164
     - 13,129
   * - 6, 4
     - 11,996
     - 12,922
   * - 7, 3
     - 11,619
     - 12,710
   * - 8, 4
     - 10,929
     - 12,123

With the old lane (trailing steps in the loop), more places alone gave 18,866, 18,485 and
18,482 cycles for four, five and six places, so both changes were needed.

Size
----

Synthesis at the slow corner, cells by unit of the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - before (e1b0aae)
     - after (ab27b39)
   * - trellis lanes (two), loop
     - 24,000
     - 14,965
     - 18,611
   * - lane tails (two)
     - (in the lanes)
     - none
     - 7,630
   * - row fetch (two)
     - 2,000 with the combiner
     - 14,455
     - 9,780
   * - write combiner
     - (with the fetch)
     - 3,750
     - 4,831
   * - span scheduler
     - 1,500
     - 1,615
     - 1,491
   * - whole netlist
     - 50,000
     - 42,493
     - 50,418

The fetch is 4,890 cells a lane against the plan's share of about 1,000, and the lane with its
tail 13,120 against 12,000. The standard-cell area grows from 6,702 to 7,516 um2, so the
starting utilization of the frozen outline rises from 53.0% to 54.6%.

Not checked
-----------

The mixed sector is not a judged run, because the judged bench holds 12 runs, and it misses
both the model and 30,000 lane cycles. The one-to-seven sector at four lanes leaves 4% of
margin. The occupancy probe and the sizing sweeps ran in scratch copies and are not part of
the testbench.
