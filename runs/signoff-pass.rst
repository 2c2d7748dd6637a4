Signed-off layout
=================

The whole sign-off run on the layout of commit caddf5e passed every check that applies. The
layout is the one of commit 6477835, rebuilt after the flow's setup learned to load one corner
for the timing views, with the testbench of commit f1e5b6e. Lines of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS prd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +32.6 ps
   * - hold slack, func, FF
     - +9.9 ps
   * - setup slack, shift, SS
     - +347.8 ps
   * - clock latency and skew, SS
     - 327 ps, 50 ps
   * - port-register skew
     - 25.5 ps
   * - static IR drop (estimate, 4 mW a SRAM)
     - 0.83%, 5.8 mV
   * - power, workload (estimate)
     - 54.1 mW
   * - coverage, lines and branches
     - 99.5%, 99.4%
   * - mutants, all and control
     - 26 of 30, 17 of 20
   * - rerun cycles, workload and short spans, two lanes
     - 9,391 and 11,032
   * - placed cells, utilization
     - 51,535, 56.5%

The project's own checks on the same layout passed: the floorplan check, SLVT share 7.2% (3,701
of 51,535 cells), the add-compare-select loop at +193.7 ps on extracted wires, port-register
skew within 26.9 ps of the mean at SS, the scan shift through all 17 chains and the four-state
run after reset on RTL and netlist. DRC was checked on 108 of the die's 540 windows, as the
command draws them.

Clean checkout
--------------

``make signoff`` was then run in a fresh clone of commit e1b0aae with an empty build folder. It
synthesized, laid out and ran the ECO round from the committed files, and the sign-off command
gave ``SIGNOFF PASS prd: 29 passed`` (the record check now compared the 19 recorded figures and
passed), with the same slacks, drop, coverage and mutant counts as above. The project's own
checks in the same run passed: scan shift through 17 chains of 11,268 flops, the four-state run
on RTL and netlist, the floorplan check, SLVT 7.2%, loop slack +193.7 ps and port-register skew
26.9 ps from the mean at SS. The run took about 35 minutes, most of it in the DRC deck and the
mutants.
