Area recovery
=============

The outline was fixed at RTL freeze with a core of 85.32 by 597.78 um (51,003 um2). The six
SRAMs take 20,321.9 um2 of it by their LEF size, so a starting utilization of 53.0% leaves
6,709.5 um2 for standard cells. Release 1.1 (commit fb3a06d) synthesizes to 7,278.0 um2, a
starting utilization of 54.1%. The frozen RTL (commit 04af72c) synthesizes to 6,701.8 um2 with
the present synthesis script, which is the 6,702 um2 recorded at freeze.

Three RTL changes reduce the lanes. In the first (commit 3787513) the lanes read the
expected-sample table from ``prd_target`` and no longer register a copy each. In the second
(7d0610b) the lane tail keeps only its choices at each level and reads the survivors from the
lane's bank, which the loop leaves unchanged for the first three steps of the next span. In the
third (185c290) the tail computes its branch errors a cycle ahead of each level from the
trailing sample that is carried down, where the errors were computed at the lane input and
carried. Each commit was synthesized on its own with ``tools/synth_snapshot.sh``:

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - registers
     - standard cells (um2)
     - starting utilization
   * - fb3a06d (release 1.1)
     - 46,031
     - 12,397
     - 7,278.0
     - 54.11%
   * - 3787513, table in one place
     - 46,026
     - 11,821
     - 7,170.3
     - 53.90%
   * - 7d0610b, tail without survivors
     - 45,008
     - 10,635
     - 6,779.9
     - 53.14%
   * - 185c290, tail errors a level ahead
     - 43,749
     - 10,339
     - 6,608.6
     - 52.80%

Measurement
-----------

Each commit was synthesized from a source snapshot of its own ``rtl/``, ``design.json`` (file
list) and ``constraints/``, with the synthesis script of the working tree, so that only the RTL
differs. 04af72c has its own file list, without ``prd_lane_tail.sv``. The settings are those of
the flow: two lanes, the slow corner, RVT and LVT cells, registers kept, four threads. Each
snapshot is synthesized twice, once flat for the netlist, its cells and its register record,
and once with every module kept for the area by module. Standard-cell area is the LEF area of
the netlist's instances, which equals their Liberty area for these cells. The commands were
run from the repository root, with ``$AREA`` a scratch folder outside it and ``$AREA/tree-src``
a copy of ``rtl/``, ``design.json`` and ``constraints/`` taken from the working tree::

   tools/synth_snapshot.sh $AREA/04af72c 04af72c
   tools/synth_snapshot.sh $AREA/fb3a06d fb3a06d
   tools/synth_snapshot.sh $AREA/tree $AREA/tree-src
   tools/area_tables.py flat 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py classes fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py registers 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py modules 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d

``tools/synth_snapshot.sh`` writes the area by module and cell class with
``tools/unit_area.py`` and the registers by storage group with ``tools/register_groups.py``,
and ``tools/area_tables.py`` puts these reports into the tables below. Every snapshot was
synthesized a second time by a separate script with the same settings, and the netlists,
register records and reports by module came out byte for byte the same. A module whose area
moves without a change to its own RTL therefore moves with the rest of the design, not from one
run to the next.

Flat netlist
------------

The flat netlist gives the cell and register counts of synthesis and the starting utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - 04af72c
     - fb3a06d
     - 185c290
   * - synthesized cells
     - 42,493
     - 46,031
     - 43,749
   * - registers
     - 11,268
     - 12,397
     - 10,339
   * - standard-cell area (LEF)
     - 6,701.8 um2
     - 7,278.0 um2
     - 6,608.6 um2
   * - SRAM area (LEF)
     - 20,321.9 um2
     - 20,321.9 um2
     - 20,321.9 um2
   * - starting utilization
     - 52.98%
     - 54.11%
     - 52.80%
   * - room to 53.0%
     - +7.7 um2
     - -568.5 um2
     - +100.9 um2

The working tree is 669.4 um2 smaller than release 1.1 and 100.9 um2 below the 53.0% ceiling.
Its netlist holds 108 clock gates, two more than release 1.1, one survivor gate in each lane.

Area by module and cell class
-----------------------------

This table is by module, synthesized with every module kept, so its totals differ from the flat
netlist (6,580.0 against 6,608.6 um2 for 185c290). Each row counts all instances of the module.

.. list-table::
   :header-rows: 1

   * - module
     - RTL
     - registers
     - clock gates
     - AO/OA
     - adders, XOR
     - buffers, inverters
     - other logic
     - total
   * - ``prd_lane``
     - fb3a06d
     - 1,111.8
     - 0.0
     - 782.7
     - 468.3
     - 158.6
     - 189.6
     - 2,711.0
   * -
     - 185c290
     - 888.5
     - 0.0
     - 649.1
     - 331.6
     - 125.1
     - 176.3
     - 2,170.6
   * - ``prd_fetch``
     - fb3a06d
     - 800.8
     - 0.0
     - 387.8
     - 27.8
     - 43.0
     - 87.8
     - 1,347.1
   * -
     - 185c290
     - 800.9
     - 0.0
     - 390.0
     - 26.7
     - 44.2
     - 86.0
     - 1,347.7
   * - ``prd_lane_tail``
     - fb3a06d
     - 595.4
     - 0.0
     - 393.6
     - 104.6
     - 70.0
     - 48.4
     - 1,212.1
   * -
     - 185c290
     - 218.9
     - 0.0
     - 457.1
     - 235.3
     - 80.5
     - 67.0
     - 1,058.7
   * - ``prd_combiner``
     - fb3a06d
     - 275.0
     - 0.0
     - 131.6
     - 41.1
     - 11.4
     - 38.6
     - 497.7
   * -
     - 185c290
     - 275.0
     - 0.0
     - 133.0
     - 39.7
     - 11.0
     - 38.9
     - 497.5
   * - ``prd_vote``
     - fb3a06d
     - 149.6
     - 0.0
     - 46.8
     - 24.1
     - 16.0
     - 26.7
     - 263.1
   * -
     - 185c290
     - 149.6
     - 0.0
     - 45.5
     - 24.6
     - 16.2
     - 26.9
     - 262.7
   * - ``prd_scheduler``
     - fb3a06d
     - 118.4
     - 0.0
     - 77.1
     - 12.1
     - 14.3
     - 35.0
     - 256.9
   * -
     - 185c290
     - 118.4
     - 0.0
     - 78.4
     - 10.0
     - 14.0
     - 35.6
     - 256.4
   * - ``prd_sram``
     - fb3a06d
     - 154.0
     - 0.0
     - 7.1
     - 0.0
     - 13.7
     - 16.1
     - 190.9
   * -
     - 185c290
     - 154.0
     - 0.0
     - 7.2
     - 0.0
     - 13.6
     - 16.0
     - 190.8
   * - ``prd_merger``
     - fb3a06d
     - 105.3
     - 0.0
     - 58.3
     - 5.6
     - 9.7
     - 10.2
     - 189.2
   * -
     - 185c290
     - 105.3
     - 0.0
     - 58.5
     - 5.6
     - 9.6
     - 9.7
     - 188.8
   * - ``prd_in_assembler``
     - fb3a06d
     - 116.8
     - 0.0
     - 52.1
     - 0.3
     - 11.7
     - 6.3
     - 187.2
   * -
     - 185c290
     - 116.8
     - 0.0
     - 52.3
     - 0.3
     - 11.9
     - 6.2
     - 187.5
   * - ``prd_target``
     - fb3a06d
     - 94.8
     - 0.0
     - 8.3
     - 8.0
     - 2.4
     - 0.8
     - 114.2
   * -
     - 185c290
     - 95.0
     - 0.0
     - 8.1
     - 8.1
     - 2.6
     - 0.5
     - 114.2
   * - ``prd_rerun``
     - fb3a06d
     - 0.0
     - 0.0
     - 29.5
     - 20.6
     - 15.7
     - 12.3
     - 78.0
   * -
     - 185c290
     - 0.0
     - 0.0
     - 31.5
     - 19.9
     - 15.9
     - 16.6
     - 83.9
   * - ``prd_regs``
     - fb3a06d
     - 39.7
     - 0.0
     - 22.4
     - 0.0
     - 4.3
     - 3.2
     - 69.6
   * -
     - 185c290
     - 39.7
     - 0.0
     - 22.5
     - 0.0
     - 3.7
     - 3.0
     - 68.9
   * - ``prd_clock_gate``
     - fb3a06d
     - 0.0
     - 27.8
     - 2.5
     - 0.0
     - 1.1
     - 7.4
     - 38.8
   * -
     - 185c290
     - 0.0
     - 28.3
     - 2.6
     - 0.0
     - 1.0
     - 7.4
     - 39.3
   * - ``prd_apb``
     - fb3a06d
     - 23.3
     - 0.0
     - 9.7
     - 0.0
     - 1.0
     - 0.8
     - 34.8
   * -
     - 185c290
     - 23.3
     - 0.0
     - 9.6
     - 0.0
     - 1.0
     - 0.6
     - 34.5
   * - ``prd_rerun_mask_arbiter``
     - fb3a06d
     - 19.8
     - 0.0
     - 9.7
     - 0.0
     - 0.9
     - 1.8
     - 32.1
   * -
     - 185c290
     - 19.8
     - 0.0
     - 9.7
     - 0.2
     - 0.9
     - 1.7
     - 32.3
   * - ``prd_top``
     - fb3a06d
     - 0.0
     - 0.0
     - 3.0
     - 0.0
     - 27.7
     - 0.8
     - 31.5
   * -
     - 185c290
     - 0.0
     - 0.0
     - 3.1
     - 0.0
     - 28.0
     - 0.8
     - 31.9
   * - ``prd_rerun_row_arbiter``
     - fb3a06d
     - 6.7
     - 0.0
     - 1.7
     - 0.0
     - 0.2
     - 0.8
     - 9.4
   * -
     - 185c290
     - 6.7
     - 0.0
     - 1.7
     - 0.0
     - 0.2
     - 0.8
     - 9.4
   * - ``prd_sync``
     - fb3a06d
     - 2.9
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 0.0
     - 3.1
   * -
     - 185c290
     - 2.9
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 0.0
     - 3.1
   * - ``prd_ctrl``
     - fb3a06d
     - 1.2
     - 0.0
     - 0.2
     - 0.0
     - 0.0
     - 0.2
     - 1.6
   * -
     - 185c290
     - 1.2
     - 0.0
     - 0.2
     - 0.0
     - 0.0
     - 0.2
     - 1.6
   * - total
     - fb3a06d
     - 3,615.5
     - 27.8
     - 2,024.1
     - 712.5
     - 401.9
     - 486.8
     - 7,268.4
   * -
     - 185c290
     - 3,016.0
     - 28.3
     - 1,960.1
     - 702.0
     - 379.6
     - 494.2
     - 6,580.0

The saving is in the two lane modules. ``prd_lane`` loses 540.4 um2, of which 223.3 um2 are
registers (the table copy and the carried branch errors) and 270.3 um2 the AO/OA and adder
cells that computed the errors at the lane input. ``prd_lane_tail`` loses 376.5 um2 of registers
but gains 223.3 um2 of logic, mostly adders (130.7 um2) and AO/OA cells (63.5 um2), because it
now computes the errors itself and selects the survivors from the lane's bank. The own RTL of
every other module is unchanged, and each of them moved by 0.7 um2 or less, with two
exceptions. ``prd_rerun`` gained 5.9 um2 although neither its RTL nor the ports of ``prd_lane``
changed. ``prd_clock_gate`` gained 0.5 um2 from the two added instances.

Registers by storage group
--------------------------

Registers are the kept rows of the flat run's register record, counted at 0.2916 um2 each, the
area of ``DFFHQNx1``. Between 39 and 44 registers of each netlist are larger drives, so the
register cells of the flat netlist take slightly more (3,015.6 um2 for 185c290, against 3,014.9
um2 here). Each register falls in exactly one group, by its name. For 04af72c the older storage
names go to the groups that hold the same storage now (the held spans to the fetch places, the
task and pin arrays to the fetch tasks, the sample, piece and entry arrays and the row queues to
the matching rows and entries, and the lane's end survivor to the decision path). The other
group holds the sequencer (6 registers), the span depth and reset of each lane (14), the mask
port arbiter (64 at the freeze, 68 since) and the row port arbiter (23).

.. list-table::
   :header-rows: 1

   * - storage group
     - 04af72c registers
     - 04af72c um2
     - fb3a06d registers
     - fb3a06d um2
     - 185c290 registers
     - 185c290 um2
   * - lane loop banks
     - 1,760
     - 513.2
     - 1,760
     - 513.2
     - 1,760
     - 513.2
   * - lane input and branch stages
     - 772
     - 225.1
     - 1,080
     - 314.9
     - 890
     - 259.5
   * - lane table copy
     - 576
     - 168.0
     - 576
     - 168.0
     - 0
     - 0.0
   * - lane best-state search and decision path
     - 446
     - 130.1
     - 382
     - 111.4
     - 382
     - 111.4
   * - tail stages
     - 0
     - 0.0
     - 2,042
     - 595.4
     - 750
     - 218.7
   * - fetch places
     - 188
     - 54.8
     - 380
     - 110.8
     - 380
     - 110.8
   * - fetch span lists
     - 0
     - 0.0
     - 240
     - 70.0
     - 240
     - 70.0
   * - fetch tasks
     - 960
     - 279.9
     - 48
     - 14.0
     - 48
     - 14.0
   * - fetch sample rows
     - 864
     - 251.9
     - 864
     - 251.9
     - 864
     - 251.9
   * - fetch pieces
     - 1,056
     - 307.9
     - 696
     - 203.0
     - 696
     - 203.0
   * - fetch step and flush registers
     - 886
     - 258.4
     - 518
     - 151.0
     - 518
     - 151.0
   * - combiner entries
     - 585
     - 170.6
     - 714
     - 208.2
     - 714
     - 208.2
   * - combiner queue and capture
     - 302
     - 88.1
     - 229
     - 66.8
     - 229
     - 66.8
   * - scheduler rows
     - 144
     - 42.0
     - 180
     - 52.5
     - 180
     - 52.5
   * - rest of scheduler
     - 271
     - 79.0
     - 226
     - 65.9
     - 226
     - 65.9
   * - merger rows
     - 144
     - 42.0
     - 144
     - 42.0
     - 144
     - 42.0
   * - rest of merger
     - 217
     - 63.3
     - 217
     - 63.3
     - 217
     - 63.3
   * - vote accumulator
     - 513
     - 149.6
     - 513
     - 149.6
     - 513
     - 149.6
   * - input assembler
     - 400
     - 116.6
     - 400
     - 116.6
     - 400
     - 116.6
   * - SRAM pin registers
     - 528
     - 154.0
     - 528
     - 154.0
     - 528
     - 154.0
   * - expected-sample table and registers
     - 549
     - 160.1
     - 549
     - 160.1
     - 549
     - 160.1
   * - other
     - 107
     - 31.2
     - 111
     - 32.4
     - 111
     - 32.4
   * - total
     - 11,268
     - 3,285.7
     - 12,397
     - 3,615.0
     - 10,339
     - 3,014.9

The working tree removes 2,058 registers (600.1 um2). Change A removes the table copies (576).
The tail loses 1,292 registers, the survivors it carried under change C and the errors under
change B, and the lane input and branch stages lose 190 (the branch errors, less the trailing
samples and a flag that replace them). Every other group is the same as in release 1.1.

From the freeze to release 1.1
------------------------------

The flat netlist grew by 576.2 um2 from 04af72c to fb3a06d. Kept by module, the growth is
538.0 um2, and the remaining 38.2 um2 comes from synthesizing the block flat (the flat netlist
is 28.6 um2 below the sum of its modules at the freeze and 9.6 um2 above it at release 1.1).
The column "own RTL changed" compares the module's own source file between the two snapshots.

.. list-table::
   :header-rows: 1

   * - module
     - 04af72c
     - fb3a06d
     - change
     - own RTL changed
   * - ``prd_lane_tail``
     - 0.0
     - 1,212.1
     - +1,212.1
     - yes
   * - ``prd_lane``
     - 2,369.5
     - 2,711.0
     - +341.5
     - yes
   * - ``prd_rerun``
     - 15.1
     - 78.0
     - +62.9
     - yes
   * - ``prd_clock_gate``
     - 5.5
     - 38.8
     - +33.3
     - no
   * - ``prd_scheduler``
     - 245.5
     - 256.9
     - +11.4
     - yes
   * - ``prd_vote``
     - 261.8
     - 263.1
     - +1.3
     - no
   * - ``prd_regs``
     - 69.2
     - 69.6
     - +0.4
     - no
   * - ``prd_in_assembler``
     - 187.0
     - 187.2
     - +0.2
     - no
   * - ``prd_sram``
     - 190.8
     - 190.9
     - +0.1
     - no
   * - ``prd_ctrl``
     - 1.6
     - 1.6
     - 0.0
     - no
   * - ``prd_sync``
     - 3.2
     - 3.1
     - -0.1
     - no
   * - ``prd_apb``
     - 34.9
     - 34.8
     - -0.1
     - no
   * - ``prd_rerun_row_arbiter``
     - 9.7
     - 9.4
     - -0.3
     - no
   * - ``prd_top``
     - 33.3
     - 31.5
     - -1.8
     - no
   * - ``prd_rerun_mask_arbiter``
     - 37.8
     - 32.1
     - -5.7
     - yes
   * - ``prd_merger``
     - 209.9
     - 189.2
     - -20.7
     - yes
   * - ``prd_target``
     - 148.7
     - 114.2
     - -34.5
     - yes
   * - ``prd_combiner``
     - 590.4
     - 497.7
     - -92.7
     - yes
   * - ``prd_fetch``
     - 2,316.3
     - 1,347.1
     - -969.2
     - yes
   * - total by module
     - 6,730.4
     - 7,268.4
     - +538.0
     -
   * - flat netlist
     - 6,701.8
     - 7,278.0
     - +576.2
     -

The growth is the tail (1,212.1 um2, a new module), the lane (341.5 um2), the rerun level
(62.9 um2), the clock gates (33.3 um2, from 15 to 106 instances, whose own RTL did not change)
and the scheduler (11.4 um2). The fetch gave back 969.2 um2 and the combiner, the
expected-sample table, the merger and the mask port arbiter another 153.6 um2. Modules whose own
RTL did not change moved from -1.8 um2 (``prd_top``) to +1.3 um2 (``prd_vote``). The functional
constraints differ between the two commits only in a block that applies to the hand-off timing
views, so synthesis read the same constraints for both.

Checks
------

The register record parser was run on three bad inputs (paths shortened), and it stopped with
exit status 1 on each: a record cut in the middle of a line, a record with a line of other text
after line 500, and an empty file::

   register_groups.py: truncated.tsv:987: cannot read 'u_rer'
   register_groups.py: garbage.tsv:501: cannot read 'Warning: register record interrupted'
   register_groups.py: empty.tsv: no column header

A record cut at a line end passes the parser. ``tools/area_tables.py`` stops on it with exit
status 1, because it compares the kept registers with the register count of synthesis (4,900
against 10,339 for the tree's record cut to 5,000 lines).

Synthesis settings alone were tried first on fb3a06d with the same script otherwise: the area
goal saved 16 um2, high effort 83 um2 for an estimated worst slack of -382 ps against -172 ps,
and letting synthesis drop equal and constant registers, which the sign-off RTL check needs
kept, 27 um2. None is used.

The floorplan check, with its ceiling now 53.0%, passes the netlist of 185c290 at 52.80% and
fails the netlist of release 1.1::

   starting utilization 54.11%: 46031 instances, cells 7278 um2, macros 20322 um2 of synth.v
   FAIL starting utilization 54.11% is above the ceiling of 53.0%

Bench
-----

None of the three changes should move a transfer. ``make port_traces`` built the bench of
fb3a06d and of 185c290 under Verilator and ran the 12 judged runs on both with the port trace
on. Every trace is the same line for line (474,861 lines in all), so every rerun figure is
unchanged:

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - fb3a06d
     - 185c290
   * - ``workload``
     - rerun_cycles
     - 9,860
     - 9,860
   * - ``short_spans``
     - short_span_rerun_cycles
     - 9,507
     - 9,507
   * - ``four_spans``
     - four_span_rerun_cycles, mixed_span_rerun_cycles
     - 9,266, 13,120
     - 9,266, 13,120
   * - ``one_to_seven``
     - one_to_seven_rerun_cycles
     - 10,096
     - 10,096
   * - ``tail_spans``
     - tail_span_rerun_cycles
     - 9,357
     - 9,357
   * - ``long_spans``
     - long_span_rerun_cycles
     - 18,470
     - 18,470
   * - ``shared_rows``
     - lane_choice_rerun_cycles
     - 716
     - 716

``make bench-lanes`` on the simulator passes 36 of 36 at 2, 3 and 4 lanes on both commits,
with the same figures on both (the mixed sector takes 13,492, 9,096 and 7,365 cycles).
``make port_traces_bad`` alters one output beat of a trace and fails as it must.

Layout
------

The layout of 185c290 was made by ``make layout`` in the frozen outline with the flow of release
1.1, at eight threads. ``make stage_area`` gives the standard-cell area at every stage (taps
counted, fillers and decaps not):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - standard cells (um2)
     - utilization
   * - synthesis (floorplan check)
     - 43,749
     - 6,609
     - 52.80%
   * - floorplan, scan flops and taps
     - 49,626
     - 7,534
     - 54.62%
   * - placement
     - 53,331
     - 7,781
     - 55.10%
   * - clock tree
     - 56,098
     - 8,215
     - 55.95%
   * - routing and finish
     - 58,215
     - 8,397
     - 56.31%
   * - ECO round
     - 59,606
     - 8,504
     - 56.52%

Release 1.1 placed at 56.7% and ended at 58.0% by the sign-off command's cell area, which leaves
out the taps. The same count gives 8,333 um2 and 56.2% here.

The whole sign-off run (``make signoff``, eight jobs) passed every check on the first layout
except the comparison with the recorded figures of release 1.1, which the change moves::

   fail cell_area_um2: 8332.7, recorded as 9242.6 (within 185)
   fail power_mw: 53.253, recorded as 55.346 (within 1.11)
   fail synth_cells: 43743, recorded as 46025 (within 920)
   fail timed_endpoints: 42294, recorded as 50522 (within 1.01e+03)
   fail wire_length_um: 4.0281e+05, recorded as 4.1355e+05 (within 8.27e+03)

Every project check of that run passed. Nothing failed, so the layout needed no fix beyond the
ECO round of the flow. By class, against release 1.1:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - 185c290
   * - setup at SS with OCV (worst, register to register)
     - +42.9 ps (+58.2 ps)
     - +44.9 ps, ``rst_n`` to ``m_axis_tvalid`` (+71.4 ps)
   * - hold at FF
     - +11.8 ps
     - +11.9 ps
   * - shift setup
     - +314.2 ps
     - +345.5 ps
   * - slew, capacitance, fanout
     - 0 over
     - 0 over (worst data slew 247.5 ps against 320 ps)
   * - port-register skew (project script, SS / FF)
     - 14.9 / 7.1 ps
     - 17.4 / 8.9 ps
   * - clock slew (TT)
     - 41.1 ps
     - 51.7 ps against 60 ps
   * - clock latency and skew (SS)
     - 345.0 ps, 37.8 ps
     - 307.6 ps, 45.4 ps
   * - loop and tail slack
     - +105.8 ps, +52.1 ps
     - +141.0 ps, +102.8 ps
   * - table paths (``prd_target`` to the lanes)
     - (lane copies)
     - +109.7 ps
   * - SLVT share
     - 5.7%
     - 16.0%
   * - DRC, LVS
     - 0 judged markers, clean
     - 0 judged markers, clean
   * - IR drop (estimate)
     - 0.63% VDD, 0.62% VSS
     - 0.97% VDD, 0.96% VSS
   * - workload power (estimate)
     - 55.3 mW
     - 53.3 mW

The table paths are the worst setup paths from the 288 table registers at the slow corner, read
from the routed layout with extracted wires by the router's timer. Their worst endpoint is an
error register at the entry of lane 1's tail. The clock slew, the IR drop and the SLVT share
moved against release 1.1 but stay within their limits. Their causes were not traced: the worst
clock slew is at the read data register of count 0, and the worst drop at a leaf clock buffer
at (24.3, 417.7) um. The SLVT share is 6.2% after placement and 15.2% after the clock-tree
stage, whose sizing changed the threshold voltage of 8,149 cells (13,716 in release 1.1, which
ended at 5.7%).
