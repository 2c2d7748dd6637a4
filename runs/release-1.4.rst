Release 1.4
===========

Release 1.4 mends three faults of release 1.3 and lays the block out again from its RTL. The
RTL now holds release 1.3's change (the pinned tail look-ahead and the merger's fifth row), so
the full layout run replaces the ECO stage on release 1.2's database. Release 1.3's patches and
ECO scripts stay in ``eco/`` and ``signoff/prd-eco*.toml`` and run at commit 7f42c40. The tests
added since release 1.2 are the bench patch ``tb/bench.patch``, applied to a copy of the frozen
testbench and model.

Framing recovery
----------------

In state READ the input assembler took a beat with ``tuser`` as the first beat of a new sector's
read only when it carried no ``tlast``. A beat with both was a framing error that sent the input
to WAIT_SECTOR, so the new sector's read and every later read of it were dropped. The assembler
now takes any ``tuser`` beat in READ as a first beat. The bench patch appends 70 cases to the
framing run: a one-unit read cut at beat 1 to 35 by a beat with ``tuser`` and ``tlast``, as a
first read and as a later read, each followed by the new sector's read, a check of STATUS and a
later read of that sector. On the RTL before the change the framing run fails at the first case
(simulator, bench copy of 7b7e937 with the old line)::

   framing: appended sectors from cycle 3689
   ERROR framing: cycle 3788: s_axis_tready 1, expected 0 (edges since reset release 1000, beats pending 9)

With the change it passes, with 156 results in 40,439 cycles.

Four lanes
----------

With four lanes the mixed sector exceeded 30,000 / 4 = 7,500 cycles in most orders of its
spans. The scan found one span end a cycle, the scheduler handed one span a cycle, the combiner
took one piece a cycle and the count and sample port read one row a cycle for one lane, and on
the 4,580 one-position spans each of them set the rate. With the long spans last the first of
them was handed at cycle 4,630, and a lane that then stepped seven spans of 512 ended at 8,406.
With four lanes only, the scan now finds two span ends a cycle into a queue of four, a second
span is handed in the same cycle to another lane, one read of a row serves every lane that asks
for it, the combiner takes one row's pieces from every lane at once, and the merger keeps the
rows written just ahead of it (specification, sections "Scheduler", "Write combiner" and
"Output merger"). The RTL at two lanes was proved equivalent to the RTL before the change.

``make bench-mixed-orders`` (simulator), mixed sector rerun cycles:

.. list-table::
   :header-rows: 1

   * - order
     - two lanes
     - three lanes
     - four lanes before (7b7e937)
     - four lanes after (88a4181)
   * - long spans first
     - 13,822
     - 9,303
     - 8,098
     - 6,843
   * - long spans last
     - 14,170
     - 9,399
     - 8,406
     - 6,726
   * - random, seed 1
     - 13,501
     - 9,056
     - 7,558
     - 7,052
   * - random, seed 2
     - 13,396
     - 9,030
     - 7,413
     - 7,017
   * - random, seed 3
     - 13,425
     - 9,219
     - 7,797
     - 7,299
   * - random, seed 4
     - 13,222
     - 8,985
     - 7,588
     - 7,088
   * - random, seed 5
     - 13,088
     - 9,084
     - 7,455
     - 7,057
   * - random, seed 6
     - 13,844
     - 9,247
     - 7,899
     - 7,368

Two and three lanes give the same figures before and after. Before the change six of the eight
four-lane runs failed the bench's bound of 30,000 lane cycles. Ten more random orders at four
lanes, run outside the make target on the same RTL, took 7,008 to 7,252 cycles against 7,353 to
7,656 before. Synthesis at four lanes grows from 81,150 to 86,209 cells; the four-lane design is
not laid out, and its new paths have +25 and +30 ps in the synthesis estimate only.

presetn budget
--------------

``prd_top`` gated ``pready`` with the raw ``presetn``, and with 2.5 ns in and 2.5 ns out that
path had 5,000 - 2,500 - 2,500 - 30 = -30 ps before any gate, so ``presetn`` had been given
2.0 ns. The gate is gone, and the bridge clears its ``pready`` register at the first ``pclk``
edge that samples ``presetn`` low. ``pready`` is now 0 from the second such edge (it was 0 in
every cycle with ``presetn`` low), and unknown at power-up up to the first. The constraints and
the sign-off configuration give ``presetn`` 2.5 ns. The old RTL laid out by the same flow with
the new budget fails sign-off timing on that path (``signoff run --only slack``)::

   fail output_setup/func/SS: -0.08571 ns (at least 0), presetn to pready; 1 of 70 endpoints miss, by 0.08571 ns in all

The frozen bench's check of ``pready`` while ``presetn`` is low fails on the new RTL in every
run, first at the first edge after power-up, so the bench patch checks from the second edge.
The port traces against release 1.3 (``make port_traces``) show the change in the resets run
alone: one APB transfer that the bridge had answered completes at the edge that first samples
``presetn`` low (``pclk`` cycle 3,881), and the 508 other transfers are the same, in the same
cycles. Every other run is the same, the framing and pinned-head runs up to their appended
sectors.

Layout and sign-off
-------------------

The layout was run once from synthesis with the flow of release 1.2, on the RTL of 88a4181, at
eight threads. Synthesis gave 43,528 cells against release 1.3's patched 44,089, and the
floorplan check read 52.78% at the start (6,596 um2 of cells) against 52.91%. The router's
timing ended at -1.0 ps after the ECO round, and the sign-off run at +22.2 ps. The floorplan
check stopped on three scan chains at first, because placement repair had put clock inverters
(CKINVDC) on them, which its chain trace did not follow; it now follows them and traces every
flop. A first sign-off with ``--record`` wrote the figures of the new layout.

``make release`` on commit ceaa578:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (ECO)
     - release 1.4
   * - setup slack, SS
     - +44.9 ps
     - +22.2 ps
   * - hold slack, FF
     - +11.9 ps
     - +12.7 ps
   * - shift setup slack
     - +345.5 ps
     - +334.3 ps
   * - clock latency at the port registers, SS / FF
     - 313.1 / 174.1 ps
     - 322.7 / 179.7 ps
   * - clock skew, worst slew
     - 30.9 ps, 51.7 ps
     - 48.3 ps, 48.2 ps
   * - add-compare-select loop, tail
     - +141.0 ps, +102.8 ps
     - +133.7 ps, +25.4 ps
   * - SLVT share
     - 16.2%
     - 5.6%
   * - synthesized and placed cells
     - 44,089 and 54,708
     - 43,528 and 53,307
   * - IR drop, power (estimates)
     - 0.97%, 53.3 mW
     - 0.90%, 52.9 mW

The sign-off run and the release run ended in SIGNOFF PASS prd with 29 passed, the recorded
figures compared. The views check and every bad-input check passed. Of the project checks, the
mutant port comparison is open on survivor 104, which holds the row arbiter's turn at lane 1 as
release 1.3's survivor 103 did (the sign-off command's numbering moved with the RTL). It sends
one more output beat than the design in the resets run (249 against 248), and is listed.

The probes outside the bench give release 1.3's figures at two lanes: 7,876 cycles on the
pinned stretch one row short of the end (``make probe-short-tail``), 6,690 on four-position spans
in the first half (``make probe-four-half``), 5,566 on a third read that unpins a position in the
earlier pinned tail (``make probe-tail-unpinned``), whose copy with a look-ahead that does not
restart fails at beat 1,687 of its third result. ``make result-beats`` shows the pinned-end
results at one beat a cycle from cycles 3,784 and 5,804, as in release 1.3.

A clean checkout of cc4b1be beside the working tree, with an empty build folder, eight layout
threads and eight sign-off jobs, passed ``make release`` in 2,745 s: SIGNOFF PASS prd with 29
passed in the sign-off and release runs, the views check and every bad-input check (the bench
copy's among them), and the same routed DEF (SHA-256 8035e149...). ``.ci/run`` in a fresh clone
of the same commit, with an empty HOME under ``env -i``, passed in 403 s.
