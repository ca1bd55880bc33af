First placement
===============

Run ``first-placement`` at commit 8c1c3a4 took the P = 4 netlist through ``make flow``: floorplan, scan flop replacement, global placement, stitching and detailed placement with repair, all at the slow corner for setup and the fast corner for hold, with ideal clocks.

The floorplan script sized the core from the scan-ready netlist: 5,472.6 um2 of cells and 6,448.3 um2 of macros at 52% give 191.8 x 119.9 um (22,994 um2), 1.6:1. The plan's estimate had been 211 x 132 um for 8,000 um2 of cells; the netlist came out smaller.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - global placement
     - 37,648
     - 52.8%
     - −0.022
     - −0.055
     - −0.002
   * - scan stitching
     - 37,655
     - 52.8%
     - −0.052
     - −0.180
     - 0.000
   * - detailed placement and repair
     - 37,485
     - 52.8%
     - 0.000
     - 0.000
     - 0.000

The worst clk path after repair has +26 ps. It runs inside the neighbor prediction builder, from the tile row register through the bilinear filter's adder tree to its sum register:

::

   u_nbr_pred.tile_row[1]/CLK (SDFHx4_ASAP7_75t_L)     0.00
   ... 21 cells, full adders and OA222 muxes ...
   u_nbr_pred.filter_sums[65]/D (SDFHx2_ASAP7_75t_R) 903.54
   data required                                     930.01
   slack (MET)                                        26.47

The loop from the center cost register through compare-select to the window macros' address pins is not among the worst paths at this stage. The register port's crossings have 278 ps left against their one-period bound.

Eight chains of 840 to 841 flops were stitched by location, each with one lockup latch from ``reg_clk`` to ``clk``. The floorplan check passed every item (macro orientation, keep-outs, density caps, pin sides and order, chains, layers and the grid), and equivalence proved the stitched netlist equal to the RTL.

Not checked here: timing with a clock tree, parasitics from routing, and hold with real clock skew. These come with the clock-tree and routing stages.
