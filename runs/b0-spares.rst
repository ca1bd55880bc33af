B0 on the spare base, both grades
=================================

B0 was built again by its ECO stage on each grade's new A0 with spares (``make eco``, ``make eco GRADE=900``) and signed off by ``forktail_b0`` and ``forktail_b0_900``: runs ``eco-b0-spares``, ``signoff-b0-spares``, ``eco-b0-900-spares`` and ``signoff-b0-900-spares``. The stage has three changes since release 1.1: it holds the clock nets' wires, it refuses clock leaves that clock a register capturing a stream input, and it drives the new flops' scan enables through a buffer where three or more join one enable net. The patch script passes by the spare flops, which hold a constant and have no counterpart in B0's netlist; it stopped on them ("A0 endpoint missing in B0") until it did.

Clock nets held
---------------

At 1.0 GHz in release 1.0 the router re-routed ``clknet_0_clk`` although the patch never touched it. The stage now routes with every clock net shown to the router as special shapes of its own wires, but the leaves that gain a new flop, and attaches the wires again afterwards; it then compares every untouched clock net's shapes with A0's and fails on a difference.

::

   eco: 233 clock nets, held while routing: 1
   eco: 772 registers capture stream inputs, on 9 clock nets that take no new flop
   eco: first route with 202 clock nets held
   eco: repair route with 202 clock nets held
   eco: 0 router violations left
   eco: every clock net that the patch did not touch kept its wires

``make eco-hold-fault`` runs the same stage with nothing held and the root net's wires taken away, as the router did in release 1.0, and the check fails as it should:

::

   eco: FAIL 1 clock nets that the patch did not touch were routed again: clknet_0_clk
   eco-hold-fault: the stage failed as it should

With nothing held and nothing taken away, the same patch left every clock net in place on this base, so the free run alone did not show the fault. The switch to a whole global route at each routing step, which the hold needs, may be why; it was not split from the hold.

Count and timing
----------------

Scan enables
------------

The first sign-off of B0 at 0.9 ns on the spare base failed ``electrical``:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 15 pins over; worst u_search_ctrl.bound_low[1]$_DFFE_PP_/SE 0.4452 ns (at most 0.32)

A new flop's enable joins the enable net of its neighbor in the chain, and the stage's repair never saw those nets, since ``scan_en`` is held at 0 by case analysis and the timer gives such a net no slew. Release 1.1's builds had spread the new flops thinly enough; here one enable net took 15. Each enable net that takes three or more new pins now drives them through one BUFx4 placed among them (8 of 23 nets at 0.9 ns, 6 of 18 at 1.0 GHz), and ``electrical`` passes in both grades. Both B0s were built and signed off again with it; the figures below are those.

Count and timing
----------------

``make eco-count`` at 1.0 GHz:

::

   eco_count: added       314
   eco_count: removed      35
   eco_count: total       349 (limit 400)
   eco_count: nets with unchanged pins but new wires: 48, 0 of them clock nets
   eco_count: nets with changed pins: 546, 31 of them clock nets (clknet_leaf_11_clk ... clknet_leaf_97_clk)
   eco_count: PASS 349 cells changed, within the limit of 400

The 31 clock nets with changed pins are the leaves that took the 49 new flops. The router re-routed 48 A0 signal nets outside the patch, against 53 in release 1.0, and no clock net. At 0.9 ns the count is 359 (325 added, 34 removed), with 70 A0 signal nets re-routed and no clock net, 256 clock nets held.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, release 1.1
     - 1.0 GHz, spares
     - 0.9 ns, release 1.1
     - 0.9 ns, spares
   * - cells changed
     - 341 (306 added, 35 removed)
     - 349 (314 added, 35 removed)
     - 353 (319, 34)
     - 359 (325, 34)
   * - A0 nets re-routed outside the patch
     - 53, ``clknet_0_clk`` among them
     - 48, no clock net
     - 97, no clock net
     - 70, no clock net
   * - setup at SS
     - +31.9 ps
     - +25.5 ps
     - +23.9 ps
     - +33.5 ps
   * - compare-select loop
     - +63.5 ps
     - +53.7 ps
     - +79.8 ps
     - +72.3 ps
   * - hold at FF
     - +6.8 ps
     - +4.6 ps
     - +7.0 ps
     - +9.6 ps
   * - power on the workload
     - 66.9 mW
     - 67.1 mW
     - 74.9 mW
     - 74.9 mW

The loop figures are the compare-select class of sign-off's setup report. At 1.0 GHz the loop lost 21.6 ps to the patch on the spare base (75.3 to 53.7 ps), against 17.6 ps in release 1.0, and keeps 13.7 ps above the 40 ps that the plan holds for the ECOs. B0's worst setup path at 1.0 GHz is now the bound's second cycle, ``bound_low[8]`` to ``center_cost[15]``, at +25.5 ps, which had +44.7 ps in release 1.0. Neither cause was isolated. The compare-select spare cluster now takes rows beside the loop's drivers and the bound's registers, where B0's isolation buffers and new gates found free sites before, which would lengthen their wires. A1, with the same function on spares in that cluster, kept 64.3 ps on the loop and +45.0 ps of setup (``runs/a1.rst``).

Every own check passed on B0 in both grades: ``clock-report`` (clock slew at SS 49.0 ps and 50.7 ps), ``check-netlist`` (every spare present; SLVT 0% and 7.1%), ``check-ir`` (VDD 2.47%, VSS 2.13% at 1.0 GHz; 1.62%, 2.07% at 0.9 ns), ``scan-shift`` (6,878 flops), ``four-state``, ``make b0-equivalence`` (EQUIVALENT) and, at 1.0 GHz, ``b0-compare`` (48 workload and 300 random results equal to A0's with MARGIN at 0, never later).
