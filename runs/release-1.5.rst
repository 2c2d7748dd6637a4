Release 1.5
===========

Release 1.5 changes the rerun scheduler so that the mixed sector meets its bound when its long
spans come in clusters, and lays the block out again from its RTL. Release 1.4 runs at commit
ceaa578.

Clustered long spans
--------------------

The hand-off went to the lane with the fewest spans in its places, lanes that held a long span
last, and a long span waited for a lane without one unless every lane held one. When more spans
of 512 came together than there were lanes, every lane took one, and the next long spans and the
short spans after them went to lanes that already held a long span. A lane steps its spans in
order, so those spans waited for 512 steps, every lane's places filled, and the scan stood behind
a found span that no lane could take.

Three changes, at every lane count:

- A lane with a long span in a place takes no long span, and takes a short one only once its
  fetch has asked for every row of the long span (``rows_asked``, at most six rows before its
  end). Lanes without a long span come first.
- The scan keeps six rows in flight instead of five, so it reads a row every cycle inside a long
  span.
- While a lane has no span and the scan has one open, the scan goes before the merger, also
  ahead of the four-lane merger's catch-up turn.

A first version without the second and third changes brought two and three lanes within the
bound on the named orders and 30 random clustered ones, but left 17 of those 41 orders above
7,500 at four lanes. A trace of order C at four lanes
showed every lane idle for 96 to 196 cycles at the start of each cluster, while the scan read
one row in three, because the merger's catch-up turn went first. With the scan first the lanes
waited about 35 cycles for each long span of a cluster, and with six rows in flight about 29.

The bench patch runs the mixed sector in order A (nine clusters), B (twelve) and C (four even
clusters), in even clusters of 3, 6, 7, 8 and 9, and in random clustered orders, and ``make
bench-mixed-clusters`` runs them at two, three and four lanes with 2,000 random orders each
(simulator):

.. list-table::
   :header-rows: 1

   * - order
     - two lanes, b51c6f8 / 06ff123
     - three lanes, b51c6f8 / 06ff123
     - four lanes, b51c6f8 / 06ff123
   * - A
     - 14,779 / 14,030
     - 10,225 / 9,574
     - 8,364 / 7,619
   * - B
     - 14,528 / 13,825
     - 10,419 / 9,318
     - 7,634 / 7,492
   * - C
     - 13,775 / 13,794
     - 9,369 / 9,330
     - 7,792 / 7,421
   * - random, worst
     - 15,129 / 14,296
     - 10,709 / 9,814
     - 9,167 / 7,806
   * - failed runs
     - 2 / 0
     - 31 / 0
     - 505 / 145

Every run of 06ff123 meets the stepped-position model (14,736, 10,128 and 7,824 cycles). At four
lanes order A and 144 random orders remain above 7,500 and are listed. A long span is handed
only once the scan has read to its end, so the lanes drain while the scan reads a cluster. In
order A nine long spans lie in the last 300 rows, and the last of them is handed at cycle 7,028
of 7,610.

The judged figures at two lanes moved little: workload 9,858 to 10,009, short spans 9,504 to
9,442, mixed 13,120 to 13,080 and long spans 18,456 to 18,684 cycles in the sign-off bench.

Layout and sign-off
-------------------

The change adds 831 synthesized cells at two lanes (44,359 against 43,528). The layout was run
in full on commit 80748b1 (the RTL of 06ff123) and recorded with ``signoff run --record``
(d07b866):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: ... setup_slack_ns=0.025712 hold_slack_ns=0.011832 ...
   SIGNOFF PASS prd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, SS
     - +22.2 ps
     - +25.7 ps
   * - hold, FF
     - +12.7 ps
     - +11.8 ps
   * - shift setup
     - +334.3 ps
     - +272.1 ps
   * - add-compare-select loop, tail
     - +133.7, +25.4 ps
     - +90.3, +19.2 ps
   * - port registers from the mean (project check, limit 30)
     - 22.2 ps
     - 28.0 ps
   * - clock skew, worst slew
     - 48.3, 48.2 ps
     - 41.3, 37.3 ps
   * - starting utilization
     - 52.78%
     - 52.90%
   * - IR drop, power (estimates)
     - 0.90%, 52.9 mW
     - 0.65%, 52.8 mW

The mutant draw is the same size and scores as in release 1.4 (26 of 30, 16 of 20). Survivor 104,
the row arbiter's turn held at lane 1, sent one more beat before the resets run's core reset in
release 1.4. With the new scheduler it moves transfers in time only, as do 18 and 92, so ``make
mutant_ports`` passes without a listed survivor.

``make port_traces`` against release 1.3 shows every run but the resets run with the same
transfers, all but one_to_seven with most of them in other cycles. The resets run has the one
APB transfer of release 1.4 more and one APB response before an output beat that it used to
follow.

The bad copy of ``make probe-tail-unpinned-bad`` now fails the pinned-head run from its second
result on, before the probe's third result that the target looked for, so the target now takes
any failed output beat of that run.

``make release`` on d07b866 took 69 minutes. The sign-off run and the release run each ended in
SIGNOFF PASS prd with 29 passed, the recorded figures compared. The views check passed, every
arc within 0.69 ps of the layout's timing, and every bad-input check and project check passed,
the mutant port comparison included (``MUTANT PORTS PASS: 8 mutants change no transfer at the
ports on 12 runs``).

``make result-beats`` shows the pinned-end results at one beat a cycle from cycles 3,811 and
5,780 (3,784 and 5,804 in release 1.4).

A clean checkout of a466e52 beside the working tree, with an empty build folder, passed ``make
release`` in 4,383 s: SIGNOFF PASS prd with 29 passed in the sign-off and release runs, the views
check, every project check and every bad-input check. Its routed DEF has the same SHA-256 as the
working tree's (2ab02329…).

Not run
-------

The four-lane configuration was synthesized (86,128 cells) and simulated, not laid out.
