Low-power derivative, A0 and B0 at 1.0 GHz
==========================================

The derivative is release 1.2's A0 with its macro clocks gated by their chip enables and six rarely loaded register banks gated by their load conditions (``eco/lp.patch``, ``doc/plan.rst``, section "Power recovery"), built by ``make signoff-lp`` in ``build/lp`` on the same outline, pins, floorplan and spare set, with B0 on it from the same ECO stage. Runs ``signoff-lp-a0`` and ``signoff-b0-lp`` (``make signoff-lp RELEASE=1``, layout of commit 911fd56) gave every check but ``record``, which had no row yet for either configuration; runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record`` then wrote those rows (``runs/signoff.csv``). The base figures are a clean build of release 1.2's A0 (run ``signoff-a0-spares``, figures equal to the release's) and of B0 with the ECO stage's new scan insertion (run ``signoff-b0-fix``, ``runs/b0-loop.rst``).

Power
-----

.. list-table::
   :header-rows: 1

   * - mW, sign-off at SS
     - A0 base
     - A0 derivative
     - B0 base
     - B0 derivative
   * - workload, ``power_mw``
     - 66.51
     - 51.84
     - 67.13
     - 52.86
   * - idle (``make idle-power``)
     - 65.73
     - 30.98
     - 65.82
     - 31.07
   * - idle without the macros' stated 20 mW
     - 45.73
     - 10.98
     - 45.82
     - 11.07

By kind on the workload (``make power-table``), A0 base against the derivative:

::

   kind           base    derivative   change
   macro_clock    32.30   19.76        -12.54   the twelve macros' clock pins, now clocked only when enabled
   macro_pins      0.11    0.09
   macro_stated   20.00   20.00                 fixed
   flops           6.66    5.15         -1.51   about 1,780 flops behind the six bank gates
   clock_gates     0.00    0.04         +0.04   18 new gates
   clock_tree      2.80    2.18         -0.62   leaf buffers behind the bank gates
   logic           2.96    2.93
   leakage         1.68    1.70                 1.55 of it in the macros
   total          66.51   51.84        -14.67

By unit: the window store falls from 36.26 to 31.35 mW, the target former from 12.39 to 10.12, the neighbor motion fetch from 8.71 to 2.64, the prediction builder from 1.03 to 0.34, the register port from 0.21 to 0.08 and the clock tree from 2.81 to 2.19. The plan's estimate was 14.6 mW saved and 51.9 mW; the macros gave 12.54 mW against 12.69 (the needless clocking around each compare-select is in the measured duty), the banks 1.51 mW against 1.53 and the tree 0.62 mW against 0.5.

The idle figures come from the final netlist simulated idle for 2,000 cycles after both resets, two-state from a random start (seed 1), with the last 1,000 cycles' activity read with the fill stage's own SS extraction (the base's figures from the release run, ``runs/release-1.3.rst``; with sign-off's parasitics the base A0 reads 65.62 mW). Every pin had activity and every free-tree sink toggled at its clock's rate. In the derivative idle every macro gate and bank gate stays closed; what remains is the free tree (4,427 sinks), the registers without a reset that the search control keeps stepping (its group addresses and the cost array behind them, about 1.5 mW) and leakage. Started from unknowns instead, those registers stay unknown and the derivative's idle figure falls to about 7.3 mW without the stated power.

Layout recovery was not applied. The cells' own leakage is 0.15 mW of the 1.70 mW and their logic 2.9 mW, so swapping cells on slack to spare to a higher threshold would move sign-off's figure by a few tenths of a milliwatt at most, while the derivative already meets the goal with 3.2 mW in hand and its hold at FF is thin (below).

Timing
------

.. list-table::
   :header-rows: 1

   * - ps, sign-off
     - A0 base
     - A0 derivative
     - B0 base
     - B0 derivative
   * - setup at SS, worst
     - +44.0
     - +26.3 (``filter_sums`` to ``pred_pixels``)
     - +31.6 (``candidate_ok``)
     - +30.6 (``bound_low[8]`` to ``center_cost[9]``)
   * - compare-select loop
     - +75.3
     - +97.6
     - +55.3
     - +86.8
   * - hold at FF, worst
     - +4.6
     - +2.3
     - +4.6
     - +2.9

- The loop gains 22 ps because the gated window macros' clock pins arrive a few ps after the search-control registers that launch it (246.8 ps mean against 243.2 ps at SS) and its worst start moved. The gated macro pins lie within 8 ps of the registers at SS, TT and FF (``make clock-report``: window 243.2 to 251.7 ps, target 250.9 to 251.1 ps, line motion 242.6 to 246.9 ps at SS), with each gate 4.3 to 5.0 um from its pin.
- The worst setup is the prediction builder's output stage, whose ``filter_sums`` launch from the filter gate's subtree, later than the free clock that captures ``pred_pixels``.
- Hold at FF fell to +2.3 ps (A0) and +2.9 ps (B0). Both are input paths that the ports' zero minimum delay sets, as in the base: in A0 ``scan_in[2]`` into the register port's first scan flop in shift mode, and in func mode ``reg_wdata[5]`` at +3.3 ps (the base's ``reg_wdata[17]`` at +4.6 ps). The flow's own timing of the derivative gave +2.1 ps at ``reg_wdata[5]`` after fill, so its hold repair, aimed at 5 ps, did not reach these port inputs; they are not traced further.
- The macro read paths keep over 600 ps.

Drop, cells and gates
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 base
     - A0 derivative
     - B0 derivative
   * - sign-off drop, VDD / VSS
     - 0.86% / 1.21%
     - 0.70% / 1.03%
     - 0.71% / 1.04%
   * - own drop (``make check-ir``), VDD / VSS
     - 2.47% / 2.12%
     - 2.66% / 2.05%
     - 2.66% / 2.06%
   * - cells after layout
     - 40,985
     - 40,400
     - 40,681
   * - cells after synthesis
     - 35,057
     - 34,106
     - 34,311
   * - clock gates
     - 2
     - 20
     - 20
   * - scan chains
     - 852 to 856
     - 852 to 857
     - 859 to 860

The derivative has 585 cells fewer than the base, since the banks behind gates lose their hold muxes; its starting utilization on the released outline is 51.5% (``KEEP_OUTLINE``). Sign-off's drop falls with the power; our own check, which takes the timer's default activity and each macro at its stated figure, rises on VDD from 2.47% to 2.66%, since it gives the gated clocks the free clock's rate.

B0 on the derivative
--------------------

The ECO stage built B0 on the derivative's routed A0 with 351 cells changed (316 added, 35 removed), 0 router violations, every untouched clock net kept, and all 49 new flops on leaves of the free ``clk`` tree. The patch script first failed its own check at ``center_cost[10]`` on this netlist, because a later rewire at a shared inverter changed the A0 next state that an earlier gate read; the script now refuses such a rewire (commit 77c873f), and the released patches came out unchanged. ``make b0-equivalence DERIVATIVE=lp`` proves the final netlist equal to B0's RTL on the derivative, and ``make b0-compare DERIVATIVE=lp`` matches it with MARGIN at 0 against the derivative's A0 on the workload and the random runs. The loop loses 10.8 ps to the ECO (97.6 to 86.8 ps), against 20.0 ps on the base; the bound path is B0's worst setup at +30.6 ps.

Checks
------

- ``make lp-gates``: all twelve bench runs with the gate check bound in, 18 gates each, none closed at an edge that its macro or bank needed; ``make lp-gates-fault`` fails on a tile gate that leaves out the tile's last column.
- ``make lp-compare``: the derivative's RTL against the frozen-spec RTL (commit 37788f8), identical over 30,978, 124,555, 94,045 and 107,104 trace lines (workload and random seeds 1 to 3).
- ``clock-report``, ``check-netlist`` (20 of 20 gates, no SLVT, 54.3% utilization), ``check-ir``, ``scan-shift`` (8 chains, 6,829 flops), ``four-state`` and ``equivalence-final`` pass on both revisions, with the fault targets of the released build.
- Sign-off's mutant draw on the derivative left survivors 16 and 90 in the neighbor motion fetch and 110 in the search control, the same mutations as the released proofs' 15, 90 and 110, and B0's draw on it 16, 90 and 93. Their proofs on the derivative's RTL are in ``make proofs DERIVATIVE=lp`` (``runs/mutant-proofs.rst``).

Layout
------

``runs/gates_lp.png`` marks the 20 clock gates in red and the spare cells in blue on the derivative's routed A0 (``make gates_picture DERIVATIVE=lp``): one gate beside each of the twelve macros' clock pins, the bank gates among their banks in the neighbor motion fetch, the prediction builder and the register port, and A0's two gates. ``runs/routed_lp.png`` and ``runs/routed_b0_lp.png`` are the routed layouts.
