# Forktail-OMS

Forktail-OMS is the overlapped-block motion search and decision unit of an AV1 encoder core. For each 8x8 to 32x32 luma block it reads the above and left neighbors' finalized motion, builds their predictions over the overlap, forms the OBMC-weighted target and mask, walks an integer-pel small diamond on that target and reports the best vector, its cost and whether overlapped or plain prediction is cheaper. It is one flat ASAP7 block with 12 SRAM macros, delivered in two revisions: A0, the base, and B0, which ends a block's search early once no neighbor beats the center by more than a programmable margin and is built by an ECO on A0's routed database. Each revision comes in two speed grades of the same RTL, outline and pins: 1.0 GHz (release 1.0) and 0.9 ns (1.11 GHz).

![Routed layout](runs/routed.png)

The picture is A0's routed layout at 1.0 GHz: window macros in two columns of four in the middle, motion macros to the west, target macros to the east, streams on the south edge and clocks, register port and scan on the west edge. B0's (`runs/routed_b0.png`) differs only by the ECO's 341 cells beside the search control and the register file. The 0.9 ns grade's layouts are `runs/routed_900.png` and `runs/routed_b0_900.png`.

## Targets and results

### 1.0 GHz (release 1.0)

Both revisions pass the whole sign-off run (`SIGNOFF PASS`) and the project's own checks from one `make signoff` on a clean clone of commit 91978c6, tagged `v1.0` (run `release-1.0`, 18.8 minutes). The figures below come from runs `signoff-a0-closure` (commit e417052) and `signoff-b0` (commit 646c5ca), which the release run matched figure for figure; all are recorded in `runs/`.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 ns | +31.9 ps | +31.9 ps | signoff-a0-closure, signoff-b0 |
| compare-select loop, one cycle | ≥ 40 ps kept for B0 (plan) | +81.1 ps | +63.5 ps | signoff-a0-closure, signoff-b0 |
| hold at FF, both modes | ≥ 0 | +6.8 ps | +6.8 ps | signoff-a0-closure, signoff-b0 |
| register port clock, scan shift | 100 MHz | met | met | signoff-a0-closure, signoff-b0 |
| uncertainty, port budgets, driver and load | 30/8 ps; 450, 400 ps, 4 ns; BUFx4, 5 fF | held by the sdc check | held | signoff-a0-closure, signoff-b0 |
| throughput, 16x16, eight steps | block_cycles ≤ 8 x (256/P + 9) = 584 | 576 | 574 | signoff-a0-closure, signoff-b0 (bench workload) |
| pixels per cycle | 2 to 4 | 4 | 4 | trial-synthesis (8c1c3a4) |
| cells, ceiling | ≤ 70,000 after synthesis | 35,057 | 34,385 | signoff-a0-closure, signoff-b0 |
| outline | 1.6:1, 52% starting utilization; die 23,550 to 23,800 um2 | 191.8 x 119.9 um core, 51.8% at start, die 23,671.9 um2 | same outline | signoff-a0-closure, signoff-b0 |
| signal and supply layers | M1 to M7, M8 and M9 for power | held | held | signoff-a0-closure, signoff-b0 |
| static drop per rail at SS | ≤ 3% | VDD 0.86%, VSS 1.21% (own check with default activity: 2.80%, 2.20%) | same | signoff-a0-closure, signoff-b0 |
| SLVT share | ≤ 35% of cells | 0% | 0% | release-1.0 (`make check-netlist` on each) |
| scan | eight chains within 2% | 840 to 843 flops, all flushed | 847 each, all flushed | release-1.0 (`make scan-shift` on each) |
| clock-path slew at SS | ≤ 60 ps (constraints) | 49 ps | 49.6 ps | release-1.0 (`make clock-report` on each) |
| ECO disturbance | ≤ 400 cells added, removed, moved or resized | | 341 (306 added, 35 removed) | eco-b0 (646c5ca), release-1.0 (`make eco-count`) |
| ECO equivalence | B0 routed netlist equal to the B0 RTL | | proved | release-1.0 (`make b0-equivalence`), signoff-b0 (`equiv`, `rtl`) |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | signoff-a0-closure, signoff-b0 |

### 0.9 ns grade

The grade is built with `make signoff-900` in `build/900` and signed off by `signoff/forktail_900.toml` and `signoff/forktail_b0_900.toml`, on the locked limits of the grade, which differ from 1.0's only in the period and the macros' stated power. The figures come from runs `signoff-a0-900` and `signoff-b0-900` (layout of commit d43f5a4, `runs/grade-900-a0.rst`, `runs/grade-900-b0.rst`); the release run `release-1.1` (commit c1ed2c3, tag `v1.1`) rebuilt both from a clean clone and matched them.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.9 ns | +26.8 ps | +23.9 ps | signoff-a0-900, signoff-b0-900 |
| compare-select loop, one cycle | no exception | +92.3 ps | +79.8 ps (16 pins at ≥ +75.6 ps) | signoff-a0-900, signoff-b0-900 |
| hold at FF, both modes | ≥ 0 | +6.5 ps | +7.0 ps | signoff-a0-900, signoff-b0-900 |
| register port clock, scan shift | 100 MHz | met | met | signoff-a0-900, signoff-b0-900 |
| uncertainty, port budgets, driver and load | as 1.0, budgets in ps | held by the sdc check | held | signoff-a0-900, signoff-b0-900 |
| throughput at 0.9 ns | block_cycles ≤ 584 | 576 | 574 | signoff-a0-900, signoff-b0-900 (bench workload at 0.9 ns) |
| cells, ceiling | ≤ 70,000 after synthesis | 35,205 | 35,445 | signoff-a0-900, signoff-b0-900 |
| outline, layers | as 1.0 | held | held | signoff-a0-900, signoff-b0-900 |
| static drop per rail at SS | ≤ 3%, macros at 1.67, 3.34, 1.12 mW | VDD 0.95%, VSS 1.34% (own check: 1.57%, 2.07%) | same | signoff-a0-900, signoff-b0-900 |
| power on the workload at 0.9 ns | (estimate) | 74.2 mW | 74.9 mW | signoff-a0-900, signoff-b0-900 |
| SLVT share | ≤ 35% of cells | 6.7% | 6.7% | `make check-netlist GRADE=900` on each |
| scan | eight chains within 2% | 840 to 844, all flushed | 847 each, all flushed | `make scan-shift GRADE=900` on each |
| clock-path slew at SS | ≤ 60 ps | 42.7 ps | 43.1 ps | `make clock-report GRADE=900` on each |
| ECO disturbance | ≤ 400 cells | | 353 (319 added, 34 removed) | eco-b0-900 (`make eco-count GRADE=900`) |
| ECO equivalence | B0 equal to its RTL | | proved, patched and routed | eco-b0-900 (`b0/patch_proof`, `make b0-equivalence GRADE=900`) |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | signoff-a0-900, signoff-b0-900 |

The grade's time came from synthesis and layout repair aimed at 0.9 ns, with SLVT only where repair needed it; its drop from M5 power straps at half the pitch; its hold margin from repair to 15 ps at FF (`doc/plan.rst`, section "Speed grade 900"). Figures that depend on the SRAM macros rest on their typical-only views with a 10% derate and are estimates in both grades: the loop, the macro paths, power and drop. The design is one flat level, so there is no hierarchy for flat timing to join: sign-off times the flat layout directly.

## Tests

The test command is

    make test

which runs `signoff run signoff/forktail.toml --only lock,design,bench,coverage,mutants`: the lock on the specification's limits, the design description, the twelve runs of the self-checking testbench (`tb/`) against the reference model, coverage and the mutant check. `make b0-test` does the same for B0's lock, design and bench on the patched RTL and bench, and `make proofs` proves three mutants that the bench cannot see equal to the RTL. `.ci/run` runs these, then the flow through scan stitching, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a loose supply pin, the floorplan and scan check and its faulty-layout counterpart, the pixel-count elaboration check, equivalence of the stitched netlist to the RTL and `signoff run --early` on the placed layout, and then the 0.9 ns grade's flow through scan stitching with its floorplan and scan check, equivalence and early sign-off. The testbench is the same for both grades; the grade's design description (`build/900/design.json`, made by `make grade_design GRADE=900`) runs every bench test at 0.9 ns.

## Building

`make gds` runs synthesis, floorplan, scan flop replacement, global placement, scan stitching, detailed placement, the clock trees, routing, fill and the GDS merge, keeping a database after each stage in `build/`. `make eco` builds B0 on A0's routed database (see `runs/eco-b0.rst`), and `make b0_gds` merges its GDS. `make signoff` rebuilds both from a clean checkout, runs the whole sign-off of each (`signoff/forktail.toml`, `signoff/forktail_b0.toml`) and the project's own checks on each: `clock-report` (skew, insertion and slew at every clock-tree pin, each mode and corner), `check-netlist` (SLVT share, utilization, chains), `check-ir` (static drop), `scan-shift` (a pattern through every chain of the final netlist), `four-state` (no control output unknown after reset), the equivalence of each final netlist, `eco-count` and `b0-compare` (B0 with MARGIN at 0 against A0). Each own check has a `-fault` target that must see it fail. `make handoff` writes the hand-off views of both revisions in both grades (see `doc/integration.rst`).

`GRADE=900` on any target builds the 0.9 ns grade in `build/900` with its own settings (clock period, SLVT open to repair, M5 strap pitch, hold margin), and `make signoff-900` is its whole sign-off, ECO and own checks. The 1.0 builds are unchanged by it: a rebuild of 1.0's A0 from the grade's scripts gave a DEF identical to the release's.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`, with their versions. Verilator (through `signoff`), OpenROAD (pictures), KLayout (GDS merge) and SymbiYosys with Yosys (mutant proofs) are also used. The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, search loop, memories, contexts, clocks and resets, floorplan, RTL freeze, revision B0 and the 0.9 ns grade.
- `doc/interface.rst`: ports, stream formats, registers, the two revisions and where requests meet.
- `doc/integration.rst`: hand-off notes: pin order, integration rules, views, clock latency, power and drop, the two grades, rebuilding.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `eco/`: B0's RTL and bench patches.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something.

## Status

Release 1.0 is commit 91978c6 (tag `v1.0`): both revisions at 1.0 GHz signed off from one clean `make signoff` (`runs/release-1.0.rst`). It still builds and passes from the current scripts.

Release 1.1 is commit c1ed2c3 (tag `v1.1`): `make signoff` and `make signoff-900` from one clean clone gave SIGNOFF PASS for all four configurations and passed every own check, and `make handoff` wrote the views of both revisions in both grades (`runs/release-1.1.rst`). The 1.0 layouts it rebuilt are byte for byte those of release 1.0.

By grade: 1.0 GHz, A0 and B0 closed and signed off; 0.9 ns, A0 and B0 closed and signed off, with 353 of the 400 ECO cells used. No item of either grade is open, so there is no `tb/pending`. What stays weak is listed below.

Closed: specification, reference model, RTL at P = 4, testbench, coverage and mutants, constraints for both modes, the flow to GDS, the whole sign-off of A0, the closure of A0 (locked outline, worst paths and hold margin from sign-off, mutant proofs), revision B0 by ECO with its own sign-off, equivalence and disturbance count, the hand-off views of both, and the 0.9 ns grade of both revisions with its plan, its review (G1 to G6 in `doc/design_review.rst`) and its hand-off views. The RTL that first passed the testbench is tagged `frozen-spec-rtl` (37788f8). A0's RTL is frozen at tag `rtl-freeze` (RTL of commit 8c1c3a4); both grades use it.

Open, and weaknesses that we know of:

- Mutant 90 changes no output but is not proved; it stays a weakness of the testbench (`runs/mutant-proofs.rst`). Mutant 93, which B0's sign-off draws leave undecided at their proof's time limit, is proved by `make proofs`; sign-off does not read that proof and still lists it as a survivor of B0's draw.
- Sign-off's `rtl` check rests about 900 compare points (893 of A0 at 1.0 GHz, 903 at 0.9 ns), the cost array's products, on random cycles. Our own equivalence runs prove each final netlist at its outputs and macro pins, not register by register.
- DRC runs on sampled windows of the die.
- Hold at FF has 6.8 ps in hand at 1.0 GHz (the register port's write data) and 6.5 ps at 0.9 ns (a window macro's write data). In the 0.9 ns grade's timing models, which carry no port driver, `patch_data[50]` has −9.5 ps of hold at FF; sign-off, with the BUFx4 driver of the limits, gives +8.9 ps, and the top must keep that margin with its own driver (`doc/integration.rst`).
- The ECO stage hangs new flops on the nearest leaves without weighing the hold of port registers already there, which cost 1.0's B0 up to 2 ps at the `win_data` skid registers. The router also rewires A0 nets outside the patch (53 at 1.0 GHz, one of them the clock root net, and 97 at 0.9 ns); the stage counts them and sign-off times them, but does not hold them.
- The shares of the 0.9 ns grade's time that the plan gives to SLVT and to the synthesis target come from one build each and are good to about 10 ps.
- A register write that the core performs just before `rst_n` reaches it is lost although acknowledged; the specification tells software to write the registers again after a core reset.
- A0's bench judges the first result after a core reset before its register read-back has shown whether such a write was lost. It passes only because an A0 block always runs all its steps; B0's bench holds that result until the read-back, and A0's frozen bench was left as it is.
