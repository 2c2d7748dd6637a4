Functional ECO
==============

Release 1.3 mends the pinned tail of release 1.2 as a functional ECO on release 1.2's signed-off
layout (commit f407e77). The RTL, bench, model, constraints, flow and ``signoff/prd.toml`` are
unchanged; the change is ``eco/rtl.patch`` and ``eco/bench.patch``, applied by make to a copy in
the build folder, and an ECO stage on release 1.2's routed database. The specification
describes it in sections "Scheduler", "Output merger", "Throughput" and "Functional ECO", and
the design review in rows E1 to E16.

Cause
-----

On a sector whose spans keep both lanes busy and which is pinned from some row to its end, the
scheduler's scan holds one pending span and stops while no lane can take it. It reaches the
wholly pinned rows behind the last span only as the lanes drain, so each of those rows then
costs a scan read and a merger read on the mask port, in alternate turns, after the last step.
The lane term and the mask term add where the stepped-position model takes the larger. The
bench of release 1.3 on release 1.2's RTL (``make eco_bench_before``, simulator, two lanes)
shows it on both pinned-end sectors::

   rerun of result 25: 7017 cycles, 0 waits, model limit 5036 (313 spans, 6956 stepped, longest 512, 540 of 2048 rows)
   ERROR pinned_head: cycle 87641: rerun of result 25 took 7017 cycles less 0 waits, above the corrected limit 6399 (serial term 5999)
   rerun of result 27: 7896 cycles, 0 waits, model limit 7190 (2440 spans, 8400 stepped, longest 150, 1010 of 2048 rows)
   ERROR pinned_head: cycle 118102: rerun of result 27 took 7896 cycles less 0 waits, above the model limit 7190 (2440 spans, 8400 stepped, longest 150, 1010 rows)

The sector of spans of 512 cannot meet its stepped-position limit in any design that sends in
order: one lane steps seven long spans, 3,584 cycles, and the 1,899 beats behind the last of them
leave at one a cycle after it, at least 5,483 cycles against 5,036. The specification's model
therefore gains a serial term for the output behind each span (section "Throughput"), and every
sector of every run is held to the corrected model; the requirement's 30,000 / N is unchanged.

Fix
---

- The scheduler reads the mask downward from row R-1 as the mask port's fourth and lowest
  requester, only in cycles that the combiner, the scan and the merger leave free, and counts the
  wholly pinned rows that reach the sector end. The scan ends where only that tail is left.
- The merger buffers five rows. Once the bound has reached the sector end it frees a slot in the
  cycle its row moves into the gearbox, so behind the last span it reads a row a cycle and the
  output sends nine beats for eight rows.

Patched synthesis against release 1.2's, both in release 1.2's placed floorplan (``make
eco_synth``)::

                                 release 1.2      patched
   cells                               43749        44095
   registers                           10339        10407
   standard-cell area (um2)             6609         6665
   starting utilization               52.80%       52.91%
   floorplan check: pass

The patch adds 68 registers: 26 in the scheduler, 4 in the mask arbiter's return flags, 36 in
the merger's fifth row and 2 slot pointer bits, and 346 cells (56 um2). The starting utilization
stays under the ceiling of 53.0%, with 45 um2 left.

Bench figures
-------------

Sign-off bench (Verilator, two lanes). Release 1.2's figures are those of its release run; the
pinned-end sectors did not exist in release 1.2's bench, and their figures before come from the
patched bench on release 1.2's RTL under the simulator (``make eco_bench_before``), which gives
the same figures as Verilator on release 1.3's RTL for these two sectors.

=====================================  ===========  ===========  ===============
sector                                 release 1.2  release 1.3  limit
=====================================  ===========  ===========  ===============
workload                               9,860        9,858        15,000
spans 1 to 64                          9,507        9,504        15,000
four-position                          9,266        9,266        15,000
mixed                                  13,120       13,120       15,000 (14,736)
spans 1 to 7                           10,096       10,096       15,000
spans 45 to 60                         9,357        9,355        15,000
long spans                             18,470       18,456       model 19,268
lane choice                            716          646          model 897
pinned end, long and one-position      7,896        6,997        model 7,190
pinned end, spans of 512               7,017        5,630        corrected 6,399
=====================================  ===========  ===========  ===============

The goals of the ECO configuration are 7,190 and 5,758 cycles for the two pinned-end sectors,
below the 7,446 and 5,759 that an earlier probe of release 1.2 measured on sectors of these
shapes; 6,997 is 193 cycles inside the first limit and 5,630 is 769 inside the corrected one.

Where the two sectors' time goes shows in the port trace of the pinned-head run (``make
eco_result_beats``: the Verilator bench of the patched copy with ``+port_trace``, read by
``scripts/result_beats.py``; cycles count from the rerun start, two lanes)::

   result 25: 2304 beats, rerun 5630 cycles, 0 waits; first beat at cycle 598; one beat a cycle from beat 457 (row 406) at cycle 3784, 1847 beats to the end; 457 beats before it
   result 27: 2304 beats, rerun 6997 cycles, 0 waits; first beat at cycle 211; one beat a cycle from beat 1110 (row 986) at cycle 5804, 1194 beats to the end; 1110 beats before it

On the sector of long and one-position spans (result 27) the output sends 1,110 beats while the
lanes work through rows 0 to 985, at the pace at which spans leave their lists, and from cycle
5,804 the last 1,194 beats leave at one a cycle, so the rerun is the lanes' finish plus the beats
behind it. An estimate of about 6,570 cycles for this sector would need that stretch to start by
cycle 5,376, 428 cycles sooner. The two lanes took about 2 x 5,804 - 8,400 = 3,208 lane cycles
besides the 8,400 steps, 1.3 a span with the start included, where the model allows two; 5,376
would leave under one a span. Sending beats of the pinned tail before the last span has left its
list would also save the time, and the in-order output rules that out. On the sector of spans
of 512 (result 25) the stretch starts at cycle 3,784, once the lane with seven long spans (3,584
steps) is done, and 1,847 beats follow.
With the simulator at three and four lanes (``make
eco_bench_lanes``, 36 of 36 runs pass) the mixed sector takes 9,084 and 7,353 cycles (9,096 and
7,365 on release 1.2), the pinned-end sectors 5,335 and 5,156, and 4,814 and 4,750.

``make eco_port_traces`` ran the 12 judged runs of release 1.2 (f407e77) and of the patched copy
under Verilator. Every run sends the same transfers at the ports. In all 12 runs transfers move
to other cycles: 34,486 transfers in all, from 137 cycles earlier to 10 later, 125 of them later
(each one is listed in the target's ``moved/`` folder). The pinned-head run is compared up to the
cycle at which its appended sectors start (57,996). No rerun figure is worse.

Three probes ran outside the judged bench on the simulator, two lanes, each a sector appended to
the pinned-head run of the patched bench by a patch in ``tests/cases`` (commit a65e264):

- ``make eco_probe``: the first pinned-end sector with one disputed position in its last row,
  7,876 cycles against the stepped-position limit of 7,191 and within the corrected 8,357,
  because the look-ahead stops at the first row with a disputed position.
- ``make eco_probe_four_half`` (design review E11, second case): 2,304 four-position spans in the
  first half and a one-position span at P-1, 6,690 cycles against the stepped-position limit of
  7,317 and the corrected 8,466 (serial term 8,066). The 1,152 beats of rows 1,024 to 2,047
  leave at one a cycle at best, so the lanes finish the first half within about 5,540 cycles,
  under the model's lane term of 6,917: they beat the model's two idle cycles a span.
- ``make eco_probe_tail_unpinned`` (design review E6): three reads of one sector, spans of 512 in
  rows 0 to 388 and pinned to the end for the first two, the third read also unpinning position
  5 of row 1,500. Every beat is bit-exact against the model; the second and third reruns take
  5,566 cycles each, against the corrected 6,118. With the tail's first row not reset at a rerun
  start (``make eco_probe_tail_unpinned_bad``, ``tests/cases/look_ahead_no_restart.patch``) the
  probe's third result differs at beat 1,687, which carries row 1,500, and the judged
  ``random`` run fails too.

ECO stage
---------

``make eco_points`` compares release 1.2's synthesis with the patched one, registers paired by
name and each clock gate's enable a point of its own: 153 compare points differ (145 registers
and 4 gate enables, 146 of them with a witness), and 68 registers and one gate are added. The
layout stage (``make eco_layout``) then reported::

   eco: 1557 cells copied, 68 flops added, 727 cells swept
   eco: 44 base nets hand their new loads to a buffer
   eco: chains before 640 641 641 641 641 640 641 641 641 641 640 641 641 641 641 641 86
   eco: chains after 645 645 645 645 645 645 645 645 645 645 645 645 645 645 645 646 86
   eco: repair added 38 cells
   eco: router DRC violations 0
   eco: extracted, worst slack at slow: setup -2.95, hold 9.20
   eco: extracted, worst slack of the changed endpoints: setup 63.09, hold 23.01
   frozen figures: cells_added=1712 cells_removed=727 cells_resized=0 cells_moved=0 nets_rerouted=3295

The worst slow-corner path on the router's own timing, -2.95 ps, is release 1.2's ``rst_n`` to
``m_axis_tvalid`` path, which the router times with its joint-input rule; sign-off times it at
+44.9 ps on both layouts. Four clock buffers and the fifth row's clock gate were added for the
new flops, and one scan-enable buffer. The frozen check of the sign-off command passed: pins,
pin order, outline, placement and clock tree have no change outside the 740 listed exceptions
(727 swept cells, 8 added register patterns, 5 clock cells), and every exception matches a
change. The ECO DEF of a clean checkout is byte-identical to that of the working tree.

Sign-off
--------

``make eco_signoff ECO_SIGNOFF_FLAGS=--record`` on commit def9214 (eight jobs) ended in SIGNOFF
PASS prd-eco, 29 passed, with the figures written to ``runs/signoff.csv``. Release 1.2's figures
are those of the release run of ``make release`` in a clean checkout of 6b11ff0, whose RTL and
flow are f407e77's; the same run on 4ce8645 gave the same figures.

============================================  ===================  ===================
figure                                        release 1.2          release 1.3 (ECO)
============================================  ===================  ===================
setup at SS, worst                            +44.9 ps             +44.9 ps
hold at FF                                    +11.9 ps             +11.9 ps
shift setup                                   +345.5 ps            +345.5 ps
loop and tail slack (project check)           +141.0, +102.8 ps    +141.0, +102.8 ps
port-register skew (project check, SS / FF)   17.4 / 8.9 ps        17.5 / 9.0 ps
worst clock slew                              51.7 ps              51.7 ps
IR drop (estimate)                            0.97%                0.97%
workload power (estimate)                     53.3 mW              53.3 mW
synthesized cells (sign-off count)            43,743               44,089
placed cells                                  53,723               54,708
cell area after layout                        8,333 um2            8,443 um2
utilization after layout (taps counted)       56.52%               56.74%
wire length                                   402,810 um           414,393 um
SLVT share                                    16.0%                16.2%
DRC markers not judged (stock rules), LVS     39,675, clean        39,933, clean
coverage, lines and branches                  99.6%, 99.4%         99.4%, 99.2%
mutants, all and control                      26/30, 16/20         26/30, 16/20
============================================  ===================  ===================

The project checks on the ECO layout (``make eco_checks``): frozen list current, ECO netlist
EQUIVALENT to the patched RTL with scan held off (certificate checked), scan shift through all 17
chains (10,407 flops), four-state simulation of RTL and netlist, floorplan check (52.91%), SLVT
16.2%, loop and tail slack, port skew and stage area pass. The mutant port comparison fails on
one survivor, below.

Release
-------

Three clean checkouts with an empty build folder ran both releases, one after the other. The
last, of 6183d47, lay beside the working tree, so the sign-off command's lock comparison ran in
every run; it used eight layout threads and eight sign-off jobs:

- ``make release`` (release 1.2, 81 minutes): SIGNOFF PASS prd, 29 passed, in the sign-off run
  and the release run, record 27 of 27; every project check, the views check and every
  bad-input check pass. The routed DEF of release 1.2 has the same SHA-256 as before
  (bfcb5dab...).
- ``make eco_release`` (122 minutes): the ECO stage rebuilt the ECO DEF with the same SHA-256 as
  before (6602db2f...) and the same frozen figures; the ECO sign-off run and release run ended in
  SIGNOFF PASS prd-eco, 30 passed, lock 2 of 2, frozen 6 of 6, record 29 of 29, with the
  figures of the table above. The views check of the ECO layout, the port traces (12 runs), the
  36 lane runs, the figures before (7,017 and 7,896 cycles), the three probes (7,876 and 6,690
  cycles, and the unpinned tail bit-exact) and every bad-input check passed. The target exits
  with an error because ``make eco_mutant_ports`` fails on survivor 103, as in the two earlier
  checkouts. ``make eco_result_beats`` then gave the figures above.
- The clean checkout of 6b11ff0 (eight jobs) had passed the same steps in 97 and 122 minutes,
  and the probes of a65e264 after them. The one of 8a2a02b (four jobs, outside the project's
  parent folder, so the lock had nothing to compare) passed ``make release`` in 160 minutes and
  ``make eco_signoff``; its ECO release run was stopped in DRC at 53 minutes to end the session.
- ``.ci/run`` with an empty HOME, in a fresh clone of 1cd4140, passed in 19.1 minutes, the ECO
  configuration's bench included (SIGNOFF PARTIAL prd-eco, lock, design and bench passed); on
  6b11ff0 it had taken 12.9 minutes in an earlier run. The aim is 20 minutes, and the sign-off
  command's mutant run took 10.5 of the 19.1. CI took 25.2 minutes on 66a4445, whose changes lay
  outside ``make ci``, so the steps of ``make ci`` now run in two parts side by side: the sign-off
  command's bench, coverage and mutants with seven jobs, and beside them synthesis, placement, the
  ECO configuration's bench, equivalence, the early sign-off and the floorplan check. On this
  machine, in a fresh clone with an empty HOME, ``.ci/run`` then passed in 10.4 minutes (622 s,
  mutants 503 s of it) against 14.5 minutes with three parts and four jobs, with the same
  mutants caught (26 of 30) and the same port comparison (8 survivors, none changing a transfer).

Mutants
-------

The sign-off command drew its mutants on the patched RTL. Two lie in the new logic, and both are
caught: 93 (the scan's end at the tail, ``tail_skip``, inverted) hangs ``shared_rows``, and 104
(``settled_all`` held at 0) fails ``pinned_head``. The survivors 14, 16, 18, 26, 92, 96, 103 and
107 are release 1.2's 14, 16, 18, 26, 92, 95, 102 and 105 at new numbers (runs "Mutant
survivors"). Mutant 103 holds the row arbiter's turn at lane 1: its mutated netlist loads 1 into the
turn register in every cycle outside the unit reset, so lane 1 wins every tie on the count and
sample ports that the last grant does not settle. It moved transfers in release 1.2. On the ECO
it sends one more beat of the result that the resets run cuts by a core reset, 509 transfers
against 508, and the data of that beat is the result's. That reset lands two cycles after the
result's fifth beat while the sink is ready in 20% of cycles. The design's fifth beat leaves at
cycle 1,274 and the sink is not ready at 1,275, while the mutant's result starts later, its fifth
beat leaves at 1,279 and the sink takes a sixth at 1,280. Under the mutant the judged rerun
figures move by -66 to +3 cycles (spans 1 to 64: 9,438 against 9,504; spans 1 to 7: 10,099
against 10,096), all within their limits. The
specification fixes neither the order of two lanes' row reads in one cycle nor the beat at which
a core reset cuts a result, so no test written from it shows the mutant. ``make
eco_mutant_ports`` fails on it, and ``signoff/pending`` lists it.

What went unchecked
-------------------

- Design review E6 and the second case of E11 run as probes outside the judged bench, at two
  lanes only; the judged bench has twelve runs, its limit, and no sector of either.
- The floorplan check of the ECO configuration reads release 1.2's placed floorplan, so its chain
  count is release 1.2's; the ECO's chains are shown by the scan shift simulation alone.
- The sign-off command's RTL check rests 131 of 31,609 compare points on 20,000 random cycles
  (123 of 31,405 in release 1.2).
- A pinned stretch that ends before row R-1 is not skipped (``make eco_probe`` above).
