Trial synthesis and the pixel count
===================================

Run ``trial-synthesis`` at commit 8c1c3a4 synthesized the full RTL at both pixel counts that the plan allows, at the slow corner with LVT and RVT cells (``make synth`` and ``make synth P=2 BUILD=build/trial_p2``).

.. list-table::
   :header-rows: 1

   * - P
     - cells
     - flops
     - cell area (um2)
     - estimated worst slack (ps)
   * - 4
     - 35,069
     - 6,727
     - 4,768.7
     - −152
   * - 2
     - 30,420
     - 6,184
     - 4,146.4
     - −166

The counts include the 12 macros. Both lie below the planned 50,000, and P = 4 is the nearer, so the top keeps ``PIXELS_PER_CYCLE = 4``. It is also the count that the plan's throughput was drawn for (576 cycles for a 16x16 block against 584). Halving P removes about half of the cost array (4,000 cells) and little else, because flops for the window read capture, the tile buffer, the left-column motion and the stream skids do not scale with P.

The cell area is the synthesis figure less the macros' 6,448.3 um2. The slack is the synthesis estimate without placement or repair; placement closed it (see ``first-placement``).
