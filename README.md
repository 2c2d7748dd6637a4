# Lilacwood-PRD

Lilacwood-PRD is the pinned-bit retry detector of a hard-disk read channel. When the LDPC decoder
fails a sector and firmware rereads it, the block counts the hard decisions of each position over
the reads, pins the positions on which enough reads agree, and reruns a 16-state Viterbi detector
over the disputed spans only, with the latest read's samples. It takes an AXI4-Stream from the
primary detector, sends one to the LDPC decoder, and is configured over APB. It is a flat ASAP7
block with two trellis lanes, about 44,200 synthesized cells and six `fakeram7_2048x39` SRAMs,
closed at 1.0 GHz.

<img src="doc/layout.png" alt="Layout of the block, release 1.7" width="96" align="right">

## Status

Release 1.7 is a full layout run of new RTL, handed off as `build/prd/7_eco.*` with the
configuration `signoff/prd.toml`. It changes the rerun scheduler in two ways:

- when every lane holds a long span, the next long span goes to a lane that has asked for every
  row of its own, so that the lane fetches the new span while it steps the old one, and the
  long-span sector is back within its listed 18,456 cycles with two lanes;
- with four lanes only, the scan goes before the merger while some lane has room, and a merger
  far behind catches up first only once its lag is large against the rows left to scan, while it
  keeps every row written within 64 rows of its next read.

The mixed sector meets 30,000 / LANES and the stepped-position model in every order of its spans
that was run, at two, three and four lanes, clustered orders included (run record "Release
1.7").

The tests added since release 1.2 are a patch to the frozen testbench and model,
`tb/bench.patch`, which make applies to a copy in the build folder (specification, section
"Bench patch"). Release 1.3's ECO scripts, patches and configuration stay in `eco/` and
`signoff/prd-eco*.toml` and run at commit 7f42c40 (`make eco_release`). Release 1.2 runs at
commit f407e77, release 1.4 at ceaa578, release 1.5 at d07b866 and release 1.6 at 554a6ea (`make
release`). Run records "Release 1.5", "Four-lane port turns" and "Release 1.7" give the faults
and their runs.

`make release` on commit 937353b took 72 minutes. Its sign-off run and release run ended in
SIGNOFF PASS prd (29 passed, the lock and the recorded figures compared), and the views check,
every bad-input check and every project check passed, the mutant port comparison included. The
routed layout is new, so its figures were recorded by a whole sign-off run of the same layout
before the release. Its routed DEF has the SHA-256 f32f6f53…. The pins on the west and north
edges lie at other positions than in release 1.5 (integration notes, section "Pins"). In a clean
checkout of 653e4b8 beside the working tree, with an empty build folder, `make release` passed
again in 79 minutes with the same results, and its routed DEF has the same SHA-256.

## Targets and results

Release 1.7's figures are from the sign-off run of `make release` on commit 937353b, and the
project's own checks ran in the same target. Rows from the simulator name their commit. Release
1.5's figures are from its release run on commit d07b866, and both are in `runs/signoff.csv` or
its history. The SRAM has a typical-only view, so every figure that rests on it (SRAM paths,
power, IR drop) is an estimate.

| target | specification | release 1.5 (d07b866) | release 1.7 (handed off) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | +25.7 ps | +31.1 ps |
| hold, SS/TT/FF, 8 ps uncertainty | met | +11.8 ps (FF) | +12.0 ps (FF) |
| APB clock | 200 MHz, asynchronous | met, crossings bounded to 1 ns | same |
| port budgets | 400 ps input stream, 450 ps output stream, 2.5 ns APB | met at every corner; port registers within 28.0 ps of the mean (project check, limit 30) | met at every corner; port registers within 9.6 ps of the mean (project check, limit 30) |
| modes | `func` and `shift` (100 MHz) | +272.1 ps | +322.4 ps |
| clock tree | balanced tree from the west pin | 301.4 ps (SS), 167.3 ps (FF), 41.3 ps skew, 37.3 ps worst slew | 319.1 ps (SS), 177.9 ps (FF), 39.8 ps skew, 48.4 ps worst slew |
| scan | full scan, 16 chains on `clk`, 1 on `pclk` | 10,443 flops on 17 chains (647 to 648 on `clk`, 86 on `pclk`), shift simulation passes | 10,443 flops on 17 chains (647 to 648 on `clk`, 86 on `pclk`), shift simulation passes |
| clock gating | gates behind `prd_clock_gate` | 109 gates | 109 gates |
| add-compare-select loop and tail | one cycle, no exception | loop +90.3 ps, tail +19.2 ps | loop +99.5 ps, tail +24.8 ps |
| SLVT share | at most 35% of cells | 5.8% | 4.2% |
| outline and utilization | frozen at 87.48 x 599.94 um, 53% at the start | 52.90% at the start (6,661 um2), 56.3% after layout | 52.89% at the start (6,655 um2), 56.3% after layout |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | same |
| static IR drop, 4 mW per SRAM | 2% per rail | 0.65% (estimate) | 0.60% (estimate) |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, router 0, LVS clean | same |
| rerun, workload sector (spans 1 to 512) | 30,000 / LANES, so 15,000 with two | 10,009 | 9,876 |
| rerun, spans 1 to 64 | same bound | 9,442 | 9,442 |
| rerun, four-position spans | same bound | 9,266 | 9,266 |
| rerun, mixed one-position and 512-position spans | same bound, model 14,736 | 13,080 (26,160 lane cycles) | 13,085 (26,170 lane cycles) |
| rerun, mixed sector in clustered orders (`make bench-mixed-clusters`, simulator, 6,039 runs) | 30,000 lane cycles and the stepped-position model at 2, 3 and 4 lanes | 145 of 6,030 runs fail, all at four lanes and within the model, order A 7,619, random orders up to 7,806 against 7,500 | none of 6,039 runs fails (b207771); at four lanes orders A to F 6,862 to 7,116, random orders 6,613 to 7,454 |
| rerun, mixed sector in eight orders at four lanes (`make bench-mixed-orders`, simulator) | 7,500 | 6,777 to 7,169 | 6,703 to 7,452 (b207771) |
| rerun, spans 1 to 7 between pinned runs of four | same bound | 10,096 | 10,096 |
| rerun, spans 45 to 60 | same bound | 9,340 | 9,340 |
| rerun, lane choice at a rerun start | stepped-position model, 897 | 646 | 646 |
| rerun, long spans with single pinned positions | stepped-position model, 19,268 | 18,684, **above 15,000: known limit** | 18,451, within its listed 18,456, **above 15,000: known limit** |
| rerun, pinned end, long and one-position spans | stepped-position model, 7,190 | 6,978 | 6,967 |
| rerun, pinned end, spans of 512 | corrected model, 6,399 | 5,658 | 5,620 |
| size | about 50,000 cells, sign-off bar 100,000 | 44,359 synthesized, 53,855 placed | 44,201 synthesized, 53,510 placed |
| power |  | 52.8 mW (estimate) | 52.6 mW (estimate) |
| coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches |
| mutants | 85% overall, 70% in control | 26 of 30, 16 of 20; `make mutant_ports` passes (no survivor changes a transfer) | 26 of 30, 16 of 20; `make mutant_ports` passes (no survivor changes a transfer) |

## Known limits and open items

- The requirement's rerun bound is read as a sector whose spans hold half its positions. A
  sector half disputed in spans of up to 512 but with single pinned positions inside them (the
  long-span sector) needs 36,576 trellis steps, and at one step a cycle it takes 18,451 cycles
  with two lanes against 15,000. No lane count meets the literal bound on it, and the bench holds
  it to its listed 18,456 cycles with two lanes, 12,393 with three and 9,386 with four.
- The corrected rerun model bounds the testbench's sectors but not every sector. Four shapes
  outside the bench exceed it at two or three lanes, and the pinned-head and long-then-sparse
  shapes also at four (specification, section "Throughput", `make probe-model-outside`). The
  long-then-sparse shape takes 6,307 cycles at four lanes against its corrected limit of 6,229.
  A pinned stretch that ends one row before the sector end is not skipped: 7,842 cycles against
  the stepped-position limit of 7,191, within the corrected 8,357 (`make probe-short-tail`).
- With four lanes the merger catches up late on sectors whose long spans come first, so two of
  them are slower than in release 1.6, within their bounds: the mixed sector with its long spans
  first takes 7,452 cycles against 7,500 (7,265 before), and the probe shape of eight spans of
  480 with dense one-position spans 6,635 against its limit of 6,793 (5,981 before).
- Mutants 18, 92 and 104 survive and move transfers in time only: 104 holds the row arbiter's
  turn at lane 1, 18 and 92 are described in run record "Mutant survivors". No test shows them,
  since the specification fixes neither the order of two lanes' reads in one cycle nor the
  cycles of a result's beats. `make mutant_ports` passes.
- Design review E6 (a reread that unpins a position inside the earlier pinned tail) and the second
  case of E11 (four-position spans in the first half, a span at P-1) pass only as probes outside
  the judged bench, at two lanes: every beat bit-exact, 5,815 cycles against the corrected 6,118
  and 6,690 against 8,466 (`make probe-tail-unpinned`, `make probe-four-half`).
- At an APB reset `pready` is cleared by the first `pclk` edge that samples `presetn` low, one
  edge later than the gate at the port used to clear it, and is unknown at power-up up to that
  edge (interface, section "APB reset"). `make port_traces` against release 1.3 fails: the resets
  run has that one more APB transfer, and one of its APB responses now comes before an output
  beat that it used to follow. Every other run sends the same transfers, most in other cycles
  since the rerun scheduler of release 1.5.
- The four-lane configuration is simulated, not laid out. Its synthesis (88,792 cells) estimates
  the clock missed by 5 ps, on a path from `rst_n` to the output stream's valid.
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
| 1.2 | f407e77 | SIGNOFF PASS, release run PASS, every project check passes | area recovery, starting utilization 52.8% against 53%; `make release` passed again in clean checkouts of 4ce8645, 6b11ff0 and 6183d47 |
| 1.3 | 6b11ff0 | SIGNOFF PASS (`prd-eco`), release run PASS; mutant port comparison fails on survivor 103 | functional ECO on 1.2's layout for the pinned tail; its scripts run at 7f42c40 |
| 1.4 | ceaa578 | SIGNOFF PASS, release run PASS; mutant port comparison open on listed survivor 104 | full layout with framing recovery, the four-lane hand-off and the presetn budget; `make release` passed again in a clean checkout of cc4b1be |
| 1.5 | d07b866 | SIGNOFF PASS, release run PASS, every project check passes | full layout with the rerun scheduler for clustered long spans; `make release` passed again in a clean checkout of a466e52 |
| 1.6 | 6338e71 | SIGNOFF PASS, release run PASS, every project check passes | four-lane port turns; the two-lane netlist and layout are release 1.5's |
| 1.7 | 937353b | SIGNOFF PASS, release run PASS, every project check passes | full layout with the long-span hand-off mended and the four-lane catch-up rule; the west and north pins moved; `make release` passed again in a clean checkout of 653e4b8 |

## Using the block

| command | what it does |
|---|---|
| `make ci` | the test command, in two parts side by side: bench, coverage and mutants through the sign-off command (seven jobs) with the port comparison of surviving mutants and its bad-input run; and synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off and the floorplan check (called by `.ci/run`) |
| `make bench_src` | the bench copy in `build/bench`: `design.json`, `rtl/`, `tb/` and `model/` with `tb/bench.patch` applied (`make bench_src_bad` shows a stale patch stopping it) |
| `make synth` | synthesis at the slow corner into `build/prd/synth.v` |
| `make layout` | floorplan, placement, clock tree, routing, finish and the ECO round, to `build/prd/7_eco.gds` |
| `make layout_picture` | the layout picture above, from the routed DEF |
| `make views` | hand-off views in `build/prd/views/`: GDS, abstract LEF, netlist, Liberty and SPEF of both corners, each corner in a session of its own, SDC of both modes |
| `make views_check` | the integrator's checks of the views, with a report in `build/prd/views_check/` |
| `make release` | from a clean checkout: `make signoff`, the sign-off command's release run, the views and their check, and every bad-input check |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make bench`, `make bench-lanes`, `make tput-mixed` | the testbench, the same at 2, 3 and 4 lanes, the mixed sector alone |
| `make bench-mixed-orders` | the mixed sector at 2, 3 and 4 lanes with its long spans first, last and in six random orders |
| `make bench-mixed-clusters` | the mixed sector at 2, 3 and 4 lanes with its long spans in clusters: orders A to F, first, last, even clusters and 2,000 random clustered orders (6,039 runs, about 13 minutes) |
| `make probe-model-outside` | seven sectors outside the bench against the corrected rerun model, at 2, 3 and 4 lanes |
| `make probe-short-tail`, `make probe-four-half`, `make probe-tail-unpinned` | probes outside the bench: the pinned-end sector with a span in its last row; four-position spans in the first half and a span at P-1; a third read that unpins a position inside the earlier pinned tail (`make probe-tail-unpinned-bad` shows the pinned-head run failing on a look-ahead that does not restart) |
| `make result-beats` | the pinned-end sectors' output beats in the port trace of the pinned-head run |
| `make clock_arrivals` | clock arrivals at every register of the routed layout at both corners, for the integration notes |
| `make stage_area` | standard-cell area and utilization of every saved layout stage |
| `make port_traces` | the port traces of every judged run against those of a base (`TRACE_BASE`, release 1.3 at 7f42c40 with its patches) |
| `make mutant_ports` | each surviving mutant of the last sign-off run against the design's port trace on every judged run, with the listed survivors reported as open (part of `make signoff` and `make ci`) |

Every stage saves its database in `build/prd/` and reruns only when the content of its inputs
changes. `build/` is a local link to a cache folder and is never committed.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and the equivalence
check run on the tools named in `tools/README.rst`, with their versions. OpenROAD draws the
layout picture, KLayout merges the GDS, and Python 3, GNU make, GNU patch and Verilator are also
used.

## Documents

The folder `doc/` holds the Lilacwood-PRD specification (function, floorplan, clocking, resets
and throughput), the Lilacwood-PRD interface (ports, register map and behaviour at the
boundary), the Integration notes (outline, pins, power, clocks, resets, scan and hand-off
views for the SoC) and the Design review (faults found in the plan and the tests that cover
them). The folder `runs/` holds the table of layout and sign-off runs and a record of each run
that decided something.
