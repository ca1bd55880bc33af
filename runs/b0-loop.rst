B0's loop and bound on the spare base
=====================================

On the spare base (release 1.2) B0's compare-select loop at 1.0 GHz fell from +63.5 to +53.7 ps in sign-off and its bound path (``bound_low`` to ``center_cost``) from +44.7 to +25.5 ps, against release 1.1. We rebuilt release 1.1 from its commit (c1ed2c3) and release 1.2 from ours, both reproducing their sign-off figures, and timed the worst loop and bound paths of each revision's A0 and B0 cell by cell with sign-off's parasitics (run ``b0-loop``). Our own timing of the loop lies a constant 5.6 to 5.8 ps under sign-off's in every database, since the loop ends at a macro pin. The bound's agrees within 0.1 ps.

Loop
----

The ECO costs each loop start about the same on both bases. What changed is which start is worst in A0:

.. list-table::
   :header-rows: 1

   * - start (own timing, ps)
     - 1.1 A0
     - 1.1 B0
     - ECO loss
     - 1.2 A0
     - 1.2 B0
     - ECO loss
   * - ``center_cost[1]``
     - 86.3
     - 67.0
     - 19.3
     - 69.7
     - 48.3
     - 21.4
   * - ``best_cost[1]``
     - 75.3
     - 57.8
     - 17.5
     - 87.0
     - 69.6
     - 17.4

- On the spare base A0's own path from ``center_cost[1]`` lost 16.6 ps and became the worst start. The loss lies in the address fan-out after the compare (+15.9 ps): an OR2x2 there drives 11 loads over 44 um (6 over 16 um before), and the rebuffer behind it moved about 15 um west, so the last stage reaches bank 0 over 86 um. This is A0's layout, signed off with +75.3 ps.
- The ECO's own loss on that start is 21.4 ps: the isolation buffer on ``center_cost[1]`` (2.4 to 3.7 fF, +12.0 ps and +3.0 ps of slew at the next gate), three new flops on the launching leaf (41 to 44 sinks, +2.9 ps) and the isolation buffer on the compare's OR (+1.7 ps).
- The stage's placement of its own cells is worth about 2 ps of that. The spare cluster takes 17% of a 14 x 10 um window at the operand registers, and the patch's cells sit 3.26 um from the cells they connect to against 2.98 um before.

Bound
-----

Every cell of the bound path is the patch's, and A0 has 271 ps at the same ends. The cause is the ECO stage's scan insertion. ``bound_low[8]``, the borrow bit that starts the bound's chain, went into chain 6 just before ``cand_pixels[55]`` in the window store, 52 um north, because the stage costed an insertion by the growth of the chain, and splitting an A0 link that already ran that far cost nothing. The far half of the link then hung on the new flop's output, a functional net:

::

   release 1.2 B0   bound_low[8] QN  69.2 um (48.8 on M7) to cand_pixels[55]/SI   10.86 fF  slew 137 ps  158.2 ps
                    eco_cell_52 INVx1                                                           80.2 ps
   release 1.1 B0   bound_low[8] QN  13.1 um                                          4.46 fF   122.7 ps
                    eco_cell_52 INVx1                                                           58.4 ps

That costs 35.5 ps at the flop's output and 21.8 ps at the next inverter. After the first route the bound had −44.7 ps in the flow's extraction, and the stage's setup repair swapped cells to LVT and stopped at +5.4 ps there (+25.5 ps in sign-off). In release 1.1 the same long link went to ``bound_low[6]``, off the critical path; the spare flops changed the chain lengths, so another bit landed on it. A0's clock tree on the spare base also splits ``center_cost`` over two leaves (bits 0 to 13 and 14 to 19), which takes the common-path credit from 28.4 to 14.1 ps. The stage cannot recover that without moving A0's tree.

Fix
---

Four changes to the ECO stage's flop placement (commit f3c291e):

1. A scan insertion is costed by the length of both new links, not by the chain's growth.
2. A new flop may join any chain at most two flops longer than the shortest.
3. A new flop never follows a register whose output net is critical, since that net would be routed again. Without this rule ``bound_low[8]`` went in after ``center_cost[1]`` and the loop fell to +50.5 ps.
4. The leaves that clock ``best_cost`` and ``center_cost`` take no new flop, as the stream-input leaves.

Tried on a scratch copy of the 1.2 base, timed by sign-off's ``slack`` and ``electrical`` (the trial's stage reproduced release 1.2's B0 DEF byte for byte before the change):

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - release 1.2 B0
     - change 1
     - changes 1 to 3
     - changes 1 to 4
   * - loop
     - +53.7
     - +54.3
     - +50.5
     - +55.3
   * - bound
     - +25.5
     - +27.8
     - +35.4
     - +37.9
   * - worst setup
     - +25.5 (bound)
     - +27.8
     - +34.0
     - +31.6 (``candidate_ok[3]``)
   * - hold at FF
     - +4.6
     - +4.6
     - +4.6
     - +4.6
   * - cells changed
     - 349
     - 352
     - 352
     - 351

With all four the first route leaves the bound at +13.9 ps in the flow's extraction, so the repair no longer touches it. Chains are 858 to 861 flops and flush in the scan simulation, clock slew at SS stays 49.0 ps, and no clock net changed. The new worst setup is ``center_left[4]`` to ``candidate_ok[3]``, 36.1 ps in release 1.2 and 31.6 ps here, mostly from leaf shifts; that path passes an isolation buffer with a 35 um branch that release 1.1 did not have, which we did not trace further. ``bound_low[7]`` still takes a 77 um link, with 0.72 ns of slack. The trial did not run B0's equivalence, its 0.9 ns grade or a whole sign-off; the release run signs both grades off with the change (``runs/release-1.3.rst``).
