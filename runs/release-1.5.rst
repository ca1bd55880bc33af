Release 1.5
===========

Release 1.5 adds the wide-window derivative of A0 and B0 at 1.0 GHz (``runs/wide.rst``) and rebuilds every other released layout unchanged. It ran on one clean clone of commit 7105c5f beside the locked limits, with an empty HOME and sign-off's release bars (``--release``), in two lanes of make targets side by side, and ``make handoff`` after both. Run ``release-1.5``.

Lanes
-----

The lanes were planned from measurements of this machine (15 cores, 47 GB):

- Memory. A whole sign-off run of the wide A0 peaked at 14.4 GB with 8 cores and of the wide B0 at 15.0 GB with 4 cores (the session's total resident memory, sampled every 3 s); the builds of a make target peaked at 13.0 to 13.1 GB in a first try of this release. Release 1.4's first run, with four sign-offs side by side, ran the machine out of memory. Two lanes keep the peak near 30 GB; three could reach 45 GB.
- Cores. In release 1.4 each whole sign-off run took every core, so two lanes asked for about twice the machine, and two checks (A1's ``equiv`` and the derivative's proof of mutant 90) did not decide within their time. Each run now gets 5 cores (``SIGNOFF_JOBS=5``) and each make 5 layout threads (``THREADS=5``), 10 cores for the two lanes and room for the rest.
- Time. Release 1.4's lanes took 5,221 s (``make signoff``), 2,227 s (0.9 ns), 3,084 s (compact) and 3,132 s (low-power derivative), and the wide derivative's whole sign-off was expected near the low-power derivative's. The lanes were balanced at about 8,300 s each: ``make signoff`` then ``make signoff-compact`` in one, ``make signoff-900``, ``make signoff-lp`` and ``make signoff-wide`` in the other.

Each target's wall time and peak memory (the resident memory of its whole process tree, sampled every 5 s) were recorded:

::

   lane 1   make signoff RELEASE=1          SIGNOFF PASS forktail, forktail_b0, forktail_a1
                                             eco_count: PASS 351 cells; A1: 0 cells, base layers: none differs
                                             signoff: PASS                       exit 0 in 4746 s, peak 13.7 GB
            make signoff-compact RELEASE=1  SIGNOFF PASS forktail_compact, forktail_b0_compact
                                             proofs: lp_mutant_16, 90, 110 and 93 proved
                                             signoff: PASS                       exit 0 in 2922 s, peak 10.5 GB
   lane 2   make signoff-900 RELEASE=1      SIGNOFF PASS forktail_900, forktail_b0_900
                                             signoff: PASS                       exit 0 in 2888 s, peak 13.0 GB
            make signoff-lp RELEASE=1       SIGNOFF PASS forktail_lp, forktail_b0_lp
                                             proofs: lp_mutant_16, 90, 110 and 93 proved
                                             signoff: PASS                       exit 0 in 3007 s, peak 12.2 GB
            make signoff-wide RELEASE=1     SIGNOFF PASS forktail_wide, forktail_b0_wide
                                             eco_count: PASS 351 cells
                                             proofs: lp_mutant_16, 90 and wide_mutant_110 proved
                                             signoff: PASS                       exit 0 in 3982 s, peak 13.8 GB
   after    make handoff                    every revision at 1.0 GHz, A0 and B0 at 0.9 ns, the three derivatives' A0 and B0
                                                                                 exit 0 in 346 s, peak 1.2 GB

Every check decided in its first run, A1's ``equiv`` and the proof of mutant 90 among them. All eleven configurations gave SIGNOFF PASS with 30 items passed each, every ``record`` check among them, and the release bars added no failure.

A first try of the same commit at 10:19 UTC, with 6 threads and 6 cores a lane, stopped after about five minutes, when the machine's disk filled: the build folders of earlier sessions and the sign-off draws of the wide GDS had used 132 GB. Its two make targets failed while writing, and those after them failed at once. The old folders were removed and the release ran again from a new clone at 10:28 UTC with 5 threads and 5 cores a lane; both runs are recorded here.

Layouts
-------

The DEFs of every layout built by this run were compared with those of release 1.4's clean build: A0, B0 and A1 at 1.0 GHz, A0 and B0 at 0.9 ns, and the low-power and compact derivatives' A0 and B0 are byte for byte the same. The wide derivative's A0 and B0 are byte for byte the layouts of runs ``signoff-wide-a0`` and ``signoff-wide-b0``.

Own checks
----------

Every own check passed on each layout in its lane (``clock-report``, ``check-netlist``, ``check-ir``, ``scan-shift``, ``four-state``, the equivalence of each final netlist, ``eco-count``, ``b0-compare``, the power table and idle power, and for the derivatives ``lp-gates``, the comparison of their RTL and ``proofs``; for A1 ``a1-count`` and ``a1-masks``). The figures equal release 1.4's on the layouts that did not change; those of the wide derivative are in ``runs/wide.rst``.
