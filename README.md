# Forktail-OMS

Forktail-OMS is the overlapped-block motion search and decision unit of an AV1 encoder core. For each 8x8 to 32x32 luma block it reads the above and left neighbors' finalized motion, builds their predictions over the overlap, forms the OBMC-weighted target and mask, walks an integer-pel small diamond on that target and reports the best vector, its cost and whether overlapped or plain prediction is cheaper. It is one flat ASAP7 block at 1.0 GHz with 12 SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed design of run `signoff-a0`: window macros in two columns of four in the middle, motion macros to the west, target macros to the east, streams on the south edge and clocks, register port and scan on the west edge.

## Targets and results

Revision A0 passes the whole sign-off run (`SIGNOFF PASS`, run `signoff-a0`, commit c77ab5c) and the project's own checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 ns | +31.9 ps slack | signoff-a0 |
| hold at FF | ≥ 0 | +6.8 ps | signoff-a0 |
| register port clock, scan shift | 100 MHz | met in func and shift | signoff-a0 |
| uncertainty, port budgets, driver and load | 30/8 ps; 450, 400 ps, 4 ns; BUFx4, 5 fF | held by the sdc check | signoff-a0 |
| throughput, 16x16, eight steps | block_cycles ≤ 8 x (256/P + 9) = 584 | 576 | signoff-a0 (bench workload) |
| pixels per cycle | 2 or 4, nearest 50,000 cells | 4 (35,069 cells with the 12 macros; 30,420 at P = 2) | trial-synthesis |
| outline | 1.6:1, 52% starting utilization | 191.8 x 119.9 um, 51.8% at start | first-placement |
| signal and supply layers | M1 to M7, M8 and M9 for power | held | signoff-a0 |
| static drop per rail at SS | ≤ 3% | 1.21% (own check with default activity: 2.80%) | signoff-a0 |
| SLVT share | ≤ 35% of cells | 0% | signoff-a0 (`make check-netlist`) |
| scan | eight chains within 2% | 840 to 843 flops, all flushed by `make scan-shift` | signoff-a0 |
| clock-path slew at SS | ≤ 60 ps (constraints) | 49 ps | signoff-a0 (`make clock-report`) |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | signoff-a0 |

Figures that depend on the SRAM macros rest on their typical-only views with a 10% derate and are estimates. The design is one flat level, so there is no hierarchy for flat timing to join: sign-off times the flat layout directly.

## Tests

The test command is

    make test

which runs `signoff run signoff/forktail.toml --only lock,design,bench,coverage,mutants`: the lock on the specification's limits, the design description, the twelve runs of the self-checking testbench (`tb/`) against the reference model, coverage and the mutant check. `.ci/run` adds the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a loose supply pin, the floorplan and scan check and its faulty-layout counterpart, the pixel-count elaboration check, equivalence of the stitched netlist to the RTL and `signoff run --early` on the placed layout.

`make flow` runs synthesis, floorplan, scan flop replacement, global placement, scan stitching and detailed placement, and `make gds` goes on through the clock trees, routing, fill and the GDS merge, keeping a database after each stage in `build/`. `make signoff` rebuilds from a clean checkout to GDS and runs the whole sign-off and the project's own checks: `clock-report` (skew, insertion and slew at every clock-tree pin, each mode and corner), `check-netlist` (SLVT share, utilization, chains), `check-ir` (static drop), `scan-shift` (a pattern through every chain of the final netlist) and `four-state` (no control output unknown after reset). Each own check has a `-fault` target that must see it fail. `tools/compare_rtl.sh` compares an RTL change with the frozen-specification RTL cycle for cycle.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`, with their versions. Verilator (through `signoff`), OpenROAD (pictures) and KLayout are also used. The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, search loop, memories, contexts, clocks and resets, floorplan and the ECO provision.
- `doc/interface.rst`: ports, stream formats, registers and where requests meet.
- `doc/integration.rst`: pin order and integration rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.

## Status

Closed: specification, reference model, RTL at P = 4, testbench, coverage and mutants, constraints for both modes, the flow to GDS, and the whole sign-off of revision A0 (SIGNOFF PASS). The RTL that first passed the testbench is tagged `frozen-spec-rtl`. The RTL is frozen at tag `rtl-freeze` (RTL of commit 8c1c3a4), with its figures in the design plan.

Open: revision B0 (early termination ECO) is planned in the design plan but not built, so the design is not yet delivered in both revisions. `signoff/pending` lists the locked planned size of 100,000 cells, which misstates the requirements' 50,000. Hold at FF has only 6.8 ps in hand.
