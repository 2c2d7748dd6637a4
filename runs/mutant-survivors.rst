Mutant survivors
================

The whole sign-off run of commit e201f1c caught 26 of 30 mutants over all modules and 16 of
20 in control logic, which meets both bars, but left eight survivors (5, 6, 17, 25, 93, 94,
96 and 103). Each needed a better test, or a reason with a run that shows it changes
nothing at the ports. The draw is taken from each expression's own text, so the numbers below
stay the same while the RTL does not change.

Port comparison
---------------

``make mutant_ports`` runs the sign-off's mutant build of the bench on every judged run, once
with no mutant and once for each survivor that the report names, with ``+port_trace``. The
bench then prints every output, and the handshake inputs, at each falling clock edge. A
survivor passes when its trace equals the design's, or when the same beats and APB responses
appear in other cycles. ``make mutant_ports_bad`` runs it on the first caught mutant (0), which
changes the ports of one run, and must fail.

The first comparison showed that a mutant that moved a result by a few cycles also received
different sectors. The bench drew its idle stream data and the sink's ready from the test's own
generator, once a cycle, so every later draw depended on the design's timing. These draws now
have a generator of their own (commit eb51db2). The judged runs' sectors changed with it, and
so did four figures (workload 9,208 to 9,883 cycles, short spans 9,318 to 9,522, one to seven
13,147 to 13,164, tail spans 9,324 to 9,365). The four-position and long-span sectors have no
random shape and kept their figures.

New tests
---------

Mutant 5 holds the valid flag of the upper half of the tail's first level at 1. Its first
decision can then come from an invalid state whose stale metric compares lower. No run had a
span whose states 4 to 7 were all invalid after the first tail level. The tail_spans run now
ends with a sector of spans of 101 to 161 positions, each with a pinned 1 at every third
position and a pinned 0 at L-2 (commit e33dbad), and mutant 5 fails five beats of it.

Mutant 29 makes the stepper's row count wrap after four rows, so that a span of five rows
reserves one row of the row builder's time instead of four, and the next flush of the lane
overlaps the last one's rows. The old short_spans sector reached it by chance, and the new
generator lost that case. The run now ends with a sector of spans of 73 to 100 positions, each
followed by one to three spans of 1 to 4 (commit c5a6c45), and mutant 29 fails 20 beats of it.
The unchanged design built no flush with more rows than its reserved count over 10,736 flushes
of nine runs.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ports on the 12 runs
     - reason
   * - 6
     - lane 0's clock gate enable held at 1
     - same in every cycle
     - The gate only saves power. With the clock always on, the lane's data registers also
       load while every valid flag is low, and the fetch reads the decision and flush outputs
       only with their valid flags.
   * - 17
     - ``rerun_start`` loses its reset
     - same in every cycle
     - The pulse can differ only in the second cycle of a core reset, when every unit of the
       rerun is itself in reset. ``rst_n`` must stay low for at least 20 cycles.
   * - 25
     - bit 13 of lane 1's ``tree_pos`` inverted
     - same in every cycle
     - The fetch reads only bits 6 to 0 of a flush position, to align the flush to its row.
       The upper bits of the decision position serve the bench's assertions, which the mutant
       build leaves out, and synthesis removes them.
   * - 93
     - lane 0's ``step_all_valid`` loads in every cycle
     - same in every cycle
     - The lane reads the flag only with a span's first step. A step waits on the lane only
       in the two cycles after a sector-end step, and no step of that sector follows it.
   * - 94
     - bit 13 of lane 0's ``step_pos`` held at 0
     - same in every cycle
     - As for mutant 25. A carry never moves down, so bits 6 to 0 of later positions do not
       change.
   * - 96
     - the APB request registers load in every ``pclk`` cycle
     - same in every cycle
     - The core reads them only while the request is high, between the access phase and
       ``pready``, and the APB protocol holds ``paddr``, ``pwrite`` and ``pwdata`` stable
       over that time.
   * - 103
     - the row arbiter's turn held at lane 1 outside its reset
     - same beats and responses, other cycles on 5 runs
     - Only the order of the count and sample reads when both lanes ask in one cycle changes.
       Results stay bit-exact, and reruns move by -13 to +70 cycles. The specification does not
       fix that order or the cycle of a result, so no check at the ports can tell the two apart.

Sign-off runs
-------------

``make signoff`` in a clean checkout of commit 6e034db rebuilt the layout of release 1.0 with
the same slacks and passed every check of the sign-off command except the comparison with the
recorded figures (28 passed). The bench figures had been renewed by a bench-only run, which
left the workload's lane-cycle figure at 18,416 against the run's 19,766. Commit 12ba070
records it. The mutant check caught 27 of 30 and 16 of 20, and the project checks passed,
``make mutant_ports`` among them::

   PASS  mutants      2 of 2 items passed, 3399 s
   FAIL  record       23 of 24 items passed, 0 s
           fail rerun_lane_cycles: 19766, recorded as 18416 (within 368)
   MUTANT PORTS PASS: 7 mutants change no transfer at the ports on 12 runs

On the bench of commit 89d7eb4, ``make bench-lanes`` passed all 36 runs at two, three and
four lanes on the simulator, whose random sequence differs from the sign-off's (workload 9,593,
6,663 and 5,576 cycles, four-position sector 12,164, 8,061 and 6,811). ``make tput-mixed``
still fails as listed in ``signoff/pending`` (18,072 cycles against the model limit of 14,736
and 15,000 with two lanes).

The same clean clone, updated to commit 12ba070, ran ``make signoff`` again. Nothing in the
layout's inputs had changed, so it reused the layout, and the run ended in SIGNOFF PASS with
the recorded figures compared and every project check passing::

   PASS  mutants      2 of 2 items passed, 3717 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   acs worst slack 34.0 ps, loop and tail
   MUTANT PORTS PASS: 7 mutants change no transfer at the ports on 12 runs

Release 1.1
-----------

The place release changed the RTL, so the mutant sites moved and the mutant run of ``make
release`` at commit 665258a drew a new set. It caught 26 of 30 over all modules and 14 of 20 in
control, against the bars of 85% and 70%, and ``make mutant_ports`` compared the ten survivors
at the ports::

   PASS  mutants      2 of 2 items passed
   mutant 18: ports same on 5 of 12 runs, same transfers in other cycles on 7
   mutant 99: ports same on 2 of 12 runs, same transfers in other cycles on 9
   mutant 103: ports same on 3 of 12 runs, same transfers in other cycles on 9
   MUTANT PORTS FAIL: mutants [99] change what the ports transfer

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ports on the 12 runs
   * - 5
     - lane 0's clock gate enable held at 1 (was 6)
     - same in every cycle
   * - 16
     - ``rerun_start`` loses its reset (was 17)
     - same in every cycle
   * - 18
     - bit 2 of the increment of the mask arbiter's borrowed-turn count held at 1
     - same transfers, other cycles on 7 runs
   * - 25
     - bit 13 of lane 1's ``tree_pos`` inverted
     - same in every cycle
   * - 93
     - lane 0's ``step_all_valid`` loads in every step cycle
     - same in every cycle
   * - 94
     - bit 13 of lane 0's ``step_pos`` held at 0
     - same in every cycle
   * - 96
     - the APB request registers load in every ``pclk`` cycle
     - same in every cycle
   * - 99
     - the scheduler's count of long spans leaving their places skips lane 0
     - other cycles on 9 runs, other beats on the resets run
   * - 103
     - the row arbiter's turn held at lane 1 outside its reset
     - same transfers, other cycles on 9 runs
   * - 107
     - the merger's guard on open combiner rows always set
     - same in every cycle

The reasons given above for 5, 16, 25, 93, 94, 96 and 103 still hold. Mutant 107 holds every
merger read until no combiner row at or below the next row is open, which the list heads
already ensure, and it changed no port. Mutants 18 and 99 change only the mask port's order
and the lane choice, so results move between cycles. Under mutant 99, the resets run sends
other beats from its first difference at cycle 1,071, and the bench, which compares every beat
with the model, still passes. Whether that difference is only a core reset cutting a result at
another beat was not analysed, and no better test was written for 18, 99 or 103 in this
release. The comparison's failure is listed in ``signoff/pending``.

Lane choice and storage gates
-----------------------------

Mutant 99 of release 1.1 was described as a count that skips lane 0. The mutated netlist shows
otherwise. It loads ``long_releases[1] <= lane_count[1] + 1 - place_done[1]`` in the cycle of a
rerun start, where the design clears it, so lane 1 counts as holding a long span until its
first span leaves its place, lane 0 takes every span until its five places are full, and a long
span then waits for lane 0. On the resets run its only other transfer was one more beat of the
result that the test cuts by a core reset, which the interface allows, because the later start
of that result met a cycle in which the sink was ready.

Commit b8bc823 adds a sector to ``shared_rows`` that makes the lane choice visible: five spans
of seven rows behind pinned runs of four, one of nine rows, and a pinned rest, in a sector of
224 rows whose stepped-position model limit is set by the lane term (497 cycles with two lanes
against a mask term of 492, limit 897). The design takes 716, 621 and 611 cycles at two, three
and four lanes. A copy of the scheduler with the mutant's load took 1,072 cycles, as the mutant
netlist did, and mutant 99 now fails ``shared_rows``. The same commit adds the reread case of
design review V2 to ``pinned_head``. A fetch that keeps its last requested row across the rerun
start fails it bit-exact, while the previous bench passed that fault on every run.

Mutant 18 (bit 2 of the borrowed-turn increment held at 1) counts 0, 5, 6, 7, 12 and so reaches
31 after 15 borrows. The merger takes turns back only in cycles that the scheduler leaves free,
so only the order on the mask port changes. In 157 reruns of the 12 runs one rerun time moved,
the mixed sector from 13,120 to 13,184 cycles, under its model limit of 14,736. Mutant 103 of
release 1.1 (the row arbiter's turn held at lane 1) changes the order of two lanes' reads
in the same cycle, which the specification leaves open. Neither has a bound in the
specification that shows it, and no test was written for them.

The storage gates (commit 7217f44) moved the mutant sites, and the sign-off run of commit
d4899f6 drew a new set. It caught 26 of 30 over all modules and 16 of 20 in control (80%), and
``make mutant_ports`` passed::

   mutant 18: ports same on 5 of 12 runs, same transfers in other cycles on 7
   mutant 92: ports same on 11 of 12 runs, same transfers in other cycles on 1
   mutant 102: ports same on 3 of 12 runs, same transfers in other cycles on 9
   MUTANT PORTS PASS: 8 mutants change no transfer at the ports on 12 runs

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ports on the 12 runs
   * - 14
     - lane 0's clock gate enable held at 1 (was 5)
     - same in every cycle
   * - 16
     - ``rerun_start`` loses its reset
     - same in every cycle
   * - 18
     - bit 2 of the borrowed-turn increment held at 1
     - same transfers, other cycles on 7 runs
   * - 26
     - bit 13 of lane 1's ``tree_pos`` inverted (was 25)
     - same in every cycle
   * - 92
     - the gate of entry 3 of lane 1's span list opens whenever the list's write pointer is 3
     - same transfers, other cycles on 1 run
   * - 95
     - the APB request registers load in every ``pclk`` cycle (was 96)
     - same in every cycle
   * - 102
     - the row arbiter's turn held at lane 1 outside its reset (was 103)
     - same transfers, other cycles on 9 runs
   * - 105
     - the merger's guard on open combiner rows always set (was 107)
     - same in every cycle

Mutant 102 (103 in releases 1.1 and 1.3) was at first described as the turn starting at lane 1
after a start. The sign-off text names the value of the turn's ``if`` chain after its ``start``
branch, and the mutated netlist of the ECO sign-off (commit 6b11ff0) ORs the mutant's select into
the turn register's input below the unit reset only, so the turn loads 1 in every cycle outside
that reset. With two lanes, lane 1 therefore wins every tie on the count and sample ports that
the last grant does not settle, since a lane granted in one cycle cannot be granted in the next.
The reasons above hold for that reading too: only the order of two lanes' reads changes.

Mutant 92 is new. While lane 1's list is full its write pointer points at the head, so a
hand-off to the other lane overwrites the head's first row and can raise the merger's bound
above a row that lane 1 has not written. Commit 1936b76 adds a sector to ``pinned_head`` in
which, as a probe showed, the merger waits at the head of a full list in every entry of both
lanes' lists. The mutant still passes it, and moves the beats of that sector 34 cycles earlier
with the same data. A trace of the mutant shows why the wrong bound is never used. A list is
full only once five of its spans have left the loop, which takes 8 to 12 cycles after the head's
last step, and the head's last write is granted 12 to 18 cycles after that step. The overwritten
row reaches the merger's request at least four cycles after the list fills, writes go before
the merger's reads on the mask port, and the merger must first read the head's rows that are
already written. In that run every merger read came at least 10 cycles after its row's last
write, with or without the mutant. The same fault placed on each of the 20 list entries of the
two lanes passed the run in the simulator too. Whether the overwritten entry's one-or-two-row
bit can release the wrong number of combiner entries when that head leaves was not examined.

Area recovery
-------------

The area recovery changes only the lane and its tail (commits 3787513, 7d0610b and 185c290).
The whole sign-off run of commit 52a1d86, on the same RTL as 185c290, drew the same eight
survivors with the same faults. Only the line of mutant 26 moved, to ``rtl/prd_lane.sv:340``,
which is the same ``tree_pos`` register. It caught 26 of 30 over all modules and 16 of 20 in
control, and ``make mutant_ports`` passed::

   mutant 18: ports same on 5 of 12 runs, same transfers in other cycles on 7
   mutant 92: ports same on 10 of 12 runs, same transfers in other cycles on 2
   mutant 102: ports same on 3 of 12 runs, same transfers in other cycles on 9
   MUTANT PORTS PASS: 8 mutants change no transfer at the ports on 12 runs

The other five change no port in any cycle. The reasons above for all eight still hold, since
none of them lies in the lane or its tail, and no new test was written for 18, 92 or 102.

No mutant of this draw lies in the tail's routes or the survivor gate, so six faults were put
into a copy of commit 52a1d86 by hand, one at a time, and the 12 judged runs were run on each in
the simulator. A copy with a comment changed passed all 12. Every fault failed at least eight:

.. list-table::
   :header-rows: 1

   * - fault
     - judged runs that fail
   * - survivor gate never closed (``branch_early`` held at 0)
     - 12 of 12
   * - survivors held on the first two steps of a span instead of three
     - 11 (all but ``four_spans``)
   * - the odd end state read by the even state's route of level 3
     - 11 (all but ``tail_spans``)
   * - the route of level 2 takes the choice of the other level-1 state
     - 12 of 12
   * - level 1's decision from bit 47 of the bank state instead of bit 46
     - 9 (all but ``one_to_seven``, ``resets`` and ``framing``)
   * - level 2's errors selected with the wrong trailing bits
     - 12 of 12
