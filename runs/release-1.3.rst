Release 1.3
===========

Release 1.3 adds the low-power derivative of A0 and B0 at 1.0 GHz, signs B0 off again in both grades with the ECO stage's new scan insertion (``runs/b0-loop.rst``), and rebuilds every other released layout unchanged. ``make signoff RELEASE=1``, ``make signoff-900 RELEASE=1``, ``make signoff-lp RELEASE=1`` and then ``make handoff`` ran on one clean clone of commit 7d53329 beside the locked limits, with an empty HOME, on 8 threads, each whole sign-off run with sign-off's release bars (``--release``). Sign-off's DRC seed runs (``runs/drc-cover.rst``) and a CI run went on beside it, so the times are longer than on a quiet machine. Run ``release-1.3``:

::

   make signoff RELEASE=1       SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                SIGNOFF PASS forktail_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                SIGNOFF PASS forktail_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                eco_count: PASS 351 cells changed, within the limit of 400
                                eco_count: PASS 0 cells changed, within the limit of 0                       (A1)
                                signoff: PASS                                                  exit 0 in 3940 s
   make signoff-900 RELEASE=1   SIGNOFF PASS forktail_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                SIGNOFF PASS forktail_b0_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                eco_count: PASS 354 cells changed, within the limit of 400
                                signoff: PASS                                                  exit 0 in 1962 s
   make signoff-lp RELEASE=1    SIGNOFF PASS forktail_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                                SIGNOFF PASS forktail_b0_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
                                eco_count: PASS 351 cells changed, within the limit of 400
                                proofs: lp_mutant_16, lp_mutant_90, lp_mutant_110, lp_mutant_93 proved
                                signoff: PASS                                                  exit 0 in 2011 s
   make handoff                 every revision at 1.0 GHz, A0 and B0 at 0.9 ns, the derivative's A0 and B0     exit 0 in 197 s

All seven ``record`` checks passed. The release bars added no failure. B0's new figures lay within the check's 2% of release 1.2's rows, and after the run B0's rows in ``runs/signoff.csv`` were recorded again from the release's own build in both grades (runs ``signoff-b0-record`` and ``signoff-b0-900-record``, SIGNOFF PASS each).

Layouts
-------

- A0, B0 and A1 at 1.0 GHz and A0 and B0 at 0.9 ns: the DEFs are byte for byte those of a clean build of the same scripts on this machine that was signed off earlier in the session (runs ``signoff-a0-spares`` rebuilt, ``signoff-b0-fix``, ``signoff-a1`` rebuilt). A0's and A1's sign-off figures equal release 1.2's (A0 66.509 mW, setup +43.97 ps, hold +4.60 ps). The GDS files differ from that build's only in the structures' date fields; KLayout's layout comparison finds A0's geometry identical.
- B0 in both grades is new: at 1.0 GHz 351 cells (316 added, 35 removed), loop +55.3 ps, bound +37.9 ps, worst setup +31.6 ps; at 0.9 ns 354 cells (320 added, 34 removed), loop +74.6 ps, worst setup +30.1 ps, hold +9.6 ps, 74.9 mW.
- The derivative's A0 and B0 DEFs are byte for byte those of runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record``.

Own checks
----------

Every own check passed on each of the seven layouts:

.. list-table::
   :header-rows: 1

   * - check
     - A0, B0, A1 at 1.0 ns
     - A0, B0 at 0.9 ns
     - derivative A0, B0
   * - ``clock-report``
     - PASS
     - PASS
     - PASS, with the gated macro pins by type
   * - ``check-netlist``
     - PASS, 2 clock gates, every spare type
     - PASS, 2 clock gates
     - PASS, 20 clock gates
   * - ``check-ir`` (VDD, VSS)
     - 2.47%, 2.12%
     - 1.62%, 2.07% to 2.09%
     - 2.66%, 2.05% to 2.06%
   * - ``scan-shift``
     - 6,829 and 6,878 flops
     - 6,829 and 6,878 flops
     - 6,829 and 6,878 flops
   * - ``four-state``
     - pass
     - pass, at 0.9 ns
     - pass
   * - equivalence of the final netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ``eco-count``, ``a1-count``, ``a1-masks``
     - 351 cells; 0 cells; no base layer
     - 354 cells
     - 351 cells
   * - ``b0-compare``
     - 348 results equal
     - 348 results equal
     - 348 results equal
   * - power by unit and kind (A0, B0)
     - 66.51, 67.13 mW
     - 74.22, 74.92 mW
     - 51.84, 52.86 mW
   * - idle power (A0, B0)
     - 65.73, 65.82 mW
     - 73.20, 73.29 mW
     - 30.98, 31.07 mW
   * - ``lp-gates``, ``lp-compare``, ``proofs DERIVATIVE=lp``
     -
     -
     - 12 runs, 18 gates, no miss; identical to the frozen-spec RTL; four proofs

The hand-off views of all seven layouts are in ``build/handoff``, ``build/900/handoff`` and ``build/lp/handoff``, each with GDS, LEF, netlist, pin order, and Liberty, SPEF and constraints at SS, TT and FF, and A1's mask list. Each corner's timing view was written in a session of its own.

Not checked in this run: DRC beyond each sign-off's default draw of 52 windows (``runs/drc-cover.rst`` covers 195 of 260 windows of A0's GDS with 46 draws).
