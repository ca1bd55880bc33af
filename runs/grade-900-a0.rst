Revision A0 at 0.9 ns
=====================

A0 of the 0.9 ns grade was built from synthesis to GDS in ``build/900`` (``make gds GRADE=900``) and signed off by ``signoff/forktail_900.toml``: run ``signoff-a0-900``, on the layout of commit d43f5a4, ``SIGNOFF PASS forktail_900: 29 passed``. The run also wrote the configuration's figures to ``runs/signoff.csv`` (``--record``), so its ``record`` check had nothing to compare. The loop is one cycle and the constraints hold no new exception.

Builds on the way
-----------------

Every build below was timed by sign-off itself (``signoff run signoff/forktail_900.toml -D build=FOLDER --only timing``), so the figures include its extraction, OCV and uncertainty. Hold is sign-off's worst at FF in func mode.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - worst setup
     - loop
     - hold at FF
     - SLVT
     - own drop on VDD
   * - ``release-a0-at-900``
     - the release's layout, timed at 0.9 ns
     - −68.1 ps
     - −18.9 ps
     - +6.8 ps
     - 0
     - not run
   * - ``grade-trial``
     - synthesis and layout at 0.9 ns, SLVT open to repair
     - +41.8 ps
     - +87.7 ps
     - +5.8 ps
     - 5.6%
     - 3.08%, over 3%
   * - ``grade-no-slvt``
     - as the trial, LVT and RVT only
     - +34.6 ps
     - +63.1 ps
     - +5.3 ps
     - 0
     - 2.72%
   * - ``grade-synthesis-1000``
     - as the trial, with 1.0's netlist
     - +28.8 ps
     - +65.0 ps
     - +6.4 ps
     - 6.2%
     - not run
   * - ``grade-grid-m5``
     - as the trial, M5 straps at 2.7 um
     - +32.5 ps
     - +98.9 ps
     - +2.6 ps
     - 7.2%
     - 1.54%
   * - ``grade-grid-m5-m6``
     - as the trial, M5 and M6 straps at 2.7 um
     - not timed
     - not timed
     - not timed
     - not counted
     - 1.28%
   * - ``signoff-a0-900``
     - M5 straps at 2.7 um, hold repaired to 15 ps
     - +26.8 ps
     - +92.3 ps
     - +6.5 ps
     - 6.7%
     - 1.57%

The first grade build already closed setup, so no class needed a fix of its own and no ECO stage on the routed database was needed. Two targets of the specification failed on the way, and each was fixed at its cause:

- Drop. The own check gave 3.08% on VDD (``check_ir: FAIL VDD ... worst drop 19.4 mV (3.08% of 0.63 V, at most 3%)``), against 2.80% at 1.0 GHz. The rise is the clock's, 2.80% / 0.9 = 3.11%. The worst point lay in the cost array, between two M5 straps 5.4 um apart, and halving their pitch took the drop to 1.54% on VDD and 2.04% on VSS. Halving M6 as well gave 1.28% and 1.82%, which was not worth M6's tracks.
- Hold. With the 1.0 flow's 5 ps hold margin, sign-off's worst hold was +2.6 ps at a window macro's write data (``fill_data[114]`` to ``g_bank[3]``), with 42 ends under 10 ps, and the hand-off timing model, which the top drives without a port buffer, gave −6.1 ps at ``patch_data[44]``. Repairing hold to 15 ps in the flow cost 765 cells and 5.7 ps of setup on the worst path, and left 4 ends under 10 ps. It did not help the timing model's input hold, which leaves out the driver: that is now −9.5 ps at ``patch_data[50]``, where sign-off, with the BUFx4 that the limits put on every port, gives +8.9 ps. The BUFx4's own delay at FF is about 18 ps, so the model's figure is the top's to cover with its driver and wire (``doc/integration.rst``).

The grid change moved the worst setup path by 9.3 ps on its own, so the shares that the lever builds give to SLVT (7 ps) and to the synthesis target (13 ps) are good to about 10 ps.

Sign-off's worst paths
----------------------

From ``build/signoff/forktail_900/timing``, sorted by ``flow/timing_classes.py``. Setup at SS in func, the five worst paths:

::

       26.8 ps  u_cost_array.pixel_high[19] -> u_cost_array.difference[108]
       28.1 ps  u_nbr_pred.filter_sums[132] -> u_nbr_pred.pred_pixels[39]
       31.1 ps  u_nbr_pred.tile_row[0] -> u_nbr_pred.filter_sums[142]
       31.5 ps  u_cost_array.pixel_high[19] -> u_cost_array.difference[109]
       33.2 ps  u_nbr_pred.filter_sums[132] -> u_nbr_pred.pred_pixels[38]

By class:

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at SS
     - worst hold at FF
     - hold ends under 10 ps
   * - compare-select loop
     - +92.3 ps (``best_cost[1]`` to ``g_bank[5]`` address)
     - 
     - 
   * - cost array
     - +26.8 ps
     - +14.6 ps (scan link)
     - 0
   * - neighbor prediction
     - +28.1 ps
     - +14.1 ps (scan link)
     - 0
   * - target former
     - +46.4 ps
     - +12.8 ps (scan link)
     - 0
   * - port paths
     - +40.3 ps (``src_valid``)
     - +8.9 ps (``patch_data[50]``)
     - 1
   * - macro write paths
     - +58.6 ps (target macro write data)
     - +6.5 ps (``fill_data[121]`` to ``g_bank[3]``)
     - 3
   * - search control
     - +68.3 ps
     - +13.1 ps
     - 0
   * - register port
     - +205.9 ps (crossing, bound 0.9 ns)
     - +13.8 ps (``reg_req``)
     - 0
   * - macro read paths
     - +535.9 ps
     - 
     - 
   * - all
     - +26.8 ps, 0 of 14,738 ends failing
     - +6.5 ps
     - 4 in func, 5 in shift

SLVT, power, drop and clocks against 1.0
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff-a0-closure``)
     - 0.9 ns (``signoff-a0-900``)
   * - cells placed, cell area
     - 39,037, 5,857.4 um2
     - 40,166, 5,948.5 um2
   * - SLVT
     - 0
     - 2,700 (6.7%): cost array 903, neighbor prediction 795, target former 399, search control 289, the rest 314
   * - power on the workload
     - 66.3 mW (macros 54.0, leakage 1.67)
     - 74.2 mW (macros 59.8, leakage 1.82)
   * - static drop, sign-off
     - VDD 0.86%, VSS 1.21%
     - VDD 0.95%, VSS 1.34%
   * - static drop, own check
     - VDD 2.80%, VSS 2.23%
     - VDD 1.57%, VSS 2.07%
   * - ``clk`` mean arrival at SS, FF
     - 225.4 ps, 137.9 ps
     - 232.8 ps, 142.1 ps
   * - clock skew, clock-pin slew at TT
     - 28.2 ps, 32.2 ps
     - 34.4 ps, 31.3 ps

The SLVT count by module comes from ``flow/slvt_by_module.py`` on the final netlist, which counts each gate in the module of the first register that it drives.

Own checks
----------

On the grade's final layout, all passing: ``make clock-report GRADE=900`` (worst clock-pin slew 42.7 ps at SS against 60 ps, in each mode and corner), ``make check-netlist GRADE=900`` (SLVT 6.7%, chains of 840 to 844), ``make check-ir GRADE=900`` with the grade's macro power (1.67, 3.34 and 1.12 mW, VDD 1.57%, VSS 2.07%), ``make scan-shift GRADE=900`` (8 chains, 6,727 scan flops), ``make four-state GRADE=900`` at 0.9 ns, and ``make equivalence-final GRADE=900`` (EQUIVALENT, outputs and macro pins with registers free). Each fault target was run on the grade's layout (``make TARGET-fault GRADE=900``) and failed as it should: ``clock-report-fault``, ``check-netlist-fault`` (83.8% SLVT), ``check-ir-fault``, ``scan-shift-fault`` (one flop left out) and ``check-floorplan-fault``. The four-state check's fault is sign-off's ``[[fault]]`` entry, which the run caught (``faults 1 of 1``).

What failed or went unchecked
-----------------------------

- The own drop check failed on the trial and passed after the grid change.
- The lever builds ran on 1.0's grid, and one build a lever cannot separate levers finer than the 9.3 ps that the grid moved the worst path.
- Sign-off's ``rtl`` check rests 903 compare points, the cost array's products, on random cycles, as at 1.0 GHz.
- DRC ran on 52 of the die's 260 windows.
- Power and drop rest on the macros' typical-only views and stated power and are estimates.
