Compact derivative against the low-power derivative
===================================================

The compact derivative is the low-power derivative's RTL on a die of 17,604.5 um2, 74.4% of the released one (``doc/plan.rst``, section "Compact outline"). It is built by ``make signoff-compact`` in ``build/compact``. The figures below come from runs ``signoff-compact-a0`` (A0, layout of commit 0c51baa) and ``signoff-compact-b0`` (B0, ECO stage of commit 9b8ee5c), each recorded in ``runs/signoff.csv``, and from the project's own checks on those layouts. The low-power derivative on the released outline is that of runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record`` (layout of commit 911fd56, rebuilt byte for byte by release 1.3). The attempts that led to the layout are the rows ``compact-0`` to ``compact-5`` of ``runs/runs.csv``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - released outline
     - compact
   * - die
     - 193.968 x 122.040 um, 23,671.9 um2
     - 167.184 x 105.300 um, 17,604.5 um2
   * - core
     - 191.808 x 119.880 um
     - 165.024 x 103.140 um
   * - starting utilization (floorplan stage)
     - 51.6%
     - 69.7%
   * - final utilization, cells, taps and macros (``make check-netlist``)
     - 54.3%
     - 73.4%
   * - cell density outside the macros (sign-off's cell area over core less macros)
     - 36.4%
     - 57.2%
   * - placed utilization (``make check-floorplan``)
     -
     - 72.7% (ceiling 80%)
   * - cells after layout
     - 40,400
     - 40,674
   * - hold buffers, other repair buffers (by name in the final netlist)
     - 1,723, 2,292
     - 2,129, 2,296
   * - clock tree buffers, with the reg_clk delay buffers
     - 292
     - 282

The macros keep the released arrangement on the smaller core, with the register column at 8 um, the window channel at 30 um and the target channel at 16 um. The first placement with the released channel cap stopped because the placer's minimum feasible density (76.0%) was above its target (``compact-0``). Without the cap in the window channel it fell to 68.1%, and the build places at 0.75. On the layout the regions hold 64 to 75% of their rows, the loop's operands and spare clusters sit in the window channel, and the south strip holds 1,721 um2 of cells.

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - released outline
     - compact
   * - global route usage, all layers
     - 13.4%
     - 19.7%
   * - M2, M3, M4, M5, M6, M7
     - 8.5, 18.5, 18.0, 11.0, 13.3, 9.6%
     - 13.6, 33.0, 24.1, 11.8, 19.0, 16.1%
   * - overflow after the router's iterations
     - 0
     - 0
   * - tightest area
     - (145.9, 112.9) um, 85%, 0.0% of the die over 100%
     - (137.9, 65.0) um in the target channel, 106%, 0.1% of the die over 100%
   * - global route wire
     - 362,512 um
     - 340,637 um
   * - detailed route wire (sign-off's ``wire_length_um``)
     - 283,594 um
     - 263,392 um
   * - detailed-route violations by iteration
     - 2,771, 440, 139, 31, 12, 0
     - 3,647, 787, 235, 88, 39, 0; after the hold repair on the routed extraction 7, 0

M5 lost a third of its tracks to the power straps at 1.8 um, so M3 carries the most vertical wire. The congestion map (``runs/congestion_compact.png``, ``make congestion_picture DERIVATIVE=compact``) draws each gcell by its worst layer's demand from the guides, with the crossings of its edges against its tracks (straps not subtracted). Its tightest gcells are on M7 at (139.7, 66.1) um, beside the router's own tightest area, and the window channel beside the odd column's pin fields and the strip under the east column come next.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - released outline, A0 / B0
     - compact, A0 / B0
   * - setup at SS
     - +26.3 / +30.6 ps
     - +21.2 / +11.3 ps
   * - its path
     - ``filter_sums`` to ``pred_pixels`` / ``bound_low`` to ``center_cost``
     - ``filter_sums[143]`` to ``pred_pixels[46]`` / ``best_cost[1]`` to ``center_cost[12]``
   * - compare-select loop at SS (``make loop-report`` with sign-off's parasitics)
     - +97.6 / +86.8 ps
     - +76.4 / +65.0 ps
   * - B0's bound path (``bound_low`` to ``center_cost``)
     - +30.6 ps
     - +34.5 ps
   * - hold at FF
     - +2.3 ps (``scan_in[2]``, shift) / +2.9 ps
     - +6.9 ps (``reg_wdata[7]``, both modes) / +6.6 ps (a scan link)
   * - timing model's input hold at FF, no driver
     - -3.5 ps (``reg_wdata[5]``)
     - +2.5 ps (``reg_addr[1]``)

- The loop starts at ``best_cost[1]`` and ends at bank 3's address pins behind a 38 ps hold buffer. Shorter wires need more hold delay on the macros' address pins, and the loop keeps 76.4 ps against the 40 ps that the ECO needs.
- A0's worst path is the derivative's: ``filter_sums`` launch 247.6 ps after the clock edge through the filter gate's subtree, and ``pred_pixels`` capture at 206.3 ps. The paths into ``filter_sums`` (from ``tile_row``) have +28.1 ps, so an earlier gated clock would gain at most 3.4 ps before those limit it, while the smallest move that the tree allows, the gate one buffer higher, is about 35 ps at SS. The gated launch was therefore left as built.
- B0's worst path runs from the compare through the pick's select net (``_41268_``, an AO21x2 of A0's with 19 loads and 179 ps of slew) into B0's new center-cost mux. The select net is A0's and held, so the ECO's repair cannot size its driver. It meets at +11.3 ps, and the loop keeps 65.0 ps.

Hold at the port inputs
-----------------------

The derivative's +2.3 and +3.3 ps at the port inputs came from two things that the flow could not see, traced on the derivative's routed layout with the flow's own timer:

- The repairs run on estimated wires, after the tree and after global routing, and none after routing. The estimate makes the path from an input port slower than extraction does: with the same reference register ``reg_wdata[5]`` lost 4.7 ps from estimate to extraction (its port net 2.8 ps estimated, 0.9 ps extracted) and ``scan_in[2]`` 14.3 ps, because the estimate puts the ``clk`` tree about 10 ps later than extraction and that shift path runs from ``clk`` to ``reg_clk``.
- The port budgets count from a register at the mean clock arrival, which the constraints pick when they are read. The flow reads them before any wire is known. On the derivative that picked ``u_nbr_pred.patch_main_data[60]``, 0.9 ps from the mean without wires but 7.8 ps later than the mean in sign-off, so every ``clk``-referenced input looked 7 to 10 ps safer to the flow than to sign-off.

The port driver is not a cause. The compact flow's last stage reads the constraints again on the routed extraction, repairs hold to the flow's 5 ps margin and routes the changed nets again (``HOLD_AFTER_ROUTE`` in ``flow/fill.tcl``). That added 319 hold buffers and gave +6.9 ps at the worst port input in sign-off, with setup unchanged. The released layouts keep their repairs and their figures.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - released outline, A0 / B0
     - compact, A0 / B0
   * - power on the workload
     - 51.84 / 52.86 mW
     - 51.84 / 52.86 mW
   * - macro clocks, flops, tree, logic, leakage (A0)
     - 19.76, 5.15, 2.18, 2.93, 1.70 mW
     - 19.76, 5.17, 2.18, 2.91, 1.69 mW
   * - idle power
     - 30.98 / 31.07 mW
     - 31.04 / 31.12 mW
   * - drop in sign-off, VDD and VSS
     - 0.70, 1.03%
     - 1.06, 0.68%
   * - drop in our own check, VDD and VSS
     - 2.66, 2.05%
     - 1.34, 1.90%

The power did not fall with the wire: the macros' clocks and stated power, the flops and the tree are nine tenths of it and do not depend on the outline, and the logic's 2.9 mW lost 0.02 mW. The drop fell in our own check because the M5 straps are at 1.8 um. With the released 5.4 um the check gave 4.69% and 5.89% (``compact-1``), and with 2.7 um 4.43% and 2.32% (``compact-2``), in both at the end of a rail beside a macro's keep-out. The grid's currents there showed an 18 nm M2 rail end of 2.5 um, fed from one strap, carrying 0.18 mA and losing 13 mV of the 28 mV, with 4 mV in the vias to M5 and 3 mV in M6. A ring around each macro would have fed those rail ends directly, but it cut the macro grids off from the core straps and was dropped. Sign-off's drop sits at the window macros, where the stated macro power enters.

Checks on both revisions
------------------------

Every own check passed on the compact A0 and B0: ``clock-report`` (worst clock slew 49.1 ps at SS; gated window macro pins at 249.8 ps mean against the search control's 247.0 ps, target 251.0 ps, line motion 254.3 ps, each gate within 6.8 um of its pin), ``check-netlist`` (0% SLVT, 73.4% of the core against the outline's 80%, chains of 852 to 856 flops in A0 and 858 to 860 in B0, every spare type, 20 clock gates), ``check-ir``, ``scan-shift`` (all eight chains), ``four-state``, the equivalence of each final netlist (proved), the floorplan and scan check with the compact outline's bounds (starting utilization 69.7% against 70%, aspect 1.600), ``eco-count`` and ``b0-compare``. Each fault target failed as it should on the compact layout: ``check-floorplan-fault``, ``check-netlist-fault``, ``clock-report-fault``, ``check-ir-fault``, ``eco-count-fault``, ``power-table-fault`` and ``idle-power-fault``.

B0's ECO
--------

The ECO stage built B0 on the compact A0 with 345 cells changed (310 added, 35 removed, none moved or resized), every untouched clock net holding its wires and 49 new flops on leaves of the free tree, proved equal to B0's RTL on the derivative. Two changes to the stage came from this layout:

- The first route left one short between a held clock leaf (``clknet_leaf_1__07564_``) and the scan enable net of three new register-port flops, at (3.4, 89.7) um on M2. The new flop ``u_reg_port.cfg_margin[6]`` had been legalized under the held clock wire, whose M2 track was the only access to its scan enable pin. A second route gave the same short. The stage now moves such a new cell off its sites and routes its nets again, up to three rounds; here one round cleared it. The released B0s have no such short, so their stage runs as before.
- The resizer's legalization moved three A0 cells by a site in the window channel to make room for its buffers, which [frozen] placement would refuse. Where ``LOCK_BEFORE_REPAIR`` is set (the compact derivative), the stage locks A0's cells before its repairs as well as before its legalization; the released B0s were built without it and are kept byte for byte.

What was not done
-----------------

- The gated launch of ``filter_sums`` was read and not balanced (above).
- The congestion map counts every track, including those under straps and macros, so its shares are below the router's.
- DRC on sampled windows: see ``runs/drc-cover.rst``.
