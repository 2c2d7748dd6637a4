Release 1.0
===========

Release 1.0 is commit e201f1c. ``make release`` was run in a fresh clone of it with an empty
build folder. It ran ``make signoff``, which rebuilt synthesis, layout and the ECO round and
ended in SIGNOFF PASS with 29 checks passed and every project check passing, then the sign-off
command's release run on the same build, then the hand-off views and their check.

Release run
-----------

``signoff run signoff/prd.toml --release --out build/signoff/prd-release`` ran every check again
with the release bars and ended in SIGNOFF PASS prd (29 passed; frozen, antenna, rebuilt,
levels and faults not applicable), with the same figures as the sign-off run and the recorded
figures compared (24 of 24). It leaves nothing open. The project's own open items are not
judged by the command and stand in ``signoff/pending``: the long-span sector against the
requirement's words, the mixed-span sector, and the Liberty arcs below.

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` writes the views from the ECO database: the GDS, the LEF abstract, the netlist,
Liberty and SPEF at the slow and fast corners (each corner in a session of its own, the models
from the functional constraints without the input driving cell, after the parasitics are read
back), and the SDC of each mode. ``make views_check`` checks them as an integrator would.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - pass: SIZE 87.480 x 599.940 um equals the die; 38 pins on the west side and 36 on the east side on M6, 118 on the north side on M5 and M7, 192 signal pins for 192 ports
   * - Liberty, slow corner
     - fail: up to 17.2 ps pessimistic on stream-input hold (``s_axis_tdata[16]`` fall) and 9.6 ps on setup, 8.9 ps on ``m_axis_tready`` hold; output arcs within 0.6 ps
   * - Liberty, fast corner
     - fail: up to 9.2 ps pessimistic on stream-input hold and 6.6 ps on setup, 7.1 ps on ``m_axis_tready`` hold; output arcs within 0.4 ps
   * - parasitics, both corners
     - pass: each file loads on the hand-off netlist in a session of its corner with no warning, 62,952 nets, no loaded driver without parasitics
   * - LVS
     - pass, taken from the release run's LVS (metal and vias traced to the cells' pins, SRAMs as black boxes); the GDS and DEF are those that sign-off judged, and the netlist has the layout's 60,554 instances and 62,952 nets
   * - constraints
     - pass: the SDC of each mode is the file that sign-off timed, and the model SDC is the functional one less its driving cell

The Liberty comparison fails. The stream-input setup and hold arcs, and those of
``m_axis_tready``, are more pessimistic than static timing of the routed layout with the same
parasitics and constraints, up to the figures above, and no arc is more than 0.3 ps optimistic.
The layout tool's models agree with its own timer within 0.8 ps (measured while the check was
written), so the difference lies in how the two timers calculate the resistive hold-buffer nets
on the input paths. An integrator who times the block from these models is therefore safe on
those arcs by up to that margin. The row ``views_liberty_arcs`` in ``signoff/pending`` lists it.

Not checked: the abstract's obstructions and pin shapes against the GDS, the Liberty arcs of
the APB, reset and scan pins and the clock pin's own arcs, a model of the shift mode, and the
netlist against the RTL (the sign-off equivalence check covers the synthesized netlist). LVS is
taken from the sign-off run and not run again. Both SPEF files come from one set of extraction
rules, so they are the same extraction.

Release 1.1 views
-----------------

In release 1.0 and in the first build of release 1.1 the stream-input and ``m_axis_tready``
arcs were up to 20.6 ps more pessimistic than OpenSTA's timing of the same layout. The paths of
the two timers agree to within 0.15 ps up to the last gate before the register, which has one
net on two of its inputs (an ``AO32x1`` with A2 and A3 on one net for ``s_axis_tdata[11]``).
The router times such inputs as switching together unless told otherwise, and OpenSTA times
each alone, so that gate took 73.3 ps against 61.3 ps. The hold-buffer nets, which the earlier
record blamed, time the same in both. The views are now written with each input timed alone
(commit ddef3ba), and in the views check of the release 1.1 run every arc lies within 0.6 ps::

   liberty slow: pass
     s_axis inputs   setup               62    +0.17    +0.05   s_axis_tdata[16] rise (8.9, 8.7)
     m_axis outputs  clock_min           70    -0.60    -0.36   m_axis_tdata[21] rise (531.4, 532.0)
   liberty fast: pass
     s_axis inputs   hold                62    +0.10    +0.05   s_axis_tdata[19] fall (138.2, 138.1)

The layout's own stages keep the router's default, so on such gates their timing stays a few
picoseconds off from sign-off's. In the bad-input run of the first clean build of commit
1884779 the parasitics check of a damaged SPEF reported 29 read warnings ahead of its summary
and hid it, so ``views_spef_bad`` did not find its line and the release target stopped. The
summary now comes first (commit 52a6fe8).

Release 1.2
-----------

Release 1.2 is commit f407e77, the area recovery (run record "Area recovery"). ``make release``
ran in a fresh clone of it with an empty build folder, at eight layout threads and eight
sign-off jobs, in 53.6 minutes. It rebuilt synthesis, the layout and the ECO round, whose DEF is byte for byte
the one of the ``--record`` run on 52a1d86, and the sign-off run and the release run both ended
in SIGNOFF PASS with the recorded figures compared::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of the run passed (scan shift, four-state simulation of the RTL and the
netlist, floorplan check at 52.80%, SLVT share 16.0%, loop and tail slack +102.8 ps, port skew
17.4 ps, mutant port comparison). The views check passed in every section, with every Liberty
arc within 0.62 ps of static timing of the routed layout at both corners, and every bad-input
check failed as it must. CI (``.ci/run`` with an empty HOME in a fresh clone of f407e77) passed
in 13.4 minutes, with the placed netlist proved equivalent to the RTL.

The RTL check of the sign-off run rests 123 of its 31,405 compare points on 20,000 random
cycles rather than a proof (113 of 37,579 in release 1.1). The first that it names are
registers of the fetch's flush stream, and the other 120 were not listed. The command passes the
check, and the project adds no check of its own there.
