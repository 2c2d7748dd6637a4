# Lilacwood-PRD

Lilacwood-PRD is the pinned-bit retry detector of a hard-disk read channel. When the LDPC decoder
fails a sector and firmware rereads it, the block counts the hard decisions of each position over
the reads, pins the positions on which enough reads agree, and reruns a 16-state Viterbi detector
over the disputed spans only, with the latest read's samples. It takes an AXI4-Stream from the
primary detector, sends one to the LDPC decoder, and is configured over APB. It is a flat ASAP7
block with two trellis lanes, about 51,500 placed cells and six `fakeram7_2048x39` SRAMs, closed
at 1.0 GHz.

<img src="doc/layout.png" alt="layout of the block" width="96" align="right">

## Status

The block is not signed off. The specification bounds the rerun of every half-disputed sector,
and the four-position sector misses it (35,367 cycles with two lanes against 15,000). That run
is one of the judged bench runs and is listed, with the goal that it feeds, in
`signoff/pending`. The change that covers it (a pipelined tail for the trailing pinned steps and
more span places a lane) is specified in doc/plan.rst, sections "Throughput" and "Lane
pipeline". The figures below are from the last whole sign-off before that run was judged:
`make signoff` from a clean checkout of commit e1b0aae, which ended in SIGNOFF PASS without it.

## Targets and results

Figures are from the whole sign-off run on the layout of commit caddf5e (`runs/signoff.csv`)
and from the project's own checks on the same layout, unless the row says otherwise. The SRAM
has a typical-only view, so every figure that rests on it (SRAM paths, power, IR drop) is an
estimate.

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +32.6 ps |
| hold, SS/TT/FF, 8 ps uncertainty | met | hold slack +9.9 ps (FF) |
| APB clock | 200 MHz, asynchronous | met, crossings bounded to 1 ns |
| port budgets | 400 ps input stream, 450 ps output stream, 2.5 ns APB | met at every corner |
| modes | `func` and `shift` (100 MHz) | both timed; shift setup slack +347.8 ps |
| scan | full scan, 16 chains on `clk`, 1 on `pclk` | 11,268 flops on 17 chains (698/699, 86), shift simulation passes |
| clock gating | gates behind `prd_clock_gate` | 15 gates |
| add-compare-select loop | one cycle, no exception | worst loop slack +193.7 ps (routed, SS) |
| SLVT share | at most 35% of cells | 7.2% |
| starting utilization, outline | 53%, 7:1 | 53.0%, core 85.32 x 597.78 um; 56.5% after layout |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 |
| static IR drop, 4 mW per SRAM | 2% per rail | 0.83% (estimate) |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean |
| rerun, workload sector (spans 1 to 512) | 10,000 cycles with three lanes, so 15,000 with two | 9,391 cycles (18,782 lane cycles) |
| rerun, spans 1 to 64 | same bound | 11,032 cycles (22,064 lane cycles) |
| rerun, four-position spans | same bound | **35,367 cycles (70,734 lane cycles): open** |
| size | about 50,000 cells | 42,493 synthesized, 51,535 placed |
| coverage | 90% of lines and branches | 99.5% lines, 99.4% branches |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 |

## Open items

- Four-position spans (4,608 spans of four positions between four pinned positions) take 35,367
  rerun cycles with two lanes, against 15,000. A lane holds two spans and each keeps its place
  for about 31 cycles, and the four trailing pinned steps run inside the loop. The specification
  (section "Throughput") gives the two changes that would cover it and their estimated figures.
- The row fetch of each lane is about 7,200 cells against the planned 1,000, so two lanes already
  come to the planned size and `LANES` is 2 (run record "Lane count from the first full
  synthesis").
- The block is flat, so flat timing across a hierarchy does not apply.

## Using the block

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command, synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off, the floorplan check (called by `.ci/run`) |
| `make synth` | synthesis at the slow corner into `build/prd/synth.v` |
| `make layout` | floorplan, placement, clock tree, routing, finish and the ECO round, to `build/prd/7_eco.gds` |
| `make views` | hand-off views in `build/prd/views/`: abstract LEF, netlist, Liberty and SPEF of both corners, SDC |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make bench`, `make bench-lanes`, `make tput-short` | the testbench, the same at 2, 3 and 4 lanes, the four-position case |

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
boundary) and the Design review (faults found in the plan and the tests that cover them). The
folder `runs/` holds the table of layout and sign-off runs and a record of each run that
decided something.
