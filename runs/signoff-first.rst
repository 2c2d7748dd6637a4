First whole sign-off
====================

The first whole run of the sign-off command, on the layout of commit 13648ef, failed five
checks. Its report lines were:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row prd:slack: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 68.153 ps (at most 60), u_sample1.rdata[25]$_DFF_P_/CLK; 4 of 11268 pins over
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 410 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
           fail rule/V7.M7.EN.1: 65 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for prd

Causes and fixes:

- Setup met at sign-off (+20.1 ps), so the pending row for the placed slack was removed.
- The four flops over the clock slew limit shared a leaf with an SRAM clock pin, which loads
  about 25 fF. The clock tree stage now upsizes every leaf driver that takes an SRAM clock pin.
  The slow-corner slew at those flops fell from 58 to 34 ps, and sign-off's worst clock slew
  at the typical corner is 49.8 ps.
- The power grid's stacked vias from the M5 straps to the 1.6 um M8 straps left M6 and M7 pads
  as tall as the M8 strap. Four rows of cuts keep them under 0.64 um, and the deck found no
  marker in the judged rules on the next run.
- Five mutants survived. The testbench now holds every rerun to the specification's
  throughput model, rewrites a threshold during a reread and reads STATUS after a core reset in
  mid-output. The next run caught 26 of 30 over all modules and 17 of 20 in control logic.
- The figures were recorded with ``--record``.

Before this run the routed database also missed hold by 29 ps at the fast corner on extracted
wires, on the SRAM write-data pins, whose clock arrives about 33 ps after the wrapper flops. The
scripted ECO round on the routed database repairs it to +5 ps, and the hand-off and sign-off
take the ECO stage's output.

.. list-table::
   :header-rows: 1

   * - check
     - 13648ef
     - 6477835
   * - setup slack, SS
     - +20.1 ps
     - +32.6 ps
   * - hold slack, FF
     - +9.8 ps
     - +9.9 ps
   * - worst clock slew, TT
     - 68.2 ps
     - 49.8 ps
   * - judged DRC markers
     - 475
     - 0
   * - mutants caught, all / control
     - 25 of 30 / 14 of 20
     - 25 of 30 / 14 of 20 (testbench not yet changed)

The deck ran on 108 of the die's 540 windows, as the command draws them, so the other windows
were not checked for DRC in these runs.
