Release 1.1
===========

Release 1.1 adds the 0.9 ns grade of both revisions to release 1.0. ``make signoff`` and then ``make signoff-900`` ran on one clean clone of commit c1ed2c3 beside the locked limits, with an empty HOME, on 8 threads, and ``make handoff`` followed. The commit is tagged ``v1.1``. Run ``release-1.1``:

::

   make signoff       SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                      SIGNOFF PASS forktail_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      eco_count: PASS 341 cells changed, within the limit of 400
                      signoff: PASS                                          exit 0 in 1021 s
   make signoff-900   SIGNOFF PASS forktail_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                      SIGNOFF PASS forktail_b0_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
                      eco_count: PASS 353 cells changed, within the limit of 400
                      signoff: PASS                                          exit 0 in 1205 s
   make handoff       both revisions of both grades, pin order read back      exit 0 in 73 s

All four ``record`` checks passed with their 18 figures within 2% of ``runs/signoff.csv``. Every own check passed on each of the four layouts:

.. list-table::
   :header-rows: 1

   * - check
     - A0, 1.0 ns
     - B0, 1.0 ns
     - A0, 0.9 ns
     - B0, 0.9 ns
   * - ``clock-report``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``check-netlist`` (SLVT)
     - 0.0%
     - 0.0%
     - 6.7%
     - 6.7%
   * - ``check-ir`` (VDD, VSS)
     - 2.80%, 2.23%
     - 2.80%, 2.20%
     - 1.57%, 2.07%
     - 1.57%, 2.07%
   * - ``scan-shift``
     - 6,727 flops
     - 6,776 flops
     - 6,727 flops
     - 6,776 flops
   * - ``four-state``
     - pass
     - pass
     - pass, at 0.9 ns
     - pass, at 0.9 ns
   * - equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ``eco-count``
     - 
     - 341
     - 
     - 353
   * - ``b0-compare``
     - 
     - equal, never later
     - 
     - equal, never later

Release 1.0 still builds
------------------------

The grade changed shared scripts: the constraints read the period, the power grid and the hold repairs read the M5 strap pitch and the hold margin, the drop check reads the macros' power from the limits, and the ECO walks the chains from their ``scan_in`` pins. With 1.0's settings each of these does what it did, and the clean run's 1.0 layouts are byte for byte the release's:

::

   8c864622109950ab...  build/fill/forktail.def      release 1.0 A0: 8c864622109950ab...
   aeac7233fa7d5fcb...  build/b0/fill/forktail.def   release 1.0 B0: aeac7233fa7d5fcb...

The grade's layouts from the clean run equal those that runs ``signoff-a0-900`` and ``signoff-b0-900`` signed off (``5034e4805edc...`` and ``e4074326...``), so those runs' figures stand for the release.

The first attempt
-----------------

The same sequence on commit c295e3a passed ``make signoff``, but ``make signoff-900`` ended with both grade configurations failing only their ``record`` check:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 524, recorded as 520 (within 0.02)

The figures were those of the ``grade-no-slvt`` build (setup +34.6 ps, cell area 5,926.4 um2). ``make signoff-900`` calls ``make signoff GRADE=900`` from a make of the base grade, which had exported its own threshold list, M5 pitch and hold margin, and the grade took them from the environment (``?=``). The grade's settings are now assigned in the Makefile (commit c1ed2c3), so only the command line can change them, and the second attempt built the grade that the records describe. CI was not affected, since it calls each grade's make directly.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and corner with the tree's latencies, and the pin order read back (382 south and 96 west pins in the documented order) for each revision of each grade. The 0.9 ns grade's constraints and models have ``clk`` at 900 ps. Its worst input hold at FF in the models, which carry no port driver, is −9.5 ps (A0) and −9.6 ps (B0) at ``patch_data[50]``, as the hand-off notes explain.

Not run
-------

The fault targets of the own checks were not run in this sequence. They ran on the grade's layouts before (``runs/grade-900-a0.rst``, ``runs/grade-900-b0.rst``) and on 1.0's for release 1.0, and those layouts are the same files.
