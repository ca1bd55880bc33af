Revision B0 at 0.9 ns
=====================

B0 of the 0.9 ns grade was built by the ECO stage of release 1.0 on the grade's routed A0 database (``make b0_gds GRADE=900``, run ``eco-b0-900``) and signed off by ``signoff/forktail_b0_900.toml`` with its ``[frozen]`` table against that database: run ``signoff-b0-900``, on the layout of commit d43f5a4, ``SIGNOFF PASS forktail_b0_900: 29 passed``. The run wrote the configuration's figures to ``runs/signoff.csv``.

ECO
---

The patch and the stage are 1.0's. The grade's netlists are new, so the patch matched them afresh, and two things had to follow:

- The frozen list of removed A0 gates in ``signoff/forktail_b0_900.toml`` was written from the grade's patch (34 gates), after ``make eco_patch GRADE=900`` had stopped on the list copied from 1.0.
- The grade's setup repair had removed the scan-in port buffers, from which the stage walked each chain, so the stage stopped with ``eco: no net scan_in_buffered_0``. It now walks each chain from its ``scan_in`` pin (commit 750873d), which finds the same chains in 1.0.

From the stage's log and ``make eco-count GRADE=900``:

::

   eco: loop slack before the patch 88.1 ps
   eco: 279 cells added, 49 of them flops
   eco: 16 critical nets tapped by the patch, each behind a buffer
   eco: chains of 847 847 847 847 847 847 847 847 flops
   eco: repair added 24 cells
   eco: 0 router violations left
   eco_count: added       319
   eco_count: removed      34
   eco_count: total       353 (limit 400)
   eco_count: nets with unchanged pins but new wires: 97, 0 of them clock nets
   eco_count: PASS 353 cells changed, within the limit of 400

The patched netlist was proved equal to B0's RTL before placement (``b0/patch_proof``), and the routed one after (``make b0-equivalence GRADE=900``, EQUIVALENT). Hold repair on the patch's nets warned that it could not reach the 15 ps margin at every touched end, but sign-off's hold below is positive everywhere.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``eco-b0``)
     - 0.9 ns (``eco-b0-900``)
   * - cells changed
     - 341 (306 added, 35 removed)
     - 353 (319 added, 34 removed)
   * - patch cells, isolation buffers, repair cells
     - 283, 12, 11
     - 279, 16, 24
   * - A0 nets rerouted with unchanged pins
     - 53, one of them ``clknet_0_clk``
     - 97, no clock net

Sign-off's figures
------------------

From ``build/signoff/forktail_b0_900/timing``, sorted by ``flow/timing_classes.py``. The five worst setup paths at SS in func:

::

       23.9 ps  u_search_ctrl.center_left[4] -> u_search_ctrl.candidate_ok[3]
       26.8 ps  u_cost_array.pixel_high[19] -> u_cost_array.difference[108]
       28.1 ps  u_nbr_pred.filter_sums[132] -> u_nbr_pred.pred_pixels[39]
       29.7 ps  u_search_ctrl.center_true_cost[0] -> u_search_ctrl.bound_low[7]
       30.7 ps  u_nbr_pred.tile_row[0] -> u_nbr_pred.filter_sums[142]

The worst is B0's own candidate flag term, which the patch changed. The bound's first half follows at +29.7 ps.

The loop: 40 of the 56 window address pins have their worst path from ``best_cost`` or ``center_cost``, the worst of them at +79.8 ps (``best_cost[0]`` to ``g_bank[5]`` address bit 4). The other 16 have a worse path from the block-start register (+75.6 ps), so their loop paths have at least that. ``make loop-report`` reads the loop paths alone with sign-off's parasitics in the flow's own timer and gives +75.9 ps for B0 and +88.1 ps for A0. That timer read A0 at 1.0 GHz 5.8 ps below sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 at 0.9 ns (``signoff-a0-900``)
     - B0 at 0.9 ns (``signoff-b0-900``)
   * - worst setup at SS
     - +26.8 ps
     - +23.9 ps
   * - loop, sign-off's worst loop endpoint
     - +92.3 ps
     - +79.8 ps (16 pins at ≥ +75.6 ps)
   * - worst hold at FF, func and shift
     - +6.5 ps
     - +7.0 ps
   * - hold ends under 10 ps, func
     - 4
     - 3: ``patch_data[50]`` (+9.0 ps) and two window macro write data (+8.8 ps)
   * - cells placed, SLVT
     - 40,166, 2,700 (6.7%)
     - 40,451, 2,700 (6.7%), A0's cells, by module in ``runs/grade-900-a0.rst``
   * - power on the workload
     - 74.2 mW (1.0: 66.3 mW)
     - 74.9 mW (1.0: 66.9 mW)
   * - timing exceptions
     - 14, as at 1.0 GHz
     - 14, as at 1.0 GHz
   * - static drop, sign-off
     - VDD 0.95%, VSS 1.34%
     - VDD 0.95%, VSS 1.34%
   * - ``clk`` mean arrival at SS, skew
     - 232.8 ps, 34.4 ps (1.0: 225.4 ps, 28.2 ps)
     - 233.2 ps, 34.4 ps (1.0: 226.3 ps, 28.2 ps)
   * - frozen check
     - 
     - clock tree, placement, pins, pin order, outline and ports unchanged, every listed name used
   * - throughput (block_cycles)
     - 576
     - 574

B0's hold is better than A0's at the window macro's write data: the ECO's leaves and routes moved those ends by 2.3 ps the right way. No ``win_data`` skid register fell under 10 ps this time.

Own checks
----------

All passing on B0's final layout, with B0's folders (``make signoff-900`` sets them): ``clock-report`` (worst clock-pin slew 43.1 ps at SS), ``check-netlist`` (SLVT 6.7%, eight chains of 847), ``check-ir`` (VDD 1.57%, VSS 2.07%), ``scan-shift`` (6,776 scan flops), ``four-state`` at 0.9 ns, ``b0-equivalence``, ``eco-count`` (353) and ``b0-compare``, which found every result of B0 with MARGIN at 0 equal to A0's on the workload and three random runs, in order and never later. ``eco-count-fault`` and ``b0-compare-fault`` failed as they should on the grade's layouts.

What failed or went unchecked
-----------------------------

- The ECO first stopped twice, on the frozen list and on the chain walk, both fixed as above.
- The hold repair on the patch's nets left ends under its 15 ps margin. Sign-off's worst hold is +7.0 ps.
- Sign-off's mutant draw on B0 again left 15, 90 and 93 alive. 15 and 93 are proved by ``make proofs``, and 90 is listed.
- Sign-off's ``rtl`` check rests 900 compare points on random cycles.
- The leaf choice for new flops still does not weigh the hold of port registers on the same leaf.
