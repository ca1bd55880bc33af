Release 1.0
===========

``make signoff`` ran on a clean clone of commit 91978c6 beside the locked limits, with an empty HOME, on 8 threads. It rebuilt A0 from the RTL to GDS, ran A0's whole sign-off, ran the ECO on A0's routed database with the parasitics that run had extracted, ran B0's whole sign-off and then every own check on both revisions. It took 18.8 minutes and ended

::

   SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS forktail_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_count: PASS 341 cells changed, within the limit of 400
   signoff: PASS
   make signoff exit 0 in 1126 s

Both ``record`` checks passed with all 18 figures within 2% of ``runs/signoff.csv``. The own checks, each on A0 and then on B0:

::

   clock-report: PASS                                   clock-report: PASS
   check_netlist: all items pass                        check_netlist: all items pass
   check_ir: VDD 2.80%, VSS 2.23%                       check_ir: VDD 2.80%, VSS 2.20%
   scan_shift: PASS, 8 chains, 6727 scan flops          scan_shift: PASS, 8 chains, 6776 scan flops
   four-state: reset_core and reset_both pass           four-state: reset_core and reset_both pass
   equivalence of the final netlist: EQUIVALENT         equivalence of the final netlist: EQUIVALENT

and the comparison of B0 with MARGIN at 0 against A0:

::

   compare: test=workload has 48 equal results, each on b0 between 280 and 11958 cycles earlier
   compare: test=random+seed=1 has 100 equal results, each on b0 between 672 and 45522 cycles earlier
   compare: test=random+seed=2 has 100 equal results, each on b0 between 352 and 56765 cycles earlier
   compare: test=random+seed=3 has 100 equal results, each on b0 between 399 and 41635 cycles earlier

``make handoff`` then wrote both revisions' views and passed its pin order check. The figures equal those of runs ``signoff-a0-closure`` and ``signoff-b0``: setup +31.9 ps on both, the loop +81.1 ps on A0 and +63.5 ps on B0, hold at FF +6.8 ps on both, static drop 1.21%. The commit is tagged ``v1.0``.
