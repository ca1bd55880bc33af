Forktail-OMS integration notes
==============================

The unit abuts the fetch and mode-decision neighbor along its south edge. All five streams cross that edge, so the pins there follow the neighbor's port list, and the west edge carries clocks, resets, the register port and scan. It is delivered in three revisions built from one outline: A0, the base, which carries spare cells from release 1.2 on; B0, which adds early termination of the search by an all-layer ECO on A0's routed database; and A1, the same function as B0 made by a metal-only ECO of A0 at 1.0 GHz. A low-power derivative of A0 and B0 at 1.0 GHz has the same ports, pins and function and draws less power (section "Low-power derivative").

Revisions
---------

The revisions have the same outline, macros, pins, pin order, clock trees, port timing and stream formats. They differ only in the register file and in how long a search runs, as the interface document gives in full. A1 behaves as B0 but for its ID.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
     - A1 (1.0 GHz only)
   * - ID register
     - 0x4654_A004
     - 0x4654_B004
     - 0x4654_A104
   * - SEARCH_CTRL bits 23:16
     - reserved, read 0
     - MARGIN, reset 0
     - MARGIN, reset 0
   * - steps of a block
     - exactly STEPS
     - STEPS, or fewer when no neighbor beats the center by more than MARGIN
     - as B0
   * - cells placed at 1.0 GHz (release 1.2)
     - 40,985, of which 1,683 spare cells
     - 41,264 (349 changed by the ECO)
     - 40,985 (none changed; 415 spares used)
   * - masks that differ from A0's
     -
     - every layer from the front end up
     - M2 to M7 and V1 to V6

With MARGIN at 0, B0 gives the results that A0 gives, in order and never later. Its blocks may start earlier, so a register write lands on whichever block is next when it takes effect, as in A0.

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

``make handoff`` writes the views of every revision from its final routed database into ``build/handoff/a0/``, ``build/handoff/b0/`` and ``build/handoff/a1/``, and those of the 0.9 ns grade into ``build/900/handoff/a0/`` and ``build/900/handoff/b0/``, where the Liberty models and constraints have ``clk`` at 0.9 ns. A1's folder also holds ``mask_layers.txt``, the layers whose geometry differs between A0's and A1's GDS as ``make a1-masks`` reads them from the two files: the masks that A1 cuts anew. No flow stage runs again for them. The views are built, not committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``forktail.gds``
     - copy of the merged GDS of ``make gds`` (A0) or ``make b0_gds`` (B0)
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

The top times the block with ideal clocks, so each SDC gives the insertion delay of the tree as ``set_clock_latency``. The figure is the mean arrival over every rising-edge register of the clock (in A0 6,758 for ``clk``, spare flops included, and 83 for ``reg_clk``), early for ``-min`` and late for ``-max``, with the block's 5% derates. Both modes give the same figures. Measured on A0 at 1.0 GHz in the hand-off sessions of release 1.2's layout:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - early (ps)
     - late (ps)
   * - ``clk``
     - SS
     - 207.9
     - 242.2
   * - ``clk``
     - TT
     - 156.8
     - 181.8
   * - ``clk``
     - FF
     - 127.9
     - 147.4
   * - ``reg_clk``
     - SS
     - 231.5
     - 263.9
   * - ``reg_clk``
     - TT
     - 171.4
     - 194.7
   * - ``reg_clk``
     - FF
     - 136.6
     - 154.7

These are 2 to 13 ps below the means of ``make clock-report``, which drives the clock ports with a BUFx4. B0's 49 new flops sit on A0's leaves, and its ``clk`` latency is 209.1 and 243.5 ps at SS, 157.7 and 182.7 ps at TT and 128.5 and 148.1 ps at FF, within 1.3 ps of A0's. A1's tree is A0's, cell for cell and wire for wire, and its latency is 209.4 and 243.9 ps at SS, 157.9 and 183.0 ps at TT and 128.7 and 148.3 ps at FF: the new wires beside the tree add up to 1.5 ps through coupling. The ``reg_clk`` tree is A0's in every revision.

The worst port paths of func mode in the same sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup (ps)
     - input hold (ps)
     - output setup (ps)
     - output hold (ps)
   * - SS
     - 78.2
     - 10.4
     - 236.1
     - 108.7
   * - TT
     - 219.0
     - 1.3
     - 329.9
     - 66.8
   * - FF
     - 287.2
     - −2.1
     - 385.7
     - 47.1

The worst input hold is at ``reg_wdata[17]``, timed with no driver on the port. It is negative at FF in the model; sign-off, which drives the port with a BUFx4 as the limits state, gives +4.6 ps there, and the BUFx4's own delay at FF is about 18 ps. A top that drives the register port's write data with a faster driver or a shorter wire must check its hold at its own FF corner. B0's and A1's figures lie within 0.4 ps of these.

The SRAMs have a typical Liberty view only, which serves every corner with a 10% derate. Their clock pins load the tree that every latency and clock arc above passes through, so these figures are estimates.

Power and drop
--------------

Sign-off's power and static drop, on the workload run of the testbench at 1 GHz, with each rail fed at points on its M9 straps 50 um apart, on release 1.2's layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (run ``signoff-a0-spares``)
     - B0 (run ``signoff-b0-spares``)
     - A1 (run ``signoff-a1``)
   * - power
     - 66.5 mW, 54.0 mW of it in the macros
     - 67.1 mW, 54.0 mW of it in the macros
     - 67.1 mW, 54.0 mW of it in the macros
   * - static drop on VDD
     - 0.86% (5.4 mV)
     - 0.86% (5.4 mV)
     - 0.86% (5.4 mV)
   * - static drop on VSS
     - 1.21% (7.7 mV)
     - 1.21% (7.7 mV)
     - 1.21% (7.7 mV)

The macros' figure is the sum of two parts, because sign-off's power check adds the stated 1.5 mW per 128x64, 3 mW per 256x128 and 1 mW per 256x34 macro (``[power] macro_mw`` in the limits) to the power of each macro's Liberty view. Of A0's 54.0 mW, 34.0 mW comes from the Liberty views, which charge 1.345 pJ on every clock edge whether the macro is accessed or not and give 0.13 mW of leakage, alike for all three sizes, and 20.0 mW is the stated figures (sign-off's power table ``build/signoff/forktail/power/instances.tsv``). The static drop analysis takes each instance's power from that table, so every macro draws 3.8 to 5.8 mW, 54.0 mW in all, and the 1.21% above is pessimistic against the specification's 20 mW. An integrator should budget the logic at 12.6 mW (A0), 13.2 mW (B0) or 13.1 mW (A1) and the macros at their stated 20 mW, 32.6, 33.2 or 33.1 mW in all. The spare cells draw 0.11 mW of A0's logic, their flops' clock pins, and leak 8.3 uW.

Our own drop check (``make check-ir``), with the timer's default activity in place of the workload's and each macro at its stated figure alone, gives 2.47% on VDD and 2.12% to 2.13% on VSS for the three revisions, against 3% per rail. The macros' timing and Liberty power come from a typical view and the rest of their power is a stated figure, so power and drop are estimates. A top that shares the 3% between levels must take the block's drop from these figures.

Speed grades
------------

The block is delivered in two speed grades of the same RTL, outline, macros, pins and pin order: release 1.0 with ``clk`` at 1.0 ns, and the 0.9 ns grade (1.11 GHz). Each grade has both revisions, built and signed off in their own folders (``build/`` and ``build/900/``) by their own configurations (``forktail``, ``forktail_b0``, ``forktail_900``, ``forktail_b0_900``). ``reg_clk`` and scan shift run at 100 MHz in both. The RTL is the same, so the ID register reads the same in both grades and software cannot tell them apart. The port budgets are the same in picoseconds, so the 0.9 ns grade keeps 100 ps less of each port path inside the block. The grades differ in their layouts:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 ns (A0, B0)
     - 0.9 ns (A0, B0)
   * - synthesis target
     - 1.0 ns
     - 0.9 ns
   * - thresholds
     - LVT and RVT
     - LVT, RVT and 7.1% SLVT (2,953 cells in A0, on late paths of the cost array, prediction builder, target former and search control)
   * - cells placed (A0, B0), spares included
     - 40,985, 41,264
     - 41,372, 41,663
   * - M5 power straps
     - 5.4 um pitch
     - 2.7 um pitch
   * - hold repaired to, at FF
     - 5 ps
     - 15 ps
   * - ``clk`` latency at SS, early and late (A0)
     - 207.9, 242.2 ps
     - 189.4, 221.4 ps
   * - ``clk`` latency at FF, early and late (A0)
     - 127.9, 147.4 ps
     - 118.2, 137.0 ps
   * - worst input setup at SS in the model (A0)
     - +78.2 ps (``win_valid``)
     - +42.5 ps (``src_valid``)
   * - worst output setup at SS in the model (A0)
     - +236.1 ps (``patch_ready``)
     - +154.3 ps (``win_ready``)
   * - worst input hold at FF in the model (A0)
     - −2.1 ps (``reg_wdata[17]``)
     - −2.8 ps (``patch_data[63]``)
   * - hold at FF in sign-off
     - +4.6 ps (A0, B0 and A1)
     - +8.0 ps (A0), +9.6 ps (B0)
   * - power on the workload (A0)
     - 66.5 mW
     - 74.2 mW
   * - static drop, sign-off (A0), worst rail
     - 1.21%
     - 1.34%
   * - static drop, own check
     - VDD 2.47%, VSS 2.12%
     - VDD 1.62%, VSS 2.07%

The latencies and port slacks come from the hand-off sessions of release 1.2's layouts (``build/handoff/a0/work/``, ``build/900/handoff/a0/work/``). B0's ``clk`` latency lies within 1.3 ps of A0's in both grades.

The worst input hold in the models is negative in both grades. A timing model carries no port driver, since the top brings its own, and sign-off, which drives every port with a BUFx4 as the limits state, gives positive hold at the same inputs (above). The BUFx4's delay at FF is about 18 ps. A top that drives ``reg_wdata`` or ``patch_data`` with a faster driver or a shorter wire must check those inputs' hold at its own FF corner.

The 0.9 ns grade's power is 59.8 mW in the macros, of which 22.3 mW is their stated power scaled by 1/0.9 (1.67, 3.34 and 1.12 mW) and 37.5 mW their Liberty views' clock-pin energy at 1.11 GHz, and 14.4 mW in A0's logic. An integrator should budget 14.4 mW and the stated 22.3 mW, 36.7 mW in all. Every figure that passes through the macros (their paths, the clock latency, whose tree ends on their clock pins, power and drop) rests on their typical-only views and is an estimate in both grades.

Low-power derivative
--------------------

The derivative is A0 and B0 at 1.0 GHz with each macro's clock gated by its chip enable and six rarely loaded register banks gated by their loads. Outline, macros, pins, pin order, port timing, stream formats, registers and the ID read the same as A0's and B0's, and the results are the same cycle for cycle, so software and the neighbor cannot tell it from the base. Its views are written by ``make handoff`` into ``build/lp/handoff/a0`` and ``build/lp/handoff/b0``, in the same set and the same way as the base's.

Sign-off's power on the workload, release 1.3's layouts (runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record``):

.. list-table::
   :header-rows: 1

   * - figure
     - A0 derivative
     - B0 derivative
   * - power on the workload
     - 51.8 mW, 41.4 mW of it in the macros
     - 52.9 mW, 41.7 mW of it in the macros
   * - idle, clock running and no block in flight
     - 31.0 mW
     - 31.1 mW
   * - static drop on VDD and VSS
     - 0.70% and 1.03%
     - 0.71% and 1.04%

An integrator should budget the logic at 10.4 mW (A0) or 11.1 mW (B0) on the workload, the macros' Liberty views at 21.4 mW (A0) or 21.7 mW (B0), 1.55 mW of it leakage, and their stated 20 mW. The macros' share now follows their duty (``doc/plan.rst``, section "Power recovery"): a window macro's gate is open in about 77% of the workload's cycles, a target macro's in 58% and a line-motion macro's in under 1%, so a workload with more fill traffic or longer blocks draws more. Idle, every macro and bank gate is closed, and 11.0 mW remain without the stated figures: the free clock tree, the search control's unreset address registers and the cost array behind them, and leakage.

The clock latencies in the derivative's views are lower than the base's, since its tree has fewer sinks behind the free clock: ``clk`` at 199.3 and 234.2 ps at SS, 149.6 and 174.6 ps at TT and 121.9 and 141.4 ps at FF in A0 (B0 within 1.3 ps of these), and ``reg_clk`` as in the base. The worst input hold in the models is again the register port's write data, ``reg_wdata[5]`` at −3.5 ps at FF with no driver; sign-off, with the BUFx4 of the limits, gives +2.3 ps (A0) and +2.9 ps (B0), so a top must check that input's hold with its own driver as for the base.

Compact derivative
------------------

The compact derivative is the low-power derivative on a smaller die, for a floorplan that has less room for this unit. Its function, registers, stream formats, pin order, port timing and power on the workload are the derivative's, and its views are written by ``make handoff`` into ``build/compact/handoff/a0`` and ``build/compact/handoff/b0``. What an integrator sees differ in the outline, the pins' places and the clock latencies.

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - released outline
   * - die
     - 167.184 x 105.300 um (17,604.5 um2)
     - 193.968 x 122.040 um (23,671.9 um2)
   * - core
     - 165.024 x 103.140 um, 1.08 um in from the die
     - 191.808 x 119.880 um
   * - south pins (382, M5)
     - 0.4365 um apart, first at x = 0.444 um
     - 0.5064 um apart
   * - west pins (96, M4)
     - 1.086 um apart
     - 1.258 um apart
   * - power on the workload, A0 and B0
     - 51.8 and 52.9 mW
     - 51.8 and 52.9 mW
   * - idle power, A0 and B0
     - 31.0 and 31.1 mW
     - 31.0 and 31.1 mW
   * - static drop in sign-off, VDD and VSS (A0)
     - 1.06% and 0.68%
     - 0.70% and 1.03%

Each revision's ``pin_order.txt`` gives every pin's edge, rank, layer and place as laid out. The neighbor's pins must be placed against them: the stream pins keep their order, but every place differs from the released outline's. The power budget is the derivative's (logic about 10.4 mW on A0's workload, the macros' Liberty views 21.4 mW and their stated 20 mW), drawn from a smaller area, and the drop was judged with 8 VDD and 6 VSS bumps of a 50 um lattice centered on the die; a top whose bumps fall elsewhere over the block must judge the drop with its own. The clock latencies in the compact views are ``clk`` 202.0 and 237.4 ps at SS, 152.2 and 177.7 ps at TT and 124.0 and 143.9 ps at FF in A0, and ``reg_clk`` 206.3 and 235.6 ps at SS. The worst input hold in the models, with no driver, is +2.5 ps at FF (``reg_addr[1]``), since the compact flow repairs hold once more on its routed extraction; sign-off, with the BUFx4 of the limits, gives +6.9 ps (A0) and +6.6 ps (B0).

Wide-window derivative
----------------------

The wide-window derivative is the low-power derivative with a 64-row by 256-pixel window, so that each context searches a 64x128 segment. Its registers, port timing and stream formats are the derivative's, except that ``win_addr`` has 10 bits and the header's PX has a seventh bit in bit 57 (``doc/interface.rst``, section "Wide-window derivative"). Its views are written by ``make handoff`` into ``build/wide/handoff/a0`` and ``build/wide/handoff/b0``.

Wide-window south edge pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbor's port list with the one new pin, ``win_addr[9]``, after ``win_addr[8]``:

- fmv_valid
- fmv_ready
- fmv_data[0:39]
- res_valid
- res_ready
- res_data[0:63]
- win_valid
- win_ready
- win_last
- win_addr[0:9]
- win_data[0:127]
- patch_valid
- patch_ready
- patch_last
- patch_data[0:63]
- src_valid
- src_ready
- src_last
- src_data[0:63]

That is 383 pins. The west edge keeps the list above.

Window, fill and outline
~~~~~~~~~~~~~~~~~~~~~~~~

Each context's segment is 64 rows by 128 pixels, pairs 0 to 7 for context 0 and 8 to 15 for context 1, and a full segment is 512 beats. The order of the beats sets how fast the unit takes them during a search, since each beat waits for its row's bank to be free of reads. In half-line order (pairs 0 to 3 of the segment for rows 0 to 63, then pairs 4 to 7) full segments for 16x16 blocks that all run eight steps arrive one per 576 to 614 cycles (614 when the search moves up at every step), 512 beats at 0.83 to 0.89 beat or 13.3 to 14.2 bytes a cycle, up to 14.2 GB/s at 1 GHz; in row order one per 834 to 838 cycles. A neighbor that fills only the block and its reach, as the released workload does, keeps the unit at 576 cycles a block (``doc/plan.rst``, section "Wide window").

The die is 213.840 x 134.460 um (28,752.9 um2), the core 211.680 x 132.300 um with 1.08 um on every side. The 383 south pins stand 0.5569 um apart on M5 and the 96 west pins 1.386 um apart on M4; each revision's ``pin_order.txt`` gives every pin's edge, rank, layer and place as laid out. The drop was judged with 12 VDD and 8 VSS bumps of a 50 um lattice centered on the die.

On the workload sign-off gives 53.42 mW (A0) and 54.41 mW (B0), of which 21.6 mW is the macros' stated power (1.7 mW for each 256x64 macro) and 19.8 mW the macros' Liberty views; an integrator should budget the logic at about 12 mW. The clock latencies in the wide views are ``clk`` 198.1 and 232.8 ps at SS, 148.5 and 173.2 ps at TT and 120.5 and 139.9 ps at FF in A0, and ``reg_clk`` 222.7 and 253.0 ps at SS. The worst input hold in the models, with no driver, is +4.7 ps at FF (``reg_wdata[17]``), since the flow repairs hold once more on its routed extraction.

Spare cells
-----------

A0 carries 1,683 spare cells in 51 units of 33: on a grid of 5 x 4 over the core and in clusters at the search control's registers and the register port (``doc/plan.rst``, section "Spare cells and revision A1"). They are named ``spare_*``. Their inputs are tied low and their outputs open; the 102 spare flops are on the ``clk`` tree and in the scan chains. A metal fix reconnects them with the A1 stage's scripts. After A1, the grid's units are nearly whole, and the spares near the step sequencing and the register port's select cells are used up (``runs/a1.rst``).

Rebuilding
----------

``make signoff`` (1.0 ns) or ``make signoff-900`` from a clean checkout rebuilds A0 from the RTL to GDS, runs A0's sign-off, runs the ECO on A0's routed database with the parasitics that sign-off extracted, runs B0's sign-off, at 1.0 ns builds and signs off A1 on the same database, and then runs the project's own checks on every revision. ``make handoff`` then writes the views of both revisions in both grades, or ``make handoff GRADE=900`` of the 0.9 ns grade alone. Both need the tools listed in ``tools/README.rst`` and the ASAP7 platform in ``$FLOW_HOME/platforms/asap7``.
