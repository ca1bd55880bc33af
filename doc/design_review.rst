Forktail-OMS design review
==========================

The plan was reviewed twice against the requirements before design work, by working concrete cases through it. The first review (R1 to R10) covered ordinary operation, limits and mode changes, and budgets. The second (S1 to S5) read the plan's ordering, reset and interface rules again. The B0 change and its ECO stage were reviewed the same way before the patch was written (B1 to B5), the closure of A0 added the faults that its records found (C1 onward), the plan of the 0.9 ns grade was reviewed by working its loop, SLVT share, hold, drop, ECO count and port paths through (G1 to G6), and the plan of the spare cells and revision A1 by mapping the early-termination change onto the spare set and working its loop, chains, hold, drop and a fix elsewhere through (P1 to P10), to which the runs of that work added the faults they found (E1 to E3). The plan of the low-power derivative was reviewed by working fill grants, bank moves, the target swap, read data after a closed gate, the first block after reset, scan, a rate-table write during a block and B0's ECO on the derivative through it, and by recomputing its savings and the loop's budget (L1 to L4). The plan of the compact outline was reviewed by working a fill beat, the loop, a target write and read, the stream pins with their first flops, the first block after reset, scan shift, the drop at the farthest point, hold at a port input and B0's ECO through it, and by recomputing the outline, the regions' areas and the placement density (K1 to K7). The plan of the wide window was reviewed by working candidates at columns 63, 64 and 127, blocks at both contexts' edges, a fill beat for pair 15 against a search read, full 512-beat segments in several orders (with a cycle model of the search's sequencing and the fill path), the loop to the farthest address pin, the first block after reset, scan shift, the drop at the points farthest from the bumps and B0's new mux on the pick net through it, and by recomputing the outline and the channels (W1 to W8), to which the layouts of the derivative added W9 to W11. Each finding below holds for the plan as it then stood. The fix is now in the specification, and the last column names the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Context 0 alone, 16x16 blocks at (64,0) and (80,0). Entries became pending only when the first block's result left, after the second block had already read left-column entries 0 and 1, so 96 of its 256 target pixels were blended with the previous superblock's vector.
     - high
     - A block's own entries become pending when its header is taken, and its finalized-motion beat clears them (refined by S1).
     - ``adjacent``: consecutive adjacent blocks in one context with late finalized-motion beats, every result against the model
   * - R2
     - Full 64x64 segments in context 0 with late patches. Segment k+2 was admitted while block k+1 still waited for its target and overwrote about 29 of its rows before the search read them.
     - high
     - One loaded flag per context, set by ``win_last`` and cleared when that block's search ends. A beat for a loaded context waits.
     - ``window``: late patches with a fill stream that never stalls, ``win_ready`` and every result checked
   * - R3
     - 8x8 block, corner pixel, weights 39 on both sides, source 0 and both neighbors 255 give a target of −656,625 and a mask of 1,521, while source 255 elsewhere gives +1,044,480 and 4,096. Target and mask need 34 bits, which do not fit four pixels in a 128-bit word.
     - medium
     - Store the 21-bit target and the two weights as 5-bit codes (31 bits) and form the mask beside candidate fetch.
     - ``extremes``: pixels 0 and 255 for every block size and overlap, including the range-end case
   * - R4
     - At P = 3 a 16-pixel row takes 6 cycles, so a block takes about 835 cycles against 755. A 3-pixel group can also cross rows and target words.
     - medium
     - P is 4 or 2 only, with an elaboration check.
     - ``make check-pixels``: P = 2 and 4 elaborate and P = 3 is refused; ``workload`` measures the goal at the chosen P
   * - R5
     - At power-up a gate's enable is unknown and the gated registers miss the synchronous reset. A target former stalled on a pending entry keeps its gate closed through a reset and resumes the old block.
     - high
     - Each gate's enable is ORed with its domain's synchronized reset; valid flags and control state stay on the ungated clock.
     - ``make four-state``: the bench in four-state simulation, no control output unknown after reset; ``reset_core``: reset while the target former is stalled
   * - R6
     - A STEPS write of 4 at step 6 of 8 made an equality stop miss and the block run 254 more steps. STEPS = 0 left the result undefined, and a λ write landed in cycle t or t+1.
     - medium
     - STEPS (1 to 15), λ, bias and the B0 margin are copied per block at block start; rate-table writes take effect only between blocks (refined by S4).
     - ``regs`` and ``random``: writes during blocks, STEPS written with 0 and 15, results against the model
   * - R7
     - B0: center cost 5 and margin 16 wrapped the threshold to near 2^20, and at step 1 the threshold still held the previous block's value.
     - medium
     - The threshold saturates at 0 and is set to the maximum at block start.
     - ``b0_margin``: center costs at and below the margin, margins 0, 1 and 255; ``b0_stop``: blocks whose start position is best and blocks with no valid neighbor
   * - R8
     - ``rst_n`` after beat 10 of a 32-beat source block: the fetch side resumed at beat 11 and the unit took pixels as a header. Finalized-motion beats for results sent before the reset were matched by order to later results.
     - medium
     - Each finalized-motion beat carries its result's tag, and a beat for no waiting result is dropped. Stream framing after ``rst_n`` became an integration rule (S2).
     - ``reset_core``: ``rst_n`` alone in mid-block with finalized-motion beats in flight, and an access in the first cycle after the reset
   * - R9
     - The next-block address set was picked in cycle 9, but the target halves swapped only when the result left, so the first groups of every block were costed against the previous block's target.
     - high
     - The halves swap in the compare-select cycle that picks the next-block set, which is eligible only once the next target is complete and its segment loaded. The boundary adds at most 8 cycles.
     - model scoreboard on every block; ``workload`` block_cycles figure
   * - R10
     - The ECO as planned (four new 20-bit comparators, a subtractor, 28 flops) came to 375 to 475 cells before hold fixing, against 400.
     - medium
     - B0 adds no comparator: the existing center comparators take their operand from a register holding max(center cost − margin, 0).
     - ``make eco-count``: cells added, removed, moved and resized against 400; ``make b0-equivalence``: the routed B0 netlist against the B0 RTL
   * - S1
     - Blocks A, B and C side by side in one context. A block's neighbor entries are also its own, so marking on header acceptance made a block wait on itself. Checking before marking still let C read A's vector: B's mark shared A's entries and was cleared by A's beat.
     - high
     - A block waits until no pending block covers its entries, reads its neighbors, and only then is marked. The mark clears after its own finalized-motion beat, and the next header is taken after the mark.
     - ``adjacent``: the A, B, C case, C's target built from B's vector
   * - S2
     - After a reset of the core and its neighbor together the unit dropped block 0 up to ``src_last`` and never answered. After a core-only reset midway through a window segment the remaining beats set the loaded flag, and every later context 0 block was searched in the wrong window.
     - high
     - No re-framing: the integration rule makes ``rst_n`` restart every neighbor stream at a block start.
     - ``reset_core`` and ``reset_both``: resets in mid-block on every stream, results after the reset against the model
   * - S3
     - Start vector with plain cost 900, overlapped search ending at V with cost 1,000: the unit returned V, 1,000 and plain, a plain cost that was never measured at V.
     - medium
     - When plain prediction wins, the result carries the start vector and the plain cost.
     - ``regs`` and ``random``: headers whose plain cost beats the overlapped cost; every result against the model
   * - S4
     - Under continuous traffic a block is always running, so a rate-table write waited for a gap in traffic (up to about 20 ms for a frame), blocking every other register access.
     - medium
     - A waiting rate-table write holds the next block back at the boundary for the cycle it needs.
     - ``regs``: rate-table write under continuous traffic acknowledged within one block time
   * - S5
     - A block at a tile's left edge in the second superblock row found stale left-column entries from the tile's right end, took them as its left neighbor and waited for a patch that never came.
     - high
     - Above and left availability bits in the block header; an unavailable side reads no entry and expects no patch.
     - ``edges``: tile-edge blocks with LEFT_AVAIL and ABOVE_AVAIL clear after their context's entries were written
   * - B1
     - The patch stage matched nets by random simulation and checked itself the same way. The saturation select (best cost below the margin) is 1 on about one random vector in 8,000, so it could be matched to a net that is always 0, and the patched bound would wrap (MARGIN 255, cost 100: bound 1,048,421, the center moves to a cost of 180).
     - medium
     - Biased patterns in the match, and the patched netlist is proved equal to the B0 RTL before placement; the stage stops on any other verdict.
     - ``make eco``: the proof of the patched netlist; ``make b0-equivalence`` on the routed netlist
   * - B2
     - New flops placed beside their sources all joined the chain of their nearest flop: 21 flops in one chain gave 861 against 840 flops, 2.5%.
     - medium
     - New flops go to the shortest chains first, and the stage fails above 2%.
     - ``make eco`` (chains of 847 each, the stage fails above 2%); ``make signoff``: ``check-netlist`` and ``scan-shift`` on B0's final netlist
   * - B3
     - The margin field, placed beside the held write data in the ``reg_clk`` domain, joined a chain between two ``reg_clk`` flops with no lockup latch. A new flop on the nearest leaf could also land behind the window-fill clock gate and load only during fills.
     - medium
     - A new flop joins a chain only between two ``clk`` flops, and takes the nearest leaf that drives flops on the same clock and gate as in the B0 netlist.
     - ``make eco`` (build/b0/fill/clock_leaves.txt and scan_insertions.txt); ``make signoff``: ``scan-shift`` on B0's final netlist; ``make b0-equivalence`` (clock gates compared as enables)
   * - B4
     - The stage removes fill and fills again. Counted as cells, the fill around 187 new cells and the 40 swept A0 gates came to over 414, against 400.
     - low
     - The count leaves out fill, taps and decaps, which the stage removes and replaces.
     - ``make eco-count`` and ``make eco-count-fault``
   * - B5
     - The first B0 plan ran one more full step after the center stayed: a 16x16 block whose center stays at step 2 ended at 216 cycles instead of 144, and a stop at step STEPS − 1 saved nothing, so the search did not stop as the requirement says.
     - low
     - The center-wins flag empties the step that has just begun, which ends 8 cycles after the compare through A0's last-step path.
     - ``b0_stop``: stops at steps 1, 2, STEPS − 1 and STEPS with result times checked; ``make b0-compare``: no B0 result later than A0's
   * - C1
     - The floorplan derived the die from whatever netlist it was given, so a rebuild from another synthesis result would have moved the die, every macro, every pin and the grid, while the chip reserves the block's place and B0 keeps its macros and pins.
     - medium
     - The frozen core (3,552 sites by 444 rows) is the floorplan's input, the 52% derivation is a check that fails beyond rounding, and the locked limits hold the die area.
     - floorplan stage (``start_utilization`` 51.84%); sign-off ``goals`` (die 23,671.9 um2)
   * - C2
     - ``signoff/pending`` kept a row saying that the locked planned size of 100,000 cells misstated the requirements; the limit planned no such size, and the netlist met the ceiling, so the row stood for no miss.
     - low
     - Row removed; the plan records the planned size corrected to the measured 35,000 cells.
     - sign-off ``size`` and ``lock``
   * - C3
     - The A0 record gave the loop's 72 ps from the flow's own extraction and named the cost array as the worst hold path; sign-off's timing gives 81.1 ps for the loop, and the worst hold endpoints are the register port's write data inputs (6.8 ps), the cost array's 8.1 ps path being a scan link.
     - low
     - Worst paths and the hold classes taken from sign-off's own reports.
     - ``runs/closure-a0.rst``, ``runs/eco-b0.rst``
   * - C4
     - Three mutants survived, shown harmless only by comparing output traces on the bench's runs.
     - low
     - Mutants 15 and 110 proved equal to the RTL at their module's outputs; 90 listed as a weakness of the testbench.
     - ``make proofs``, ``make proofs-fault``
   * - G1
     - The grade's figures (worst setup +41.8 ps, loop +87.7 ps, hold +5.8 ps, SLVT 5.6%) came from builds on 1.0's power grid, while the database that B0 is built on has M5 straps at 2.7 um and gave +32.5 ps, +98.9 ps, +2.6 ps and 7.2%. The grid change alone moved the worst path by 9.3 ps, more than the 7 ps credited to SLVT.
     - medium
     - The plan gives the lever builds as measured on 1.0's grid, with their shares good to about 10 ps, and quotes the final database's figures beside them. The record holds every build.
     - ``runs/grade-900-a0.rst``; sign-off of ``forktail_900``
   * - G2
     - Hold at FF: the plan named the register port and scan links as the worst ends, but the worst was a window macro's write data at +2.6 ps, 42 ends were under 10 ps, 111 scan flops had turned SLVT (27.6 against 38.0 ps clock to output at FF), and a timing model driven without a port buffer gave −6.1 ps at ``patch_data[44]``.
     - medium
     - The grade repairs hold to 15 ps after the tree, after global routing and in the ECO (``HOLD_MARGIN``). Sign-off's worst hold rose to +6.5 ps, with 4 ends under 10 ps. The model's input hold, which leaves out the top's driver (about 18 ps at FF for a BUFx4), stays negative (−9.5 ps at ``patch_data[50]``), and the hand-off notes give it to the top.
     - sign-off of ``forktail_900`` and ``forktail_b0_900`` (hold at FF); ``make handoff GRADE=900`` (port hold in the models)
   * - G3
     - The plan quoted 1.0's ECO as 18 isolation buffers; the record gives 12 isolation, 7 slew and 4 hold buffers. The 150 ps isolation threshold does not scale with the period, so the tapped nets under it on the 1.0 layout grow from 8 to 43 at 0.9 ns, and the plan bounded none of it.
     - low
     - Breakdown corrected; the plan bounds the isolation buffers by the 139 nets that the patch taps, budgets 14 of them on the grade's database and relies on the count, which every ECO run checks.
     - ``make eco-count GRADE=900``
   * - G4
     - The plan gave the fetch-side inputs 420 ps inside the block. The capture register's clock can be 20 ps before the mean arrival that the budget counts from, and setup takes about 18 ps, which leaves about 366 ps. The worst port path is ``src_valid`` to the source skid register, not ``win_valid``.
     - low
     - Budget restated as about 366 ps, the worst path named.
     - sign-off ``slack`` of ``forktail_900`` (port paths)
   * - G5
     - The plan blamed SLVT leakage for the drop's rise, but the 1.0 figure scaled by the clock (2.80% / 0.9 = 3.11%) already gives the 3.08% seen. It quoted two sensitivity runs that no record keeps, and it left out that the closer M5 straps also take M3 and M4 routing resource.
     - low
     - The plan gives the clock scaling as the cause, drops the unrecorded runs and gives the routing cost (9.9% of M5, 7.8% of M3, 4.0% of M4).
     - ``make check-ir GRADE=900``; global route of the grade
   * - G6
     - ``signoff/forktail_b0_900.toml`` still listed the gates that 1.0's patch removed, so ``make eco_patch GRADE=900`` failed.
     - low
     - The list is written from the grade's patch, and the plan says it must be written again after any new synthesis.
     - ``make eco_patch GRADE=900`` (frozen-list check)

   * - P1
     - The early-termination change mapped onto the spare types with the plan's assignment rule ran out of spares beside the search control (38 flops, 99 AO22, 68 INV and 47 OR2 wanted within 20 um of its clusters against 26, 65, 52 and 39 there), so half the AO22 landed over 20 um away and the bound's second cycle (``bound_low`` to ``center_cost``, +44.7 ps in B0) took about 340 um of wire, some 200 to 370 ps at SS. The plan also quoted over 300 ps of B0 slack on those paths, where B0 has 44.7 to 58.2 ps.
     - high
     - The search control's clusters are sized to the trial patch's demand there with about 30% to spare (10, 8 and 8 units, the termination-select cluster dropped), after a first A1 trial on 20 units spread the bound's chain over four grid units, the register port gets five units, and the stage times every end behind the patch at SS with estimated wires before routing and fails on a negative slack. The slacks are quoted from B0's sign-off.
     - ``make a1`` (spare choice and setup estimate), sign-off of ``forktail_a1``
   * - P2
     - After A1 the set could not serve the small fix elsewhere that it was sized for: beside the target former the nearest eight AO22 moved from 21 to 45 um away and the nearest two flops from 25 to 43 um, and each grid unit holds one XOR2 and one XNOR2.
     - medium
     - The search control's own clusters now cover A1, so the grid units stay whole wherever A1 does not reach them, and the A1 record lists what is left of each type by region.
     - ``make eco-count`` on A1 (spares used by type); ``runs/a1.rst``
   * - P3
     - Step 4 disconnected the outputs of the gates that B0 sweeps; some feed one another, which left 11 input pins on 10 gates undriven (``_40499_/A``, ``_40540_/A``).
     - medium
     - Swept gates keep every connection, and an input that the patch leaves open goes back to its old net.
     - ``make a1`` (restored inputs counted); sign-off ``structure`` and ``equiv`` of ``forktail_a1``
   * - P4
     - The interface document lists the ID as 0x4654_A004 or 0x4654_B004 and MARGIN as reserved in A0, so A1 (0x4654_A104, MARGIN live) reads as A0 to software.
     - medium
     - A1 joins the interface document's revision table.
     - ``make a1-test`` (``b0_regs`` reads the ID)
   * - P5
     - The leakage figures averaged the VSS pin's zero entries in: a unit leaks 344 nW in LVT and 50 nW in RVT, not 172 and 25.
     - low
     - Corrected, with the larger set: about 10.2 uW, 0.6% of A0's leakage.
     - sign-off ``power`` of ``forktail``
   * - P6
     - The port-register rule assumed that no B0 register sits at the port rows, but 41 of 130 ungated leaves clock a register that captures an input port, among them the ``win_data`` skid registers beside the search control, and 11 of B0's 49 flops had one as nearest leaf.
     - low
     - The rule stays. The stage finds the registers through the timer's fan-out from the stream ports (772 on 9 leaf nets of the spare base at 1.0 GHz) and lists the leaves it refuses; the 10 um penalty for each flop already on a leaf spreads the new flops.
     - ``make eco`` (leaves refused and chosen listed); sign-off hold of ``forktail_b0``
   * - P7
     - On the first spare base one spare flop had been upsized and the loop clusters' LVT flops swapped to RVT while they were left free from global placement to the tree.
     - low
     - Spare flops are untouchable with the rest except while the tree is built; ``make check-netlist`` counts spares by type and failed on that base.
     - ``make check-netlist``
   * - P8
     - The loop estimate took 1.5 ps/fF for the tapped nets' drivers, which are INVx1 in LVT at 4 to 5 ps/fF, and the spare buffers lie 2.5 to 9.4 um away.
     - low
     - Corrected: A1 loses 5 to 7 ps more than B0 and keeps about 56 ps.
     - loop report and sign-off of ``forktail_a1``
   * - P9
     - The plan said that A1 leaves the hold of every A0 path as it was, but B0's new wires delayed held tree nets by up to 0.7 ps through coupling, and A1 lays about three times B0's wire.
     - low
     - The plan allows 1 ps for it and has the 15 A0 hold ends under 10 ps read again.
     - sign-off hold of ``forktail_a1``
   * - P10
     - The plan did not say that the patch script must pass by the spare flops, which made it stop with "A0 endpoint missing in B0", nor what sign-off's structure check makes of open spare outputs and swept gates.
     - low
     - The plan states both. The spare base passed ``structure`` with no new entry; A1's run answers the swept gates.
     - ``make eco_patch``; sign-off ``structure`` of ``forktail`` and ``forktail_a1``

   * - E1
     - A1's first patch session tapped a net behind ``start`` with 47 new loads on an A0 ``INVx1``; the slew rose to 585 ps and the setup estimate gave −254.9 ps at ``center_vy[5]``, an A0 register behind it.
     - high
     - Every A0 net that takes four or more new loads drives them through the spare BUFx2 nearest those loads.
     - ``make a1`` (setup estimate before routing); sign-off of ``forktail_a1``
   * - E2
     - B0 at 0.9 ns on the spare base failed sign-off's ``electrical``: 15 new flops' scan enable pins at 445 ps against 320, since the stage's repair does not see the enable nets under case analysis.
     - medium
     - An enable net that takes three or more new flops drives them through one buffer among them.
     - sign-off ``electrical`` of ``forktail_b0`` and ``forktail_b0_900``
   * - E3
     - A1's held routing left 6 violations at the B1 and B2 pins of one spare AO22 in a spot crowded by held wires, which three more routes with other seeds did not clear.
     - medium
     - The spares on a violation that stays are passed by and the patch is laid again. On the final spare set the first route left 12 violations; with the 13 spares on them passed by, the second had none.
     - ``make a1`` (route and retry); ``runs/a1.rst``
   * - L1
     - Each macro gate, an ``ICGx1``, drives one 25 fF clock pin, a net that the tree builder leaves without a tree. At SS that gave 289 ps of slew against the 60 ps limit and 192 ps of delay, and with the gate's clock pin balanced as a sink every macro pin would have come a gate's delay after the registers, costing about 82 ps of hold at FF on some 950 macro inputs.
     - high
     - Macro gates are ``ICGx8DC`` (40 ps of slew, 44 ps of delay at SS), set beside their macro's clock pin before the tree is built. The gated pins must lie within 10 ps of the search-control registers at SS; on the derivative's layout they lie within 8 ps, so no gate is moved up the tree.
     - ``make clock-report DERIVATIVE=lp`` (gated macro pins by type); sign-off ``electrical``, ``clocks`` and ``slack`` of ``forktail_lp``
   * - L2
     - The window buffer's second entry (``tail_beat``) loads on ``win_valid``, so its gate would end a port path at the gate's enable, whose setup is about 60 ps at SS against a flop's 18 ps and whose clock comes before the flops'. Those flops capture ``win_data``, whose hold at FF was +10.4 ps in A0.
     - medium
     - The second entry stays on the free clock; six bank gates remain.
     - ``eco/lp.patch``; ``make lp-gates`` (18 gates)
   * - L3
     - The plan took the fill data flops (0.72 uW against 0.96 uW) as evidence of the bank savings, but their gate is open in about 44% of cycles, so by the plan's own arithmetic they should draw a third as much; the bank and tree savings were not supported by the figure cited.
     - low
     - The plan counts the bank savings as estimates and checks them against sign-off's power table of the derivative's first layout before any layout recovery.
     - sign-off ``power`` of ``forktail_lp``, split by ``make power-table``
   * - L4
     - ``rd_bank_en`` enables all four banks in the compare-select cycle and the cycle after it, not the cycle before, so the needless clocking of the unread bank costs about 0.15 mW, not under 0.1 mW.
     - low
     - The plan gives the cycles and the figure. The saving counts the measured duty, so it is unchanged.
     - ``doc/plan.rst``, section "The loop's budget"
   * - K1
     - The plan quoted only sign-off's drop, but our own check is the binding one and gave 2.66% (VDD) on the derivative. The same current through 8 VDD bumps instead of 12, on a die a quarter smaller, and the middle of the north edge 46 um from the nearest VDD bump and fed from one side, put VDD at 3.6 to 4.8% by a uniform-sheet model.
     - high
     - The compact grid has M5 straps at 1.8 um. The first layouts showed the drop in rail ends beside the macros (4.69% with straps at 5.4 um, 4.43% at 2.7 um); at 1.8 um no rail end is longer than that.
     - ``make check-ir DERIVATIVE=compact`` (1.34%, 1.90%); sign-off ``ir`` of ``forktail_compact`` (1.06%, 0.68%); runs ``compact-1`` to ``compact-4``
   * - K2
     - The regions were sized by height, not area. On the derivative 48% of the cell area (2,896 um2) sat below the window cluster, where the compact strip has 2,438 um2 of rows; the table's west column had 988 um2 of rows for 1,900 um2 of units, and with the channel's 60% cap the placer would need 76.8% in the uncapped rows against a target of 0.72.
     - high
     - The register column is 8 um, the window channel has no cap, and the placement target of 0.75 is derived from the placer's minimum feasible density (68.1%). The plan gives each region's fill on the layout.
     - runs ``compact-0`` (the stop at 76% with the cap) and ``compact-5`` (regions 64 to 75% full); ``make check-floorplan DERIVATIVE=compact`` (placed utilization 72.7%)
   * - K3
     - The plan said B0 moved 35 cells and that density would raise its count by displacement; B0 added 316 and removed 35, and the stage locks every A0 cell. Its room was reserved in the window channel, where the derivative's B0 did not land.
     - medium
     - The plan counts added and removed cells and places B0's room beside the loop's registers and spare clusters, which on the compact layout are in the window channel, and gives the free rows there. The compact ECO then showed the resizer's legalization moving three A0 cells by a site, so the stage locks A0 before its repairs on the compact outline.
     - ``make eco-count DERIVATIVE=compact`` (345: 310 added, 35 removed, none moved); sign-off ``frozen`` of ``forktail_b0_compact``
   * - K4
     - Bank 0, not bank 3, is at the top of the stack, and the loop's operands sat south-east of the cluster on the derivative, with 13 of the 56 window address pins driven by hold buffers, so the plan's loop geometry and its +85 to +105 ps did not follow from the layout.
     - medium
     - The plan takes the operands' places from the compact layout (in the window channel) and judges the loop on the routed layout with its hold buffers.
     - ``make loop-report DERIVATIVE=compact`` with sign-off's parasitics (+76.4 ps); sign-off ``slack`` of both compact configurations
   * - K5
     - The expected +5 ps of hold at the port inputs had no mechanism: the ``reg_clk`` registers arrive 25 ps after the ``clk`` mean at FF, with 18 ps of skew inside the small tree, and the flow repaired to its own reference.
     - low
     - The cause was traced: the repairs run on estimated wires, and the port reference is picked before any wire is known. The compact flow reads the constraints again on the routed extraction and repairs hold there.
     - sign-off ``slack`` of ``forktail_compact`` (hold at FF +6.9 ps at ``reg_wdata[7]``); ``runs/compact.rst``
   * - K6
     - The ``patch_`` group does not lie under its unit: its first flops were a median of 83 um from the pins on the derivative, and the compact table put the prediction builder 73 to 115 um west of them.
     - low
     - The plan says so; the wires have the 450 ps port budget and a register at each end.
     - sign-off ``slack`` (port paths) of both compact configurations
   * - K7
     - The west edge has 96 pins, not 94; the cluster's x and the columns' widths did not match the script; the +30.6 ps figure was B0's bound path, not a port path; the rows' fill left the taps out.
     - low
     - The plan's figures were corrected from the script and the records.
     - ``make check-floorplan DERIVATIVE=compact`` (pins on their edges and in order)

   * - W1
     - Full 512-beat segments in half-line order do not keep the block interval at 584: a step takes 64 beats, not 70, because the beats that the turnaround takes are lost at the next step's first group and the input buffer grants in order. A center that never moves with PY = 2 (mod 4) gives 586 cycles, random searches 576 to 606. Orders with two or one beat a row are slower than row order.
     - medium
     - The plan and the interface give the intervals of each order as the cycle model found them and state the bandwidth for 580 to 606 cycles. The goal is judged on the released workload's fill; the interval with full segments is a recorded figure. A fill buffer that grants out of order is not built.
     - ``+test=full_window`` of the derivative's bench (both orders)
   * - W2
     - The outline was fixed at 492 rows, which the derivation gives only for 5,445 to 5,565 um2 of cells, and the floorplan check fails below 5,441 um2. The derivative's netlist is about 5,430 um2. The range for which the die stays inside the locked 28,400 to 30,000 um2 was wrong at its low end.
     - medium
     - The outline is fixed from the counted netlist of the derivative.
     - the floorplan stage's derivation and ``make check-floorplan DERIVATIVE=wide``
   * - W3
     - The bump lattice gives 12 VDD and 8 VSS bumps on the wide die, as on the released one, not 20% more. The farthest points are 50 um from a VDD bump (target half 1) and 60 um from a VSS bump (beside the line-motion stack), against 42 and 48 um, for 8% more macro power, while the derivative's own check left 0.34 points of margin at 5.4 um straps.
     - medium
     - The core's M5 straps start at 2.7 um. The plan names the farthest points.
     - ``make check-ir DERIVATIVE=wide``; sign-off ``ir`` of ``forktail_wide``
   * - W4
     - A 60% cap on the central channel allows 1,302 um2, where a channel of the same width held 1,683 um2 of the same logic on the compact layout. On the released outline the same cap pushed ``center_cost`` out of the channel, with 143 um of wire on the worst loop path.
     - medium
     - The central channel has no cap; the mouths keep theirs. The loop registers' places are read at global placement.
     - ``make loop-report DERIVATIVE=wide``; the layout records of ``runs/wide.rst``
   * - W5
     - The net behind the compact B0's worst path is driven by an AO21x2, the largest AO21, so sizing its driver changes nothing; the "100 ps target" is no limit anywhere, and the named comparator is the registered rank stage.
     - medium
     - After A0's repair the flow sizes up the drivers of the nets of more than 8 loads that feed the center-cost registers' muxes until their slew at SS is under 80 ps, and splits a net with a buffer where the largest size of its type does not reach it. The comparator is named as the compare-select's.
     - the global-route log of the wide A0 (``pick net`` lines); sign-off ``slack`` of ``forktail_b0_wide``
   * - W6
     - The expected power started below its own floor: the 256x64 macro's Liberty power equals the 128x64's, so only the stated figure changes (+1.6 mW) and the floor is 53.44 mW.
     - low
     - Expected 53.5 to 54.5 mW.
     - sign-off ``power`` of both wide configurations
   * - W7
     - The loop estimate compared with a 60 um released path, but the derivative's worst loop path had 143 um of wire; the outer banks' row nets reach both outer columns (about 120 um) and each pick bit gates 48 AND-OR bits.
     - low
     - The estimate is bounded by the derivative's and the compact's measured loops, and the plan names the long nets.
     - ``make loop-report DERIVATIVE=wide``
   * - W8
     - The two-row alternative's rows are 42.48 um apart, not 84; ``win_data[0:63]`` does not lie under the outer even macros' pins; the lower outer macros' clock gates are at the cluster's middle.
     - low
     - Corrected in the plan.
     - ``make check-floorplan DERIVATIVE=wide`` (macro places and orientations)
   * - W9
     - Found by the first wide B0's sign-off: the paths from ``best_cost`` into ``center_cost`` had 110 ps in A0 and B0's isolation buffer and new mux added about 160 ps, so B0 missed by 49.3 ps; B0's stage holds A0's cells and its repair stopped at -73 ps. Sizing the move nets did not help, because B0 taps them through isolation buffers.
     - high
     - A0 repairs the paths into the center-cost registers to a 700 ps budget after global routing, and B0's stage repairs its own cells to 40 ps of estimated slack.
     - sign-off ``slack`` of ``forktail_b0_wide`` (+24.1 ps; center-cost paths +41.3 ps); runs ``signoff-b0-wide-1`` and ``wide-6``
   * - W10
     - Found on the first wide layout: the tree builder brings the gated window macro clock pins 13.5 to 28.0 ps after the search control's mean at SS, against the 10 ps that the low-power derivative's clock report holds; a 12 ps skew bound balanced them but raised every register's insertion by 75 ps and cost the loop 8 ps.
     - medium
     - The wide build keeps the 30 ps skew bound and its clock report holds the gated macro pins within 30 ps; the read and hold paths that the later macro clock costs are timed by sign-off.
     - ``make clock-report DERIVATIVE=wide``; run ``wide-5``
   * - W11
     - Found on the first wide layout: the hold repairs pad the window address pins between the pick's AND-OR and the pins, on the loop, where the extracted hold slack at FF was 26 to 47 ps.
     - medium
     - After the last hold repair the flow takes out each such buffer whose extracted slack still keeps the margin and 5 ps more.
     - ``make loop-report DERIVATIVE=wide`` (+52.5 ps with sign-off's parasitics); sign-off hold at FF (+9.3 ps); runs ``wide-3`` and ``wide-4``

Checked and held
----------------

Macro areas (6,448 um2) and the outline (about 211 x 132 um at 52%), pin counts on both edges, the SRAM read paths (218 ps clock to output, 50 ps setup, 10% derate), port budgets against the edge registers, window addressing at P = 2 and 4 for every alignment, and the fill rate at 16x16 were recomputed and held. The loop was recounted at about 15 gate levels and closes at 1 GHz only with LVT on it.

For the 0.9 ns grade these held: the B0 loop at 0.9 ns with the bound and the isolation buffers (+74.7 ps in the flow's extraction after the ECO), the SLVT share (7.2% and 7.1% against 35%), the drop per rail with the scaled macro power and the SS 100 C libraries (1.54% and 2.04% in the own check), the ECO count (340 against 400), and the port paths and the register port's crossing.

For the spare set these held: the unit's area and the set's cells and area, the tie fanout (62 inputs a unit against four ties of 16), the grid distance (34.4 um worst with the moved centers), the window channel's density with the spares in (27.8% against the 60% cap), the chain balance with the spare flops and B0's flops, the clock tree's sink count, the revision byte's single bit, the loop isolation buffers' supply near the drivers and the drop, which the set raises by about 0.1% of power.

For the low-power derivative these held:

- A fill granted to a bank opens its gate for the edge that writes it, since ``fill_we`` is a register and part of the gate's enable.
- A step whose center moves to other banks reads them in cycles in which ``rd_bank_en`` enables all four.
- At the target swap the read half and enable are registers, and the front end is idle in the swap cycle.
- A macro whose gate has closed holds its read data, since the macro models change their output only on a clock edge.
- The first block after reset, and power-up with unknown enables, since every enable is ORed with the reset.
- Scan shift, with every gate open through its test enable.
- A rate-table write during a block, which lands between blocks through the gate's enable.
- B0's new flops, which the stage hangs only on leaves that trace to ``clk`` through buffers.
- The savings, which sign-off later gave within 0.1 mW of the plan.

For the compact outline these held: the outline's arithmetic (382 rows by 3,056 sites, a 17,604.5 um2 die at 69.70%, and 69% rounding to a die over the ceiling), the macros' heights, channels and the absence of overlaps, the south pin pitch and every group's first and last pin, a fill beat's path from its pins through the input buffer and ``fill_data`` to bank 0 in one cycle, a target macro's write and its read across the channel and over half 0 into the cost array, the first block after a core reset with every gate's enable ORed with the reset and each gate beside its moved macro, scan shift with the chains stitched on the new placement and no new crossing, the spare grid's fields and clusters, the average routing demand and the power expectation.

For the wide window these held: candidates at columns 63, 64 and 127 for 8, 16 and 32 pixel wide blocks, blocks at the right edge of context 0 and the left edge of context 1 (no read crosses a context, the candidate outside is not costed), a fill beat for pair 15 (context bit, 8-bit address, grant against the bank's reads), row-order fill at about 838 cycles and the bandwidth arithmetic, the 71 um path to the farthest address pin, the first block after a core reset with the gates in their new places, scan shift, the outline arithmetic at 5,450 um2, the macro columns and their widths, the channels' pin loads, the pin table, the address widths, header bit 57 and the 1.7 mW fit.
