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

=====================================  ======  =========  ==================  ===========
commit                                 cells   registers  standard cells      starting
                                                          (um2)               utilization
=====================================  ======  =========  ==================  ===========
04af72c (freeze)                       42,493  11,268     6,701.8             52.98%
fb3a06d (release 1.1)                  46,031  12,397     7,278.0             54.11%
3787513, table in one place            46,026  11,821     7,170.3             53.90%
7d0610b, tail without survivors        45,008  10,635     6,779.9             53.14%
185c290, tail errors a level ahead     43,749  10,339     6,608.6             52.80%
=====================================  ======  =========  ==================  ===========

Against the 53.0% ceiling this leaves +7.7 um2 at the freeze, -568.5 um2 for release 1.1 and
+100.9 um2 for 185c290. The working tree is 669.4 um2 smaller than release 1.1. Its netlist
holds 108 clock gates, two more than release 1.1, one survivor gate in each lane.

Measurement
-----------

Each commit was synthesized from a snapshot of its own ``rtl/``, ``design.json`` (file list)
and ``constraints/``, with the synthesis script of the working tree, so that only the RTL
differs. 04af72c has its own file list, without ``prd_lane_tail.sv``. The settings are those of
the flow: two lanes, the slow corner, RVT and LVT cells, registers kept, four threads. Each
snapshot is synthesized once flat, for the netlist, its cells and its register record, and once
with every module kept, for the area by module. Standard-cell area is the LEF area of the
netlist's instances, which equals their Liberty area for these cells. The commands were run
from the repository root, with ``$AREA`` a scratch folder outside it and ``$AREA/tree-src`` a
copy of ``rtl/``, ``design.json`` and ``constraints/`` from the working tree::

   tools/synth_snapshot.sh $AREA/04af72c 04af72c
   tools/synth_snapshot.sh $AREA/fb3a06d fb3a06d
   tools/synth_snapshot.sh $AREA/tree $AREA/tree-src
   tools/area_tables.py flat 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py classes fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py registers 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d 185c290=$AREA/tree
   tools/area_tables.py modules 04af72c=$AREA/04af72c fb3a06d=$AREA/fb3a06d

The tables below keep the rows of those reports that show the change. Every snapshot was
synthesized a second time by a separate script with the same settings, and the netlists,
register records and reports by module came out byte for byte the same. A module whose area
moves without a change to its own RTL therefore moves with the rest of the design, not from one
run to the next.

Area by module and cell class
-----------------------------

With every module kept the totals differ from the flat netlist (6,580.0 against 6,608.6 um2 for
185c290). Each row counts all instances of the module, in um2.

=================  =======  =========  =======  ===========  =======
module             RTL      registers  AO/OA    adders, XOR  total
=================  =======  =========  =======  ===========  =======
``prd_lane``       fb3a06d  1,111.8    782.7    468.3        2,711.0
``prd_lane``       185c290  888.5      649.1    331.6        2,170.6
``prd_lane_tail``  fb3a06d  595.4      393.6    104.6        1,212.1
``prd_lane_tail``  185c290  218.9      457.1    235.3        1,058.7
all modules        fb3a06d  3,615.5    2,024.1  712.5        7,268.4
all modules        185c290  3,016.0    1,960.1  702.0        6,580.0
=================  =======  =========  =======  ===========  =======

The saving is in the two lane modules. ``prd_lane`` loses 540.4 um2, of which 223.3 um2 are
registers (the table copy and the carried branch errors) and 270.3 um2 the AO/OA and adder
cells that computed the errors at the lane input. ``prd_lane_tail`` loses 376.5 um2 of registers
but gains 223.3 um2 of logic, mostly adders (130.7 um2) and AO/OA cells (63.5 um2), because it
now computes the errors itself and selects the survivors from the lane's bank. The own RTL of
every other module is unchanged, and each of them moved by 0.7 um2 or less, with two
exceptions. ``prd_rerun`` gained 5.9 um2 (78.0 to 83.9 um2) although neither its RTL nor the
ports of ``prd_lane`` changed. ``prd_clock_gate`` gained 0.5 um2 from the two added instances.

Registers by storage group
--------------------------

Registers are the kept rows of the flat run's register record, counted at 0.2916 um2 each, the
area of ``DFFHQNx1``. Each register falls in exactly one group, by its name. Between 39 and 44
registers of each netlist are larger drives, so the register cells of the flat netlist take
slightly more (3,015.6 um2 for 185c290, against 3,014.9 um2 here).

============================  =========  =======  =========  =======
storage group                 fb3a06d    fb3a06d  185c290    185c290
                              registers  um2      registers  um2
============================  =========  =======  =========  =======
lane input and branch stages  1,080      314.9    890        259.5
lane table copy               576        168.0    0          0.0
tail stages                   2,042      595.4    750        218.7
all groups                    12,397     3,615.0  10,339     3,014.9
============================  =========  =======  =========  =======

The working tree removes 2,058 registers (600.1 um2). The table in one place removes the table
copies (576). The tail loses 1,292 registers, the survivors it carried (7d0610b) and the errors
(185c290), and the lane input and branch stages lose 190 (the branch errors, less the trailing
samples and a flag that replace them). Every other group is the same as in release 1.1.

From the freeze to release 1.1
------------------------------

The flat netlist grew by 576.2 um2 from 04af72c to fb3a06d. Kept by module the growth is
538.0 um2, and the remaining 38.2 um2 comes from synthesizing the block flat (the flat netlist
is 28.6 um2 below the sum of its modules at the freeze and 9.6 um2 above it at release 1.1).

===================  ========  ========  ========  ================
module (um2)         04af72c   fb3a06d   change    own RTL changed
===================  ========  ========  ========  ================
``prd_lane_tail``    0.0       1,212.1   +1,212.1  yes
``prd_lane``         2,369.5   2,711.0   +341.5    yes
``prd_rerun``        15.1      78.0      +62.9     yes
``prd_clock_gate``   5.5       38.8      +33.3     no
``prd_combiner``     590.4     497.7     -92.7     yes
``prd_fetch``        2,316.3   1,347.1   -969.2    yes
total by module      6,730.4   7,268.4   +538.0
flat netlist         6,701.8   7,278.0   +576.2
===================  ========  ========  ========  ================

The clock gates went from 15 to 106 instances with their own RTL unchanged, and the scheduler
grew by 11.4 um2. The fetch gave back 969.2 um2, and the combiner, the expected-sample table,
the merger and the mask port arbiter another 153.6 um2. Modules whose own RTL did not change
moved from -1.8 um2 (``prd_top``) to +1.3 um2 (``prd_vote``). The functional constraints differ
between the two commits only in a block that applies to the hand-off timing views, so synthesis
read the same constraints for both.

Checks
------

The register record parser stopped with exit status 1 on each of three bad inputs (a record cut
in the middle of a line, a line of other text after line 500, an empty file)::

   register_groups.py: truncated.tsv:987: cannot read 'u_rer'
   register_groups.py: garbage.tsv:501: cannot read 'Warning: register record interrupted'
   register_groups.py: empty.tsv: no column header

A record cut at a line end passes the parser. ``tools/area_tables.py`` stops on it with exit
status 1, because it compares the kept registers with the register count of synthesis (4,900
against 10,339 for the tree's record cut to 5,000 lines).

Synthesis settings alone were tried first on fb3a06d. The area goal saved 16 um2, high effort
83 um2 for an estimated worst slack of -382 ps against -172 ps, and letting synthesis drop equal
and constant registers, which the sign-off RTL check needs kept, 27 um2. None is used.

The floorplan check, with its ceiling now 53.0%, passes the netlist of 185c290 at 52.80% and
fails the netlist of release 1.1::

   starting utilization 54.11%: 46031 instances, cells 7278 um2, macros 20322 um2 of synth.v
   FAIL starting utilization 54.11% is above the ceiling of 53.0%

Bench
-----

None of the three changes should move a transfer. ``make port_traces`` built the bench of
fb3a06d and of 185c290 under Verilator and ran the 12 judged runs on both with the port trace
on. Every trace is the same line for line (474,861 lines in all), so every rerun figure is
unchanged. These are the figures of both commits:

==================  ===================================================  ==============
run                 figure                                               cycles
==================  ===================================================  ==============
``workload``        rerun_cycles                                         9,860
``short_spans``     short_span_rerun_cycles                              9,507
``four_spans``      four_span_rerun_cycles, mixed_span_rerun_cycles      9,266, 13,120
``one_to_seven``    one_to_seven_rerun_cycles                            10,096
``tail_spans``      tail_span_rerun_cycles                               9,357
``long_spans``      long_span_rerun_cycles                               18,470
``shared_rows``     lane_choice_rerun_cycles                             716
==================  ===================================================  ==============

``make bench-lanes`` on the simulator passes 36 of 36 at 2, 3 and 4 lanes on both commits,
with the same figures on both (the mixed sector takes 13,492, 9,096 and 7,365 cycles).
``make port_traces_bad`` alters one output beat of a trace and fails as it must.

Layout
------

The layout of 185c290 was made by ``make layout`` in the frozen outline with the flow of release
1.1, at eight threads. ``make stage_area`` gives the standard-cell area at every stage (taps
counted, fillers and decaps not):

================================  ======  ===================  ===========
stage                             cells   standard cells       utilization
                                          (um2)
================================  ======  ===================  ===========
synthesis (floorplan check)       43,749  6,609                52.80%
floorplan, scan flops and taps    49,626  7,534                54.62%
placement                         53,331  7,781                55.10%
clock tree                        56,098  8,215                55.95%
routing and finish                58,215  8,397                56.31%
ECO round                         59,606  8,504                56.52%
================================  ======  ===================  ===========

Release 1.1 placed at 56.7% and ended at 58.0% by the sign-off command's cell area, which leaves
out the taps. The same count gives 8,333 um2 and 56.2% here.

The whole sign-off run (``make signoff``, eight jobs) passed every check on the first layout
except the comparison with the recorded figures of release 1.1, which the change moves::

   fail cell_area_um2: 8332.7, recorded as 9242.6 (within 185)
   fail power_mw: 53.253, recorded as 55.346 (within 1.11)
   fail synth_cells: 43743, recorded as 46025 (within 920)
   fail timed_endpoints: 42294, recorded as 50522 (within 1.01e+03)
   fail wire_length_um: 4.0281e+05, recorded as 4.1355e+05 (within 8.27e+03)

Every project check of that run passed, so the layout needed no fix beyond the ECO round of the
flow. By class, against release 1.1:

============================================  ===================  ========================
class                                         release 1.1          185c290
============================================  ===================  ========================
setup at SS with OCV, worst                   +42.9 ps             +44.9 ps, ``rst_n`` to
                                                                   ``m_axis_tvalid``
setup at SS with OCV, register to register    +58.2 ps             +71.4 ps
hold at FF                                    +11.8 ps             +11.9 ps
shift setup                                   +314.2 ps            +345.5 ps
slew, capacitance, fanout                     0 over               0 over (worst data slew
                                                                   247.5 ps against 320 ps)
port-register skew, project script (SS / FF)  14.9 / 7.1 ps        17.4 / 8.9 ps
clock slew (TT)                               41.1 ps              51.7 ps against 60 ps
clock latency and skew (SS)                   345.0 ps, 37.8 ps    307.6 ps, 45.4 ps
loop and tail slack                           +105.8 ps, +52.1 ps  +141.0 ps, +102.8 ps
table paths (``prd_target`` to the lanes)     (lane copies)        +109.7 ps
SLVT share                                    5.7%                 16.0%
DRC, LVS                                      0 judged markers,    0 judged markers,
                                              clean                clean
IR drop (estimate)                            0.63% VDD,           0.97% VDD,
                                              0.62% VSS            0.96% VSS
workload power (estimate)                     55.3 mW              53.3 mW
============================================  ===================  ========================

The table paths are the worst setup paths from the 288 table registers at the slow corner, read
from the routed layout with extracted wires by the router's timer. Their worst endpoint is an
error register at the entry of lane 1's tail.

The clock slew, the IR drop and the SLVT share moved against release 1.1 but stay within their
limits. Their causes were traced afterwards from the databases and the release run of a clean
checkout of 4ce8645 (same RTL and flow as f407e77), read with the router's database commands;
release 1.1's layout was not rebuilt for the comparison.

SLVT share
   7.0% of the logic cells after placement, 17.0% after the clock-tree stage and 16.0% at the
   end (sign-off's count). The clock-tree stage's setup repair (``repair_timing -setup`` in
   ``flow/cts.tcl``) swapped 5,993 placed cells to SLVT and added 450 SLVT cells. Of the 5,625
   swapped cells still in the final netlist, 5,343 (95%) lie in the fan-out cones of lane and
   tail registers or of the shared expected-sample table in ``prd_target``, 2,256 of them in the
   table's cone. Most are small cells (774 INVx1, 682 AO32x1, 592 FAx1). The table, read from one
   place by both lanes, and the tail's errors a level ahead lengthen those paths before repair,
   and the repair meets them by threshold voltage rather than by size.

Clock slew
   The worst clock slew, 51.7 ps, is at ``u_count0.rdata[9]$_DFF_P_/CLK`` on the leaf net
   ``clknet_leaf_33_clk``. That net, driven by a BUFx16f at (58.3, 376.9) um, carries the clock
   pins of two SRAMs, ``u_count0`` at y = 407.8 um and ``u_mask`` at y = 216.7 um, 191 um apart
   in the east column, because the clock-tree stage hangs each SRAM on the nearest leaf after
   the tree is built. The long leaf wire sets the slew.

IR drop
   The worst drop, 6.77 mV (0.97%) on VDD, is at ``clkbuf_leaf_36_clk``, a BUFx16f at (23.7,
   417.7) um just east of the SRAM ``u_sample0``, the leaf that clocks that SRAM and ten flops. A
   large clock buffer switches every cycle, so the worst drop sits at one. How the supply grid
   around it compares with release 1.1's was not traced.

No change to release 1.2's layout follows from these; they are listed for the next layout.
