A0 with spare cells, both grades
================================

A0 now carries the spare set of ``doc/plan.rst`` (section "Spare cells and revision A1"): 51 units, 1,683 cells with their ties, 102 of them flops, created after global placement by ``flow/spares.tcl`` and legalized with the rest. Both grades were built again from synthesis with the set (layout of commit 2e8eb66) and signed off: runs ``signoff-a0-spares`` (1.0 GHz) and ``signoff-a0-900-spares`` (0.9 ns), each with ``--record``.

Where the spares went
---------------------

The global placement stage writes the cluster points (``build/global_place/spares.txt``). Those of the grid moved off the macros sit in the window channel (``grid11`` and ``grid12`` at x = 64.1 um) and beside the odd window column.

.. list-table::
   :header-rows: 1

   * - cluster
     - units
     - threshold
     - point (um), 1.0 GHz
   * - grid, 5 x 4
     - 1 each
     - RVT
     - x 16.8 to 173.7, y 16.1 to 106.0
   * - compare-select operands
     - 10
     - LVT
     - 117.0, 17.7
   * - result capture
     - 8
     - LVT
     - 117.4, 11.2
   * - step sequencing
     - 8
     - LVT
     - 104.4, 28.0
   * - register port
     - 5
     - RVT
     - 37.2, 61.1

No free point of the core is more than 38.2 um (Manhattan) from a cluster, measured on a 0.5 um grid with the macros and their halos left out. The worst point is the top of the strip between the motion column and the even window column, since the grid's center there moved east into the window channel. The plan's 34.2 um held for a grid whose centers stay put.

The first builds of this series found three faults that the checks caught:

- ``check-netlist`` failed on 75 of 76 SDFHx1: the electrical repair of detailed placement had upsized a spare flop, and repair had also swapped the loop clusters' LVT flops to RVT. Spare flops are now untouchable except while the tree is built.
- The scan stitching stopped on an untouchable spare flop and then on an untouchable tie that it wanted to remove; it frees the spare flops while it stitches, and each unit now ties its own inputs, so no tie is left without loads.
- The first set had 20 units at the search control, and an A1 trial on it failed its setup estimate (``runs/a1.rst``), so the set grew to 26 units there.

Against release 1.1
-------------------

The sign-off figures of A0 with spares against release 1.1's A0, whose runs are ``signoff-a0-closure`` (1.0 GHz) and ``signoff-a0-900`` (0.9 ns). The own drop check is ``make check-ir``, and the loop figure is the compare-select class of sign-off's own setup report (``flow/timing_classes.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, release 1.1
     - 1.0 GHz, spares
     - 0.9 ns, release 1.1
     - 0.9 ns, spares
   * - setup at SS
     - +31.9 ps
     - +44.0 ps
     - +26.8 ps
     - +39.0 ps
   * - compare-select loop
     - +81.1 ps
     - +75.3 ps
     - +92.3 ps
     - +84.5 ps
   * - hold at FF
     - +6.8 ps
     - +4.6 ps
     - +6.5 ps
     - +8.0 ps
   * - own drop check, VDD and VSS
     - 2.80%, 2.20%
     - 2.47%, 2.12%
     - 1.57%, 2.07%
     - 1.62%, 2.07%
   * - sign-off's drop, worst rail
     - 1.21%
     - 1.21%
     - 1.34%
     - 1.34%
   * - power on the workload
     - 66.3 mW
     - 66.5 mW
     - 74.2 mW
     - 74.2 mW
   * - leakage at SS
     - not recorded
     - 1.68 mW
     - not recorded
     - 1.85 mW
   * - cells after layout
     - 39,037
     - 40,985
     - 40,166
     - 41,372
   * - cell area
     - 5,857.4 um2
     - 6,071.9 um2
     - 5,948.5 um2
     - 6,098.2 um2
   * - SLVT share
     - 0%
     - 0%
     - 6.7%
     - 7.1%
   * - scan flops, chains
     - 6,727, 840 to 843
     - 6,829, 852 to 856
     - 6,727, 840 to 844
     - 6,829, 852 to 857

The set's 180 um2 are most of the cell area's rise at 1.0 GHz (+214.5 um2). Its own leakage from the kit's Liberty is about 10.2 uW; release 1.1's runs did not record leakage, so the table has no figure to compare. No build of the current scripts without spares was made, so the changes below are those of a new build with the set, and the set's share in each is not measured.

- Setup at 1.0 GHz came out 12.1 ps better.
- The loop lost 5.8 ps at 1.0 GHz. The compare-select cluster's 330 cells sit at the mean place of the loop's own operand registers, among the loop's gates. The loop keeps 75.3 ps, above the 40 ps that the plan holds for the ECOs.
- Hold lost 2.2 ps at 1.0 GHz, at the same end as in release 1.1, the register port's write data (``reg_wdata[17]`` into ``held_wdata``), an input path set by the port's zero minimum delay. The spare flops' scan links have 7.0 ps and more.
- The own drop check fell at 1.0 GHz (2.80% to 2.47% on VDD) on the same grid; its worst point is now ``_44449_`` at (135.6, 45.1) um.
- Power rose by 0.2 mW at 1.0 GHz.
- At 0.9 ns setup came out 12.2 ps better, the loop lost 7.8 ps and hold gained 1.5 ps; SLVT rose from 6.7% to 7.1% of the cells.

Every own check passed on both grades: ``clock-report`` (clock slew at SS 49.0 ps at 1.0 GHz), ``check-netlist`` with every spare type present (1.0 GHz: 0% SLVT, 54.4% of the core used), ``check-ir``, ``scan-shift`` through all chains with the spare flops in, ``four-state`` and the equivalence of the final netlist to A0's RTL, which ignores the spare flops as registers that nothing reads. ``check-netlist-fault`` failed on a netlist short of one AO22x1 spare, as it should, and ``check-floorplan-fault`` on a stitched layout without one.
