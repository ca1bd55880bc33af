Revision A1, a metal-only ECO at 1.0 GHz
========================================

A1 is B0's early termination with the revision byte at 0xA1, built by ``make a1`` on the routed and filled 1.0 GHz A0 with spares (layout of commit 2e8eb66) and signed off by ``signoff/forktail_a1.toml`` (run ``signoff-a1``). The stage laid the patch onto spare cells, routed only the nets whose pins changed with every other net held, and left every cell where it was.

Stage
-----

From the stage's logs (run ``a1``). The first route left 12 violations among spare pins, so the stage passed by the 13 spares on them and laid the patch again:

::

   route_held: 12 router violations left
   a1: route 1 left violations at spare_grid21_AO22x1_1 ... spare_loop_compare_AO22x1_47 , passed by next
   a1: loop slack before the patch 69.7 ps
   a1: 13 spares passed by
   a1: the patch asks for 387 cells
   a1: 387 patch cells placed on spares
   a1: 16 critical nets and 12 nets with four or more new loads tapped behind a spare buffer
   a1: 0 spare delay cells put in front of 1082 flops behind the patch for hold
   a1: 687 nets to route again
   route_held: 42959 nets held, 650 nets without wires
   route_held: 0 router violations left
   route_held: 0 held nets changed

A1's synthesis maps the logic onto the spare types only, and the patch against A0's final netlist came to 338 gates and 49 flops, which the patch proof showed equal to A1's RTL before any layout work (``a1/patch_proof``, EQUIVALENT). The median patch cell sits 5.8 um from the mean place of the cells it connects to, 90% within 19.0 um and the farthest 42.9 um. Hold needed no delay cell, as the plan expected, since no clock leaf changed.

Three faults came up on the way, each on an earlier spare set or script:

- On the first set, with 20 units at the search control, the greedy choice spread the bound's second cycle over four grid units, and the setup estimate before routing gave −10.5 ps at a spare flop in ``grid20``. The search control's clusters grew to 26 units (commit 2e8eb66), and the same chain now stays in ``loop_step`` and ``loop_compare``.
- The first patch session tapped a net that ``start`` drives through an A0 ``INVx1`` with 47 new loads. Its slew rose to 585 ps and the estimate gave −254.9 ps at ``center_vy[5]``, an A0 register behind that net. Every A0 net that takes four or more new loads is now isolated behind a spare buffer placed among those loads, as a critical net is behind one at its driver: 12 and 16 nets in the final run.
- On the first set the held routing left 6 violations at ``spare_loop_compare_AO22x1_35``, whose B1 and B2 pins carried different nets for the first time, in a spot crowded by held wires. Three more routes of the nets within 3 um, with other seeds, left the same 6. The stage now passes by the spares on such a violation and lays the patch again. On the final set the first route left 12 violations at AO22 pins in the compare-select cluster and in ``grid21``; with those 13 spares passed by, the second route left none. The clean release run took the same two routes and reached the same layout byte for byte.

Count
-----

``make a1-count``:

::

   eco_count: added           0
   eco_count: removed         0
   eco_count: resized         0
   eco_count: moved           0
   eco_count: total           0 (limit 0)
   eco_count: nets with unchanged pins but new wires: 0, 0 of them clock nets
   eco_count: nets with changed pins: 687, 0 of them clock nets
   eco_count: spares used 415 of 1479
   eco_count: PASS 0 cells changed, within the limit of 0

.. list-table:: Spares used, by type and by cluster (used of present)
   :header-rows: 1

   * - cluster
     - SDFHx1
     - AO22x1
     - INVx1
     - OR2x2
     - AND2x2
     - OAI21x1
     - XNOR2x1
     - BUFx2
     - HB1xp67
   * - compare-select (10 units)
     - 14/20
     - 23/50
     - 27/40
     - 15/30
     - 7/20
     - 4/10
     - 0/10
     - 13/20
     - 0/20
   * - result capture (8)
     - 5/16
     - 24/40
     - 4/32
     - 3/24
     - 0/16
     - 0/8
     - 0/8
     - 1/16
     - 0/16
   * - step sequencing (8)
     - 16/16
     - 40/40
     - 31/32
     - 24/24
     - 16/16
     - 3/8
     - 5/8
     - 4/16
     - 0/16
   * - register port (5)
     - 6/10
     - 25/25
     - 13/20
     - 11/15
     - 6/10
     - 5/5
     - 0/5
     - 7/10
     - 0/10
   * - grid (20 units)
     - 8/40
     - 8/100
     - 11/80
     - 10/60
     - 6/40
     - 0/20
     - 2/20
     - 3/40
     - 0/40

Besides these, A1 used 2 AOI21x1, 5 AOI22x1, 1 NAND2x1, 4 NOR2x1 and 3 OAI22x1 of 51 each, and no XOR2x1 or TIEHIx1. The step sequencing cluster and the register port's select cells are used up, so a later fix there reaches the compare-select cluster (about 15 um away) or the grid. The grid keeps 92 of its 100 AO22 and 32 of its 40 flops for a fix elsewhere.

Masks
-----

``make a1-masks`` compared A0's and A1's GDS layer by layer:

::

   layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   base layers: none differs

A1 re-cuts 12 masks, M2 to M7 and V1 to V6. M1, V0 and every front-end layer are A0's. ``make a1-masks-fault`` runs the same comparison on B0, an all-layer ECO of the same A0, which differs on 7 base layers (GCUT, ACTIVE, LIG, LISD, V0, SDT, LVT), and fails as it should.

Sign-off
--------

Run ``signoff-a1``: every check passed but ``record``, which had no figures for the new configuration until the run was repeated with ``--record``. ``frozen`` passed its 6 items against A0's final DEF (base layers, clock tree, pins, pin order, outline, ports) with nothing under ``except``, and ``equiv`` proved the layout against A1's synthesized netlist although the used spare flops keep their spare names.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 with spares (``signoff-a0-spares``)
     - A1 (``signoff-a1``)
     - B0 before spares (release 1.1)
   * - setup at SS
     - +44.0 ps
     - +45.0 ps
     - +31.9 ps
   * - compare-select loop at SS (sign-off's setup report by class)
     - +75.3 ps
     - +64.3 ps
     - +63.5 ps
   * - hold at FF
     - +4.6 ps
     - +4.6 ps
     - +6.8 ps
   * - power on the workload
     - 66.5 mW
     - 67.1 mW
     - 66.9 mW
   * - sign-off's drop, worst rail
     - 1.21%
     - 1.21%
     - 1.21%
   * - block_cycles
     - 576
     - 574
     - 574

The loop lost 11.0 ps to the patch, against the 5 to 7 ps that the plan estimated for the spare buffers alone. The loop's worst path runs from ``center_cost[1]`` to window macro 0's address in both. A1 keeps 64.3 ps, above the 40 ps that the plan holds for it.

Own checks
----------

On A1's final layout and netlist: ``clock-report`` PASS (the tree is A0's, and its mean arrival at SS is 254.6 ps against A0's 253.0 ps in the flow's extraction, from the coupling of the new wires beside held tree nets, more than the 1 ps that the plan allowed, while sign-off's hold stayed at A0's +4.6 ps; skew 10.6 ps, clock slew 49.0 ps), ``check-netlist`` PASS (every spare type present), ``check-ir`` PASS (VDD 2.47%, VSS 2.12%, as A0), ``scan-shift`` PASS through all eight chains with 6,829 scan flops, the 49 used spare flops among them, ``four-state`` pass on A1's RTL and bench, ``make a1-equivalence`` EQUIVALENT and ``make a1-test`` 3 passed. The equivalence run reads a copy of the netlist in which each used spare flop carries the name of the register it holds (``flow/a1_names.py``); on the netlist as written it was INCONCLUSIVE, with 48 points on registers without a partner.

Not checked
-----------

- A1 at 0.9 ns was not built; the grade has no A1.
- Antennas: the kit's LEF has no antenna rules, as for every revision.
