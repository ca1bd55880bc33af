RTL comparison against the frozen-specification RTL
====================================================

The first RTL to pass the testbench is tagged ``frozen-spec-rtl`` (commit 37788f8). Every later RTL change made for timing must give the same outputs in every cycle on the workload and random runs. ``tools/compare_rtl.sh frozen-spec-rtl build/compare CELL_MODELS`` runs the workload and the three random runs with ``+trace`` on both RTL versions in the simulator, with the working tree's testbench, and fails on the first cycle in which any output differs.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - workload
     - random 1
     - random 2
     - random 3
   * - 8c1c3a4, rate table written by case
     - a mutant-tool reader misread the part-select (not for timing)
     - identical, 30,978 lines
     - identical, 124,555 lines
     - identical, 94,045 lines
     - identical, 107,104 lines

No RTL change has yet been made for timing: placed timing met without one (run ``first-placement``).

The comparison was seen to fail once. In a scratch copy whose source skid held ``src_ready`` low for one cycle after a push, all four runs differed from cycle 209 to 218 onwards, at the first source beat.
