Release 1.4
===========

Release 1.4 adds the compact derivative of A0 and B0 at 1.0 GHz (``runs/compact.rst``) and rebuilds every other released layout unchanged. ``make signoff RELEASE=1`` followed by ``make signoff-900 RELEASE=1``, and beside them ``make signoff-compact RELEASE=1`` followed by ``make signoff-lp RELEASE=1``, ran on one clean clone of commit 6c1f0d3 beside the locked limits, with an empty HOME, each make on 4 threads and each whole sign-off run with sign-off's release bars (``--release``); ``make handoff`` ran after both lanes. Run ``release-1.4``:

::

   make signoff RELEASE=1            SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                     SIGNOFF PASS forktail_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                     SIGNOFF FAIL forktail_a1 (not signed off): 29 passed; failed: equiv
                                       error registers: 303 of 6818 registers' next states are undecided: u_cost_array.difference[100], ...
                                     eco_count: PASS 351 cells changed, within the limit of 400
                                     eco_count: PASS 0 cells changed, within the limit of 0                  (A1)
                                     base layers: none differs                                               (A1)
                                     signoff: FAIL                                                exit 2 in 5221 s
   make signoff-compact RELEASE=1    SIGNOFF PASS forktail_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                     SIGNOFF PASS forktail_b0_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                     eco_count: PASS 345 cells changed, within the limit of 400
                                     proofs: lp_mutant_16, lp_mutant_90, lp_mutant_110, lp_mutant_93 proved
                                     signoff: PASS                                                exit 0 in 3084 s
   make signoff-lp RELEASE=1         SIGNOFF PASS forktail_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                     SIGNOFF PASS forktail_b0_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                     eco_count: PASS 351 cells changed, within the limit of 400
                                     proofs: lp_mutant_90 not proved (TIMEOUT after 601 s); the other three proved
                                     signoff: FAIL                                                exit 2 in 3132 s
   make proofs DERIVATIVE=lp         lp_mutant_16, lp_mutant_90, lp_mutant_110, lp_mutant_93 proved  exit 0 in 404 s
   make signoff-900 RELEASE=1        SIGNOFF PASS forktail_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                     SIGNOFF PASS forktail_b0_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                     eco_count: PASS 354 cells changed, within the limit of 400
                                     signoff: PASS                                                exit 0 in 2227 s
   signoff run signoff/forktail_a1.toml --release
                                     SIGNOFF PASS forktail_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                                                                                  exit 0 in 1371 s
   make handoff                      every revision at 1.0 GHz, A0 and B0 at 0.9 ns, both derivatives' A0 and B0   exit 0 in 368 s

Every ``record`` check passed, nine configurations in all, and the release bars added no failure. Two checks could not decide while two lanes loaded the machine, and each was run again in the same clone once its lane had ended: sign-off's ``equiv`` on A1 left 303 of the cost array's registers undecided within its time, as it did once in release 1.3's session, and the derivative's proof of mutant 90, which took 279 of its 600 s in release 1.3, reached that timeout. Both count as failures in the lanes' results above.

A first run of commit e521570, with all four sign-offs side by side, did not finish: the machine ran out of memory and killed a sign-off process, and after a restart with three lanes the compact derivative's ``proofs`` failed, because the derivative's proof jobs named the low-power derivative's RTL copy (``build/lp/src``), which a clean clone has only once ``make signoff-lp`` has run. Commit 6c1f0d3 names the RTL copy per build, and the release ran again from a new clone in two lanes. That first run's sign-off of A0 and B0 at 1.0 GHz and of the compact A0 and B0 had passed.

Layouts
-------

The DEFs of every layout built by this run were compared with the runs they stand for:

- A0, B0 and A1 at 1.0 GHz, A0 and B0 at 0.9 ns and the low-power derivative's A0 and B0: byte for byte those of release 1.3's clean build.
- The compact A0 and B0: byte for byte those of runs ``signoff-compact-a0`` and ``signoff-compact-b0``.

Own checks
----------

Every own check passed on each of the nine layouts. The compact derivative's, from its lane:

.. list-table::
   :header-rows: 1

   * - check
     - compact A0
     - compact B0
   * - ``clock-report``
     - PASS, gated macro pins within 7.3 ps of the search control
     - PASS
   * - ``check-netlist``
     - 0% SLVT, 73.4% of the core, chains of 852 to 856, 20 clock gates, every spare type
     - 0% SLVT, 73.7%, chains of 858 to 860, 20 clock gates
   * - ``check-ir`` (VDD, VSS)
     - 1.34%, 1.90%
     - 1.34%, 1.90%
   * - ``scan-shift``
     - 6,829 flops
     - 6,878 flops
   * - ``four-state``
     - pass
     - pass
   * - equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
   * - ``eco-count``, ``b0-compare``
     -
     - 345 cells; results equal
   * - power on the workload, idle (``make power-table``, ``make idle-power``)
     - 51.84, 31.04 mW
     - 52.86, 31.12 mW
   * - ``lp-gates``, ``lp-compare``, ``proofs``
     - 12 runs, 18 gates, no miss; identical to the frozen-spec RTL; four proofs
     -

The released layouts' own checks gave the figures of release 1.3 (``runs/release-1.3.rst``): at 1.0 GHz ``check-ir`` 2.47% and 2.12%, ``eco-count`` 351 cells, A1 0 cells and no base layer changed, power 66.51 and 67.13 mW; the derivative's 351 cells and four proofs (mutant 90 in the rerun).

Not run in this release
-----------------------

- Sign-off's ``drc`` draws beyond the default draw of each whole run (``runs/drc-cover.rst``).
- The ``-fault`` targets, which ran on each layout when its check was made (the compact's in ``runs/compact.rst``).
