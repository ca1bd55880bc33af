# Forktail-OMS

Forktail-OMS is the overlapped-block motion search and decision unit of an AV1 encoder core. For each 8x8 to 32x32 luma block it reads the above and left neighbors' finalized motion, builds their predictions over the overlap, forms the OBMC-weighted target and mask, walks an integer-pel small diamond on that target and reports the best vector, its cost and whether overlapped or plain prediction is cheaper. It is one flat ASAP7 block at 1.0 GHz with 12 SRAM macros.

![Placed layout](runs/placed.png)

The picture is the placed design of run `first-placement` (window macros in two columns, motion macros to the west, target macros to the east, streams on the south edge).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, placed, ideal clocks | 1.0 ns, WNS no worse than −50 ps | WNS 0.000 ns (worst clk path +26 ps) | first-placement, 8c1c3a4 |
| hold at FF, placed, ideal clocks | ≥ 0 | 0.000 ns | first-placement, 8c1c3a4 |
| throughput, 16x16, eight steps | block_cycles ≤ 8 x (256/P + 9) = 584 | 576 | bench workload, 8c1c3a4 |
| pixels per cycle | 2 or 4, nearest 50,000 cells | 4 (35,069 cells; 30,420 at P = 2) | trial-synthesis, 8c1c3a4 |
| outline | 1.6:1 at 52% starting utilization | 191.8 x 119.9 um, 51.8% | first-placement, 8c1c3a4 |
| scan | eight chains within 2% | 840 to 841 flops | first-placement, 8c1c3a4 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | first-placement, 8c1c3a4 |
| setup and hold after routing, IR drop, DRC, LVS | signoff limits | not run yet | |

Figures that depend on the SRAM macros rest on their typical-only views with a 10% derate and are estimates.

## Tests

The test command is

    make test

which runs `signoff run signoff/forktail.toml --only lock,design,bench,mutants`: the lock on the specification's limits, the design description, the twelve runs of the self-checking testbench (`tb/`) against the reference model, and the mutant check. `.ci/run` adds the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a loose supply pin, the floorplan and scan check and its faulty-layout counterpart, the pixel-count elaboration check, equivalence of the stitched netlist to the RTL and `signoff run --early` on the placed layout.

`make flow` runs synthesis, floorplan, scan flop replacement, global placement, scan stitching and detailed placement, keeping a database after each stage in `build/`. `make four-state` runs the reset tests in four-state simulation.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`, with their versions. Verilator (through `signoff`), OpenROAD (pictures) and KLayout are also used. The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, search loop, memories, contexts, clocks and resets, floorplan and the ECO provision.
- `doc/interface.rst`: ports, stream formats, registers and where requests meet.
- `doc/integration.rst`: pin order and integration rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.

## Status

Closed: specification, reference model, full RTL at P = 4, testbench with all twelve runs passing, mutants, constraints for both modes, and the flow through detailed placement with placed timing met at SS with scan flops and clock gates in. The RTL that first passed the testbench is tagged `frozen-spec-rtl`.

Open: clock trees, routing, GDS and the whole sign-off run; the design is not signed off.
