Storage gates
=============

The place release (commit b316a43) synthesized to 8,043 um2 of standard cells, a starting
utilization of 55.6% in the frozen outline against the specification's ceiling of 54.6%. The
storage was already the smallest that the limiting sectors allow. Synthesis by module showed
12,502 registers, about 45% of the cell area, and about 6,500 ``AO32x1`` cells (0.117 um2 each),
most of them the hold multiplexers of registers that load under an enable, since ASAP7 has no
enable flip-flop. The fetch held about 1,100 of them a lane, the combiner 1,020, the scheduler
420 and the merger 360.

Change
------

Commit 7217f44 gives each storage entry that is written under an enable a clock gate of its own
on ``clk``, with the unit's enable folded into the entry's, so that its bits need no hold
multiplexer. These are the fetch's places, span list entries, sample rows, pieces, step
register and flush stream, the combiner's captured piece, 21 entries and write queue, the mask
rows of the scheduler and the merger, the scheduler's span registers, the merger's skid
register and the expected-sample table. That adds 91 gates, 106 in all with two lanes. Gates on
the row tasks and on the piece values were tried and left out, because synthesis came out
smaller without them. A fetch task no longer stores its row. It takes the span's first row or
the row after the one that the stepper left, and the step and tail samples come from one
full-width shift of the sample window.

An earlier attempt at the same fetch passed every run in the simulator but failed all 12 under
Verilator. Verilator 5.046 cuts the operand of a size cast to the cast's width before it shifts,
so ``40'(window >> {col, 3'b000})`` lost the upper columns, where the simulator and synthesis
shift at full width. A 20-line case showed 17 differing columns under Verilator and none in the
simulator. The RTL now assigns the full-width shift and selects from it.

Checks
------

Under Verilator, with the sign-off command's build options, the port traces (``+port_trace``)
of all 12 bench runs equal those of the previous RTL in every cycle, and every run passes. The
simulator passes all 36 runs of ``make bench-lanes`` at two, three and four lanes, and the
mixed sector takes the same 13,512 cycles there as before. The sign-off equivalence and RTL
checks compare the new netlist with the new RTL in the sign-off run below.

.. list-table::
   :header-rows: 1

   * - figure
     - commit b316a43
     - commit 7217f44
   * - synthesized cells
     - 53,972
     - 46,031
   * - registers
     - 12,502
     - 12,397
   * - standard-cell area
     - 8,043 um2
     - 7,278 um2
   * - starting utilization (floorplan check)
     - 55.6%
     - 54.1%
   * - clock gates
     - 15
     - 106
   * - placed WNS, flow's estimate
     - -109.7 ps
     - -67.5 ps
   * - placed utilization (floorplan check)
     - 58.4%
     - 56.7%

Sign-off
--------

``signoff run --record`` on the layout of commit d4899f6 (the RTL of 7217f44), built by make at
eight threads, ended in SIGNOFF PASS with 28 checks passed and wrote ``runs/signoff.csv``. The
sign-off RTL and equivalence checks passed on the new netlist, and the clocks check found no
clock slew, port-register skew or tree fault with the 106 gates::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - commit 665258a (release 1.1)
     - commit d4899f6
   * - setup slack, func, SS
     - +20.6 ps
     - +42.9 ps (``rst_n`` to ``m_axis_tvalid``)
   * - hold slack, FF
     - +12.3 ps
     - +11.8 ps (``pwdata[4]``)
   * - standard-cell area after layout
     - 10,008 um2
     - 9,243 um2
   * - wire length
     - 455,721 um
     - 413,551 um
   * - workload power (estimate)
     - 57.8 mW
     - 55.3 mW
   * - worst clock slew, TT
     - 41.2 ps
     - 41.1 ps
   * - port-register skew, SS
     - 19.0 ps
     - 11.3 ps

The worst register-to-register setup path is now in a lane's tail (+58.2 ps), whose RTL did not
change. Every bench figure is unchanged, and the new lane-choice sector takes 716 cycles.

Release 1.1
-----------

``make release`` ran in a fresh clone of commit fb3a06d with an empty build folder, at 8
sign-off jobs. It rebuilt synthesis, the layout and the ECO round, whose DEF is the same file as
that of the ``--record`` run, and both whole runs ended in SIGNOFF PASS with the recorded figures
compared::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed: the scan shift and four-state runs, the floorplan check (54.1% at
the start, 56.7% placed), the SLVT share (5.7%), the loop and tail slack (+105.8 and +52.1 ps),
the port-register skew (14.9 ps at SS, 7.1 ps at FF) and the port comparison of the eight
surviving mutants. The views check passed in every section, and every bad-input check failed
as it must. The whole target took 47.5 minutes. A first clean run of commit 1884779 passed the
same way up to the bad-input check of the parasitics, which stopped it (run record "Release
1.0", section "Release 1.1 views"). CI (``.ci/run``) passed on commit fb3a06d with an empty
HOME in 13 minutes.
