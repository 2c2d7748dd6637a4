# Lilacwood-PRD

Lilacwood-PRD is the pinned-bit retry detector of a hard-disk read channel. When the LDPC decoder
fails a sector and firmware rereads it, the block counts the hard decisions of each position over
the reads, pins the positions on which enough reads agree, and reruns a 16-state Viterbi detector
over the disputed spans only, with the latest read's samples. It takes an AXI4-Stream from the
primary detector, sends one to the LDPC decoder, and is configured over APB. It is a flat ASAP7
block with two trellis lanes, about 60,500 placed cells and six `fakeram7_2048x39` SRAMs, closed
at 1.0 GHz.

<img src="doc/layout.png" alt="layout of the block" width="96" align="right">

## Status

`make signoff` from a clean checkout of commit 12ba070 ended in SIGNOFF PASS (29 checks passed,
the recorded figures compared), and every project check passed in the same run. It reused the
layout that the same clean clone had rebuilt from synthesis to GDS at commit 6e034db, whose
inputs 12ba070 leaves unchanged. That layout is the one of release 1.0 (commit e201f1c),
rebuilt from the same RTL and scripts. Since that release the testbench has two more sectors
and generators that do not depend on the design's timing, and every surviving mutant is
compared at the ports (run record "Mutant survivors"). The known limits below remain, and
`signoff/pending` lists each with its figure.

## Targets and results

Figures are from the whole sign-off run of a clean checkout of commit 12ba070
(`runs/signoff.csv`) and from the project's own checks in the same run, unless the row says
otherwise. The SRAM has a typical-only view, so every figure that rests on it (SRAM paths,
power, IR drop) is an estimate.

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +16.4 ps |
| hold, SS/TT/FF, 8 ps uncertainty | met | hold slack +12.2 ps (FF) |
| APB clock | 200 MHz, asynchronous | met, crossings bounded to 1 ns |
| port budgets | 400 ps input stream, 450 ps output stream, 2.5 ns APB | met at every corner, port registers within 13.7 ps of the mean |
| modes | `func` and `shift` (100 MHz) | both timed; shift setup slack +318.6 ps |
| clock tree | balanced tree from the west pin | 341 ps latency (SS), 193 ps (FF), 60 ps skew, 58.0 ps worst slew against 60 |
| scan | full scan, 16 chains on `clk`, 1 on `pclk` | 11,672 flops on 17 chains (724/725, 86), shift simulation passes |
| clock gating | gates behind `prd_clock_gate` | 15 gates |
| add-compare-select loop and tail | one cycle, no exception | loop slack +81.6 ps, tail +34.0 ps (routed, SS, extracted wires) |
| SLVT share | at most 35% of cells | 4.5% |
| outline and utilization | frozen at 87.48 x 599.94 um, about 53% | die 52,483 um2; 54.6% at the start, 58.3% after layout |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 |
| static IR drop, 4 mW per SRAM | 2% per rail | 0.85% (estimate) |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, router 0, LVS clean |
| rerun, workload sector (spans 1 to 512) | 30,000 / LANES, so 15,000 with two | 9,883 cycles (19,766 lane cycles) |
| rerun, spans 1 to 64 | same bound | 9,522 cycles |
| rerun, four-position spans | same bound | 12,164 cycles (24,328 lane cycles) |
| rerun, spans 1 to 7 between pinned runs of four | same bound | 13,164 cycles |
| rerun, spans 45 to 60 | same bound | 9,365 cycles |
| rerun, long spans with single pinned positions | stepped-position model, 19,268 | 18,502 cycles, **above 15,000: known limit** |
| rerun, mixed one-position and 512-position spans | same bound | **18,072 cycles: known limit** (`make tput-mixed`, commit 2bceb9c) |
| size | about 50,000 cells, sign-off bar 100,000 | 50,412 synthesized, 60,548 placed |
| power | | 57.1 mW on the workload (estimate) |
| coverage | 90% of lines and branches | 99.5% lines, 99.4% branches |
| mutants | 85% overall, 70% in control | 27 of 30, 16 of 20; every survivor compared at the ports (`make mutant_ports`) |

## Known limits and open items

- The requirement's rerun bound is read as a sector whose spans hold half its positions. A
  sector half disputed in spans of up to 512 but with single pinned positions inside them (the
  long-span sector) needs 36,576 trellis steps, and at one step a cycle it takes 18,502 cycles
  with two lanes against 15,000. No lane count meets the literal bound on it.
- Five span places a lane start at most one short span about every five cycles, so a sector of
  mostly one-position spans mixed with long ones takes 18,072 cycles, 36,144 lane cycles against
  the specification's 30,000 (goal `rerun_mixed_lane_cycles`). The block is not signed off on
  that goal, which `signoff/pending` lists.
- The hand-off Liberty's stream-input setup and hold arcs are up to 17.2 ps more pessimistic
  than static timing of the layout, against the views check's 3 ps limit. The two timers
  calculate the resistive hold-buffer nets on the input paths differently (run record "Release
  1.0").
- Seven mutants survive. Six change no port in any cycle of the judged runs. Mutant 103 starts
  the row arbiter at the other lane, which moves some results by -13 to +70 cycles without
  changing them, and no check at the ports can catch it (run record "Mutant survivors").
- The row fetch of each lane is about 4,900 cells against the planned 1,000, and a lane with
  its tail 13,100 against 12,000 (run record "Rerun throughput change").
- The clock tree is the tree builder's balanced tree from the mid-west pin, not a spine.
- The block is flat, so flat timing across a hierarchy does not apply.

## Releases

| release | commit | sign-off | notes |
|---|---|---|---|
| 1.0 | e201f1c | SIGNOFF PASS, release run PASS | first release that meets the four-position bound; views check fails on the Liberty arcs listed above |

## Using the block

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command, the port comparison of surviving mutants and its bad-input run, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, the floorplan check (called by `.ci/run`) |
| `make synth` | synthesis at the slow corner into `build/prd/synth.v` |
| `make layout` | floorplan, placement, clock tree, routing, finish and the ECO round, to `build/prd/7_eco.gds` |
| `make views` | hand-off views in `build/prd/views/`: GDS, abstract LEF, netlist, Liberty and SPEF of both corners, each corner in a session of its own, SDC of both modes |
| `make views_check` | the integrator's checks of the views, with a report in `build/prd/views_check/` |
| `make release` | from a clean checkout: `make signoff`, the sign-off command's release run, the views and their check, and every bad-input check |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make bench`, `make bench-lanes`, `make tput-mixed` | the testbench, the same at 2, 3 and 4 lanes, the mixed-span sector outside the judged runs |
| `make mutant_ports` | each surviving mutant of the last sign-off run against the design's port trace on every judged run (part of `make signoff` and `make ci`) |

Every stage saves its database in `build/prd/` and reruns only when the content of its inputs
changes. `build/` is a local link to a cache folder and is never committed.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and the equivalence
check run on the tools named in `tools/README.rst`, with their versions. OpenROAD draws the
layout picture, KLayout merges the GDS, and Python 3, GNU make and Verilator are also used.

## Documents

The folder `doc/` holds the Lilacwood-PRD specification (function, floorplan, clocking, resets
and throughput), the Lilacwood-PRD interface (ports, register map and behaviour at the
boundary), the Integration notes (outline, pins, power, clocks, resets, scan and hand-off
views for the SoC) and the Design review (faults found in the plan and the tests that cover
them). The
folder `runs/` holds the table of layout and sign-off runs and a record of each run that
decided something.
