Release 1.0 timed at 0.9 ns
===========================

Before the 0.9 ns grade was built, the routed A0 and B0 layouts of release 1.0 (commit 91978c6) were timed at the grade's period by sign-off itself, with its own extraction, 5% OCV, 10% on the macros and the grade's uncertainty. Runs ``release-a0-at-900`` and ``release-b0-at-900``, commit d2eba8d:

::

   signoff run signoff/forktail_900.toml -D build=build --only timing,electrical,clocks --out build/signoff/release_a0_at900
   signoff run signoff/forktail_b0_900.toml -D build=build --only timing,electrical,clocks --out build/signoff/release_b0_at900

The A0 run failed as expected:

::

   FAIL  slack        35 of 36 items passed, 105 s
           fail setup/func/SS: -0.068113 ns (at least 0), u_cost_array.product_mask[0]$_DFF_P_/QN to
           u_cost_array.difference[108]$_DFF_P_/D; 349 of 14409 endpoints miss, by 8.231 ns in all

``flow/timing_classes.py`` sorts sign-off's slack of every endpoint (``timing/MODE/CORNER/sta.tsv``) into the design's path classes, by the endpoint and the worst path's startpoint. The loop is every window macro address pin whose worst path starts at ``best_cost`` or ``center_cost``. A path with a port at either end is a port path, and one whose port is ``reg_*`` belongs to the register port.

Setup at SS in func
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - A0 failing
     - A0 worst (ps)
     - B0 failing
     - B0 worst (ps)
   * - compare-select loop
     - 9 of 56
     - −18.9
     - 24 of 56
     - −36.5
   * - cost array
     - 136
     - −68.1
     - 138
     - −68.1
   * - neighbor prediction
     - 79
     - −65.4
     - 81
     - −65.6
   * - target former
     - 39
     - −61.2
     - 39
     - −61.3
   * - macro write paths
     - 6
     - −50.3
     - 6
     - −50.4
   * - port paths
     - 58
     - −35.8
     - 61
     - −36.0
   * - search control
     - 22
     - −34.3
     - 36
     - −55.3
   * - register port
     - 0
     - +172.9
     - 0
     - +79.2
   * - window store, neighbor motion
     - 0
     - +36.6
     - 0
     - +36.5
   * - all
     - 349 of 14,738
     - −68.1
     - 385 of 14,844
     - −68.1

The worst path of each failing class:

- Cost array: ``product_mask[0]`` to ``difference[108]``, the mask-times-prediction product into the difference stage.
- Neighbor prediction: ``tile_row[1]`` to ``filter_sums[164]``, the bilinear filter's sums.
- Target former: ``row_second[30]`` to ``row_terms[14]``, the blend terms.
- Macro write paths: ``target_former.read_word[96]`` to a target macro's write data, and ``nbr_motion.queue_head[1]`` to a motion macro's address (−43.3 ps).
- Port paths: ``win_valid`` to the fill skid register ``head_beat[82]``, which keeps 100 ps less at 0.9 ns.
- Search control: in A0 ``block_lambda[2]`` to ``lambda_rate[67]``, the λ times rate product; in B0 ``bound_low[8]`` to ``center_cost[12]``, the second half of B0's bound (−55.3 ps).
- Loop: ``best_cost[1]`` to ``g_bank[4]`` address bit 4 in both.

No macro read path is the worst path of any endpoint. The window read capture's worst path starts at its own enable and has +247.7 ps in A0.

The loop misses by 18.9 ps in A0 and by 36.5 ps in B0, whose isolation buffers on the tapped loop nets cost 17.6 ps. The register port's crossing is bounded by one ``clk`` period, so it lost 100 ps at 0.9 ns and still has +172.9 ps in A0 and +79.2 ps in B0.

Hold at FF
----------

The hold paths do not depend on the period, so both modes give the same endpoints as at 1.0 GHz. Endpoints under 10 ps of slack:

.. list-table::
   :header-rows: 1

   * - class
     - A0 under 10 ps
     - A0 worst (ps)
     - B0 under 10 ps
     - B0 worst (ps)
   * - register port (``reg_wdata`` inputs)
     - 9
     - +6.8
     - 9
     - +6.8
   * - port paths (``win_data`` skid inputs)
     - 0
     - +10.1
     - 6
     - +8.8
   * - neighbor prediction (scan links)
     - 3
     - +8.2
     - 3
     - +8.2
   * - cost array (scan link)
     - 1
     - +8.1
     - 1
     - +8.1
   * - window store (scan link)
     - 1
     - +9.8
     - 1
     - +9.8
   * - macro write paths
     - 1
     - +9.9
     - 0
     - +10.7
   * - all, func and shift alike
     - 15
     - +6.8
     - 20
     - +6.8

What the grade must find
------------------------

The worst path needs 68 ps, and 349 endpoints miss by 8.2 ns in all, across four datapath classes that each miss by 50 to 70 ps. A single class fix cannot do it, so the grade is built again from synthesis (plan, section "Speed grade 900"). The loop needs 19 ps in A0 and 37 ps in B0 on top of what A0 gains, which is why the plan closes the A0 loop with margin for B0's buffers.

Not checked here: power, drop and every layout check, since the layouts are the release's.
