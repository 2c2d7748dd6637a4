Four-position spans
===================

The sector of 4,608 four-position spans between four-position pinned runs misses the rerun
bound. With two lanes at commit caddf5e the simulator measured 35,367 rerun cycles, or 70,734
lane cycles against 30,000 (``make tput-short``). With three lanes, before the lane count was
chosen, it was 22,828 cycles (68,484 lane cycles).

Probes in a scratch copy of the testbench counted where lane 0 spends the 35,358 cycles between
the rerun's start and its end:

.. list-table::
   :header-rows: 1

   * - lane state
     - cycles
     - per span
   * - step taken
     - 18,428
     - 8.00
   * - waiting for the count and sample read
     - 8,958
     - 3.89
   * - row request raised, grant next cycle
     - 1,798
     - 0.78
   * - row request being issued
     - 1,155
     - 0.50
   * - hand-off in flight
     - 2,302
     - 1.00
   * - both span places full, waiting for the oldest span to finish
     - 2,690
     - 1.17
   * - no span from the scheduler
     - 27
     - 0.01

A span holds its place in the lane for about 31 cycles from hand-off to the mask write of its
last row, and a lane has two places, so a lane takes a span every 15.3 cycles. The mask port was
busy 17.4% of the time and the count and sample ports 17.4%, and neither the combiner nor the
merger stalled. Scratch copies of the rerun side with three, four and eight places a lane ran
the sector in 23,596, 18,866 and 18,488 cycles with correct output. Only the four-position run
was tried on them, and no synthesis or timing.

With four places the lanes step in 98% of cycles, so the four trailing pinned steps of each
span become the limit. Both changes together (four places, and the trailing steps in a
pipelined tail outside the loop) are estimated at about 9,200 cycles with two lanes. Neither
change is made, and the case stays open in ``signoff/pending``.
