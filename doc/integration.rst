Forktail-OMS integration notes
==============================

The unit abuts the fetch and mode-decision neighbor along its south edge. All five streams cross that edge, so the pins there follow the neighbor's port list, and the west edge carries clocks, resets, the register port and scan.

South edge pin order
--------------------

The neighbor lists its ports facing us in this order, from west to east, and our south pins follow it. A bus runs from its least significant bit in the west to its most significant bit in the east (``[0:39]`` means bit 0 first).

- fmv_valid
- fmv_ready
- fmv_data[0:39]
- res_valid
- res_ready
- res_data[0:63]
- win_valid
- win_ready
- win_last
- win_addr[0:8]
- win_data[0:127]
- patch_valid
- patch_ready
- patch_last
- patch_data[0:63]
- src_valid
- src_ready
- src_last
- src_data[0:63]

That is 382 pins. The finalized-motion and result pins lie under the neighbor motion fetch and the result logic in the west, the window fill pins under the window cluster, and the patch and source pins under the target former in the east.

West edge pin order
-------------------

From south to north:

- clk
- rst_n
- reg_clk
- reg_rst_n
- reg_req
- reg_we
- reg_addr[0:7]
- reg_wdata[0:31]
- reg_ack
- reg_rdata[0:31]
- scan_en
- scan_in[0:7]
- scan_out[0:7]

Integration rules
-----------------

- ``rst_n`` must also restart every stream of the neighbor, each at the start of a block, with no beat left over from before the reset. The unit does not re-frame a stream on its own (see the resets in the design plan).
- Each reset must stay low for at least 40 ns.
- Exactly one finalized-motion beat must follow each result, in result order, with the result's tag.
- The fetch side alternates block contexts as it does for two tile columns, clears ABOVE_AVAIL and LEFT_AVAIL at frame and tile edges, and places each block's start inside its window segment.
- Software must not start a register access while the previous one's ``reg_ack`` is still high.
- Port timing budgets, drivers and loads are those of the sign-off limits (signoff/forktail.limits.toml) and the constraints in constraints/.

Hand-off views
--------------

Each revision is handed over as views written from its final routed database by ``make handoff``. No flow stage runs again for them. The views of A0 land in ``build/handoff/a0/``, and B0 names its own database folder and GDS (``make handoff REV=b0 HANDOFF_DB_DIR=build/b0/fill HANDOFF_GDS=build/b0/gds/forktail.gds``).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``forktail.gds``
     - copy of the merged GDS of ``make gds``
   * - abstract
     - ``forktail.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/handoff_abstract.tcl``. It has 478 signal pins (382 on M5 along the south edge, 96 on M4 along the west edge) and the supply pins on M9, and M1 to M9 are blocked over the whole die.
   * - netlist
     - ``forktail.v``
     - ``write_verilog`` of the routed database without fillers and taps, in ``flow/handoff_abstract.tcl``. It is the same file as the fill stage's netlist.
   * - timing models
     - ``forktail_ss.lib``, ``forktail_tt.lib``, ``forktail_ff.lib``
     - ``write_timing_model`` of func mode with propagated clocks and the corner's extracted parasitics, in ``flow/handoff_timing.tcl``
   * - parasitics
     - ``forktail.ss.spef``, ``forktail.tt.spef``, ``forktail.ff.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules`` and ``write_spef``, in ``flow/handoff_timing.tcl``
   * - constraints
     - ``forktail.MODE.CORNER.sdc`` for func and shift at SS, TT and FF
     - the mode's constraints with ideal clocks, from ``flow/handoff_abstract.tcl``, and the corner's ``set_clock_latency`` lines, from ``flow/handoff_timing.tcl``
   * - pin order
     - ``pin_order.txt``
     - pins read back from the database, each edge sorted along it, in ``flow/handoff_pins.tcl``

We write each corner's views in a session that loads that corner alone, because with several corners loaded the fast model takes the slow corner's delays. The sessions read a run-time copy of ``constraints/`` without ``set_driving_cell``, since a timing model counts the port driver into every arc and the top drives our ports with cells of its own.

ASAP7 has one RC table, so the three SPEF files are alike. They differ from each other, and from the fill stage's SPEF, only in the last digit of a few hundred values.

The models leave out exceptions given with ``-to`` or ``-through``. In func mode these are the bounds between ``clk`` and ``reg_clk``, which lie inside the block, and the bound and hold exception on ``scan_out``, which the top must set in its own constraints.

``make handoff`` fails if the south or west order read from the database differs from the lists above. ``make handoff-pins-fault`` swaps ``win_data[5]`` and ``win_data[6]`` in a copy of the layout and must see the check fail.

Clock latency
~~~~~~~~~~~~~

The top times the block with ideal clocks, so each SDC gives the insertion delay of the tree as ``set_clock_latency``. The figure is the mean arrival over every rising-edge register of the clock (6,656 for ``clk``, 83 for ``reg_clk``), early for ``-min`` and late for ``-max``, with the block's 5% derates. Both modes give the same figures. Measured on A0:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - early (ps)
     - late (ps)
   * - ``clk``
     - SS
     - 197.7
     - 231.4
   * - ``clk``
     - TT
     - 149.8
     - 174.4
   * - ``clk``
     - FF
     - 122.8
     - 142.0
   * - ``reg_clk``
     - SS
     - 217.1
     - 247.6
   * - ``reg_clk``
     - TT
     - 161.4
     - 183.5
   * - ``reg_clk``
     - FF
     - 128.7
     - 146.1

These are 2 to 12 ps below the means of ``make clock-report``, which drives the clock ports with a BUFx4.

The worst port paths of func mode in the same sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup (ps)
     - input hold (ps)
     - output setup (ps)
     - output hold (ps)
   * - SS
     - 74.2
     - 20.8
     - 232.8
     - 106.0
   * - TT
     - 215.2
     - 7.2
     - 332.1
     - 66.5
   * - FF
     - 290.7
     - 2.1
     - 386.3
     - 44.1

The worst input hold is at ``reg_wdata[20]``, timed with no driver on the port.

The SRAMs have a typical Liberty view only, which serves every corner with a 10% derate. Their clock pins load the tree that every latency and clock arc above passes through, so these figures are estimates.
