ECO of revision B0
==================

Revision B0 adds early termination to A0 by a scripted ECO on A0's routed database. ``make eco`` applies the patches in ``eco/`` to a copy of the RTL and bench, synthesizes the copy with A0's script, patches the A0 layout netlist towards it, proves the patched netlist against the B0 RTL, and then places, clocks, stitches, repairs and routes the new cells with every A0 cell locked. ``make b0_gds`` merges the GDS. The whole stage takes about 1.5 minutes on 8 threads.

Run ``signoff-b0`` at commit 646c5ca ran the whole sign-off of ``signoff/forktail_b0.toml`` with ``--record``:

::

   PASS  frozen       7 of 7 items passed, 140 s
           note: clock_tree: frozen.except allows 49 changes
           note: placement: frozen.except allows 35 changes
   PASS  equiv        6 of 6 items passed, 147 s
   SIGNOFF PASS forktail_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

How the patch came to fit
-------------------------

Four runs of the stage decided its form.

1. The plain cone copy. Each changed register got its B0 fan-in cone down to the nets that match A0's by simulation. That added 312 cells and removed 133, 445 in all, over the limit of 400 before any repair, because a changed operand of a load mux made the copy replace the whole mux of every bit.
2. Pin moves and gate insertion. The patcher now first tries, for each changed register, to move one input pin of an A0 gate near its data pin to a B0 net, or to put one AND, OR or select gate in front of its data pin, and takes the cheaper of the two over the copy. Each choice must give B0's value at that register and change no other register that already agrees, on two independent draws of patterns. This settled 47 of 67 changed registers and brought the patch to 263 added and 54 removed.
3. The loop. Routed, that patch cost the compare-select loop 45 ps in the flow's extraction. The B0 gates tapped the loop's own nets: the ranked cost's outputs, the compare's output and ``start``, 14 and 50 new loads on two of them. We changed the B0 RTL so that the bound is formed off the loop from a register of its own, over two cycles, and the stage now puts one buffer at the driver of every net with under 150 ps of A0 slack that the patch taps, so that such a path sees one pin more. A 20-bit saturating subtract in one cycle had missed by 214 ps at SS and drew 57 repair buffers, hence the two cycles. The early end first jumped the step's phase to its totals (42 gates); clearing the step's group count instead costs 10 and ends the block 8 cycles after the compare rather than 4.
4. The clock leaves. The nearest leaf took 30 of the 49 new flops and its slew reached the 60 ps limit of ``make clock-report``. The stage now counts each flop already given to a leaf as 10 um more distance, so at most 4 go to one leaf, and the worst clock-pin slew at SS is 49.6 ps. Sign-off then found 73 pins over the 320 ps slew limit behind seven high-fanout patch nets, and the repair round now repairs slew on the touched nets before timing.

The patch
---------

.. list-table::
   :header-rows: 1

   * - registers
     - change
     - cells
   * - ``center_cost`` (20)
     - pin moves and selects in front of the data pins; the bound's upper bits and saturation
     - 92
   * - ``result_cost`` (20)
     - the true cost's pin moved, one select
     - 23
   * - ``step_count``, ``block_groups``, ``candidate_ok`` (18)
     - pin moves and AND gates
     - 14
   * - ``core_rdata[23:16]``, ``core_rdata[12]``
     - pin moves in the read mux
     - 27
   * - new: ``center_true_cost`` (20), ``bound_low`` (9), ``cfg_margin`` (8), ``block_margin`` (8), four flags
     - copied cones
     - 49 flops, 61 gates

::

   eco_patch: PASS, every endpoint of the patched netlist equals B0
   cells added: 283, cells removed: 35, endpoints changed: 67, new flops: 49
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The stage then added 12 isolation buffers, 7 slew buffers and 4 hold buffers. ``make eco-count`` and sign-off's ``frozen`` figures agree:

::

   eco_count: added       306
   eco_count: removed      35
   eco_count: resized       0
   eco_count: moved         0
   eco_count: total       341 (limit 400)

The new flops sit on 27 existing ``clk`` leaves, at most 4 to one, and joined the shortest chains between two ``clk`` flops, so the chains are 847 flops each. No clock buffer was added or moved, and sign-off's ``frozen`` check holds the clock tree, the placement of every A0 cell, the pins, their order and the outline, with the 49 new flops and the 35 removed A0 gates listed as exceptions in ``signoff/forktail_b0.toml``. ``make eco_patch`` fails if that list and the patch's own differ.

Before and after
----------------

All figures are sign-off's, from runs ``signoff-a0-closure`` and ``signoff-b0``.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - compare-select loop at SS (best cost to a window macro address)
     - +81.1 ps
     - +63.5 ps
   * - setup at SS, ``func``
     - +31.9 ps
     - +31.9 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.8 ps
     - +6.8 ps
   * - hold endpoints under 10 ps at FF, each mode
     - 15
     - 20
   * - cells placed, cell area
     - 39,037, 5,857.4 um2
     - 39,308, 5,896.7 um2
   * - static drop at SS
     - 1.21%
     - 1.21%
   * - power on the workload
     - 66.3 mW
     - 66.9 mW
   * - workload block_cycles
     - 576
     - 574
   * - coverage, mutants
     - 99.4% / 98.4%, 29 of 30 and 18 of 20
     - 99.4% / 98.5%, 29 of 30 and 18 of 20

The loop keeps 63.5 ps, above the 40 ps that the plan kept for B0. Its cells are A0's; it lost its margin to the one buffer pin on each tapped net and to the routes of those nets, which the stage routes again. The new endpoints under 10 ps of hold are ``win_data`` inputs into the window store's skid register, which the ECO did not touch (see below).

Worst paths of B0 from sign-off's timing (``build/signoff/forktail_b0/timing``):

::

   setup, SS, func
       31.9 ps  u_cost_array.product_mask[0] -> u_cost_array.difference[108]
       63.5 ps  u_search_ctrl.best_cost[1] -> u_window_store.g_bank[4].u_ram.u_macro/addr_in[4]
   hold, FF, func and shift
        6.8 ps  reg_wdata[0] -> u_reg_port.held_wdata[0]
        7.1 ps  reg_wdata[5] -> u_reg_port.held_wdata[5]
        7.3 ps  reg_wdata[7] -> u_reg_port.held_wdata[7]
        8.1 ps  u_cost_array.product_mask[2] -> u_cost_array.product_low[4]/SI
        8.2 ps  u_nbr_pred.tile_pixels[298] -> u_nbr_pred.tile_pixels[169]/SI

Own checks on B0
----------------

``make clock-report`` with ``CLOCK_DIR=build/b0/fill`` passes (worst clock-pin slew 49.6 ps at SS, skew 15.3 ps, window macros at 243.7 ps against 245.5 ps at the search control, read with the stage's own extraction ``build/b0/fill/forktail.spef``), ``make check-netlist`` passes (no SLVT, chains of 847), ``make check-ir`` gives 2.80% on VDD and 2.20% on VSS, and ``make scan-shift`` flushes all eight chains (6,776 scan flops). ``make b0-compare`` finds every result of B0 with MARGIN at 0 equal to A0's, in order, and none later.

The window-macro figures first written here, 243.5 and 245.2 ps, came from none of the B0 databases and extractions that the build keeps. The stage's own extraction gives 243.7 and 245.5 ps, as the clean ``make signoff`` of commit a78f77d did, and sign-off's extraction of B0 gives 244.3 and 245.1 ps. The stage ran eleven times before this run (``build/runs.tsv``), and the figures were probably read on one of the earlier databases.

Hold at the window skid registers
---------------------------------

Six ``win_data`` endpoints of the skid register ``u_window_store.tail_beat`` fell under 10 ps of hold at FF in B0, the same in both modes, and one macro write-data endpoint rose above it (``g_bank[0]`` ``wd_in[41]``, 9.9 to 10.7 ps), hence 15 and 20 in the table above. From sign-off's ``sta.tsv`` of ``func`` at FF, A0 and then B0:

::

   slack  min  hold  0  0.010412  u_window_store.tail_beat[116]$_DFFE_PP_/D  win_data[116]
   slack  min  hold  0  0.008757  u_window_store.tail_beat[116]$_DFFE_PP_/D  win_data[116]

We timed both layouts again with sign-off's own script, corner and parasitics, which gives the same slacks, and split each change. The capture clock reaches every one of these registers 1.1 to 2.0 ps later in B0. The launch is the input delay, which counts from the registers' mean clock arrival and so moves only 0.35 to 0.54 ps with it, and a reg-to-reg path on the same leaf loses nothing (``tail_beat[113]`` to ``tail_beat[116]/SI`` stays at 21.8 to 21.9 ps).

.. list-table::
   :header-rows: 1

   * - ``tail_beat`` bit
     - leaf (new flops on it)
     - A0 (ps)
     - B0 (ps)
     - clock later by (ps)
     - at the leaf buffer and its wire (ps)
     - input delay later by (ps)
   * - 116
     - ``clknet_leaf_117_clk`` (3)
     - 10.4
     - 8.8
     - 2.0
     - 1.3
     - 0.45
   * - 103
     - ``clknet_leaf_115_clk`` (2)
     - 10.2
     - 9.1
     - 1.4
     - 0.7
     - 0.35
   * - 106
     - ``clknet_leaf_115_clk`` (2)
     - 10.2
     - 9.5
     - 1.1
     - 0.4
     - 0.47
   * - 108
     - ``clknet_leaf_115_clk`` (2)
     - 10.7
     - 9.5
     - 1.5
     - 0.8
     - 0.44
   * - 122
     - ``clknet_leaf_117_clk`` (3)
     - 10.9
     - 9.8
     - 1.5
     - 0.9
     - 0.54
   * - 113
     - ``clknet_leaf_117_clk`` (3)
     - 11.6
     - 10.0
     - 2.0
     - 1.3
     - 0.53

The cause is the clock leaves. The stage hung ``block_margin[5]``, ``center_true_cost[0]`` and ``center_true_cost[19]`` on leaf 117 and ``bound_low[3]`` and ``center_true_cost[11]`` on leaf 115, the leaves that also clock these skid registers. The capture path of bit 116 shows the extra load and the leaf net's new route, which the stage gives every net whose pins change:

::

   A0   51  32.9709  22.6870  20.2238  145.2004 ^ clkbuf_leaf_117_clk/Y
                     23.0606   1.7164  146.9168 ^ u_window_store.tail_beat[116]$_DFFE_PP_/CLK
   B0   54  36.3642  24.9957  20.5310  146.1909 ^ clkbuf_leaf_117_clk/Y
                     25.8855   2.7123  148.9033 ^ u_window_store.tail_beat[116]$_DFFE_PP_/CLK

The other 0.68 ps arrive above the leaf, on tree nets whose wires and pins are A0's. Their extracted capacitance grew by 0.1 to 0.6 fF, mostly coupling to the patch's wires beside them (``clknet_5_14__f_clk`` 8.99 to 9.55 fF). The slower clock edge also adds 0.07 to 0.17 ps of library hold time.

The incremental router also moved wires that the stage did not hand it. Comparing the routed DEFs of A0 (``build/fill/forktail.def``) and B0 (``build/b0/fill/forktail.def``), the stage's list holds the 525 nets that it routed again (223 A0 nets whose pins changed, 27 of them ``clk`` leaves, and 302 new nets) and the 11 nets of the repair. Of the 42,598 A0 nets outside it, whose pins are unchanged and which the repair held, 53 have different wires: 52 signal nets (1,390.5 um of wire in A0, 1,399.2 um in B0) and one clock net, ``clknet_0_clk``, from the root buffer to the first branch, whose via stack at ``clkbuf_1_0__f_clk/A`` moved. The router moved them while it cleared its violations (176 after the first pass of the first route). None lies on the skid-register paths but ``clknet_0_clk``, which adds 0.01 ps. Through the 50 of them that carry hold paths, hold at FF is 19.6 ps at worst (18.5 ps in A0) and changed by -0.9 to +30 ps.

We decided that the stage does not hold them, and counts them instead. The router gives no way to keep the wires of a net on a routed database other than by splicing DEF in a session of its own, and the nets it moves are the ones it needs to clear its own violations. Their timing is not left open, since sign-off extracts and times every net of B0 afresh, and the loss at the skid registers came from the leaf loads, not from a moved net. ``flow/eco_count.py`` now prints the nets whose pins are unchanged but whose wires differ, clock nets by name, so that every ECO run's record gives the figure (53 and ``clknet_0_clk`` here). The leaf choice does not yet weigh the hold slack of port-input registers already on a leaf, which is what cost the skid registers 0.7 to 1.7 ps. That stays a known weakness of the stage.

What was not checked, or is weak
--------------------------------

- The patcher's matching rests on random simulation. Its own check does too, so the proof of the patched netlist before placement and sign-off's ``equiv`` and ``rtl`` checks after routing are what make the patch sound.
- The patch's gates are B0's synthesized gates as they are, sized by synthesis, with no optimization of their own.
- Sign-off's ``rtl`` check rests 892 of 21,390 compare points of B0 on random cycles, the cost array's products, as in A0.
