# Forktail-OMS

Forktail-OMS is the overlapped-block motion search and decision unit of an AV1 encoder core. For each 8x8 to 32x32 luma block it reads the above and left neighbors' finalized motion, builds their predictions over the overlap, forms the OBMC-weighted target and mask, walks an integer-pel small diamond on that target and reports the best vector, its cost and whether overlapped or plain prediction is cheaper. It is one flat ASAP7 block with 12 SRAM macros, delivered in three revisions: A0, the base, which carries 1,683 spare cells; B0, which ends a block's search early once no neighbor beats the center by more than a programmable margin and is built by an all-layer ECO on A0's routed database; and A1, the same change made on A0's spare cells by new metal alone. A0 and B0 come in two speed grades of the same RTL, outline and pins, 1.0 GHz and 0.9 ns (1.11 GHz); A1 exists at 1.0 GHz. A low-power derivative of A0 and B0 at 1.0 GHz gates each macro's clock by its chip enable and six rarely loaded register banks by their loads, and brings the power on the workload from 66.5 to 51.8 mW with the same function, cycle for cycle, outline and pins. A compact derivative puts that design on a die of 17,604.5 um2, 74.4% of the released one, with the same pin order and power. A wide-window derivative gives each context a 64 x 128 search segment in eight 256x64 window macros, on a die of 28,752.9 um2 at 53.4 mW.

![Routed layout](runs/routed.png)

The picture is A0's routed layout at 1.0 GHz with its spares: window macros in two columns of four in the middle, motion macros to the west, target macros to the east, streams on the south edge and clocks, register port and scan on the west edge. B0's (`runs/routed_b0.png`) differs by the ECO's 351 cells beside the search control and the register file, and A1's (`runs/routed_a1.png`) only in its wires on M2 to M7. The 0.9 ns grade's layouts are `runs/routed_900.png` and `runs/routed_b0_900.png`. The derivative's are `runs/routed_lp.png` and `runs/routed_b0_lp.png`, and `runs/gates_lp.png` marks its 20 clock gates and the spare cells. The compact derivative's are `runs/routed_compact.png` and `runs/routed_b0_compact.png`; `runs/gates_compact.png` outlines its macros and marks its gates and spare clusters, and `runs/congestion_compact.png` is its global route's congestion map. The wide-window derivative's are `runs/routed_wide.png`, `runs/routed_b0_wide.png`, `runs/gates_wide.png` and `runs/congestion_wide.png`.

## Targets and results

### 1.0 GHz

Release 1.3 (commit 7d53329, `runs/release-1.3.rst`) rebuilt these layouts byte for byte from a clean clone and passed their record checks. A0's and A1's figures come from the sign-off runs of the spare base (A0's layout of commit 2e8eb66, A1's stage of commit cc21699), `signoff-a0-spares` and `signoff-a1`, each recorded in `runs/signoff.csv`. B0's come from run `signoff-b0-fix` (the ECO stage of commit f3c291e, with the new scan insertion of `runs/b0-loop.rst`), whose layout the release run rebuilt and signed off again. The own checks are named beside them.

| target | specification | A0 | B0 | A1 | run |
|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 ns | +44.0 ps | +31.6 ps (bound path +37.9 ps) | +45.0 ps | signoff-a0-spares, signoff-b0-fix, signoff-a1 |
| compare-select loop, one cycle | ≥ 40 ps kept for the ECOs (plan) | +75.3 ps | +55.3 ps | +64.3 ps | same runs (`flow/timing_classes.py` on the setup report) |
| hold at FF, both modes | ≥ 0 | +4.6 ps | +4.6 ps | +4.6 ps | same runs |
| register port clock, scan shift | 100 MHz | met | met | met | same runs |
| uncertainty, port budgets, driver and load | 30/8 ps; 450, 400 ps, 4 ns; BUFx4, 5 fF | held by the sdc check | held | held | same runs |
| throughput, 16x16, eight steps | block_cycles ≤ 8 x (256/P + 9) = 584 | 576 | 574 | 574 | same runs (bench workload) |
| pixels per cycle | 2 to 4 | 4 | 4 | 4 | trial-synthesis (8c1c3a4) |
| cells, ceiling | ≤ 70,000 after synthesis | 35,057 | 34,385 | 46,612 (spare types only) | same runs |
| outline | 1.6:1, 52% starting utilization; die 23,550 to 23,800 um2 | 191.8 x 119.9 um core, die 23,671.9 um2 | same | same | same runs |
| static drop per rail at SS | ≤ 3% | worst rail 1.21% (own check 2.47%, 2.12%) | 1.21% (2.47%, 2.13%) | 1.21% (2.47%, 2.12%) | same runs, `make check-ir` on each |
| power on the workload | (estimate) | 66.5 mW | 67.1 mW | 67.1 mW | same runs |
| SLVT share | ≤ 35% of cells | 0% | 0% | 0% | `make check-netlist` on each |
| scan | eight chains within 2% | 852 to 856, all flushed | 858 to 861 | 852 to 856, 49 spare flops in use | `make scan-shift` on each |
| clock-path slew at SS | ≤ 60 ps (constraints) | 49.0 ps | 49.0 ps | 49.0 ps | `make clock-report` on each |
| spare cells | set of the plan, by type | 1,683, every type | every type | 415 of 1,479 used, ties aside | `make check-netlist`, `make a1-count` |
| ECO disturbance | ≤ 400 cells added, removed, moved or resized; clock tree frozen | | 351 (316 added, 35 removed); no clock net re-routed outside the new flops' leaves | 0 cells; no net re-routed but the 687 whose pins changed | release-1.3 (`make eco-count`), `make a1-count` |
| masks changed | A1: metal only | | every layer | M2 to M7, V1 to V6; no base layer | `make a1-masks` |
| ECO equivalence | equal to the revision's RTL | | proved | proved | `make b0-equivalence`, `make a1-equivalence`, sign-off `equiv` |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | clean | same runs |

### 0.9 ns grade

The grade is built with `make signoff-900` in `build/900` and signed off by `signoff/forktail_900.toml` and `signoff/forktail_b0_900.toml`, on the locked limits of the grade, which differ from 1.0's only in the period and the macros' stated power. A0's figures come from run `signoff-a0-900-spares` (layout of commit 2e8eb66, `runs/spares-a0.rst`), which release 1.3 rebuilt byte for byte, and B0's from release 1.3's own sign-off of B0 with the ECO stage's new scan insertion (`runs/release-1.3.rst`).

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.9 ns | +39.0 ps | +30.1 ps | signoff-a0-900-spares, release-1.3 (B0) |
| compare-select loop, one cycle | no exception | +84.5 ps | +74.6 ps | same runs (`flow/timing_classes.py` on the setup report) |
| hold at FF, both modes | ≥ 0 | +8.0 ps | +9.6 ps | same runs |
| register port clock, scan shift | 100 MHz | met | met | same runs |
| uncertainty, port budgets, driver and load | as 1.0, budgets in ps | held by the sdc check | held | same runs |
| throughput at 0.9 ns | block_cycles ≤ 584 | 576 | 574 | same runs (bench workload at 0.9 ns) |
| cells, ceiling | ≤ 70,000 after synthesis | 35,205 | 35,445 | same runs |
| outline, layers | as 1.0 | held | held | same runs |
| static drop per rail at SS | ≤ 3%, macros at 1.67, 3.34, 1.12 mW | worst rail 1.34% (own check 1.62%, 2.07%) | worst rail 1.34% (1.62%, 2.07%) | same runs, `make check-ir GRADE=900` |
| power on the workload at 0.9 ns | (estimate) | 74.2 mW | 74.9 mW | same runs |
| SLVT share | ≤ 35% of cells | 7.1% | 7.1% | `make check-netlist GRADE=900` on each |
| scan | eight chains within 2% | 852 to 857, all flushed | 858 to 860, all flushed | `make scan-shift GRADE=900` on each |
| clock-path slew at SS | ≤ 60 ps | 49.9 ps | 50.7 ps | `make clock-report GRADE=900` on each |
| spare cells | set of the plan | 1,683, every type | every type | `make check-netlist GRADE=900` |
| ECO disturbance | ≤ 400 cells, clock tree frozen | | 354 (320 added, 34 removed); no clock net re-routed outside the new flops' leaves | release-1.3 (`make eco-count GRADE=900`) |
| ECO equivalence | B0 equal to its RTL | | proved | `make b0-equivalence GRADE=900`, sign-off `equiv` |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | same runs |

### Low-power derivative, 1.0 GHz

The derivative is built with `make signoff-lp` in `build/lp` from the released RTL with `eco/lp.patch` applied to a copy, and signed off by `signoff/forktail_lp.toml` and `signoff/forktail_b0_lp.toml` on the locked limits `forktail_lp`, which are 1.0's with a goal on power. The figures come from runs `signoff-lp-a0-record` and `signoff-b0-lp-record` (layout of commit 911fd56, `runs/lp.rst`), each recorded in `runs/signoff.csv`.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| power on the workload | ≤ 55 mW | 51.8 mW (base 66.5) | 52.9 mW (base 67.1) | signoff-lp-a0-record, signoff-b0-lp-record |
| idle power, clock running | (own figure) | 31.0 mW, 11.0 without the macros' stated 20 mW (base 65.7) | 31.1 mW (base 65.8) | `make idle-power` on each |
| core clock, setup at SS with OCV | 1.0 ns | +26.3 ps | +30.6 ps | same runs |
| compare-select loop, one cycle | ≥ 40 ps kept for the ECOs (plan), no exception | +97.6 ps | +86.8 ps | same runs (`flow/timing_classes.py`) |
| hold at FF, both modes | ≥ 0 | +2.3 ps | +2.9 ps | same runs |
| function | cycle for cycle as A0 | identical on the workload and random runs | B0 with MARGIN at 0 matches the derivative's A0 | `make lp-compare`, `make b0-compare DERIVATIVE=lp` |
| no gate closes on an access | bench assertion | 12 runs, 18 gates, no miss | | `make lp-gates` |
| throughput | block_cycles ≤ 584 | 576 | 574 | same runs |
| cells, ceiling | ≤ 70,000 after synthesis | 34,106 | 34,311 | same runs |
| outline, pins, spare set | as A0 | held | held | same runs, `make check-floorplan DERIVATIVE=lp` |
| static drop per rail at SS | ≤ 3% | worst rail 1.03% (own check 2.66%, 2.05%) | 1.04% (2.66%, 2.06%) | same runs, `make check-ir` |
| clock gates | 20 by the plan | 20 | 20 | `make check-netlist` |
| gated macro clock pins | within 10 ps of the search control (plan) | window 246.8 ps, target 251.0 ps, line motion 244.7 ps against 243.2 ps at SS | means within 6 ps of 245.5 ps, every pin within 8 ps | `make clock-report` |
| clock-path slew at SS | ≤ 60 ps | 47.0 ps | 47.5 ps | `make clock-report` |
| SLVT share, scan | ≤ 35%; eight chains within 2% | 0%; 852 to 857, all flushed | 0%; 859 to 860 | `make check-netlist`, `make scan-shift` |
| ECO disturbance | ≤ 400 cells; clock tree frozen | | 351 (316 added, 35 removed); no clock net re-routed outside the new flops' leaves | `make eco-count` |
| ECO equivalence | B0 equal to its RTL | | proved | `make b0-equivalence`, sign-off `equiv` |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | same runs |

### Compact derivative, 1.0 GHz

The compact derivative is built with `make signoff-compact` in `build/compact` from the derivative's RTL on an outline of its own (`doc/plan.rst`, section "Compact outline"), and signed off by `signoff/forktail_compact.toml` and `signoff/forktail_b0_compact.toml` on the locked limits `forktail_compact`, which are the derivative's with a ceiling on the die. A0's figures come from run `signoff-compact-a0` (layout of commit 0c51baa) and B0's from `signoff-compact-b0` (ECO stage of commit 9b8ee5c), each recorded in `runs/signoff.csv`; `runs/compact.rst` compares them with the derivative on the released outline.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| die area | ≤ 17,750 um2, 1.6:1 | 17,604.5 um2 (165.0 x 103.1 um core, 1.600) | same | signoff-compact-a0, signoff-compact-b0 |
| starting utilization | 70% (plan) | 69.7% | | `make check-floorplan DERIVATIVE=compact` |
| power on the workload | ≤ 55 mW | 51.8 mW | 52.9 mW | same runs |
| idle power, clock running | (own figure) | 31.0 mW | 31.1 mW | `make idle-power` on each |
| core clock, setup at SS with OCV | 1.0 ns | +21.2 ps | +11.3 ps (bound path +34.5 ps) | same runs |
| compare-select loop, one cycle | ≥ 40 ps kept for the ECOs (plan), no exception | +76.4 ps | +65.0 ps | `make loop-report` with each run's parasitics |
| hold at FF, both modes | ≥ 0; the flow's 5 ps margin at the port inputs | +6.9 ps (`reg_wdata[7]`) | +6.6 ps | same runs |
| throughput | block_cycles ≤ 584 | 576 | 574 | same runs |
| static drop per rail at SS | ≤ 3% | worst rail 1.06% (own check 1.34%, 1.90%) | 1.07% (1.34%, 1.90%) | same runs, `make check-ir` |
| utilization after layout | ≤ 80% (compact outline) | 73.4% | 73.7% | `make check-netlist` |
| clock gates, gated macro clock pins | 20; within 10 ps of the search control | 20; window 249.8, target 251.0, line motion 254.3 ps against 247.0 ps | 20 | `make check-netlist`, `make clock-report` |
| clock-path slew at SS | ≤ 60 ps | 49.1 ps | 49.4 ps | `make clock-report` |
| SLVT share, scan | ≤ 35%; eight chains within 2% | 0%; 852 to 856, all flushed | 0%; 858 to 860, all flushed | `make check-netlist`, `make scan-shift` |
| ECO disturbance | ≤ 400 cells; clock tree frozen | | 345 (310 added, 35 removed); no clock net re-routed outside the new flops' leaves | `make eco-count` |
| equivalence | final netlist equal to its RTL | proved | proved | `make equivalence-final`, `make b0-equivalence`, sign-off `equiv` |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | same runs, `runs/drc-cover.rst` |

### Wide-window derivative, 1.0 GHz

The wide-window derivative widens each context's window segment to 64 x 128 pixels in eight 256x64 macros (`eco/wide.patch` after `eco/lp.patch`, `doc/plan.rst`, section "Wide window"), with `win_addr` one bit wider and the header's column running to 127 (`doc/interface.rst`). It is built with `make signoff-wide` in `build/wide` on an outline of its own and signed off by `signoff/forktail_wide.toml` and `signoff/forktail_b0_wide.toml` on the locked limits `forktail_wide`. A0's figures come from run `signoff-wide-a0` (layout of commit 8101c03) and B0's from `signoff-wide-b0` (ECO stage of commit 8101c03 with the frozen exceptions of commit 7105c5f), each recorded in `runs/signoff.csv`; `runs/wide.rst` compares them with the low-power derivative.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| die area | 28,400 to 30,000 um2, 1.6:1, 52% starting utilization | 28,752.9 um2 (211.7 x 132.3 um core, 1.600); 52.2% | same | signoff-wide-a0, signoff-wide-b0, `make check-floorplan DERIVATIVE=wide` |
| power on the workload | ≤ 55 mW | 53.42 mW | 54.41 mW | same runs |
| idle power, clock running | (own figure) | 32.2 mW | 32.3 mW | `make idle-power` on each |
| core clock, setup at SS with OCV | 1.0 ns | +24.9 ps | +24.1 ps (center-cost paths +41.3 ps, bound path +63.7 ps) | same runs |
| compare-select loop, one cycle | ≥ 40 ps kept for the ECO (plan), no exception | +52.5 ps | +47.4 ps | `make loop-report` with each run's parasitics |
| hold at FF, both modes | ≥ 0; the flow's 5 ps margin at the port inputs | +9.3 ps (a scan link into `best_top[0]`) | +9.4 ps | same runs |
| throughput | block_cycles ≤ 584 | 576 | 578 | same runs (bench workload) |
| block interval with full 512-beat segments | recorded figure | longest of the run 598 cycles in half-line order (one block 576 to 598 over seeds 1 to 221), 838 in row order | | `+test=full_window` in the same runs; run `full-window-seeds` (`runs/wide.rst`) |
| function | at 64 pixels as the low-power derivative, cycle for cycle | identical on the workload and random runs | B0 with MARGIN at 0 matches the wide A0 | `make wide-compare`, `make b0-compare DERIVATIVE=wide` |
| no gate closes on an access | bench assertion | 12 runs, 18 gates, no miss | | `make lp-gates DERIVATIVE=wide` |
| static drop per rail at SS | ≤ 3% | worst rail 0.67% (own check 1.14%, 1.66%) | 0.67% (1.14%, 1.66%) | same runs, `make check-ir` |
| utilization after layout | ≤ 70% | 54.5% | 54.7% | `make check-netlist` |
| clock gates, gated macro clock pins | 20; within 30 ps of the search control (wide plan) | 20; window 256.6 to 271.1, target 264.0, line motion 259.6 ps against 243.1 ps | 20 | `make check-netlist`, `make clock-report` |
| clock-path slew at SS | ≤ 60 ps | 51.5 ps | 51.5 ps | `make clock-report` |
| SLVT share, scan | ≤ 35%; eight chains within 2% | 0%; 857 to 861, all flushed | 0%; 862 to 865, all flushed | `make check-netlist`, `make scan-shift` |
| ECO disturbance | ≤ 400 cells; clock tree frozen | | 351 (317 added, 34 removed); no clock net re-routed outside the new flops' leaves | `make eco-count` |
| equivalence | final netlist equal to its RTL | proved | proved | `make equivalence-final`, `make b0-equivalence`, sign-off `equiv` |
| DRC, LVS, routing | clean | clean (DRC on sampled windows) | clean | same runs, `runs/drc-cover.rst` |

The grade's time came from synthesis and layout repair aimed at 0.9 ns, with SLVT only where repair needed it; its drop from M5 power straps at half the pitch; its hold margin from repair to 15 ps at FF (`doc/plan.rst`, section "Speed grade 900"). Figures that depend on the SRAM macros rest on their typical-only views with a 10% derate and are estimates in both grades: the loop, the macro paths, power and drop. The design is one flat level, so there is no hierarchy for flat timing to join: sign-off times the flat layout directly.

## Tests

The test command is

    make test

which runs `signoff run signoff/forktail.toml --only lock,design,bench,coverage,mutants`: the lock on the specification's limits, the design description, the twelve runs of the self-checking testbench (`tb/`) against the reference model, coverage and the mutant check. `make b0-test` and `make a1-test` do the same for B0's and A1's lock, design and bench on their patched RTL and bench, and `make proofs` proves the four mutants that the bench cannot see equal to the RTL. `.ci/run` runs these, then the flow through scan stitching with the spare set, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a loose supply pin, the floorplan and scan check (with the spare count) and its faulty-layout counterpart, the pixel-count elaboration check, equivalence of the stitched netlist to the RTL and `signoff run --early` on the placed layout, and then the 0.9 ns grade's flow through scan stitching with its floorplan and scan check, equivalence and early sign-off. The testbench is the same for both grades; the grade's design description (`build/900/design.json`, made by `make grade_design GRADE=900`) runs every bench test at 0.9 ns. For the low-power derivative CI runs `make lp-test` (lock, design and the locked bench on the derivative's RTL), `make lp-gates` (every bench run with the gate check of `tests/lp_gates.sv` bound in, which fails if a gate closes in a cycle in which its macro or bank is accessed or loads), and the derivative's flow through scan stitching with its floorplan and scan check, equivalence and early sign-off, and the same for the compact derivative with its floorplan check's fault run. For the wide-window derivative CI runs `make lp-test DERIVATIVE=wide` (lock, design and the derivative's bench on its RTL), `make wide-compare` (its RTL built with a 64-pixel segment against the low-power derivative's, cycle for cycle) and its flow through scan stitching with its floorplan and scan check and the check's fault run, equivalence and early sign-off.

## Building

`make gds` runs synthesis, floorplan, scan flop replacement, global placement with the spare cells, scan stitching, detailed placement, the clock trees, routing, fill and the GDS merge, keeping a database after each stage in `build/`. `make eco` builds B0 on A0's routed database (`runs/eco-b0.rst`, `runs/b0-spares.rst`), and `make b0_gds` merges its GDS. `make a1` builds A1 on the same database from spare cells and new wires only (`runs/a1.rst`), and `make a1_gds` merges its GDS. `make signoff` rebuilds all three from a clean checkout, runs the whole sign-off of each (`signoff/forktail.toml`, `signoff/forktail_b0.toml`, `signoff/forktail_a1.toml`) and the project's own checks on each: `clock-report` (skew, insertion and slew at every clock-tree pin, each mode and corner), `check-netlist` (SLVT share, utilization, chains, spare cells by type), `check-ir` (static drop), `scan-shift` (a pattern through every chain of the final netlist), `four-state` (no control output unknown after reset), the equivalence of each final netlist, `eco-count` and `b0-compare` (B0 with MARGIN at 0 against A0), and for A1 `a1-count` (cells changed, nets re-routed, spares used by type) and `a1-masks` (the mask layers that differ from A0's GDS). Each own check has a `-fault` target, or a fault run (`eco-hold-fault`), that must see it fail. `make handoff` writes the hand-off views of every revision in both grades and of the derivative (see `doc/integration.rst`).

`GRADE=900` on any target builds the 0.9 ns grade in `build/900` with its own settings (clock period, SLVT open to repair, M5 strap pitch, hold margin), and `make signoff-900` is its whole sign-off, ECO and own checks. The grade has no A1.

`DERIVATIVE=lp` on any target builds the low-power derivative in `build/lp`: make copies the released RTL and bench to `build/lp/src` and applies `eco/lp.patch` there, so the released RTL, scripts and settings are untouched and every released layout rebuilds byte for byte. B0 on the derivative applies B0's patches after it. `make signoff-lp` is the derivative's whole sign-off, ECO and own checks, with `make lp-gates` and `make lp-compare` (its RTL cycle for cycle against the frozen-spec RTL, commit 37788f8). The derivative has no A1 and no 0.9 ns grade. Every sign-off also writes the power by unit and kind (`make power-table`) and the idle power (`make idle-power`), and `make gates_picture` draws a routed layout with its clock gates and spare cells marked. `DERIVATIVE=compact` builds the same RTL in `build/compact` on the compact outline, with its own placement density, M5 strap pitch, check bounds and a last hold repair on the routed extraction, and `make signoff-compact` is its whole sign-off, ECO and own checks. `make congestion_picture` draws a global route's congestion map from its guides. `DERIVATIVE=wide` builds the wide-window derivative in `build/wide`: the derivative's RTL and bench with `eco/wide.patch` and `eco/wide_bench.patch` after `eco/lp.patch`, on its own outline, with its own M5 strap pitch, check bounds and layout settings (the pick nets' drive, a budget on the paths into the center-cost registers, the hold buffers on the loop that extraction shows are not needed taken out), and `make signoff-wide` is its whole sign-off, ECO and own checks, with `make wide-compare` and `make lp-gates`. `RELEASE=1` applies sign-off's release bars to every whole run, and `SIGNOFF_JOBS=N` pins the cores of each run.

Releases 1.0 and 1.1 had no spare cells, and the current scripts always place them, so those releases are rebuilt from their own commits: `git checkout 91978c6` (release 1.0) or `git checkout c1ed2c3` (release 1.1) in a clean clone beside the same locked limits, then `make signoff` (and `make signoff-900` for 1.1). Both ran that way in their release runs (`runs/release-1.0.rst`, `runs/release-1.1.rst`).

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`, with their versions and the steps each runs. Verilator (through `signoff`), OpenROAD (pictures), KLayout (GDS merge, A1's mask comparison and the picture of the derivative's gates) and SymbiYosys with Yosys and Z3 (mutant proofs) are also used. The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, search loop, memories, contexts, clocks and resets, floorplan, RTL freeze, revision B0, the 0.9 ns grade, the spare cells with revision A1, the low-power derivative (section "Power recovery"), the compact derivative (section "Compact outline") and the wide-window derivative (section "Wide window").
- `doc/interface.rst`: ports, stream formats, registers, the three revisions and where requests meet.
- `doc/integration.rst`: hand-off notes: pin order, integration rules, views, clock latency, power and drop, the two grades, spare cells, rebuilding.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `eco/`: B0's RTL and bench patches, A1's on top of them, the low-power derivative's RTL patch, and the wide-window derivative's RTL and bench patches with B0's bench on it.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something.

## Status

Release 1.5 is commit 7105c5f: from one clean clone beside the locked limits, with an empty HOME and sign-off's release bars, `make signoff RELEASE=1` then `make signoff-compact RELEASE=1` in one lane and `make signoff-900 RELEASE=1`, `make signoff-lp RELEASE=1` and `make signoff-wide RELEASE=1` in another, each make at 5 layout threads and 5 sign-off cores (`SIGNOFF_JOBS=5`), then `make handoff` (run `release-1.5`, `runs/release-1.5.rst`). The lanes were planned from each target's measured peak memory (12 to 15 GB a lane), cores and time. All eleven configurations gave SIGNOFF PASS with every record check passing, each in its first run: A0, B0 and A1 at 1.0 GHz, A0 and B0 at 0.9 ns, and the low-power, compact and wide-window derivatives' A0 and B0. Every own check passed on every layout, and `make handoff` wrote the views of every revision, grade and derivative. A first try at 6 threads a lane stopped when the machine's disk filled with earlier sessions' build folders; it is recorded with the run. The commits after it change documents, records and pictures only.

By revision, grade and derivative:

| revision | 1.0 GHz | 0.9 ns | low-power derivative, 1.0 GHz | compact derivative, 1.0 GHz | wide-window derivative, 1.0 GHz |
|---|---|---|---|---|---|
| A0, base with 1,683 spare cells | closed, signed off | closed, signed off | closed, signed off, 51.8 mW against 55 | closed, signed off, 17,604.5 um2 against 17,750, 51.8 mW | closed, signed off, 28,752.9 um2 in 28,400 to 30,000, 53.4 mW |
| B0, all-layer ECO | closed, signed off, clock nets held, new scan insertion | closed, signed off, new scan insertion | closed, signed off, 52.9 mW against 55 | closed, signed off, 52.9 mW, 345 cells | closed, signed off, 54.4 mW, 351 cells |
| A1, metal-only ECO on spares | closed, signed off, base layers frozen | not built: the grade has no A1, by plan | not built: the derivative has no A1, by plan | not built, by plan | not built, by plan |

No target is open, so there is no `tb/pending`. Every layout released before rebuilds byte for byte in release 1.5 (A0, B0 and A1 at 1.0 GHz, A0 and B0 at 0.9 ns, the low-power and compact derivatives' A0 and B0, against release 1.4's build), and the wide-window A0 and B0 rebuild byte for byte those of runs `signoff-wide-a0` and `signoff-wide-b0`. Releases 1.0 (commit 91978c6), 1.1 (commit c1ed2c3) and 1.2 (commit 77bb01f) are rebuilt from their own commits (see Building).

Closed: specification, reference model, RTL at P = 4, testbench, coverage and mutants (every survivor of sign-off's draws proved equal to the RTL: A0's 15, 90 and 110 and B0's 93 in `make proofs`, B0's 90 by a run outside it, the derivative's 16, 90, 110 and 93 in `make proofs DERIVATIVE=lp`, and the wide-window derivative's 16, 90 and 110 in `make proofs DERIVATIVE=wide`), constraints for both modes, the flow to GDS with the spare set, the whole sign-off of A0, revisions B0 and A1 by ECO with their own sign-off, equivalence and disturbance counts, the 0.9 ns grade of A0 and B0, the low-power derivative of A0 and B0 with its gate check and cycle-for-cycle comparison, the compact derivative of A0 and B0 on 74.4% of the die (`runs/compact.rst`), the wide-window derivative of A0 and B0 with its 64-pixel comparison, its bench and its mutant proofs (`runs/wide.rst`), the reviews of each plan (R, S, B, C, G, P, L, K and W rows in `doc/design_review.rst`), the cause of B0's loop and bound loss on the spare base, and the hand-off views of every revision. The RTL that first passed the testbench is that of commit 37788f8 (the frozen-spec RTL). A0's RTL is frozen at the RTL of commit 8c1c3a4; every revision and grade uses it, B0, A1 and the derivative through their patches in `eco/`.

Open, and weaknesses that we know of:

- B0's loop at 1.0 GHz on the spare base keeps +55.3 ps against 63.5 ps before the spares. Most of the loss is A0's own on that base (its worst loop start moved, +75.3 ps), and the ECO's isolation buffers cost 20 ps of it; the bound path's loss came from the ECO stage's scan insertion and is fixed (+37.9 ps, `runs/b0-loop.rst`). B0's rows in `runs/signoff.csv` were recorded again from the release's layouts in both grades (runs `signoff-b0-record` and `signoff-b0-900-record`).
- A1's clock arrives 1.6 ps later than A0's in the flow's extraction, through the coupling of A1's new wires to the held tree, more than the 1 ps that the plan allowed; sign-off's hold is A0's +4.6 ps.
- A1's held routing cannot clear every violation at crowded spare pins: its first route left 12, and the stage needed a second choice of spares, which passes by the 13 on them (`runs/a1.rst`). Its own equivalence run reads a copy of the netlist with the used spare flops named after their registers; sign-off's `equiv` proves the layout as it is.
- After A1, the spares at the step sequencing and the register port's select cells are used up; a later fix there reaches the compare-select cluster or the grid.
- With the router free, B0's stage moved no clock net on the spare base, so its clock-net check is seen to fail only on a run that also takes the root net's wires away (`make eco-hold-fault`).
- B0's ECO still re-routes A0 signal nets outside the patch (56 at 1.0 GHz and 99 at 0.9 ns); clock nets are held, and sign-off times every net.
- Mutant 90 of B0's draw is proved by a run outside `make proofs`, since B0's search control differs; sign-off does not read the proofs and still lists the survivors. The derivative's survivors are proved by `make proofs DERIVATIVE=lp`, whose slowest proof took 279 of its 600 s beside other jobs.
- Sign-off's `rtl` check rests about 900 compare points, the cost array's products, on random cycles. Our own equivalence runs prove each final netlist at its outputs and macro pins, not register by register.
- DRC: sign-off's `drc` runs the deck on 52 of the die's 260 windows per draw and records no window places. The windows covered by the seed runs are derived from each clip's shapes and given in `runs/drc-cover.rst`; 46 draws on A0's 1.0 GHz GDS placed 195 of the 260 windows and found no marker, and each other GDS went through the default draw of its release run only. Seeds do not reach the rest: after the sixth a draw added 0 to 3 windows, and windows over the macros and on the east edge come up rarely or never. The compact die has 187 windows and 38 per draw; six draws on each of its GDS (the default and seeds 1 to 5) placed 104 (A0) and 105 (B0) windows with no judged marker, and 7 windows wholly over macros were never drawn. The wide die has 308 windows and 62 per draw; six draws on each of its GDS placed the same 144 windows with no judged marker, and of the 164 never drawn 113 touch a macro; 36 of the other 51 lie along the west edge, between the line-motion and window macros, between the target macros and in the south-east corner.
- Hold at FF has 4.6 ps in hand at 1.0 GHz (the register port's write data) and 8.0 ps at 0.9 ns. The timing models carry no port driver: there `reg_wdata[17]` has −2.1 ps of hold at FF at 1.0 GHz and the 0.9 ns grade's worst input (`patch_data[63]`) −2.8 ps, while sign-off, with the BUFx4 driver of the limits, gives the figures above. The top must keep that margin with its own driver (`doc/integration.rst`).
- The shares of the 0.9 ns grade's time that the plan gives to SLVT and to the synthesis target come from one build each and are good to about 10 ps.
- The derivative's hold at FF is +2.3 ps (A0, `scan_in[2]` in shift mode) and +2.9 ps (B0), against the base's +4.6 ps; its worst func-mode end is `reg_wdata[5]` at +3.3 ps. The cause is traced (`runs/compact.rst`): the flow repairs hold on estimated wires, which make an input port's path slower than extraction does, and counts the port budgets from a reference register picked before any wire is known, 7.8 ps later than sign-off's. The compact derivative repairs hold once more on its routed extraction and gets +6.9 ps; the released layouts keep their repairs and figures.
- The compact B0's worst setup is +11.3 ps, on the path from the compare through A0's held pick net (19 loads, 179 ps of slew) into B0's new center-cost mux, which the ECO's repair may not size. Its loop keeps +65.0 ps.
- The compact A0's worst setup path launches `filter_sums` from the filter gate's subtree 41 ps after the free clock that captures `pred_pixels`. Balancing it would gain at most 3.4 ps before the paths into `filter_sums` limit it, less than one tree level (about 35 ps), so it was left as built.
- The idle power is our own figure from a two-state simulation from a random start. Started from unknowns, the registers without a reset stay unknown and still, and the idle figure is about 4 mW lower in both the base and the derivative.
- Sign-off's `equiv` on A1 left 303 of the cost array's registers undecided when the machine was loaded, in release 1.3's session and in release 1.4's first lane, where two sign-offs each took every core; the derivative's proof of mutant 90 likewise reached its 600 s timeout in release 1.4. Release 1.5 pinned each run's cores (`SIGNOFF_JOBS`) and both decided in their first run. A check's time still depends on the machine's load.
- The tags of earlier releases were local to the machine that made them; the documents name their commits (v1.0 is 91978c6, v1.1 c1ed2c3, v1.2 77bb01f, the frozen-spec RTL 37788f8, the RTL freeze 8c1c3a4).
- CI (`.ci/run`, now 32 steps with the wide-window derivative's bench, 64-pixel comparison, flow through scan stitching, floorplan and scan check with its fault run, equivalence and early sign-off) passed in 1,367 s (23 minutes) on a clean clone of commit 7105c5f, beside the release's last lane (5 cores); it was not timed alone. The 25 steps before them passed in 1,090 s alone on a clean clone of commit 945e2c0.
- The wide-window derivative's gated window macro clock pins arrive 13.5 to 28.0 ps after the search control's mean at SS, because the tree builder spends its 30 ps skew bound on the loop that they capture; `make clock-report` holds the wide build to 30 ps where the other derivatives keep 10 ps. Balancing them within 6.4 ps cost 75 ps of insertion at every register and left the loop at +37.9 ps (`runs/wide.rst`).
- The wide-window derivative's comparator on the loop came out of synthesis as a 12-gate chain (the low-power derivative's has 8). The loop keeps +52.5 ps in A0 through the layout's repair to a budget on the paths into the center-cost registers; the RTL was not changed.
- The wide B0 keeps 0.59 mW to the 55 mW goal (54.41 mW), since the window macros' stated power adds 1.6 mW whatever their access.
- With full 512-beat segments the wide derivative's block interval in half-line order reaches 614 cycles, over the goal's 584, when the search moves up at every step (run `up-search`, from a bench variant that is not committed); the bench run's longest is 598 cycles (one block's interval 576 to 598 cycles, mean 580.5, over seeds 1 to 221 of that run in run `full-window-seeds`), and 838 in row order; the goal is judged on the released workload's fill (576), and the interval with full segments is a recorded figure (`doc/plan.rst`, section "Wide window").
- A register write that the core performs just before `rst_n` reaches it is lost although acknowledged; the specification tells software to write the registers again after a core reset.
- A0's bench judges the first result after a core reset before its register read-back has shown whether such a write was lost. It passes only because an A0 block always runs all its steps; B0's and A1's bench holds that result until the read-back, and A0's frozen bench was left as it is.
