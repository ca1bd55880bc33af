Wide-window derivative against the low-power derivative
=======================================================

The wide-window derivative is the low-power derivative with a 64 x 128 window segment for each context, in eight 256x64 macros (``doc/plan.rst``, section "Wide window"). It is built by ``make signoff-wide`` in ``build/wide``. The figures below come from runs ``signoff-wide-a0`` (A0, layout of commit 8101c03) and ``signoff-wide-b0`` (B0, ECO stage of the same commit, with the frozen exceptions of its patch in commit 7105c5f), each recorded in ``runs/signoff.csv``, and from the project's own checks on those layouts. The low-power derivative is that of runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record`` (layout of commit 911fd56, rebuilt byte for byte by releases 1.3 and 1.4). The attempts that led to the layout are the rows ``wide-1`` to ``wide-6`` and ``signoff-b0-wide-1`` of ``runs/runs.csv``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative
     - wide window
   * - macro area
     - 6,448.3 um2 (8 x 128x64)
     - 9,177.0 um2 (8 x 256x64)
   * - die
     - 193.968 x 122.040 um, 23,671.9 um2
     - 213.840 x 134.460 um, 28,752.9 um2 (locked range 28,400 to 30,000)
   * - core
     - 191.808 x 119.880 um
     - 211.680 x 132.300 um
   * - starting utilization (floorplan stage)
     - 51.6% (released outline)
     - 52.2% (cells 5,433.5 um2)
   * - final utilization, cells, taps and macros (``make check-netlist``)
     - 54.3%
     - 54.5%
   * - cell density outside the macros (sign-off's cell area over the core less the macros)
     - 36.4%
     - 32.4%
   * - cells after layout
     - 40,400
     - 41,270
   * - hold buffers, other repair buffers (by name in the final netlist)
     - 1,723, 2,292
     - 2,320, 2,398
   * - clock tree buffers, with the reg_clk delay buffers
     - 292
     - 303

The window macros stand in four columns of two about a 30 um central channel. The address sets and the pick's AND-OR sit in that channel; the timing-driven placer puts ``best_cost`` and ``center_cost`` in the south strip beside the cost array, whose totals feed the rank stage. Holding them in the channel by a region (``wide-2``) pulled the cost array after them, added 16% of wire and raised the tightest area of the global route from 105% to 119%, and the loop lost 12 ps, so they are left to the placer.

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative
     - wide window
   * - global route usage, all layers
     - 13.4%
     - 12.4%
   * - M2, M3, M4, M5, M6, M7
     - 8.5, 18.5, 18.0, 11.0, 13.3, 9.6%
     - 7.7, 17.6, 16.3, 8.0, 15.5, 8.9%
   * - overflow after the router's iterations
     - 0
     - 0
   * - tightest area
     - (145.9, 112.9) um, 85%, 0.0% of the die over 100%
     - (172.1, 58.1) um, 105%, 0.1% of the die over 100%
   * - global route wire
     - 362,512 um
     - 373,215 um
   * - detailed route wire (sign-off's ``wire_length_um``)
     - 283,594 um
     - 295,795 um
   * - detailed-route violations by iteration
     - 2,771, 440, 139, 31, 12, 0
     - 3,142, 644, 173, 57, 29, 0; after the hold repair on the routed extraction 17, 1, 0
   * - the loop's worst path to the farthest address pin (pin-to-pin wire, sign-off's extraction)
     - 143 um
     - 185 um, ``best_cost[2]`` at (111.7, 11.2) um to bank 3's odd macro at (138.9, 87.9) um

M6 carries the outer macros' read data over the inner macros to candidate fetch (15.5% against 13.3%), and M5 lost tracks to the straps at 2.7 um. The tightest area is in the east column beside the target macros. The congestion map (``runs/congestion_wide.png``, ``make congestion_picture DERIVATIVE=wide``) shows the central channel's pin fields and the wires over the lower inner macros at 50 to 70%, and the mouth of the target channel at 70 to 90%.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative, A0 / B0
     - wide window, A0 / B0
   * - setup at SS
     - +26.3 / +30.6 ps
     - +24.9 / +24.1 ps
   * - its path
     - ``filter_sums`` to ``pred_pixels`` / ``bound_low`` to ``center_cost``
     - ``filter_sums[121]`` to ``pred_pixels[30]`` in both
   * - compare-select loop at SS (``make loop-report`` with sign-off's parasitics)
     - +97.6 / +86.8 ps
     - +52.5 / +47.4 ps
   * - B0's paths into the center-cost registers (from ``best_cost``; from ``bound_low``)
     - +30.6 ps (``bound_low``)
     - +41.3 ps; +63.7 ps
   * - hold at FF
     - +2.3 / +2.9 ps
     - +9.3 / +9.4 ps (a spare flop's scan link into ``best_top[0]``)
   * - timing model's input hold at FF, no driver
     - -3.5 ps (``reg_wdata[5]``)
     - +4.7 ps (``reg_wdata[17]``)

- The loop. Its worst path runs from ``best_cost`` in the south strip through the 20-bit comparator (12 gates, about 410 ps where the derivative's took about 300) to the pick's AND-OR in the channel and the farthest macro. Three things were found on the way (``runs/runs.csv``): the registers are best left to the placer (above); the repairs pad every narrowly met hold end, and at the address pins those pads lie on the loop, so the flow takes out after its last hold repair each buffer that the extracted hold slack does not need (23 of 25, from +39.7 to +46.3 ps on the flow's extraction); and the tree builder spends its 30 ps skew bound on the loop, bringing the gated window macro pins 13.5 to 28.0 ps after the search control's mean. A bound of 12 ps balanced them within 6.4 ps but raised every register's insertion from 247 to 322 ps and left the loop at +37.9 ps (``wide-5``), so ``make clock-report`` holds the wide build's gated macro pins to 30 ps.
- B0's mux. The first wide B0 missed by 49.3 ps in sign-off (``signoff-b0-wide-1``): the path from ``best_cost`` through A0's move nets and B0's new mux into ``center_cost[15]`` had 110 ps in A0, and B0's isolation buffer, its OA21 with 14 loads, two inverters and an RVT OA331 added about 160 ps. A0's cells are held in the ECO, whose repair stopped at -73 ps on estimated wires. A0 now repairs the paths into the center-cost registers to a 700 ps budget after global routing (348.5 ps of slack in the period after it; ``CENTER_COST_BUDGET``), which made the comparator faster for the loop too, and B0's stage repairs its own cells to 40 ps of estimated slack (``ECO_SETUP_MARGIN``). The move nets were also sized to keep their slew under 80 ps (``PICK_SLEW``), but B0's stage taps them through isolation buffers, so their slew did not decide B0's path.
- Hold at the port inputs. The repair on the routed extraction (``HOLD_AFTER_ROUTE``) gives the worst port input +4.7 ps at FF in the timing model without a driver and more in sign-off, whose worst hold end is inside the block.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative, A0 / B0
     - wide window, A0 / B0
   * - power on the workload
     - 51.84 / 52.86 mW
     - 53.42 / 54.41 mW
   * - macro clocks, macros' stated power, flops, tree, logic, leakage (A0)
     - 19.76, 20.00, 5.15, 2.18, 2.93, 1.70 mW
     - 19.76, 21.60, 5.16, 2.12, 2.95, 1.70 mW
   * - idle power
     - 30.98 / 31.07 mW
     - 32.21 / 32.30 mW
   * - drop in sign-off
     - 1.03%
     - 0.67% (A0)
   * - drop in our own check, VDD and VSS
     - 2.66, 2.05%
     - 1.14, 1.66%

The power rose by the window macros' stated figure, 8 x 0.2 mW, and nothing else moved by more than 0.1 mW: the 256x64 macro's Liberty view charges the 128x64's 1.345 pJ a clock edge and leaks as much. B0 keeps 0.59 mW to the 55 mW goal. The drop fell in our own check with the M5 straps at 2.7 um, on as many bumps as the released die has (12 VDD, 8 VSS), both worst in the south strip under the east column.

Block interval with full segments
---------------------------------

The bench's ``+test=full_window`` run sends full 512-beat segments for 16 blocks of 16x16 at eight steps, with alternating contexts. Its longest interval between consecutive results was 598 cycles in half-line order and 838 in row order on A0's RTL (sign-off's bench run of ``signoff-wide-a0``; the bench reports the longest of the run, not a mean), against 576 with the released workload's fill, which the goal of 584 judges. In half-line order the unit takes 512 beats of 16 bytes in 598 cycles, 13.7 bytes a cycle or 13.7 GB/s at 1 GHz from the neighbor. The plan's cycle model gave 576 to 606 cycles for that order.

Run ``full-window-seeds`` repeated that bench run on the same RTL (the wide source of commit a3bb29c) with seeds 1 to 221 and the bench's output trace, and took each interval between consecutive results, 15 a run in each order. In half-line order one block's interval was 576 to 598 cycles, mean 580.5 (1,995 of the 3,315 intervals at 576, 85 at 598), and the run's longest, the figure the bench reports, 582 to 598; in row order 834 to 838. Every run printed BENCH PASS.

Run ``up-search`` aimed each block's source at the window 8 rows above its start, so that the search moves up one row at every step and runs all eight steps, on the wide source of commit 5365349 (A0, and B0 with MARGIN 0): 16 blocks of 16x16 without neighbors, contexts alternating, STEPS 8 and LAMBDA 4, each full 512-beat segment sent whole with ``win_valid`` held high, the source stream without gaps and ``res_ready`` high. It used a variant of the bench with one added test, which is not committed, so the run cannot be repeated from committed files. In half-line order on A0 every interval but the last was 614 cycles with PY = 2 (mod 4), and 602, 606 and 610 with PY = 1, 0 and 3 (seed 1); row order gave 838 (seed 3). Aims 8 pixels down, left or right, or at the start, gave 576 to 594 cycles (seeds 2, 4 to 6), and diagonal or mixed aims up 576 to 614 (seeds 8 to 11). Column order gave 898 to 909 cycles (seed 12) and bank order 894 to 910 (seed 13). On B0 (seed 7) the intervals were those of A0 (nine of 15 at 614 with PY = 2, mod 4), except where a block's center stayed before the eighth step: that block ended early and the next interval grew by about as much (322 then 826 cycles, 394 then 750, 462 then 706, each pair 1,144 to 1,168 cycles). Every run printed BENCH PASS.

Checks on both revisions
------------------------

Every own check passed on the wide A0 and B0: ``clock-report`` (worst clock slew 51 ps at SS; gated window macro pins 13.5 to 28.0 ps after the search control's mean at SS against the wide build's 30 ps, each gate within 4.7 um of its pin), ``check-netlist`` (0% SLVT, 54.5% of the core against 70%, chains of 857 to 861 flops in A0 and 862 to 865 in B0, every spare type, 20 clock gates), ``check-ir``, ``scan-shift`` (all eight chains), ``four-state``, the equivalence of each final netlist (proved), the floorplan and scan check with the wide bounds (starting utilization 52.2% against 52%, 12 macros by type and orientation), ``lp-gates`` (12 runs, 18 gates, none held back a required edge), ``wide-compare`` (the RTL built with a 64-pixel segment against the low-power derivative's on the workload and three random runs, identical over 30,978 to 124,555 trace lines), ``eco-count`` (351 cells: 317 added and 34 removed, none moved or resized) and ``b0-compare``. Sign-off's mutants on the derivative's RTL left 16, 90 and 110; ``make proofs DERIVATIVE=wide`` proves all three, 110 on a miter built at the 128-pixel segment. Each fault target failed as it should on the wide layout: ``check-floorplan-fault``, ``check-netlist-fault``, ``clock-report-fault``, ``check-ir-fault``, ``scan-shift-fault``, ``eco-count-fault``, ``b0-compare-fault``, ``handoff-pins-fault``, ``equivalence-fault``, ``power-table-fault``, ``idle-power-fault``, ``lp-gates-fault`` and ``proofs-fault``.

What was not done
-----------------

- The loop's comparator is a 12-gate chain where the low-power derivative's synthesis gave 8; the A0 repair to the center-cost budget shortens it, but the RTL was not changed.
- The pick nets' splitting with a buffer acted on ``wide-2`` only; on the signed-off A0 every move net met the slew limit by sizing.
- DRC on sampled windows: see ``runs/drc-cover.rst``.
