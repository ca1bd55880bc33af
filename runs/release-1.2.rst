Release 1.2
===========

Release 1.2 adds the spare cells to A0 in both grades, builds B0 again on that base with its clock nets held, and adds revision A1, B0's function as a metal-only ECO of the 1.0 GHz A0. ``make signoff``, then ``make signoff-900`` and ``make handoff`` ran on one clean clone of commit 77bb01f beside the locked limits, with an empty HOME, on 8 threads. Run ``release-1.2``:

::

   make signoff       SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                      SIGNOFF PASS forktail_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      SIGNOFF PASS forktail_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      eco_count: PASS 349 cells changed, within the limit of 400
                      eco_count: PASS 0 cells changed, within the limit of 0              (A1)
                      signoff: PASS                                                       exit 0 in 2357 s
   make signoff-900   SIGNOFF PASS forktail_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                      SIGNOFF PASS forktail_b0_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      eco_count: PASS 359 cells changed, within the limit of 400
                      signoff: PASS                                                       exit 0 in 1132 s
   make handoff       A0, B0 and A1 at 1.0 ns, A0 and B0 at 0.9 ns, pin order read back      exit 0 in 117 s

All five ``record`` checks passed, their figures within 2% of ``runs/signoff.csv``. The A0, B0 and A1 DEFs at 1.0 GHz that the run built are byte for byte those of the runs that the README quotes (``signoff-a0-spares``, ``signoff-b0-spares``, ``signoff-a1``), and so are the 0.9 ns ones (``signoff-a0-900-spares``, ``signoff-b0-900-spares``). A1's stage took the same two routes as in those runs: the first left 12 violations at spare pins, and the second, with the 13 spares on them passed by, none.

Every own check passed on each of the five layouts:

.. list-table::
   :header-rows: 1

   * - check
     - A0, 1.0 ns
     - B0, 1.0 ns
     - A1, 1.0 ns
     - A0, 0.9 ns
     - B0, 0.9 ns
   * - ``clock-report``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``check-netlist`` (every spare type)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``check-ir`` (VDD, VSS)
     - 2.47%, 2.12%
     - 2.47%, 2.13%
     - 2.47%, 2.12%
     - 1.62%, 2.07%
     - 1.62%, 2.07%
   * - ``scan-shift``
     - 6,829 flops
     - 6,878 flops
     - 6,829 flops
     - 6,829 flops
     - 6,878 flops
   * - ``four-state``
     - pass
     - pass
     - pass
     - pass, at 0.9 ns
     - pass, at 0.9 ns
   * - equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ``eco-count``, ``a1-count``
     -
     - 349 cells, no clock net
     - 0 cells, no other net
     -
     - 359 cells, no clock net
   * - ``b0-compare``
     -
     - 348 results equal
     -
     -
     -
   * - ``a1-masks``
     -
     -
     - M2 to M7, V1 to V6; no base layer
     -
     -

``make handoff`` wrote the views of A0, B0 and A1 at 1.0 GHz, with A1's ``mask_layers.txt``, and of A0 and B0 at 0.9 ns, and read the pin order back from each. The models' worst input hold at FF, with no port driver, is −2.1 ps at ``reg_wdata[17]`` (1.0 GHz) and −2.8 ps at ``patch_data[63]`` (0.9 ns), as in the main tree's views; the integration notes give it to the top.

Not run here: the fault targets, which ran in the main tree on the same layouts (``runs/spares-a0.rst``, ``runs/b0-spares.rst``, ``runs/a1.rst``), and CI, whose last run on a clean clone of 2a3af63 passed 14 steps in 9 minutes 53 seconds.
