Whole sign-off of revision A0
=============================

Run ``signoff-a0`` at commit c77ab5c rebuilt the layout to GDS (``make gds``: synthesis to fill in about 1.5 minutes on 8 threads) and ran ``signoff run signoff/forktail.toml --record``, every check in both modes at SS, TT and FF. It took 7.7 minutes and ended

::

   SIGNOFF PASS forktail: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The four not applicable: nothing is frozen before the ECO, ASAP7 has no antenna rules, no view is committed for ``rebuilt``, no macro is a hardened block, and ``record`` wrote ``runs/signoff.csv`` rather than comparing with it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +31.9 ps (u_cost_array.product_mask[0] to u_cost_array.difference[108])
   * - hold slack, func, FF
     - +6.8 ps (u_cost_array.product_mask[2] to u_cost_array.product_low[4])
   * - setup slack, shift, SS
     - +932.7 ps
   * - clock latency, skew, slew
     - 239 ps, 28 ps, 32 ps
   * - port skew
     - 7.7 ps
   * - core
     - 191.8 x 119.9 um, 54.0% utilization with taps and macros
   * - cells placed, cell area
     - 39,037 cells, 5,857.4 um2
   * - power on the workload
     - 66.3 mW, 54.0 mW of it in the macros (34.0 mW from their Liberty views and their 20.0 mW stated power)
   * - static drop
     - 1.21% (7.7 mV)
   * - router violations, DRC, LVS
     - 0, 0 judged (72,490 markers in 12 rules that stock blocks also break), clean
   * - coverage
     - 99.4% of lines, 98.4% of branches
   * - mutants
     - 29 of 30, 18 of 20 in control logic

The register port's crossings (reg_clk to clk, 273 ps left against their one-period bound) head the setup report, and the worst clk path now lies in the cost array's multiply stage. The compare-select loop into the window macros had +72 ps after routing in the flow's own timing, above the 40 ps that the plan keeps for B0.

Own checks on the same layout, all passing: ``make clock-report`` (SS insertion 237.5 to 251.4 ps, skew 13.8 ps, worst clock-path slew 48.8 ps against the 60 ps limit; the window macros' clock pins at 243.1 ps against 243.6 ps at the search-control registers), ``make check-netlist`` (no SLVT cell, chains of 840 to 843 flops), ``make check-ir`` (2.80% on VDD and 2.23% on VSS with the timer's default activity, which is stricter than sign-off's workload), ``make scan-shift`` (all eight chains flushed, 6,727 scan flops) and ``make four-state``. Each has a fault target that was seen to fail: a weak leaf buffer (clock slew 252 ps at SS), RVT turned to SLVT (81.7%), three of four via rows removed (7.2% drop), one flop left out of a chain, a ready output without its reset.

Weak points, not failures:

- Hold at FF is thin (+6.8 ps in the cost array, +4.6 ps on ``reg_wdata`` in an earlier trial). The fast corner has no margin for a later ECO's disturbance.
- DRC ran on 52 of the die's 260 windows, as sign-off samples a die of this size.
- Power and drop rest on the macros' typical-only views and stated power and are estimates. Sign-off adds the stated 20 mW to the 34.0 mW that the Liberty views give, and its drop analysis draws both (see the hand-off notes for the budget).
- The ``rtl`` check proved 20,350 of 21,243 points; 893 in the cost array's products rest on 20,000 random cycles.
- Three mutants survive. Each was shown, by trace comparison, to change no output on any run, but none is proved.

``make signoff`` was then run from a clean clone of commit 49ea567 beside the locked limits, with an empty HOME. It rebuilt synthesis to GDS, ran the whole sign-off, which now also compared its figures with ``runs/signoff.csv`` (``SIGNOFF PASS forktail: 30 passed``, record 18 of 18 figures within 2%), and passed every own check, in 8.7 minutes.

Clock report figures
--------------------

The clock-report figures first written in this record (SS insertion 223 to 234 ps, skew 11.6 ps, window macros at 228.3 ps against 228.4 ps) were not read on the layout that this run signed off. They fit an earlier build of the layout, with 39,143 cells, which was then rebuilt from scan stitching to the signed-off 39,037 cells. The figures above are ``make clock-report`` on the signed-off layout with the fill stage's own extraction (``build/fill/forktail.spef``), which a clean ``make signoff`` of commit a78f77d also gave. We read the signed-off database again with each set of parasitics that the build keeps (``make clock-report`` on copies, with ``CLOCK_DIR`` pointing at them) and with the tree stage's placement estimate, and the earlier build from the DEF and extraction that an early sign-off run kept (``build/signoff/pd_final``):

.. list-table::
   :header-rows: 1

   * - layout
     - parasitics
     - window macros, SS (ps)
     - search control, SS (ps)
     - insertion, SS (ps)
     - skew, SS (ps)
   * - signed off, 39,037 cells
     - fill stage's extraction
     - 243.1
     - 243.6
     - 237.5 to 251.4
     - 13.8
   * - signed off
     - detailed route's extraction
     - 243.1
     - 243.6
     - 237.5 to 251.4
     - 13.8
   * - signed off
     - sign-off's extraction (``build/b0/parasitics/SS.spef``)
     - 243.8
     - 243.2
     - 236.8 to 252.1
     - 15.3
   * - signed off
     - placement estimate, as in the tree stage
     - 257.1
     - 256.2
     - 252.7 to 262.5
     - 9.8
   * - earlier build, 39,143 cells
     - sign-off's extraction of that build
     - 228.0
     - 228.7
     - 222.6 to 234.0
     - 11.4

The detailed route's SPEF equals the fill stage's but for its date line, since fill adds no wires. No extraction of the signed-off layout comes near 228 ps, while the earlier build gives the recorded figures to within the 0.7 ps that separates the flow's extraction from sign-off's. That build also delayed ``reg_clk`` by one buffer less (122 tree pins against 124), so none of its clock figures stand for the signed-off layout. The run table's note of 223 to 234 ps after the tree does not hold for this layout either, since the tree stage's placement estimate gives 252.7 to 262.5 ps.
