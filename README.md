# Lilacwood-PRD

Lilacwood-PRD is the pinned-bit retry detector of a hard-disk read channel. When the LDPC decoder
fails a sector and firmware rereads it, the block counts the hard decisions of each position over
the reads, pins the positions on which enough reads agree, and reruns a 16-state Viterbi detector
over the disputed spans only, with the latest read's samples. It takes an AXI4-Stream from the
primary detector, sends one to the LDPC decoder, and is configured over APB. It is a flat ASAP7
block with two trellis lanes, about 44,000 synthesized cells and six `fakeram7_2048x39` SRAMs,
closed at 1.0 GHz.

<img src="doc/layout-eco.png" alt="ECO layout of the block, release 1.3" width="96" align="right">

## Status

Release 1.3 is a functional ECO on release 1.2's signed-off layout, and its ECO layout
(`build/prd-eco/8_eco.*`, configuration `signoff/prd-eco.toml`) is the layout handed off. It
mends the pinned tail that release 1.2 reads twice: on a sector with a busy start and a pinned
stretch to its end, the scheduler now reads the mask downward from the last row in port cycles
that nobody else asks for and ends its scan at the pinned tail, and the merger keeps five rows,
so the output sends a beat every cycle behind the last span. The change is two patches in `eco/`
applied to a copy of the frozen sources, and an ECO stage that replaces only the changed logic
on release 1.2's routed database (run record "Functional ECO"). The specification's rerun model
gains a serial term for the output behind each span, and every sector is held to the corrected
model (specification, section "Throughput").

Release 1.2 (commit f407e77) stays buildable and signed off: its RTL, bench, constraints, flow
and `signoff/prd.toml` are unchanged, and the fault of its layout stays listed as
`rerun_scan_stall`. In a clean checkout of 6183d47 with an empty build folder, `make release`
rebuilt synthesis, layout and the ECO round of release 1.2 and passed in 81 minutes (SIGNOFF PASS
prd, 29 passed with the lock compared, in the sign-off and release runs; recorded figures 27 of
27; every project check, the views check and the bad-input checks pass; the routed DEF has the
same SHA-256 as in the earlier clean checkouts). `make eco_release` in the same checkout then ran
for 122 minutes: the ECO stage rebuilt the same ECO DEF, the ECO configuration's sign-off run and
release run ended in SIGNOFF PASS prd-eco (30 passed, the lock and the frozen check among them,
record 29 of 29), and the project checks, the views check, the port traces, the runs at 2 to 4
lanes, the figures before, the probes and every bad-input check passed. The target fails at its
end on one project check only, the mutant port comparison (survivor 103, see Known limits), so
release 1.3 does not pass every project check.

## Targets and results

Release 1.2's figures are from the release run of `make release` in the clean checkout of 6183d47
(same RTL and flow as f407e77); release 1.3's from the release run of `make eco_release` in the
same checkout. Both DEFs have the same SHA-256 as in the clean checkout of 6b11ff0, whose
release runs the table quoted before. The clock tree row then gave the mean latency and skew
over every clock pin from `make clock_arrivals` (307.6 ps and 45.4 ps at SS, integration guide,
section "Clocks"); it now quotes the sign-off command's release runs, whose latency is the mean
at the port registers. Both are in `runs/signoff.csv` as configurations `prd` and `prd-eco`;
the project's own checks ran in the same runs. The SRAM has a typical-only view, so
every figure that rests on it (SRAM paths, power, IR drop) is an estimate.

| target | specification | release 1.2 (f407e77) | release 1.3, ECO (handed off) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +44.9 ps | +44.9 ps |
| hold, SS/TT/FF, 8 ps uncertainty | met | hold slack +11.9 ps (FF) | +11.9 ps |
| APB clock | 200 MHz, asynchronous | met, crossings bounded to 1 ns | same |
| port budgets | 400 ps input stream, 450 ps output stream, 2.5 ns APB | met at every corner, port registers within 17.4 ps of the mean | met, within 17.5 ps |
| modes | `func` and `shift` (100 MHz) | both timed; shift setup slack +345.5 ps | +345.5 ps |
| clock tree | balanced tree from the west pin | 312.9 ps mean latency at the port registers (SS), 174.0 ps (FF), 30.9 ps clock skew, 51.7 ps worst slew against 60 | tree kept; 313.1 ps (SS), 174.1 ps (FF), 30.9 ps skew, 51.7 ps worst slew |
| scan | full scan, 16 chains on `clk`, 1 on `pclk` | 10,339 flops on 17 chains (640 to 641 on `clk`, 86 on `pclk`), shift simulation passes | 10,407 flops (645 to 646 on `clk`, 86 on `pclk`), shift simulation passes |
| clock gating | gates behind `prd_clock_gate` | 108 gates | 109 gates (the merger's fifth row) |
| add-compare-select loop and tail | one cycle, no exception | loop slack +141.0 ps, tail +102.8 ps | same |
| SLVT share | at most 35% of cells | 16.0% | 16.2% |
| outline and utilization | frozen at 87.48 x 599.94 um, 53% at the start | 52.80% at the start (6,609 um2 of cells), 56.5% after layout | 52.91% at the start (6,665 um2), 56.7% after layout |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | same |
| static IR drop, 4 mW per SRAM | 2% per rail | 0.97% VDD, 0.96% VSS (estimate) | 0.97% (estimate) |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, router 0, LVS clean | same |
| rerun, workload sector (spans 1 to 512) | 30,000 / LANES, so 15,000 with two | 9,860 cycles | 9,858 |
| rerun, spans 1 to 64 | same bound | 9,507 | 9,504 |
| rerun, four-position spans | same bound | 9,266 | 9,266 |
| rerun, mixed one-position and 512-position spans | same bound, model 14,736 | 13,120 (26,240 lane cycles) | 13,120 |
| rerun, spans 1 to 7 between pinned runs of four | same bound | 10,096 | 10,096 |
| rerun, spans 45 to 60 | same bound | 9,357 | 9,355 |
| rerun, lane choice at a rerun start | stepped-position model, 897 | 716 | 646 |
| rerun, long spans with single pinned positions | stepped-position model, 19,268 | 18,470, **above 15,000: known limit** | 18,456, **known limit** |
| rerun, pinned end, long and one-position spans (new sector) | stepped-position model, 7,190 | 7,896, **fails** (bench of 1.3 on 1.2's RTL, simulator) | 6,997 |
| rerun, pinned end, spans of 512 (new sector) | corrected model, 6,399 | 7,017, **fails** (same) | 5,630 |
| size | about 50,000 cells, sign-off bar 100,000 | 43,743 synthesized, 53,723 placed | 44,089 synthesized, 54,708 placed |
| power | | 53.3 mW on the workload (estimate) | 53.3 mW (estimate) |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | 99.4%, 99.2% |
| mutants | 85% overall, 70% in control | 26 of 30, 16 of 20; `make mutant_ports` passes | 26 of 30, 16 of 20; `make eco_mutant_ports` **fails** on survivor 103 |

## Known limits and open items

- The requirement's rerun bound is read as a sector whose spans hold half its positions. A
  sector half disputed in spans of up to 512 but with single pinned positions inside them (the
  long-span sector) needs 36,576 trellis steps, and at one step a cycle it takes 18,456 cycles
  (release 1.3) with two lanes against 15,000. No lane count meets the literal bound on it.
- Release 1.2's layout keeps the pinned-tail fault (`rerun_scan_stall`); release 1.3's ECO
  layout meets both pinned-end limits. A pinned stretch that ends one row before the sector end
  is not skipped: 7,876 cycles against the stepped-position limit of 7,191, within the corrected
  8,357 (`make eco_probe`).
- On the ECO configuration the surviving mutant 103 holds the row arbiter's turn at lane 1, so
  lane 1 wins every tie on the count and sample ports that the last grant does not settle. Its
  results are bit-exact and move in time, and it sends one more beat, with the result's own data,
  before the core reset of the resets run cuts that result (the reset lands two cycles after the
  fifth beat, and the sink is ready in the second of them), so the mutant port comparison fails
  there. The specification fixes neither the order of two lanes' reads in one cycle nor the beat
  at which a reset cuts a result, and no test shows it. Mutants 18 and 92 move
  transfers in time only, and no test shows them (run record "Mutant survivors").
- Design review E6 (a reread that unpins a position inside the earlier pinned tail) and the second
  case of E11 (four-position spans in the first half, a span at P-1) pass only as probes outside
  the judged bench, at two lanes, on commit a65e264: every beat bit-exact, and 6,690 cycles
  against the corrected 8,466 (`make eco_probe_tail_unpinned`, `make eco_probe_four_half`).
- The starting utilization of the patched synthesis, 52.91%, leaves 45 um2 to the 53% ceiling.
- The worst clock slew (51.7 ps), IR drop estimate (0.97%) and SLVT share (16%) rose from
  release 1.1 within their limits; their causes are traced in run record "Area recovery" and
  left for the next layout.
- The row fetch of each lane is about 3,800 cells against the planned 1,000. A lane with its
  tail is about 11,500 cells against 12,000.
- The clock tree is the tree builder's balanced tree from the mid-west pin, not a spine.
- The block is flat, so flat timing across a hierarchy does not apply.

## Releases

| release | commit | sign-off | notes |
|---|---|---|---|
| 1.0 | e201f1c | SIGNOFF PASS, release run PASS | first release that meets the four-position bound; views check failed on the Liberty arcs |
| 1.1, first build | 665258a | SIGNOFF PASS, release run PASS | place release, mixed sector 13,120 cycles; starting utilization 55.6% against 54.6%; mutant port comparison failed on mutant 99 |
| 1.1 | fb3a06d | SIGNOFF PASS, release run PASS, every project check passes | storage gates, starting utilization 54.1%; views within 0.6 ps of the layout's timing |
| 1.2 | f407e77 | SIGNOFF PASS, release run PASS, every project check passes | area recovery, starting utilization 52.8% against 53%; port traces the same as 1.1's; `make release` passed again in clean checkouts of 4ce8645, 6b11ff0 and 6183d47 |
| 1.3 | 6b11ff0 | SIGNOFF PASS (`prd-eco`), release run PASS; mutant port comparison fails on survivor 103 | functional ECO on 1.2's layout for the pinned tail; frozen check passes (1,712 cells added, 727 removed, 0 resized, 0 moved, 3,295 nets rerouted); port traces carry the same transfers as 1.2's; the ECO DEF and sign-off repeated in clean checkouts of 8a2a02b and 6183d47, the latter with the lock compared |

## Using the block

| command | what it does |
|---|---|
| `make ci` | the test command, in two parts side by side: bench, coverage and mutants through the sign-off command (seven jobs) with the port comparison of surviving mutants and its bad-input run; and synthesis, floorplan and placement, the patched copy's bench through the ECO configuration, equivalence of the placed netlist, the early sign-off and the floorplan check (called by `.ci/run`) |
| `make synth` | synthesis at the slow corner into `build/prd/synth.v` |
| `make layout` | floorplan, placement, clock tree, routing, finish and the ECO round, to `build/prd/7_eco.gds` |
| `make views` | hand-off views in `build/prd/views/`: GDS, abstract LEF, netlist, Liberty and SPEF of both corners, each corner in a session of its own, SDC of both modes |
| `make views_check` | the integrator's checks of the views, with a report in `build/prd/views_check/` |
| `make release` | from a clean checkout: `make signoff`, the sign-off command's release run, the views and their check, and every bad-input check |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make bench`, `make bench-lanes`, `make tput-mixed` | the testbench, the same at 2, 3 and 4 lanes, the mixed sector alone |
| `make clock_arrivals` | clock arrivals at every register of the routed layout at both corners, for the integration notes |
| `make stage_area` | standard-cell area and utilization of every saved layout stage |
| `make port_traces` | the port traces of every judged run against those of a base commit (`TRACE_BASE`, fb3a06d by default) |
| `make mutant_ports` | each surviving mutant of the last sign-off run against the design's port trace on every judged run (part of `make signoff` and `make ci`) |
| `make eco_src` | both patches of `eco/` applied to a copy of `design.json`, `rtl/`, `tb/` and `model/` in `build/prd-eco/src` |
| `make eco_synth`, `make eco_points` | synthesis of the patched copy, compared in release 1.2's floorplan; the compare points that differ from release 1.2's synthesis |
| `make eco_layout` | the ECO stage on release 1.2's routed database, to `build/prd-eco/8_eco.gds` |
| `make eco_signoff`, `make eco_release` | the whole sign-off of the ECO configuration with the project's checks on the ECO layout; the release of the ECO layout with its views, the bench comparisons and the bad-input checks |
| `make eco_bench`, `make eco_bench_lanes`, `make eco_port_traces` | the patched bench on the simulator, at 2, 3 and 4 lanes, and the port traces of every judged run against f407e77 |
| `make eco_bench_before`, `make eco_probe` | the patched bench on release 1.2's RTL (it must fail both pinned-end sectors); the pinned-end sector with a span in its last row |
| `make eco_result_beats` | the pinned-end sectors' output beats in the port trace of the pinned-head run: first beat, and the last stretch at one beat a cycle |
| `make eco_probe_four_half`, `make eco_probe_tail_unpinned` | probes outside the judged bench: four-position spans in the first half and a span at P-1; three reads of a sector whose third read unpins a position inside the earlier pinned tail (`make eco_probe_tail_unpinned_bad` shows it failing on a look-ahead that does not restart) |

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
