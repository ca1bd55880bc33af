Forktail-OMS design plan
========================

Forktail-OMS is the overlapped-block motion search and decision unit of the AV1 encoder core. For one 8x8 to 32x32 block of 8-bit luma at a time it reads the above and left neighbors' finalized motion, builds their predictions over the overlap regions, forms the weighted target and mask of overlapped block motion compensation (OBMC), refines an integer-pel small diamond on that target and reports the best vector, its cost and whether overlapped or plain prediction is cheaper. It runs at 1.0 GHz in ASAP7 as one flat block with 12 SRAM macros, and in a second speed grade at 0.9 ns.

This document is the specification. Ports, registers and field layouts are in the interface document (doc/interface.rst). The south-edge pin order is in doc/integration.rst.

Block pipeline
--------------

Two stages work on different blocks at the same time.

- The front end forms block k+1. It checks and reads the neighbors' motion, builds the neighbor predictions from the reference patches and writes the block's target and mask into the idle half of the ping-pong target store.
- The search runs block k. It reads the other half of the target store and the block's window segment, costs four diamond candidates a step and keeps the best.

The halves swap in the cycle in which the search picks the next block's first addresses (see the search loop below).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - neighbor motion fetch
     - ``nbr_motion``
     - above-row motion line (two 256x34 macros), left-column motion (flops), finalized-motion writes, neighbor reads with the pending interlock
   * - neighbor prediction builder
     - ``nbr_pred``
     - 1/8-pel bilinear prediction of each neighbor tile from its reference patch, 8 pixels a cycle
   * - target former
     - ``target_former``
     - source pass and blending passes into the target store (two 256x128 macros), ping-pong select
   * - window store with candidate fetch
     - ``window_store``
     - eight 128x64 macros, fill path, read address muxes, read capture, pixel alignment, loaded flags
   * - cost array
     - ``cost_array``
     - 4 candidates by P pixels: mask times prediction, difference, absolute value, sum, accumulate
   * - search control
     - ``search_ctrl``
     - step sequencing, rate lookup, rounding, compare-select, next-address drive, decision, result queue
   * - register port
     - ``reg_port``
     - request/acknowledge port in ``reg_clk``, crossing into ``clk``, register file, rate table

P is the top-level parameter ``PIXELS_PER_CYCLE``. It is 4 or 2, and an elaboration check rejects any other value. A group of 3 pixels would cross rows and target words, so 3 is excluded. The ID register reports P.

SRAMs sit behind ``window_ram``, ``target_ram`` and ``motion_ram``, clock gates behind ``clock_gate`` and synchronizers behind ``sync_2ff``. Every ready output comes from a register, and every stream input lands in a skid register at the edge.

Overlapped target and cost
--------------------------

We follow the overlapped motion compensation of the AV1 specification (AV1 Bitstream and Decoding Process Specification, section 7.11.3.10, and its Obmc_Mask tables). A block of width w and height h blends its own prediction C with the above neighbor's prediction A over the top h/2 rows and then with the left neighbor's prediction L over the left w/2 columns. With the above weight a(r) of row r and the left weight l(c) of column c (64 outside the overlap or on an unavailable side), the blended prediction is

   B = (l·(a·C + (64 − a)·A) + 64·(64 − l)·L) / 4096

so the weighted error against the source S is

   4096·(S − B) = T − M·C,  with  T = 4096·S − l·(64 − a)·A − 64·(64 − l)·L  and  M = a·l.

The target T and the mask M depend only on the block, its source and its neighbors, so we form them once a block and cost every candidate prediction C against them. The cost of a candidate is

   cost = (Σ |T − M·C| + 2048) >> 12 + λ · rate

summed over the block's pixels, with the vector rate from the rate table. The weights are the AV1 ramps for overlaps of 4, 8 and 16 pixels:

.. list-table::
   :header-rows: 1

   * - overlap
     - weights from the block edge inwards
   * - 4
     - 39 50 59 64
   * - 8
     - 36 42 48 53 57 61 64 64
   * - 16
     - 34 37 40 43 46 49 52 54 56 58 60 61 64 64 64 64

Ranges
~~~~~~

Every weight lies in 33 to 64, so we store it as a 5-bit code (weight − 33). The target is largest with S = 255 and no neighbor, 4096·255 = 1,044,480. It is smallest with S = 0, both neighbors 255 and a = l = 39 at the corner pixel of an 8x8 block: −39·25·255 − 64·25·255 = −656,625. Both fit 21 signed bits. The mask reaches 64·64 = 4096 and needs 13 bits, so the target and the two codes (31 bits) are stored instead of target and mask (34 bits). This keeps the arithmetic exact in a 32-bit pixel slot, four pixels to a 128-bit word.

For one pixel |T − M·C| ≤ 1,044,480 + 656,625 = 1,701,105, under 2^21. A 32x32 block sums 1,024 of them, under 2^31, so the lane accumulators are 31 bits. After the rounded shift the distortion is at most 415,309. The rate of a vector is at most 2·255 and λ at most 255, so λ·rate ≤ 130,050 and every cost fits 20 bits with room to spare. The all-ones value 1,048,575 is kept for a candidate outside the window.

Front end
---------

The front end handles one block at a time, in the order of the block headers.

1. It accepts the two header beats of the source packet.
2. It waits until no pending block covers the block's neighbor entries (see block contexts below), reads the neighbors' motion (up to four above entries from the motion macros, up to four left entries from flops) and then marks the block's own entries pending.
3. It waits until the idle half of the target store is free, that is until the search has taken the previous block.
4. Source pass: each source beat of 8 pixels becomes two target words, T = 4096·S with the block's weight codes.
5. Blending passes: for each neighbor tile in the order of the interface document the neighbor prediction builder produces one row of 8 predicted pixels a cycle, and the target former reads the row's target words, subtracts the neighbor's term and writes them back. The target macro has one port, so a row of 8 pixels takes four cycles.
6. The block is then complete, and its parameters wait in the next-block slot for the search.

A side whose availability bit in the header is clear is skipped entirely: no motion entry is read, no patch is expected and its weights are 64. This is how the fetch side tells the unit about frame and tile edges. Each patch starts with a header beat naming the neighbor and the vector it was fetched at; a header that does not match the unit's own entry sets ``STATUS.PATCH_MISMATCH``, and the unit still predicts with its own entry's fraction. The patch is consumed in either case, so the stream stays framed.

A 16x16 block with both neighbors needs 34 source beats and four tiles of 12 beats. The source pass takes 64 cycles and the blending passes 128, so the front end finishes a block in about 250 cycles, well inside the 576 cycles of the search it overlaps.

Search algorithm and its loop
-----------------------------

A step costs the four diamond neighbors (up, left, right, down) of the current center over the whole block, N/P cycles for an N-pixel block. The four lanes of the cost array take 4 candidates by P pixels a cycle in raster order. The center then moves to the cheapest of the center and the four neighbors. A neighbor moves the center only if it is strictly cheaper, and among equal neighbors the first in the order up, left, right, down wins.

- The start position has no cost on the first step (its cost register holds the maximum), so step 1 moves to its best valid neighbor. Step 2 costs the start position again as a neighbor of the new center and returns to it if it is best.
- A candidate is costed only if the whole block at that position lies inside the context's 64x64 window segment. Others get the maximum cost and can never win.
- A block runs exactly STEPS steps (register field, 1 to 15, default 8). A step whose center does not move costs the same neighbors again.
- The result is the final center and its cost. The decision compares that cost plus the bias register with the plain-prediction cost of the start vector from the block header. If overlapped prediction is strictly cheaper, the result carries the final vector and its cost with the decision bit set. Otherwise it carries the start vector and the plain cost from the header with the decision bit clear, because that is the choice that was made. Both are kept per block and selected in the result register, outside the loop.

STEPS, λ, the bias and (in B0) the margin are copied into per-block registers when a block starts, so a register write never changes a block in flight. The rate table is read during a block. A rate-table write therefore waits for a cycle with no block running: while one waits, the search holds the next block back at the boundary for the cycle that the write needs. The boundary allowance below covers it, and a write is acknowledged within one block time even under continuous traffic.

Cycle plan
~~~~~~~~~~

From a step's last window read to the next step's first read is at most 9 cycles, and we use all nine. Cycle 0 is the cycle whose addresses the macros sample.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - SRAM access, read data registered beside the macros (window and target)
   * - 2
     - candidate fetch: byte alignment of three rows into 4 x P pixels; mask from the two weight codes
   * - 3, 4
     - mask times prediction and difference
   * - 5
     - absolute value and lane sum
   * - 6
     - accumulate; the last accumulation of the step completes
   * - 7
     - round, add λ·rate, force the maximum for a candidate outside the window; totals registered
   * - 8
     - rank: the cheapest neighbor by the tie order, registered with its cost
   * - 9
     - compare-select: the ranked neighbor against the center cost register; new center, next addresses to all eight macros

A step of an N-pixel block therefore takes N/P + 8 cycles, from its first read to the next step's first read. At P = 4 a 16x16 block takes 8 x (64 + 8) = 576 cycles for eight steps, and the block boundary may add at most 8, for 584. At P = 2 the same block takes 8 x (128 + 8) = 1,088 against a goal of 1,096.

The next-step addresses for all five possible centers, and the next block's first addresses, are computed during the step and registered. Ranking the neighbors a cycle ahead leaves one 20-bit comparator in the loop, the ranked neighbor's cost against the center cost register. Compare-select only picks one set: the loop is that comparator, a one-hot decode, an AND-OR mux with its fanout to eight macros and the wires, about 15 gate levels. Whether the loop picks a next-step set or the next-block set comes from the registered step count and a registered eligibility flag, at the last mux level. The next block is eligible when its target is complete, its window segment is loaded, the result queue is empty and no rate-table write waits.

The fill/read address mux in front of each window macro uses a select registered a cycle earlier. Fill is never granted in a compare-select cycle or the cycle after it, because the rows that the next step's first two groups read are not known before the compare.

Block boundary
~~~~~~~~~~~~~~

The target halves swap in the compare-select cycle that picks the next-block set, so the next block's first target read already goes to its own half. The result register takes the finished block's center and cost in that cycle, and the result queue (two entries) takes the decided result in the next. The finished block's context loses its loaded flag in the same cycle, which frees that half of the window for the next segment.

If the next block is not eligible, the search idles and starts it in the first cycle after it becomes eligible, with the same next-block set.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macros
     - kit cell
     - use
     - organization
   * - 8
     - fakeram7_128x64
     - window, 64 rows x 128 pixels
     - macro = 2 x (row mod 4) + word parity; word = 8 pixels; address = 8 x (row div 4) + (word div 2)
   * - 2
     - fakeram_256x128
     - target and codes, ping-pong
     - 256 words of 4 pixels x 32 bits; one block of up to 32x32 each
   * - 2
     - fakeram7_256x34
     - above-row motion, 4,096-pixel line
     - 512 entries of 8 pixels; entry e in macro (e mod 2) at address (e div 2)

The window holds 128 pixels a row. Context 0 owns columns 0 to 63 and context 1 columns 64 to 127, each as four pairs of words. A search cycle reads rows R − 1, R and R + 1, with R the center row plus the group's row. The six pixels that the four candidates need of a group lie in at most two adjacent words of different parity, so each of those rows reads both of its parity macros, six macros in all. The fourth row bank is free. A fill beat writes 16 pixels, an even and an odd word of one row, into the two macros of one bank; it is granted only in a cycle in which that bank is free. At 16x16 and P = 4 the search spends four cycles on each row, and a segment sent in row order then fills four beats a row in step with the free bank, so a full 256-beat segment takes about 300 of the 576 cycles.

Target words hold pixels in raster order, word i holding pixels 4i to 4i + 3 of the block, pixel k of a word in bits 32k + 31 to 32k. A pixel slot holds T in bits 20 to 0, the above weight code in bits 25 to 21 and the left weight code in bits 30 to 26; bit 31 is zero.

All three macro types have a typical view only. Their timing carries a 10% derate, and every figure that depends on them is an estimate.

Block contexts and ordering
---------------------------

A block's target needs its left neighbor's finalized motion, and in coding order the left neighbor is often the block just before it. The unit therefore keeps two block contexts, named in each block header. Each context has its own left-column motion (8 entries, one 64-pixel superblock column) and owns one 64-column half of the window. The fetch side alternates contexts, as it does for two tile columns, so each block's neighbors are final while the other context searches.

- Each block gets a 6-bit tag, its header count modulo 64 since reset (the first block after a reset has tag 0), which its result carries.
- Exactly one finalized-motion beat follows each result, in result order, and carries that result's tag. It writes the above-row entries under the block and the left-column entries beside it. A beat whose tag is not that of the oldest result still waiting for its beat is dropped and sets ``STATUS.FMV_DROPPED``.
- A block's own entries are the same entries that hold its neighbors' motion: the above-row entries over its columns and the left-column entries of its rows. The front end waits until no pending block covers any of them, reads the neighbors, and only then marks the block pending. The mark holds until the block's finalized-motion beat has been written, and the next header is taken only after the mark is set. A block therefore never waits on its own mark, and a block that shares entries with an earlier one always reads that block's final motion.
- Pending blocks are kept in a queue of up to 8, in header order, each with its context, column range and row range. A check covers the above-row entries of every pending block and the left-column entries of pending blocks in the same context, on both sides whatever the availability bits. With the queue full, the next block's header beats are taken but its lookup waits.
- A block's window segment ends with ``win_last``, which sets that context's loaded flag. The flag clears when the block's search ends. A ``win_`` beat for a loaded context is not written until that block's search has ended; it waits on the port or in the input buffer, so a segment never overwrites one that has not been searched.

Two adjacent blocks in one context therefore run one after the other. With the contexts alternating, the wait is only the turnaround of the finalized-motion beat, a few cycles into the other context's search.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.0 ns (0.9 ns in the 0.9 ns grade)
     - 10 ns
     - everything but the register port's request side
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register port request and acknowledge side

Resets
~~~~~~

Both resets are asynchronous at the pins and active low. Each passes a two-flop synchronizer of plain flops in its own domain and is then used synchronously, because the kit's scan flops have no asynchronous reset. Each domain's synchronized reset is synchronized again into the other domain.

- ``rst_n`` alone resets the whole ``clk`` domain: both pipeline stages, the loaded flags, the pending queue, the result queue, the register file (to the values in the interface document) and the core side of the register handshake. Stream ready outputs are low while the core is in reset. The motion line, the left-column motion and the window and target macros keep whatever they held, and a block reads them only after the fetch side has sent them again. The register port's request side sees the core in reset and forwards no request; a request that is waiting, or in flight when the reset comes, is performed once the core is out of reset. A write that the core performed before the reset reached it is lost with the register file, although its acknowledge may still arrive up to about 50 ns later, so software writes the registers again after a core reset.
- ``reg_rst_n`` alone resets the request side of the register port and, through its synchronizer, the core side of the handshake, which drops a half-done access. A write is either performed whole or not at all. The register file and all traffic are untouched.
- Integration rule: ``rst_n`` also restarts every stream of the fetch and mode-decision neighbor, each at the start of a block, with no beat left over from before the reset. The unit cannot tell a reset of the core alone from a reset of both, so it does not try to re-frame a stream. The first beat that it takes after the reset is a block header, a patch header, a segment's first beat or a finalized-motion beat of a result sent after the reset.
- The minimum low time of each reset is 4 ``reg_clk`` periods (40 ns), alone or together. That covers the two-flop synchronizer in each domain, one more cycle for a pin that changes just ahead of an edge and the crossing of each reset state into the other domain (two more flops of the slower clock). The longest pipeline is synchronously reset in one cycle, and clock-gated registers see the reset through the gate's enable.
- The reset leaves each domain two or three of its own cycles after the pin rises. A port offered a transfer in the first cycle after the reset ends takes it once its ready rises.

Modes
~~~~~

The unit has a functional mode ``func`` (``scan_en`` = 0) and a scan-shift mode ``shift`` (``scan_en`` = 1, both clocks at 100 MHz). Capture is checked by our own scan simulation, not by a third sign-off mode.

Clock gates (an integrated clock-gating cell with its test enable tied to ``scan_en``) are on the window fill data registers and on the target former's datapath. Each gate's enable is ORed with its domain's synchronized reset, and valid flags and control state stay on the ungated clock, so every register sees the reset.

Register accesses
~~~~~~~~~~~~~~~~~

Register accesses cross by a four-phase request/acknowledge. The request side registers ``reg_req`` and the held address, write enable and write data in ``reg_clk``. The core side synchronizes the request with two flops, performs the access, holds the read data in a ``clk`` register and raises its acknowledge, which two flops synchronize back. The read data is captured in ``reg_clk`` once the synchronized acknowledge is seen, and ``reg_ack`` rises a cycle later. The address, write data and read data are held stable by the handshake, so they cross as qualified data. Crossing paths are bounded by ``set_max_delay`` of one ``clk`` period.

Floorplan and clocking
----------------------

The core outline follows from the scan-ready netlist: cell area plus macro area at 52% utilization, 1.6:1 with the long edges north and south. The plan's estimate was about 8,000 um2 of cells and 6,448 um2 of macros (8 x 361.2, 2 x 1,404.5 and 2 x 375.1), about 27,800 um2, so about 211 x 132 um. At RTL freeze the measured netlist fixed the outline at 191.808 x 119.880 um (see RTL freeze below), and the floorplan script now takes it as an input.

- The window macros form a cluster in two columns of four, stacked by row bank. The even-word column's pins face east and the odd-word column's west, across a channel about 40 um wide that holds read capture, candidate fetch, compare-select and the next-address registers. The fill bus splits by parity, 64 bits up each column.
- The cost array sits east of the cluster. East of it the two target macros face each other across a narrow channel holding the ping-pong mux, and the target former lies below them near the ``patch_`` and ``src_`` pins.
- The two motion macros, the neighbor motion fetch and the register port lie west of the cluster. The result logic lies near the ``res_`` pins.
- Streams are on the south edge in the neighbor's pin order; clocks, resets, the register port and scan are on the west edge.
- Macros keep R0 or MY, with halos and blocked channel mouths. The ECO's cells need room beside the search control, so placement density there is capped.

One tree serves ``clk`` with the window macros' clock pins balanced against the search-control registers, and a small tree serves ``reg_clk``. Signals use M1 to M7, and M8 and M9 carry the power mesh. The static drop is judged with feed points on the M9 straps at a 50 um pitch for each rail, with 1.5 mW for each 128x64, 3 mW for each 256x128 and 1 mW for each 256x34 macro.

Scan and thresholds
~~~~~~~~~~~~~~~~~~~

Full scan uses eight chains balanced within 2%, stitched by location after global placement, with a lockup latch where a chain crosses from ``reg_clk`` to ``clk`` flops and no chain ending on a synchronizer's first stage. Cells are RVT and LVT, with SLVT only where timing needs it and at most 35% of cells.

Levels
~~~~~~

The design is one flat level, ``forktail``. The loop spans the search control and all eight window macros, so a partition boundary would cut it. With one level there is no hierarchy for flat timing to join, and sign-off times the flat layout directly.

RTL freeze
----------

The RTL is frozen at the RTL of commit 8c1c3a4. Every later RTL change needs a reason from a report, a review finding or a failing test. At the freeze the netlist and outline were:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 35,057 (6,727 flops), macros aside
   * - cell area after synthesis
     - 4,768.7 um2
   * - cell area with scan flops
     - 5,472.6 um2
   * - macro area
     - 6,448.3 um2
   * - core outline at 52% and 1.6:1
     - 191.808 x 119.880 um (22,993.9 um2, 444 rows)

The outline came from the scan-ready netlist, (5,472.6 + 6,448.3) / 0.52 = 22,925 um2, rounded to an even number of rows and whole sites: 444 rows of 0.270 um and 3,552 sites of 0.054 um. From the freeze on the outline is fixed, because the chip reserves its place and revision B0 keeps the macros and pins. The floorplan script takes 3,552 x 444 as its input, and the sign-off limits hold the die at 23,671.9 um2. The derivation stays as a check: the floorplan stage computes the starting utilization of the netlist it is given on that outline and fails if it is further from 52% than one pair of rows and one site of rounding change it (0.25 points). The frozen netlist gives 51.84%.

The requirements estimated about 50,000 cells. That estimate was off with P at the top of its range: trial synthesis at P = 4 measured 35,057 cells, so the planned size is corrected to the measured one, about 35,000 cells after synthesis and 39,000 after layout, with nothing padded and no function removed. The sign-off limits set 70,000 cells, twice the measured size, as a ceiling against a runaway netlist.

Revision B0
-----------

Revision B0 adds early termination: the search stops when no diamond neighbor beats the center by more than an 8-bit margin, ``SEARCH_CTRL.MARGIN``. The behaviour at the ports is in the interface document. B0 is built as an ECO on the routed A0 database, so its RTL change is chosen to touch as few registers as possible and to leave the loop's logic as it is.

RTL change
~~~~~~~~~~

The loop's one comparator already compares the ranked neighbor's cost with the register ``center_cost``. In B0 that register holds the bound max(C − MARGIN, 0) instead of the center cost C itself, so the comparator, the one-hot pick and the address mux are unchanged cells and the loop keeps one cycle with no exception.

- ``center_cost`` is set to the maximum when a block starts and loads the ranked cost on a move, both as in A0.
- A new register ``center_true_cost`` keeps C for the result. It is set to the maximum at block start and takes ``center_cost`` in the cycle after a move (``center_moved``). On the last step the result takes its cost in the compare cycle, so ``center_moved`` is not set there.
- The bound replaces ``center_cost`` three cycles after the move, long before the next compare-select. It is formed over two cycles from ``center_true_cost`` and the margin: the low byte's difference and borrow are registered in ``bound_low``, then the upper bits take the borrow and the result saturates at 0. The subtractor reads no loop register, so the loop's nets gain no load.
- The result register takes ``center_true_cost`` where A0 took ``center_cost``.
- Center-wins, the compare's no-move outcome, is the new termination term. It sets ``center_stayed`` for one cycle, which forces the step count to 1, so the step that compare-select has just begun becomes the last one, sets that step's group count to 0 and clears its four candidate flags. The step then reaches its totals with no further reads, the totals are all the maximum, the rank and the compare follow, the center stays, and the block ends through the same last-step path as in A0 (next-block take, target swap, result capture, loaded flag, fill slots), 8 cycles after the compare in which the center stayed. The reads that the abandoned step issued before are harmless, since the accumulators restart with the next block's first group.
- ``SEARCH_CTRL.MARGIN`` is a new 8-bit field in the register file (reset 0), read back in bits 23:16, and ``block_margin`` is its per-block copy taken at block start with STEPS, λ and the bias.
- The ID register's revision byte reads 0xB0.

With MARGIN = 0 the bound equals the center cost, so each step chooses as in A0, and B0 ends a block once the center stays. A0 would cost the same neighbors of the same center until STEPS, so the result is the same center and cost.

The change is 49 flops (the 20-bit true cost, the 9-bit low difference, four flags, the 8-bit margin field and its copy) and about 235 gates: the subtractor, the load selects, the step count, group count and candidate terms and nine read-data bits. The registers whose next state changes are ``center_cost``, ``result_cost``, ``step_count``, ``block_groups``, ``candidate_ok`` and bits 23:16 and 12 of the register read data. The compare-select loop keeps its cells: the ECO adds one gate to the compare's output (the two flags), and the loop closes with at least 40 ps of setup slack at SS.

ECO stage
~~~~~~~~~

The ECO is a make stage on the routed A0 database, in this order:

1. The B0 RTL and bench are the A0 files with the patches in eco/ applied, in a copy under build/.
2. Synthesis runs on the B0 RTL with A0's script and settings.
3. The A0 database is read with the parasitics that sign-off extracted for A0 (a copy without their date line), and its fill cells are removed.
4. A patch script matches the two netlists. Registers, macros and ports are matched by name, and every other net of the B0 netlist is matched to an A0 net by its value over random simulation of both netlists from the same register and port values, with patterns biased so that rare conditions such as an address decode or a borrow out of the subtractor occur. For each B0 register whose next state matches no A0 net, the script first tries to move one input pin of an A0 gate near its data pin to a B0 net, or to put one AND, OR or select gate in front of its data pin, and takes a move only if it gives B0's value there and changes no register that already agrees, on two independent draws. The rest, and each new register, get the B0 gates of their fan-in cones copied into the database down to the first nets that match. A0 gates left without a load are removed. The script simulates the patched netlist again and fails unless every register, macro input and output computes what B0's does. A random match is not a proof, so the patched netlist is then proved equal to the B0 RTL by the equivalence run, and the stage stops before placement on any other verdict.
5. New cells are placed beside the cells they connect to. A net that had under 150 ps of setup slack in A0 and that the patch taps gets one buffer at its driver in front of the new loads, so that its path sees one pin more.
6. New flops become scan flops. Each is clocked by the ungated ``clk`` tree, as in the B0 netlist (the stage stops otherwise), on the leaf nearest to it, where each new flop already on a leaf counts as 10 um more distance so that no leaf takes many. No clock buffer is added or moved. Each new flop joins a chain between two neighboring ``clk`` flops of that chain, never after a lockup latch, a ``reg_clk`` flop or a synchronizer's first stage, so no chain gains a domain crossing. The flops go to the shortest chains first, and the stage fails if the chains then differ by more than 2%.
7. Every A0 cell is locked while the new cells are legalized. The patch's nets are routed again (incremental global route, then detailed route) and extracted, and slew, setup and hold are repaired on the nets that the patch touched only, everything else being marked untouchable. The repair's cells are legalized and routed the same way, then fill and the GDS follow, as in A0.

The project's equivalence run proves the routed B0 netlist equal to the B0 RTL, and B0's own sign-off configuration holds everything outside the ECO's list to the A0 database. A script of our own counts the cells added, removed, moved and resized, fill, taps and decaps aside since the stage removes and refills them, and fails above 400.

B0 tests
~~~~~~~~

The B0 bench is A0's with the patch applied, and its model gains the margin. It adds these runs to A0's:

- margin 0 over the workload and the random traffic, where every result field equals A0's, in order, and no result comes later than the A0 RTL's (both RTLs under the B0 bench, the A0 side in an A0 mode, since the two revisions must see the same traffic);
- margins of 0, 1 and 255, a neighbor that beats the center by exactly the margin, and center costs at and below the margin, where the bound must saturate at 0 and not wrap;
- blocks whose start position is already best and blocks with no valid neighbor, where step 1 must not stop on a bound left from the previous block;
- termination at step 1, at the last but one step and at the last step, with STEPS of 1, 2 and 15, with the result 8 cycles after the compare in which the center stayed, and in a block that ends while the next block's target or window segment or a rate-table write waits, or whose end meets the next block's start;
- a MARGIN write during a block, which must only affect the next block, and a read back of MARGIN and the ID;
- B0's throughput run, which prints ``FIGURE block_cycles`` and ``FIGURE pixels_per_cycle`` as A0's does.

Speed grade 900
---------------

The 900 grade is the same block with ``clk`` at 0.9 ns (1.11 GHz) in func mode. RTL, bench, outline, pin order, macros, layers, scan, clock gating and margins are those of release 1.0, and so are the port budgets in picoseconds, so the block keeps 100 ps less of each port path. ``reg_clk`` and scan shift stay at 100 MHz. The macros' stated power scales with the clock to 1.67, 3.34 and 1.12 mW. Both revisions are built again, A0 from synthesis and B0 by the same ECO stage on the grade's A0 database, in ``build/900`` (``make GRADE=900``), and signed off by ``forktail_900`` and ``forktail_b0_900``. The 1.0 builds and their configurations stay as they are.

Starting point
~~~~~~~~~~~~~~

Sign-off timed the routed 1.0 layouts at 0.9 ns (``runs/release-at-900.rst``). A0 misses by 68.1 ps at 349 endpoints, and B0 by the same at 385:

.. list-table::
   :header-rows: 1

   * - class
     - A0 at 0.9 ns
     - B0 at 0.9 ns
   * - cost array
     - −68.1 ps, 136 endpoints
     - −68.1 ps, 138
   * - neighbor prediction
     - −65.4 ps, 79
     - −65.6 ps, 81
   * - target former
     - −61.2 ps, 39
     - −61.3 ps, 39
   * - macro write paths
     - −50.3 ps, 6
     - −50.4 ps, 6
   * - port paths
     - −35.8 ps, 58
     - −36.0 ps, 61
   * - search control
     - −34.3 ps, 22
     - −55.3 ps, 36
   * - compare-select loop
     - −18.9 ps, 9
     - −36.5 ps, 24
   * - register port crossing
     - +172.9 ps
     - +79.2 ps

Every datapath class misses by 35 to 70 ps, so the time cannot come from one class's fix.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 layout was repaired to a 1.0 ns target and stopped once that was met, so its datapaths carry RVT cells and small drives that a 0.9 ns target replaces. We measured each lever by building the grade with one of them left out and timing the routed result with sign-off (``runs/grade-900-a0.rst``). These builds used 1.0's power grid. The grid of the grade (below) moved the worst path by 9.3 ps on its own, so each lever's share is known to about 10 ps, not better:

.. list-table::
   :header-rows: 1

   * - build
     - worst setup
     - loop
     - SLVT
   * - release 1.0 layout at 0.9 ns
     - −68.1 ps
     - −18.9 ps
     - 0
   * - 1.0 netlist, layout repaired to 0.9 ns with SLVT
     - +28.8 ps
     - +65.0 ps
     - 6.2%
   * - 0.9 ns netlist, layout repaired to 0.9 ns without SLVT
     - +34.6 ps
     - +63.1 ps
     - 0
   * - 0.9 ns netlist, layout repaired to 0.9 ns with SLVT
     - +41.8 ps
     - +87.7 ps
     - 5.6%
   * - the same on the grade's grid, hold repaired to 15 ps
     - +26.8 ps
     - +92.3 ps
     - 6.7%

- Sizing and LVT on the late paths give most of it: with the same netlist and placement rules, repair aimed at 0.9 ns takes the worst path from −68.1 to +28.8 ps.
- The synthesis target of 0.9 ns gave 13 ps on the worst path (+41.8 against +28.8 ps) for 160 more cells (35,217 against 35,057 at 1.0 ns), which the outline's 52% absorbs.
- SLVT gave 7 ps on the worst datapath and 25 ps on the loop. The loop gets it because its addresses fan out to eight macros and every stage of the pick is on the critical path, so a faster threshold is the last lever once sizing is done. Layout repair swaps a cell to SLVT only on a path below its target, so SLVT stays on the loop and the datapaths that need it.
- The loop's cells stay in the channel between the two window macro columns, with the same density cap, and the macros keep their positions. The loop closes there with about 90 ps, which leaves B0's isolation buffers a wide margin, so no cell or macro is moved for it.
- No useful skew is used. Every class closes on a balanced tree, and skewing a leaf would move the port registers away from the mean arrival that their budgets count from and take hold margin at FF, which is the tightest figure.

Port paths
~~~~~~~~~~

The budgets count from the registers' mean clock arrival, 232 ps at SS. A fetch-side input keeps 900 − 450 − 30 = 420 ps from there, but the capture register's own clock can arrive up to 20 ps before the mean, and its setup takes about 18 ps, so about 366 ps are left for the input buffer, the wire and any logic. A result output keeps 900 − 400 − 30 = 470 ps for clock to output, the wire and the output buffer. The worst port path is ``src_valid`` into the source skid register's spare word (+35.7 ps in the first grade build), whose input also carries hold buffers for the FF corner. ``win_valid`` into the fill skid register follows. Neither needs a new placement.

SLVT share
~~~~~~~~~~

The limit is 35% of the cells. The grade's A0 has 6.7% (2,700 of 40,166 cells), and the cost array and the neighbor prediction builder hold about two thirds of them (``flow/slvt_by_module.py``, gates counted in the module of the first register they drive):

.. list-table::
   :header-rows: 1

   * - module
     - SLVT cells
     - share of the module
   * - cost array
     - 903
     - 9.7%
   * - neighbor prediction
     - 795
     - 10.7%
   * - target former
     - 399
     - 8.0%
   * - search control
     - 289
     - 5.7%
   * - window store, neighbor motion, register port, ports
     - 314
     - 2.3%

B0's repair adds no SLVT cell, since it repairs only the patch's nets, which are short. ``make check-netlist`` fails above 35%.

Hold at FF
~~~~~~~~~~

The ends with the least hold are not where the faster cells went, with one exception:

- Window macro write data (``fill_data`` into a macro's ``wd_in``), whose hold rests on the macros' typical-only view with its 10% derate.
- Scan links that start at an SLVT scan flop. Repair swapped 111 scan flops to SLVT, and SDFHx1's clock to output at FF is 27.6 ps in SLVT against 38.0 ps in RVT, so each swap takes about 10 ps off its own scan link.
- The register port's write data and the stream inputs, set by the ports' zero minimum delay.

With the 1.0 flow's 5 ps hold margin the grade build had +2.6 ps at a window macro's write data and 42 ends under 10 ps in sign-off. The grade therefore repairs hold to 15 ps (``HOLD_MARGIN``) after the clock tree and after global routing, and the ECO stage uses the same margin on its nets. That cost 765 cells and 5.7 ps of setup on the worst datapath, and gave +6.5 ps at the worst end in sign-off (a window macro's write data again) with 4 ends under 10 ps.

The port inputs' hold depends on the driver outside. Sign-off and the flow drive every port with a BUFx4, as the limits state, and give +8.9 ps at ``patch_data[50]``. The timing model that the top reads has no driver in it, since the top brings its own, and there the same input has −9.5 ps at FF: the BUFx4's own delay at FF is about 18 ps. The margin is the top's to keep with its driver and wire, and the hand-off notes say so. At 1.0 GHz the model's worst input hold was +2.1 ps.

Power and drop
~~~~~~~~~~~~~~

The own drop check gave 2.80% on VDD and 2.23% on VSS at 1.0 GHz. Dynamic power scales with the clock by 1/0.9, the macros' stated power too, so the drop should rise to about 3.1%, and the first grade build gave 3.08% on VDD with the 1.0 grid, over the 3% limit. SLVT leaks about 40 times as much as RVT at SS and 100 C (INVx1), but all the cells' leakage is under 2 mW of the 74 mW that sign-off gives, so it moves the drop little.

The drop lies mostly in the M1 and M2 rails and the vias between the M5 straps, whose pitch is 5.4 um. The grade places the M5 straps at 2.7 um (``M5_PITCH``), which halves the rail length to the nearest strap and doubles the strap copper:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 1.0 grid, grade cells
     - 3.08%
     - 2.37%
   * - M5 straps at 2.7 um
     - 1.54%
     - 2.04%
   * - M5 and M6 straps at 2.7 um
     - 1.28%
     - 1.82%

M5 at 2.7 um is kept. Its straps and their vias take 9.9% of M5's routing resource, 7.8% of M3's and 4.0% of M4's in the global router's count, and the routes stayed free of overflow. M6 stays at 5.4 um, since halving it as well gains little. M8 and M9 carry only power, as in 1.0, and keep their straps. Sign-off's own drop uses the workload's activity, which gave 1.21% at 1.0 GHz.

B0 at 0.9 ns
~~~~~~~~~~~~

B0 is built by the same ECO stage and patch on the grade's routed A0 database. The grade's netlists are new, so the patch matches them afresh, and B0's frozen list of removed gates comes from the grade's patch. ``make eco_patch`` fails while the configuration's list differs from the patch, so the list must be written again after any new synthesis. At 1.0 GHz the ECO changed 341 cells: 306 added (of which 12 isolation, 7 slew and 4 hold buffers) and 35 removed.

- Isolation buffers. The stage isolates every tapped net with under 150 ps of setup slack. That threshold is fixed in picoseconds, so more nets fall under it at 0.9 ns: on the 1.0 layout, 8 tapped nets at 1.0 ns and 43 at 0.9 ns. The grade's patch connects to 139 A0 nets, which bounds the buffers. On the first grade database 14 of them were under the threshold, and on the final one 16.
- Hold buffers. With the margin at 15 ps the stage may need more of them on its own nets. At 1.0 GHz it needed 4.
- The grade adds no function, so the rest of the count changes only with the patch's matching.

With 280 patch cells, 35 removed, 16 isolation buffers and up to 40 repair buffers the count stays under 400, and the grade's ECO changed 353 cells (279 patch cells, 16 isolation and 24 repair buffers, 34 removed). A database on which all 139 tapped nets fell under the threshold would break the limit, so the count is checked on every run. The loop loses about 10 to 18 ps to the isolation buffers. B0's loop closed at +79.8 ps in sign-off against A0's +92.3 ps. B0's bound path (``bound_low`` to ``center_cost``, −55.3 ps in the 1.0 layout at 0.9 ns) is among the touched nets, so the ECO's setup repair on those nets covers it, with SLVT allowed as in A0.

Spare cells and revision A1
---------------------------

From release 1.2 the base carries spare cells, so that a late fix can ship on new metal masks alone. A0 is built again with them in both grades and signed off on the same limits and outline. Revision A1 then delivers B0's early termination a second way, as a metal-only change of the 1.0 GHz base: its RTL is B0's with the ID register's revision byte at 0xA1, and it uses only spare cells and A0's own cells, joined by new metal and vias. B0 stays the all-layer route to the same function and is built again on the spare base in both grades by the same ECO stage. The 0.9 ns grade has no A1.

Spare mix
~~~~~~~~~

The mix follows what the early-termination change needs once it is mapped onto a small set of cell types. We synthesized B0's RTL with the logic library limited to the types below and ran the ECO patch against A0's routed netlist. The patch came to 391 cells: 124 AO22x1, 88 INVx1, 60 OR2x2, 49 flops, 39 AND2x2, 11 OAI21x1, 7 XNOR2x1, 5 AOI22x1, 3 NOR2x1, 2 AOI21x1, 2 OAI22x1 and 1 XOR2x1, with 20 A0 gates left without a load. The AO22 serves as the two-input select, since the kit has no mux cell. A0's ECO patch with the full library was 283 cells, so the smaller set costs about 40% more cells, which is the usual price of a spare mix.

The set is built from one unit of 33 cells, about two flops' worth of that patch plus the cells that a small fix elsewhere (a wrong decode, a missing enable, an inverted flag) and the timing repair of a metal change need:

.. list-table::
   :header-rows: 1

   * - type
     - per unit
     - use
   * - SDFHx1
     - 2
     - new register bits, already on a ``clk`` leaf and in a chain
   * - AO22x1
     - 5
     - selects and load enables
   * - INVx1
     - 4
     - polarity, and the Q of a QN-only flop
   * - OR2x2, AND2x2
     - 3, 2
     - enables and terms
   * - NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - decodes and small logic
   * - XOR2x1, XNOR2x1
     - 1 each
     - sums, compares, an inverted bit
   * - BUFx2
     - 2
     - slew repair and isolation of a critical net
   * - HB1xp67
     - 2
     - hold repair
   * - TIELOx1, TIEHIx1
     - 4, 1
     - four tie the unit's inputs low, each to at most 16 pins; the TIEHI is itself a spare constant

A unit's area is 3.53 um2. The set has 51 units: 20 on a grid over the core, and 31 in four clusters where B0's change lands (ten units at the compare-select operands, eight each at the result capture and the step sequencing, five at the register port's configuration registers). The cluster sizes follow the trial patch's demand near each. Its cells whose mean neighbor lies within 20 um of the search control's three clusters need 38 flops, 99 AO22, 68 INV and 47 OR2, which 20 units would only just cover (40, 100, 80 and 60). In a first A1 trial on 20 units the greedy choice left the bound's 12-bit chain to four grid units and its estimated slack at −10.5 ps, so those clusters have about 30% more, 26 units. Those near the register port need 24 AO22, 11 AND2 and 7 flops, which five units cover with the grid unit beside them. That is 1,683 cells (102 flops) and 180 um2, which raises the starting utilization by 0.78 points on the frozen outline, well inside the die-area goal, and the post-layout cell count by about 4%. Spares in the loop clusters are LVT, because a fix there meets the loop's timing, and the rest RVT. From the kit's SS Liberty at 100 C (the VDD pin's leakage) a unit leaks 344 nW in LVT and 50 nW in RVT, so the set leaks about 10.2 uW, 0.6% of the 1.67 mW that sign-off gives for A0's leakage. The set draws no switching current, since every input is tied and the flops hold a constant, apart from the spare flops' clock pins, 102 of about 6,800 sinks, about 1.5% more clock power.

Where the spares go
~~~~~~~~~~~~~~~~~~~

- The grid divides the core into 5 x 4 fields of 38.4 x 30.0 um and puts one unit at each field's center. A center that falls on a macro or its halo moves to the nearest free point beside it. Without moved centers, no point of the core is more than 19.2 + 15.0 = 34.2 um (Manhattan) from a cluster holding every type. The record gives the measured figure with the moved centers.
- The loop clusters are found by query, at the mean place of register groups of the search control after global placement: the compare-select operands (``best_cost``, ``center_cost``), the result and center capture (``result_cost``, ``center_vx``, ``center_vy``) and the step sequencing (``block_groups``, ``phase``, ``candidate_ok``, ``select_neighbor``). These lie in the channel's south mouth and below the odd-word window column, between the window macros and the rest of the search control. The termination select and the next-address sets higher in the window channel take no cell of B0's change, and two grid units lie in that channel.
- The register port cluster sits at the mean place of the configuration registers (``cfg_*``), where B0 adds its margin field.
- After A1 the grid units stay whole wherever A1 did not need them, and the record lists what is left of each type near each unit, which is what a later fix elsewhere has. Each grid unit holds one XOR2 and one XNOR2, so a wider compare must gather them from several units.

Spares are created after global placement, at their cluster points, and legalized with every other cell in detailed placement, so the channel's density cap around the compare-select is kept.

How they sit
~~~~~~~~~~~~

- Every spare input is tied low and every output is open. The spare logic cells and their tie nets are marked untouchable, so that no repair resizes, buffers or removes them.
- Spare flops take ``clk`` (the ungated tree) before the clock tree is built, so the tree builder puts them on its leaves, and ``scan_en`` before its buffer tree is repaired. Scan stitching then treats them as every other flop, by place, so they are in the chains from the start and the chains stay balanced within 2%. A metal change that uses a spare flop takes its data pin off the tie and its QN to the new loads: its clock leaf, its place in the chain and the tree's cells, places and sinks stay as they are.
- The flops are marked untouchable with the rest, except while the tree is built, since the tree builder refuses to connect an untouchable sink. Left free from global placement on, one spare flop was upsized by the electrical repair and the loop clusters' LVT flops swapped to RVT, so ``make check-netlist`` counts the spares by type.
- A spare flop's data pin is tied, so it holds 0 (QN at 1) in functional mode and has no timing path there, and the equivalence runs see a register that nothing reads.

Revision A1
~~~~~~~~~~~

A1's RTL is B0's with the revision byte at 0xA1, as a patch in ``eco/`` applied after B0's. Its bench is B0's bench with that ID. A1 is a make stage on the routed and filled 1.0 GHz A0 database with spares, in this order:

1. Synthesis runs on A1's RTL with A0's script, the logic library limited to the spare types and flops mapped as in A0. This netlist is A1's ``files.synth``.
2. The B0 patch script matches it against A0's netlist as for B0 and writes the patch: new flops, new gates of spare types, and A0 gates left without a load.
3. Each new flop takes the nearest free spare flop, and each new gate the nearest free spare of its type, whatever its threshold, in the order of the patch from the registers outward, nearest meaning closest to the mean place of the cells the gate already connects to. The stage fails if a type runs out.
4. A0 gates that the patch leaves without a load stay in place and keep every connection, so a dead cone's inner nets stay driven and only its last output loses its load. An A0 input pin that the patch took off its net and did not connect again goes back to its old net. A0 nets that had under 150 ps of setup slack and that the patch taps get a free spare BUFx2 in front of the new loads, the one nearest the net's driver, as B0's stage does with a new buffer. An A0 net that takes four or more new loads gets the spare BUFx2 nearest those loads in front of them, since A0's repair sized its driver for its own loads alone (in a first trial, 47 new loads on an ``INVx1`` behind ``start`` gave 585 ps of slew).
5. Only nets whose pins change lose their wires. They are routed in a scratch session in which every other net is held as fixed wiring, and their new wiring is spliced into the patched database, so no other net, clock nets included, changes. A violation that three more routes of the nearby patch nets cannot clear comes from a spare's pins in a crowded spot: the spares on it are passed by and the patch is laid again, up to three times.
6. The routed result is extracted and timed. A hold miss at FF gets free spare HB1xp67 or BUFx2 cells in front of its end, and a slew miss a spare BUFx2, nearest first, and the nets they touch are routed again the same way. Nothing else repairs.
7. Fill, taps and every cell stay where they were. The GDS, netlist and parasitics follow as for A0.

The stage never adds, removes, moves or resizes a cell, so sign-off's ``[frozen]`` table for A1 keeps ``base_layers`` (the same cells in the same places, fill too) with the clock tree, pins, pin order, outline and ports, started from A0's final layout. A1's own count reports cells added, removed, moved and resized (all zero), spares used by type against those present, and nets routed again, none of them a clock net.

The revision byte
~~~~~~~~~~~~~~~~~

Synthesis folds the ID constant into the read-data select, so A0 holds no cell for the revision byte. 0xA0 and 0xA1 differ in bit 8, so A1's patch changes the next state of ``core_rdata[8]``: a read of the ID index (0) now gives 1 there. It is one more endpoint of the same patch, mapped onto spares beside the register port, in the same way as B0's 0xB0 changes bit 12.

The loop in A1
~~~~~~~~~~~~~~

B0's all-layer ECO closed the loop at +63.5 ps at 1.0 GHz with its isolation buffers placed at the drivers of the tapped nets. A1 reaches its buffers where the spares are. The compare-select cluster sits at the mean place of the operand registers, which lie within about 10 um of one another, and the trial patch taps five loop nets whose nearest spare BUFx2 lies 2.5 to 9.4 um from the driver. Four of those drivers are INVx1 in LVT at 4 to 5 ps/fF, and at about 0.2 fF/um of M2 to M4 wire plus 0.6 fF for the buffer's pin the wire costs 5 to 7 ps more than B0's buffers at the drivers. The loop keeps about 56 ps of A0's 81 ps, and A1 must close it with at least 40 ps, as B0 did.

The bound's second cycle is the tightest of the other changed paths: ``bound_low`` through up to 15 new gates to ``center_cost`` had +44.7 to +54.3 ps in B0's sign-off, and ``candidate_ok`` +58.2 ps. Those paths must find their gates in one cluster. With the search control's clusters sized to the patch, the assignment above keeps a chain of new gates beside the cells it started from. Before routing, the stage times every end that the patch touched at SS with estimated wires and fails on a negative slack there. Spread over the grid, the same chain would take over 300 um of wire, some 200 ps or more at SS. Slew and setup have no repair in A1 other than spare buffers, so the estimate is read before routing and sign-off has the final word.

Hold in A1
~~~~~~~~~~

No spare flop changes its clock leaf and no clock cell is touched, so the hold of every A0 path stays as it was, but for coupling: B0's new wires beside held tree nets delayed the skid registers' clock by up to 0.7 ps, and A1 lays about three times B0's wire. The 15 A0 hold ends under 10 ps are read again in A1's sign-off, with 1 ps allowed for this. The new ends are the spare flops' data pins, fed through at least one spare gate from ``clk`` registers of the same tree, and the changed A0 registers, whose data now passes the patch's gates. At FF a flop's clock to output is 31 to 40 ps and a gate 5 to 10 ps, against 8 ps of uncertainty, so a new path from a register on the same or a nearby leaf needs no repair. A path from a far leaf with up to 14 ps of skew could; each HB1xp67 gives 15 to 19 ps at FF, and the set has 102 of them, two in every unit.

B0 on the spare base
~~~~~~~~~~~~~~~~~~~~

B0 is built by the ECO stage above on each grade's new A0 database. The patch script passes by the spare flops, which hold a constant and have no counterpart in B0's netlist, and the stage has three changes.

- Clock nets are held. At 1.0 GHz the router re-routed ``clknet_0_clk`` although the patch never touched it. The stage now routes in the scratch session with every clock net held as fixed wiring except the leaf nets that gain a new flop, and compares each clock net's wiring with A0's afterwards, failing on any other change. The stage's count lists the nets routed again outside the patch, clock nets by name.
- Scan enables. A new flop's enable joins the enable net of its neighbor in the chain, which the stage's repair does not see, since ``scan_en`` is held by case analysis. An enable net that takes three or more new flops drives them through one buffer placed among them.
- Port registers' hold. A new flop adds a pin and some wire to its leaf, which delays that leaf by 1 to 2 ps. Registers that capture an input port have their hold at FF set by the ports' zero minimum delay, so the stage never hangs a new flop on a leaf that clocks one of them. The stage finds them through the timer's fan-out from the stream input ports: on the spare base at 1.0 GHz, 772 registers on 9 leaf nets of the ungated tree, which it refuses. The review, tracing the earlier base its own way, counted 41 of 130 leaves and found the next allowed leaf at most 4.4 um further than the nearest. The stage's penalty of 10 um for each flop already on a leaf keeps any one leaf from taking many.

Power recovery
--------------

After release 1.2 a low-power derivative is built beside the released revisions. It keeps A0's function cycle for cycle, the outline, pins, floorplan, spare set and every 1.0 GHz limit, and must bring sign-off's power on the workload from 66.5 mW to 55 mW or less. Its configurations are ``forktail_lp`` (A0) and ``forktail_b0_lp`` (B0 by the same ECO stage), on the locked limits of the same name. There is no 0.9 ns build and no A1 of the derivative.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's power table and activity for release 1.2's A0 at 1.0 GHz (run ``signoff-a0-spares``, layout of commit 2e8eb66, which a clean build of this commit gives again), split by instance name and cell kind.

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - of which
   * - window store
     - 23.8
     - eight window macros 21.5 on their clock pins; read capture 0.54, input buffer 0.28, fill data 0.09
   * - neighbor motion fetch
     - 6.7
     - two line-motion macros 5.4; left-column store 0.49, line and left motion registers 0.25
   * - target former
     - 6.2
     - two target macros 5.4
   * - top level
     - 5.9
     - the clock tree 2.8, repair and hold buffers
   * - cost array
     - 1.6
     -
   * - search control
     - 1.0
     -
   * - neighbor prediction builder
     - 1.0
     - tile buffer 0.57, filter 0.16
   * - register port
     - 0.2
     - rate table 0.12
   * - spare cells
     - 0.1
     - the 102 spare flops' clock pins
   * - stated macro figures
     - 20.0
     - fixed, added by sign-off
   * - total
     - 66.5
     -

By kind: the macros' clock pins 32.3 mW, their other pins 0.1 mW and leakage 1.5 mW, flops 6.7 mW (6.3 of it internal, mostly on the clock pins), the clock tree 2.8 mW, other logic 3.1 mW and the two clock gates 2 uW. Leakage is 1.7 mW in all, nine tenths of it in the macros.

- The macros' Liberty views charge 1.345 pJ on each clock edge, rising and falling, whether the macro is accessed or not. That is 2.69 pJ a cycle, or 2.69 mW per macro at 1 GHz, and 32.3 mW for the twelve. No macro clock is gated in A0.
- A macro's chip enable is high in 0.3% of the workload's cycles for a line-motion macro, 57.5% for a target macro and 76.6% for a window macro. In a search cycle three of the four window banks are read, all four around a compare-select, and a fill beat writes the fourth.
- A flop draws about 0.96 uW at 1 GHz on its clock pin whether its data changes or not (a spare flop, whose data never changes, draws that much). The fill data flops behind A0's fill gate draw 0.72 uW, so sign-off credits a gated clock through the workload's activity on the final netlist. Their gate is open in about 44% of the cycles and their data changes with every fill beat, so that figure does not show how much of a flop's power is on its clock pin. The bank savings below assume the whole 0.96 uW for cycles in which the gate is closed, and the derivative's first layout checks that against sign-off's table before any layout recovery is counted.
- The stated macro figures (1.5, 3 and 1 mW per macro, 20 mW in all) are fixed.

Savings
~~~~~~~

A gated macro's clock pin toggles only in cycles whose gate is open, so a macro gated exactly by its chip enable keeps 2.69 mW times its duty.

.. list-table::
   :header-rows: 1

   * - measure
     - saving (mW)
     - derivation
   * - line-motion macros, one gate each
     - 5.36
     - 2 x 2.69 x (1 - 0.003)
   * - target macros, one gate each
     - 2.29
     - 2 x 2.69 x (1 - 0.575)
   * - window macros, one gate each
     - 5.04
     - 8 x 2.69 x (1 - 0.766)
   * - register banks that load rarely (table below)
     - 1.53
     - flops x 0.96 uW x (1 - duty), less the gates' own 3 uW each
   * - clock tree below the bank gates
     - 0.5
     - leaf buffers behind a closed gate stop too; the tree draws 2.8 mW over about 6,900 sinks, 0.4 uW a sink, and about 1,770 sinks go behind bank gates
   * - the macro gates' own power
     - -0.1
     - 12 ICGx8DC cells clocked every cycle, about 8 uW each
   * - total
     - 14.6
     - 66.5 - 14.6 = 51.9 mW, 3.1 mW under the goal

Layout recovery (below) comes on top and is kept as the margin's reserve. Without the window macros' gates the total would be 9.6 mW and the derivative would miss the goal, so the window gates are the one measure that the goal cannot do without.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the twelve macros gets its own gate inside its wrapper, with the macro's chip enable ORed with the synchronized reset as the gate's enable and ``scan_en`` as its test enable. One gate per macro rather than per bank pair keeps each gate beside its macro's clock pin: the two macros of a window bank face each other across the 40 um channel, and a shared gate would need a gated net across it.

A macro gate drives one clock pin of 25 fF and the tree builder gives a net with one sink no tree, so the gate itself must keep the edge sharp. The kit's ``ICGx1`` there gives 289 ps of slew and 192 ps of delay at SS, against the 60 ps clock slew limit, while ``ICGx8DC`` gives 40 ps and 44 ps. The macro gates are therefore ``ICGx8DC`` (a parameter of ``clock_gate``), and the bank gates, which get a tree of their own behind them, stay ``ICGx1``.

The enables and the cycle in which they are known:

- Window macros: ``rd_bank_en`` of the bank or its ``fill_we``. Both are registers. ``rd_bank_en`` is set a cycle ahead by the step sequencing, with all four banks enabled in the compare-select cycle and the cycle before it, because the next step's rows are not known until the pick. ``fill_we`` follows a grant that ``fill_allow`` made a cycle earlier, and no fill is allowed around a compare-select. The gate's enable is therefore known from the start of the cycle in which the macro's clock edge is gated.
- Target macros: the read enable and half (``tgt_rd_en``, ``tgt_rd_half``, registers of the search control) or the front end's write enable for the half it fills, formed from the front end's state registers.
- Line-motion macros: ``line_enable``, formed from the neighbor motion fetch's registers.

The loop's budget
~~~~~~~~~~~~~~~~~

The loop runs from the ranked cost and center registers through the compare, the pick and the AND-OR address mux to the window macros' address pins, and A0 closes it with 75.3 ps at SS. Two things could cost it.

- An enable taken from the pick. A gate that followed the read enables exactly in the compare-select cycle would put the per-bank decode of the pick, about two gate levels (20 ps), the gate's enable setup (about 60 ps at SS for the kit's gates) and the gate's own clock delay (44 ps for ``ICGx8DC`` at SS, since the enable must be set up at the gate's clock pin, upstream of the macro's) into the loop's one cycle: over 120 ps against the 75.3 ps that A0 keeps, so the loop would fail. The design never does this, because ``rd_bank_en`` is a register that already enables all four banks in the compare-select cycle and the cycle after it. The coarser choice costs 2 x 2 x 2.69 mW x 1/72, about 0.15 mW, since the unread bank's two macros are clocked needlessly in those two cycles of each step.
- A coarser enable still, such as a step in progress or a fill granted, would keep the window macros clocked in about 98.6% of the workload's cycles (576 of 584 per block) and save 0.3 mW instead of 5.04 mW. The derivative would then reach about 56.5 mW and miss the goal, so we keep the exact registered enable.
- The clock arriving through a gate. The macro's clock pin now lies behind an ``ICGx8DC``, 44 ps at SS and about 20 ps at FF. The tree builder sees the gate's clock pin as the sink and balances it with the registers, so left alone every macro pin would arrive a gate's delay after the search-control registers, where A0 had them level (243.1 ps against 243.6 ps in release 1.0's report). A macro clock that arrives d later gives the loop's address setup d more and takes d from the read data's launch to the capture registers, which has several hundred ps in hand (the macro's 218 ps clock to output and a short wire into a register beside it), and d from hold at FF on every macro input, about 950 pins that already need 50 ps each. The plan holds the gated macro pins within 10 ps of the search-control registers' mean at SS, and ``make clock-report`` gives each macro type's insertion and skew. Each macro gate is set beside its macro's clock pin before the tree is built, so that its gated net is a few microns long. Where a gated pin still came more than 10 ps late, the fix would be to hang that gate's clock pin on the tree net one buffer above its leaf, about a buffer's delay (30 to 40 ps at SS) earlier. On the derivative's first layout the tree builder put the gated pins within 8 ps of the registers without it (the window macros at 246.8 ps, the target macros at 251.0 ps and the line-motion macros at 244.7 ps, against 243.2 ps at the search-control registers), so no gate is moved.

Register banks
~~~~~~~~~~~~~~

A bank gets a gate when it shares one load condition and the gate saves at least 25 uW on the workload, that is when flops x (1 - duty) is 30 or more after the gate's own 3 uW. The load condition stays in the registers' code, so a clock edge that comes while another part of the bank's condition is false still holds the value. Valid flags, state and every register with a reset value other than the rate table's stay on the free clock.

The load duties come from the workload on the released RTL, counted at each bank's load condition. A bank's flops draw 0.88 to 1.06 uW each on the free clock in sign-off's table.

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - load duty
     - saving (uW)
     - gate
   * - prediction tiles (``tile_pixels``)
     - 648
     - 5.9%
     - 536
     - yes
   * - left-column motion store (``left_store``)
     - 544
     - 0.17%
     - 489
     - yes
   * - filter sums (``filter_sums``)
     - 176
     - 4.3%
     - 157
     - yes
   * - window input buffer, second entry (``tail_beat``)
     - 138
     - 0.8%
     - 140
     - no (below)
   * - line motion registers (``above_motion``)
     - 136
     - 0.14%
     - 124
     - yes
   * - rate table (``rate_table``)
     - 128
     - 0% (register writes only)
     - 123
     - yes
   * - left motion registers (``left_motion``)
     - 136
     - 0.13%
     - 121
     - yes
   * - window read capture, per bank (``capture``)
     - 128
     - 66%
     - 46
     - no
   * - window input buffer, first entry (``head_beat``)
     - 138
     - 44%
     - 79
     - no
   * - prediction output, patch and source skid registers
     - 64 to 74
     - 0.5 to 6.6%
     - 55 to 64
     - no

A gate is worth its place in the tree when it saves 100 uW or more, 0.2% of the goal: below that, each gate adds a branch to the tree for less than the rounding of sign-off's figure. The smallest bank worth one is the rate table, 128 flops. The window buffer's second entry passes that bar but stays on the free clock: its load comes from the ``win_valid`` port, so a gate would end a port path at the gate's enable, whose setup at SS is about 60 ps against a flop's 18 ps and whose clock comes before the flops', and its 138 flops capture ``win_data``, whose hold at FF (+10.4 ps in A0) moves with any change of their clock. That leaves six bank gates, 1.53 mW after the gates' own power, and with the twelve macro gates 18 new gates, 20 in all with A0's two. The banks left out would add about 0.7 mW over twelve more gates and are the reserve if the layout falls short.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

- Gates sit beside what they clock: each macro gate at its macro's clock pin, each bank gate at the mean place of its bank. The tree builder takes the gate as a sink of the ``clk`` tree and builds a subtree behind each bank gate. A macro gate's net has one sink and no tree.
- Insertion. The gated macro pins lie within 10 ps of the search-control registers, which launch the loop, as above. The bank gates' subtrees add the gate's delay to their registers, which are off the loop.
- Hold at FF on the macro inputs. The macros ask for 50 ps of hold at every corner. A gated pin within 10 ps of the registers' mean keeps the hold repair that A0 has; a later one needs more buffers, which the tree stage's hold repair adds.
- Scan. Each gate's test enable is ``scan_en``, so in shift mode every gated clock runs and the chains shift through the gated banks as through the others. The macros are clocked in shift as in A0, where their clocks are free, and their contents are not observed. In capture (``scan_en`` low) the gates follow their functional enables, so a capture cycle clocks a bank or macro only where the scanned-in state enables it, which the test program must allow for, as for A0's two gates. Our scan simulation checks shift through every chain.
- The spare set is kept as in A0: its flops stay on ``clk`` leaves of the free tree.

Layout recovery
~~~~~~~~~~~~~~~

Once the RTL measures are in and the derivative's layout meets timing, we read sign-off's power table again and recover only where a report shows the gain: cells on paths with setup slack to spare swapped from LVT to RVT, oversized repair buffers downsized, and clock-tree buffers sized down where the tree's slew limit allows. Each is judged on sign-off's power and slack, and none is applied to the compare-select loop, which keeps at least 40 ps for the ECOs. On the derivative's first layout sign-off gave 51.8 mW, within 0.1 mW of the estimate above, with the cells' own leakage at 0.15 mW and their logic at 2.9 mW, so no recovery was worth its change of timing and none was applied (``runs/lp.rst``).

Idle power
~~~~~~~~~~

Sign-off's figure is the workload's. We also give the idle power, with the clock running, both resets released and no block in flight, as the project's own figure for the base and the derivative: ``make idle-power`` simulates the final netlist idle for 2,000 cycles after reset, reads the last 1,000 cycles' activity with the final parasitics at SS and reports the power by unit and kind, with and without the macros' stated figures. In the base the idle power is mostly the twelve macros' clock pins and the free flops; in the derivative every macro gate is closed and the bank gates with it.

How the released revisions stay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is the released RTL with the patch ``eco/lp.patch``, applied by make to a copy in the derivative's build folder, as B0's patch is. Released RTL, scripts and settings are untouched, so A0, B0 and A1 at 1.0 GHz and A0 and B0 at 0.9 ns rebuild with their layouts byte for byte those of release 1.2. B0 on the derivative applies B0's patches after ``eco/lp.patch``.

B0 on the derivative
~~~~~~~~~~~~~~~~~~~~

B0 is built on the derivative's routed A0 by the same ECO stage and patch, within 400 cells, with clock nets held but the leaves that gain a flop. A new flop must join a leaf of the free ``clk`` tree, never one behind a bank gate, whose enable would stop it in cycles in which it loads. The stage takes only leaves that trace back to the ``clk`` port through tree buffers alone, so a leaf behind any gate is never a candidate. B0's new registers load on the search control's own conditions, which no bank gate follows. The loop keeps its margin as on the base, since the patch's operand register and the termination OR are the same and the gated macro pins are balanced as before.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked bench runs unchanged on the derivative's RTL, and its outputs are compared cycle for cycle with the frozen-spec RTL on the workload and the random runs, as for every earlier RTL change. Coverage and the mutant check run on it in its sign-off.
- A gate check bound into the bench asserts, in every run, that each gate passes the clock edge of every cycle in which its macro's chip enable is high or its bank loads, by the released RTL's own load conditions. Its fault run closes one gate in such a cycle and must fail.
- Equivalence proves the derivative's final netlist against the derivative's RTL, with the gates compared as cells, and B0 on the derivative against B0's RTL on the derivative.
- ``make check-netlist`` counts the clock gates (20), and ``make clock-report`` gives the insertion and skew of the gated macro pins by macro type.

Compact outline
---------------

After release 1.3 the low-power derivative is laid out again on a smaller die for a cost-down of the chip's floorplan. The compact derivative keeps the derivative's RTL (the released RTL with ``eco/lp.patch``, cycle for cycle as A0), the pin order, the twelve macros, the spare set, every 1.0 GHz limit and the 55 mW power goal. The die must be at most 17,750 um2, 75% of the released 23,671.9 um2, still 1.6:1 with the streams on the south (long) edge and clock, register port and scan on the west edge. Its configurations are ``forktail_compact`` (A0) and ``forktail_b0_compact`` (B0 by the same ECO stage) on the locked limits ``forktail_compact.limits.toml``. It is built by ``make DERIVATIVE=compact`` in ``build/compact`` and signed off by ``make signoff-compact``. There is no 0.9 ns build and no A1 of it. The released layouts and the derivative on the released outline stay as they are.

The figures below come from the derivative's release build (release 1.3, commit 7d53329; runs ``signoff-lp-a0-record`` and ``signoff-b0-lp-record``) unless a run is named. The compact attempts are the rows ``compact-*`` of ``runs/runs.csv``, and ``runs/compact.rst`` keeps their record.

Outline
~~~~~~~

The floorplan derives the outline from the scan-ready netlist as the released one did, with each flop counted at its scan twin's area, at a starting utilization of 70% and 1.6:1 in whole pairs of rows and whole sites. The outline is then an input of the floorplan script, which checks the derivation against it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - cells of the derivative's netlist
     - 5,415.1 um2
     - the floorplan stage's own count on the derivative (``build/lp/floorplan/outline.txt``)
   * - macros
     - 6,448.3 um2
     - 8 x 361.2 + 2 x 1,404.5 + 2 x 375.1
   * - core at 70%
     - 16,947 um2
     - (5,415.1 + 6,448.3) / 0.70
   * - rows
     - 382
     - 2 x round(sqrt(16,947 / 1.6) / 0.54)
   * - core
     - 165.024 x 103.140 um
     - 3,056 sites of 0.054 um by 382 rows of 0.270 um, 1.6000:1
   * - die
     - 167.184 x 105.300 um, 17,604.5 um2
     - the core with 1.08 um on every side, 74.4% of the released die
   * - starting utilization
     - 69.70%
     - (5,415.1 + 6,448.3) / 17,020.6, within the 0.39 points that one pair of rows and one site of rounding give
   * - with the spare set
     - 70.76%
     - 180 um2 of spare cells more

A utilization of 71% would round to 378 rows and 69% to 384 rows, whose die (168.048 x 105.840 um, 17,786 um2) is over the ceiling. The floorplan stage computes the starting utilization and fails when it lies further from 70% than the rounding allows.

The derivative's final layout uses 6,026 um2 of cells, tree and repair buffers outside the macros and 119 um2 of taps. The rows left beside the macros' 2.16 um keep-out are about 8,630 um2, so cells and taps fill about 71% of them, against about 43% on the released outline.

Macros
~~~~~~

The arrangement keeps the released one, because every reason for it stands: the loop wants the window macros around the compare-select, the fill bus and the target former's source stream come from the south, and all three macro types have their pins on one edge (M4, the full height of the west edge as drawn, clock at the top). Every macro stays at the north edge of the core, so that no row piece too short for a tap is left above it, in R0 or MY as before. A macro's y is a multiple of the M4 pitch (48 nm), which puts its pins on the tracks and its top 12 nm under the core's edge.

Turning a macro by 90 degrees would put its M4 pins on a horizontal edge, where M4, itself horizontal, can reach them only along the edge. Splitting the window cluster into two rows of four would double its channels and put half the window macros twice as far from the compare-select. Neither is done. The price of the lower core is the south strip, sized by area below.

The widths left for logic are set by the register column (8 um), the window channel (30 um) and the target channel (16 um). The rest, 35.2 um, is split 0.4 and 0.6 between the column west of the cluster and the one east of it, as on the released outline.

.. list-table::
   :header-rows: 1

   * - region
     - x (um, west edge)
     - width (um)
     - orientation
     - holds
   * - register column
     - 1.08
     - 8.0
     - (rows)
     - the register port behind the west pins, the reset synchronizers
   * - line motion, two stacked
     - 9.08
     - 8.93
     - MY, pins east
     -
   * - west column
     - 18.01
     - 14.09
     - (rows)
     - the neighbor motion fetch
   * - window, even words, four stacked (bank 0 at the top)
     - 32.10
     - 16.72
     - MY, pins east
     - faces the window channel
   * - window channel
     - 48.82
     - 30.0
     - (rows)
     - read capture, candidate fetch's window side, the compare-select and next-address registers, the loop's spare clusters
   * - window, odd words, four stacked
     - 78.82
     - 16.72
     - R0, pins west
     - faces the window channel
   * - east column
     - 95.54
     - 21.13
     - (rows)
     - the cost array and the target former's datapath
   * - target, half 0
     - 116.66
     - 16.72
     - MY, pins east
     - faces the target channel
   * - target channel
     - 133.38
     - 16.0
     - (rows)
     - the ping-pong write and read muxes
   * - target, half 1
     - 149.38
     - 16.72
     - R0, pins west
     - at the east edge of the core

The window stack is 4 x 21.6 um with three gaps of 0.48 um (the lowest pins lie 48 nm above a macro's edge, closer than M4's 72 nm spacing to the macro below), 87.84 um, so the cluster's south edge lies at y = 16.32 um and the south strip under it is 15.2 um high, 13.1 um of rows beside the keep-out. Under the target macros (84 um) the strip is 19.1 um and under the line-motion stack 18.6 um.

The regions must hold the cells by area, not only by height. On the derivative's released layout 48% of the cell area sat below the window cluster, where the compact strip has about 2,440 um2 of rows, so the strip cannot take what it took there and the columns must take more. We size each region at the same fill, about 70%, and judge it on the layout: the compact attempt ``compact-5`` had 1,721 um2 in the strip, 1,683 um2 in the window channel (74% of its rows), 1,063 um2 in the east column (75%), 632 um2 in the target channel (64%), 576 um2 in the west column (67%) and 342 um2 in the register column (69%).

- The loop. The compare-select's operands are placed by the timing-driven placer. On the compact layout ``center_cost`` sits at (55, 52) and ``best_cost`` at (56, 88) um, inside the window channel, where the derivative's released layout had them south-east of the cluster at (117, 23). Bank 0 is at the top of the stack. The loop's farthest address pins, bank 0's at about (49, 103), lie about 52 um from ``center_cost``, against about 143 um of wire on the derivative's worst loop path. The loop also carries hold buffers, because the window macros ask for 50 ps of hold on their address pins (13 of the 56 window address pins were driven directly by a hold buffer on the derivative), and shorter wires ask for more of them. The loop is therefore judged on the routed layout with its hold repair (``make loop-report``), and B0's ECO keeps its 40 ps gate.
- The fill bus. ``win_data[0:63]`` (the even word) lies at x = 52.8 to 80.3 um, under the channel, and ``win_data[64:127]`` at x = 80.7 to 108.3 um, under the odd column and the east column. The window input buffer (``head_beat``, ``tail_beat``) sits in the strip under the channel (means at y = 14 and 10 um on the compact layout), and each half goes north through the channel to the four pin fields of its column, 90 um at most. The fill data is registered at the buffer and again in the macro, so these wires have a whole cycle.
- The target former sits in the east column and the strip under the target macros, below the ``src_`` pins (x = 139.2 to 166.7 um). Its write data reaches both halves' pin fields in the target channel from the south, and candidate fetch reads both halves across the channel and over half 0 on M5 to M7 into the cost array west of it. At 16 um the channel keeps 11.7 um of rows between the keep-outs.
- Channels and halos. Rows keep 2.16 um (8 rows) from every macro, as on the released outline, so the tap cells keep their halo and the pin fields their access. The mouths of the window and target channels are capped at 50% density over 6 um above and below the macros' south edge, so that wires find room there. The released outline also capped the window channel's rows at 60% to leave room for the ECO. The compact outline does not, because the channel's 2,260 um2 of rows are needed for logic (``compact-0``: with the cap the placer's minimum feasible density was 76%) and because the ECO's room is beside the loop's registers and spare clusters, counted below.

Pins
~~~~

The 382 stream pins lie on the south edge in the neighbor's order, spread evenly on M5, 167.184 / 383 = 0.4365 um apart (0.5064 um on the released die). The pitch is over nine M5 tracks, so each pin keeps its own track. The west edge takes the 96 other pins on M4, 105.300 / 97 = 1.086 um apart, south to north in the listed order.

.. list-table::
   :header-rows: 1

   * - group
     - pins (from the west, 1 to 382)
     - x of first and last (um)
   * - ``fmv_valid``, ``fmv_ready``, ``fmv_data[0:39]``
     - 1 to 42
     - 0.437 to 18.333
   * - ``res_valid``, ``res_ready``, ``res_data[0:63]``
     - 43 to 108
     - 18.770 to 47.143
   * - ``win_valid``, ``win_ready``, ``win_last``, ``win_addr[0:8]``
     - 109 to 120
     - 47.580 to 52.381
   * - ``win_data[0:127]``
     - 121 to 248
     - 52.818 to 108.255
   * - ``patch_valid``, ``patch_ready``, ``patch_last``, ``patch_data[0:63]``
     - 249 to 315
     - 108.691 to 137.501
   * - ``src_valid``, ``src_ready``, ``src_last``, ``src_data[0:63]``
     - 316 to 382
     - 137.938 to 166.747

The pin of rank k lies at x = k x 0.4365 um before the placer snaps it to the nearest M5 track. The hand-off view ``pin_order.txt`` of each compact revision gives every pin's layer and place as laid out, which is the table that the neighbor abuts.

Each stream input is buffered at its pin and captured by a register of its unit's input stage. The ``fmv_`` skid registers sit in the strip under the line-motion macros and the ``win_data`` registers under the window channel, above their pins. The ``patch_`` group does not lie under its unit: the prediction builder's patch registers are spread along the strip (on the derivative's layout a median of 83 um from their pins), because the builder's tile store and filter sit where the strip and the columns have room. Those wires have the 450 ps port budget and a register at each end, and sign-off times them.

Routing
~~~~~~~

The derivative's global route used 13.4% of the router's resource (M2 8.5%, M3 18.5%, M4 18.0%, M5 11.0%, M6 13.3%, M7 9.6%) with 362,512 um of wire and no overflow after its congestion iterations. The compact core has 74.0% of the area, so we expected about 16% of the resource with the same wire. The hot spots to watch were the south edge (382 pins and every stream's input buffers, with the fill bus fanning out above them), the window channel's mouth and the pin fields (138 pins on each window macro's 21.4 um edge, 267 on a target macro's 83.6 um edge).

Each attempt is judged at global route against that, and a measure is added only where this outline's report shows a cause. The mouths keep the released caps. The M5 straps at 1.8 um (below) take about a third of M5, which the router's resource table shows. ``compact-4`` used 19.7% (M2 13.6%, M3 33.0%, M4 24.1%, M5 11.8%, M6 19.0%, M7 16.1%) with no overflow, its tightest area at (137.9, 65.0) um in the target channel at 106% of what detailed routing can fill, and 0.1% of the die over 100%. Its global route has 340,637 um of wire, and detailed routing ended with no violation.

Placement density
~~~~~~~~~~~~~~~~~

The released outline placed at a target density of 0.60. The target must be above the placer's minimum feasible density, the cells' area over the free rows with the caps counted. On the compact outline that is 68.1% (``compact-4``: 5,624 um2 of cells over 8,255 um2 of free rows), so the compact build places at 0.75, seven points above it, which leaves the placer room in every bin and keeps the mouths' caps binding.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the released one on the smaller core, except the M5 straps: M1 and M2 rails, M5 straps at 1.8 um, M6, M7, M8 and M9 straps, and M5 straps over each macro at 2.7 um to pick up its M4 supply bars. The feed points stay bumps at a 50 um pitch for each rail, fed at the M9 strap points under a 16 um pad. ``make check-ir`` centers the lattice on the die and derives the points from the routed grid. On the compact die it gives 8 VDD bumps (x = 8.6, 58.6, 108.6 and 158.6 um, y = 15.2 and 65.2 um) and 6 VSS bumps (x = 33.6, 83.6 and 133.6 um, y = 40.2 and 90.2 um), against 12 and 8 on the released die, and the compact configurations take the points from it.

Our own check is the binding one. It judges the drop with the timer's default activity, which draws more than the workload, and gave 2.66% (VDD) and 2.05% (VSS) on the derivative, where sign-off gave 0.70% and 1.03%. The same current through two thirds of the VDD bumps and a quarter less area raises it: the mesh alone puts the middle of the north edge about 46 um from the nearest VDD bumps, fed from one side. On the first compact layout (``compact-1``, M5 straps at 5.4 um as released) the check gave 4.69% (VDD) and 5.89% (VSS) at the top of the column between the line-motion and window macros. The grid's own currents there showed the cause: a rail end beside a macro's keep-out is fed from one M5 strap only, and in rows about 70% full with high-activity cells an 18 nm M2 rail end of 2.5 um carried 0.18 mA and lost 13 mV, against 4 mV in the vias to M5 and 3 mV in M6. Straps at 2.7 um (``compact-2``) brought VSS to 2.32% but left VDD at 4.43% on the same kind of rail end. At 1.8 um no rail end is longer than 1.8 um, and ``compact-4`` gave 1.34% (VDD) and 1.90% (VSS). A ring around each macro, which would feed the rail ends directly, cut the macros' own grids off from the core straps and was dropped.

Sign-off's drop on the same grid is expected well below our own, as on the derivative.

Clock tree and gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as for the derivative: one ``clk`` tree with each macro's ``ICGx8DC`` set beside its clock pin, just outside the keep-out, a subtree behind each bank gate, and the ``reg_clk`` tree delayed at its root to reach its registers with ``clk``. The macros' clock pins are at the top of their pin edge, so each gate lies in the channel or column that the macro faces. The gated macro pins must stay within 10 ps of the search-control registers' mean at SS, as ``make clock-report`` shows by macro type.

The derivative's worst setup path (+26.3 ps) launches ``filter_sums`` from the filter gate's subtree, which arrives later than the free clock that captures ``pred_pixels``. A bank gate's subtree adds the gate's own delay to its registers' clock. An earlier gated clock gives the paths out of ``filter_sums`` what it takes from the paths into it (from ``tile_row``), so it gains only while those have more slack. On the compact layout's routed estimate the paths out have +13.6 ps and the paths in +20.6 ps, so the balance point is 3.5 ps earlier, while the coarsest move the tree offers, hanging the gate one buffer higher, is about 25 ps at SS. We read the same pair in sign-off's report and balance only where it shows a gain of a few picoseconds that a buffer-sized move can give.

Spare set and scan
~~~~~~~~~~~~~~~~~~

The spare set stays: a grid of 5 x 4 units over the core (fields of 33.0 x 25.8 um, each moved out of the macro keep-outs) and clusters at the search loop's registers (10, 8 and 8 units) and the register port's configuration (5). Each cluster lies in rows of 6 um x sqrt(units), so the largest is 19 um wide and fits in the window channel's 25.7 um of rows. On the compact layout the loop clusters sit in the window channel, at (57, 70), (56, 34) and (62, 82) um, beside the operands above.

The eight chains are stitched by location on the compact placement and balanced within 2%, with a lockup latch where a chain passes from ``reg_clk`` to ``clk`` flops. No new crossing is added.

Hold at the port inputs
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's hold at FF was +2.3 ps at ``scan_in[2]`` in shift and +3.3 ps at ``reg_wdata[5]`` in func, under the flow's 5 ps margin. The flow's repair does time these ends in both modes, and its log ends at +5.4 ps. Two things hide the rest from it.

- Estimated wires. The repairs run after the tree and after global routing, on estimated parasitics, and no stage repairs hold after routing. The estimate makes the short path from an input port slower than extraction does: on the derivative's layout, with the same reference register, ``reg_wdata[5]`` loses 4.7 ps from estimate to extraction (the port net 2.8 ps estimated against 0.9 ps extracted) and ``scan_in[2]`` 14.3 ps, because the estimate puts the ``clk`` tree about 10 ps later than extraction and that shift path runs from ``clk`` to ``reg_clk``.
- A stale reference. The port budgets count from a register at the mean clock arrival, which the constraints pick when they are read. The flow reads them before any wire is known, and on the derivative that picked a ``clk`` register that is 7.8 ps later than the mean in sign-off's own choice, so every ``clk``-referenced input looked 7 to 10 ps safer to the flow than it is.

The port driver is not a cause: the flow and sign-off both drive the ports with a BUFx4 at FF. The compact flow reads the constraints again on the routed extraction in its last stage, repairs hold to the same 5 ps margin and routes the changed nets again (``HOLD_AFTER_ROUTE``). On a scratch copy of the derivative's layout this gave +8.0 ps of worst hold in sign-off with setup unchanged, for 398 more cells. The released layouts are left as they are.

B0 in a denser layout
~~~~~~~~~~~~~~~~~~~~~

B0 is built on the compact A0 by the same ECO stage and patch. On the derivative it changed 351 cells: 316 added and 35 removed, none moved, because the stage locks every A0 cell and moves only its new ones. A denser layout therefore does not raise the count by displacing neighbors; it pushes the new cells further from the registers they serve, which costs the bound path and the loop and may add isolation and repair buffers. B0's new cells land beside the loop's registers, where the loop spare clusters stand. On the derivative's released layout 177 of its 250 placed cells lay in the strip south-east of the cluster, 63% full. On the compact layout the operands and the clusters are in the window channel, where the 20 x 20 um around each cluster holds 76 to 143 um2 of rows without cells (the derivative's 118 to 258 um2), against about 40 um2 of cells that B0 adds. The stage counts added, removed, moved and resized cells and fails over 400.

The compact B0 came to 345 cells (310 added, 35 removed). The denser layout asked two things of the stage, both kept to the compact build or to a case the released B0s never meet (``runs/compact.rst``): a new cell legalized under a held clock wire, whose track was its pin's only access, is moved off its sites and routed again, and A0's cells are locked before the repairs too, since the resizer's legalization shifted three of them by a site.

Own checks' bounds
~~~~~~~~~~~~~~~~~~

The floorplan check holds the compact layout to its own starting utilization, 70% within one point, and its placed utilization to at most 80%. ``make check-netlist`` holds the final layout to 80% of the core: the derivative's 6,026 um2 of cells and 119 um2 of taps with the macros are 74.3% of the compact core, and the tree and repairs add a point or two in a denser layout. The power feed points are the compact grid's. The released configurations keep their bounds (52% and 70%). Each fault target is run on the compact layout too.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivative, released outline
     - compact, expected
     - derivation
   * - die
     - 23,671.9 um2
     - 17,604.5 um2
     - the outline above
   * - setup at SS
     - +26.3 ps
     - +15 to +30 ps
     - the same prediction-builder paths, +13.6 ps on the routed estimate of ``compact-4``
   * - loop at SS
     - +97.6 ps
     - +60 to +80 ps
     - shorter wires but more hold buffers on the address pins; +66 ps on the flow's extraction of ``compact-4``
   * - B0's bound path at SS (``bound_low`` to ``center_cost``)
     - +30.6 ps
     - +25 ps or more
     - inside the search control, beside its spare clusters
   * - hold at FF
     - +2.3 ps
     - +5 ps or more
     - the repair on the routed extraction
   * - power on the workload
     - 51.84 mW
     - 51.0 to 51.8 mW
     - the same macro and flop power; about 7% less wire
   * - drop, worst rail (own check)
     - 2.66%
     - about 2%
     - M5 straps at 1.8 um; 1.90% on ``compact-4``
   * - cells after layout
     - 40,400
     - 40,400 to 41,000
     - more hold buffers from the repair on the routed extraction
   * - B0's cells
     - 351
     - 340 to 380
     - added and removed; no A0 cell moves

Wide window
-----------

After release 1.4 a derivative with a wider search area is built for content with fast horizontal motion. Each context's window segment grows from 64x64 to 64 rows by 128 pixels, so the window holds a 64-row by 256-pixel line: context 0 owns columns 0 to 127 and context 1 columns 128 to 255. Everything else is the low-power derivative's: its clock gates, the target and mask macros (2 x 256x128), the line motion macros (2 x 256x34), the spare set, the 1.0 GHz limits, the 55 mW power goal and the throughput goal. Its configurations are ``forktail_wide`` (A0) and ``forktail_b0_wide`` (B0 by the same ECO stage) on the locked limits ``forktail_wide.limits.toml``. It is built by ``make DERIVATIVE=wide`` in ``build/wide`` and signed off by ``make signoff-wide``. There is no 0.9 ns build, no A1 and no compact outline of it. The nine released configurations stay as they are.

Segment and addressing
~~~~~~~~~~~~~~~~~~~~~~

The window moves from eight ``fakeram7_128x64`` to eight ``fakeram_256x64`` macros (16.72 x 42.0 um). The banking stays: a pixel row goes to bank (row mod 4), and its 8-pixel words alternate between the bank's even and odd macro. A row of the window line is now 32 words, 16 in each macro of its bank, so each macro holds 16 rows of 16 words.

.. list-table::
   :header-rows: 1

   * - item
     - released and low-power derivative
     - wide window
   * - window line
     - 128 pixels, 8 pairs of words
     - 256 pixels, 16 pairs of words
   * - segment of a context
     - 64 x 64, pairs 4·CTX to 4·CTX + 3
     - 64 x 128, pairs 8·CTX to 8·CTX + 7
   * - macro of a pixel
     - 2 x (row mod 4) + (word mod 2)
     - same
   * - word address in the macro
     - 8 x (row div 4) + pair, 7 bits
     - 16 x (row div 4) + pair, 8 bits
   * - ``win_addr``
     - 9 bits: row in 5 to 0, pair in 8 to 6
     - 10 bits: row in 5 to 0, pair in 9 to 6
   * - context of a fill beat
     - ``win_addr[8]``
     - ``win_addr[9]``
   * - header column PX
     - 0 to 63
     - 0 to 127

Here a word is 8 pixels of a row, word w holding columns 8w to 8w + 7 of the line, and pair p the words 2p and 2p + 1. A fill beat carries one pair (16 pixels), so it writes the even word to the even macro and the odd word to the odd macro of the row's bank, both at address 16 x (row div 4) + pair. The context is the top bit of the pair, as before.

The segment width is the RTL parameter ``SEGMENT_WIDTH`` of ``forktail``, 64 or 128, and an elaboration check rejects any other value. It sets the window macro (``fakeram7_128x64`` or ``fakeram_256x64``), the width of ``win_addr`` (9 or 10 bits), the width of the header's column and of the search's column registers (6 or 7 bits), and the segment bound of the candidate rule. Built with 64 the RTL is the low-power derivative's, cycle for cycle.

The header carries PX in bits 30 to 25 as before, and its seventh bit in bit 57, which the released header leaves zero. A build with a 64-pixel segment ignores bit 57.

Candidates at the segment's edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is costed only if the whole block at that position lies inside its context's segment: 0 <= x, x + w <= 128, 0 <= y and y + h <= 64, with (x, y) the candidate's top-left pixel in the segment. A candidate outside gets the maximum cost and never wins, as before. Columns 63 and 64 of a segment are ordinary columns now, since the segment continues across the released boundary. A 16-wide block at x = 112 has its right neighbor at x = 113, whose last column would be 128, the first column of the other context, so it is not costed. At x = 0 the left neighbor would start at column -1 and is not costed either. The search never reads across a context's boundary: the column part of every read address carries the block's context in its top bit, and the column arithmetic wraps inside the segment, so a read for a candidate that is not costed stays in the block's own segment and its cost is discarded.

What the loop gains
~~~~~~~~~~~~~~~~~~~

The compare-select loop is unchanged in depth. The search computes the first and second group addresses of all five possible next centers during the step and registers them, and compare-select only picks one set. Widening the segment adds one bit to the column registers (``center_left``, the next block's PX) and to their adders, all of which are registered ahead of compare-select, and one bit to each parity's column part of an address set, which grows from {context, 2-bit pair} to {context, 3-bit pair}. A set is then 24 bits (four 4-bit row parts and two 4-bit column parts) where it was 22, and each macro's address is 8 bits where it was 7. The pick mux is two bits wider and the select nets fan out to 24 AND-OR bits instead of 22. What grows in the loop is the wire: the eight taller macros put the address pins 42 um apart within a column, against 21.6 um, and the cluster is twice as wide (section "Wide floorplan" below).

Fill bandwidth
~~~~~~~~~~~~~~

A full segment is 64 rows by 8 pairs, 512 beats, where a 64x64 segment was 256. A beat is granted only in a cycle in which its row's bank is free of search reads, never in a compare-select cycle or the cycle after it. During the search of a 16x16 block at P = 4, each group row takes 4 cycles, the three banks of rows R - 1 to R + 1 are read and the fourth is free, so the free bank moves on every 4 cycles and returns every 16. In the 8 cycles of a step's turnaround no bank is read, and 6 of them can take a beat.

- In half-line order (pairs 0 to 3 of the context's segment for rows 0 to 63, then pairs 4 to 7 for rows 0 to 63), a row's four beats fill its bank's four free cycles and the next row's bank is free next, so the fill takes a beat every read cycle once it is in phase with the search. The beats that the turnaround takes are lost again at the next step's first group, whose free bank (that of center row + 2) is not the bank of the fill's next row, and the two-entry input buffer grants in order. A step therefore takes 64 beats, and 512 beats need all eight steps with no slack. Any cycle lost while the fill comes into phase at the start of a segment pushes the interval past 576: a cycle model of the search's sequencing and the fill path gives 586 cycles for a center that never moves with PY = 2 (mod 4), and 576 to 606 cycles (mean 581) over random searches. A search that moves up at every step is slower: 602, 606, 610 and 614 cycles for PY = 1, 0, 3 and 2 (mod 4) on the unit (run ``up-search``, ``runs/wide.rst``), so one block's interval is 576 to 614 cycles.
- In row order (all 8 pairs of a row before the next row), the fifth beat of a row finds its bank busy and the row's last four beats wait 12 cycles for the bank's next turn. A row then takes 20 cycles for 8 beats, 0.4 beat a cycle, and a step about 64 x 0.4 + 6 = 31.6 beats, so the search of block k + 1 takes about 250 of the 512 beats of block k + 2's segment. The rest come at one a cycle while the search waits for the segment, about 260 cycles, and the block interval grows to about 840 cycles (834 to 838 in the cycle model).
- Orders with fewer than four consecutive beats of a row are slower than row order, because each beat then waits for its own bank: two beats a row gives 772 to 806 cycles and one beat a row 899 to 916 in the cycle model.

The segment of block k + 2 can only start when block k's search has ended and cleared its context's loaded flag, so the whole segment must arrive within one block interval. With full segments in half-line order, at 576 to 614 cycles, the unit asks the neighbor for 512 beats of 16 bytes a block, 0.83 to 0.89 beat or 13.3 to 14.2 bytes a cycle, about 14 GB/s at 1 GHz, where the released window needs at most half of it. The goal's 584 cycles do not hold for every block with full segments; a fill buffer that grants any waiting beat whose bank is free would recover it, but it would reorder writes and is not built. The interval with full segments is a recorded figure: the bench measures it in both orders (``+test=full_window``), and the workload's interval with the released workload's fill.

The throughput goal is judged on the released workload's blocks. Each segment is filled over the area that the released workload fills (the block and its reach, at most 256 beats) and placed in the wider segment, so the workload's interval stays at 576 cycles and the goal at 584.

Verification of the wide window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's RTL is the low-power derivative's with ``eco/wide.patch``, applied by make after ``eco/lp.patch`` to a copy in ``build/wide``. Built with ``SEGMENT_WIDTH`` 64 and the 128x64 macros, its outputs are compared cycle for cycle with the low-power derivative's on the workload and random runs (``make wide-compare``), which ties it through that derivative to the frozen-spec RTL.
- The derivative's bench and reference model are the locked bench and model with ``eco/wide_bench.patch``, which gives the model the same segment width and adds the cases that the wider segment brings: candidates beyond column 63 and at column 127, blocks at the edges of both contexts, blocks of every size anywhere in the segment, fill beats on pairs 8 to 15 and in any order, fill against search reads on the same macro, and full 512-beat segments.
- Coverage and sign-off's mutants run on the derivative's RTL in its sign-off, and ``make lp-gates DERIVATIVE=wide`` runs the gate check with the larger macros.

Wide floorplan
~~~~~~~~~~~~~~

The outline is derived from the derivative's scan-ready netlist as the released one was, each flop counted at its scan twin's area, at 52% starting utilization and 1.6:1, in whole pairs of rows and whole sites. The floorplan stage computes the derivation, and the outline is then fixed as an input of the floorplan script, which checks the derivation against it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - macros
     - 9,177.0 um2
     - 8 x 702.24 (16.72 x 42.0) + 2 x 1,404.48 + 2 x 375.06
   * - cells of the netlist
     - 5,433.5 um2
     - the floorplan stage's own count on the derivative's netlist (``build/wide/floorplan/outline.txt``), 18.4 um2 over the low-power derivative's for the wider address registers, adders and muxes
   * - core at 52%
     - 28,089 um2
     - (5,433.5 + 9,177.0) / 0.52
   * - rows
     - 490
     - 2 x round(sqrt(28,089 / 1.6) / 0.54), from 245.1 pairs
   * - core
     - 211.680 x 132.300 um
     - 3,920 sites of 0.054 um by 490 rows of 0.270 um, 1.6000:1
   * - die
     - 213.840 x 134.460 um, 28,752.9 um2
     - the core with 1.08 um on every side, inside the locked range of 28,400 to 30,000 um2
   * - starting utilization
     - 52.17%
     - (5,433.5 + 9,177.0) / 28,005.3, within the 0.23 points that one pair of rows and one site of rounding give

492 rows would need 5,445 to 5,565 um2 of cells, so the netlist is counted before the outline is fixed; the floorplan check fails any netlist that lands further from 52% than the rounding. The die stays inside the locked range for netlists from about 5,210 to 6,050 um2 (488 to 500 rows).

Macro arrangement
~~~~~~~~~~~~~~~~~

A window macro is now 42.0 um tall, so four of them stacked are 168.0 um and cannot stand in a 132.8 um core: the released two columns of four are out. The macros keep their pins on the west edge (M4, the full height, with the address, write enable, chip enable and clock pins in the top 4 um, the write data in the middle and the read data in the lower half) and keep R0 or MY. Turning them would put their M4 pins on a horizontal edge, which M4 can reach only along the edge.

We compared two arrangements by the loop's wire to the farthest address pin, the fill bus's reach and the read data's way to candidate fetch.

- Two rows of four. Each row needs a channel beside every macro's pin edge, so the row pairs its macros face to face (two pin channels a row), and the two rows stand 42.48 um apart, center to center. The compare-select can sit beside only one of the four pin channels of its row. The farthest address pin, in the other row's far channel, is about 55 um across and 45 um up, 100 um in all.
- Four columns of two. The two inner columns face a central channel, the two outer columns stand back to back with them and face outwards into the columns beside the cluster. Four macros have their pins in the central channel, and the outer four are one macro width (16.72 um) plus the keep-outs further out.

We take four columns of two. The next-address registers and the pick's AND-OR sit in the central channel, at the height of the upper macros' lower half, where the address pins of the lower macros (at the cluster's middle) and the upper macros (at its top) are 17 to 24 um up or down; where the comparator lands is a result of placement (section "What the layouts showed" below). The farthest address pin is then an outer upper macro's, about 48 um across (over both macros of its side, 33.4 um, on M5 to M7) and 23 um up, about 71 um in all. The address nets are longer than that path alone shows: the row part of an outer bank drives the even macro's mux in the west column and the odd macro's in the east column, a net of about 120 um, where the two macros of a bank faced each other across 40 um on the released cluster, and each pick bit gates both the first and the second group's set, 48 AND-OR bits. The outer macros' read data cross the inner macros on M6 to reach candidate fetch, 64 bits a macro, through the capture registers beside each macro's pins, a whole cycle away from the fetch's registers.

Even words go to the west pair of columns and odd words to the east pair, as on the released cluster. ``win_data[0:63]`` lies under the inner even column's east edge and the central channel, 26 to 61 um east of the outer even macros' pins, and ``win_data[64:127]`` under the east pair; the fill data are registered at the input buffer and again behind the fill gate, so these wires have a whole cycle. Banks 0 and 1 stand in the inner columns (bank 0 above), banks 2 and 3 in the outer columns (bank 2 above). Every cycle reads three consecutive banks of both parities, so the assignment of banks to columns does not change any path's length by more than a macro's height.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - width (um)
     - orientation
     - holds
   * - register column
     - 10.0
     - (rows)
     - the register port behind the west pins, the reset synchronizers
   * - line motion, two stacked
     - 8.93
     - MY, pins east
     -
   * - west column
     - 22.0
     - (rows)
     - the neighbor motion fetch, the outer west macros' captures, address muxes and clock gates
   * - window, even words, banks 2 and 3 (outer)
     - 16.72
     - R0, pins west
     - faces the west column
   * - window, even words, banks 0 and 1 (inner)
     - 16.72
     - MY, pins east
     - faces the central channel
   * - central channel
     - 30.0
     - (rows)
     - the next-address registers and the pick's AND-OR, candidate fetch, the inner macros' captures, address muxes and gates
   * - window, odd words, banks 0 and 1 (inner)
     - 16.72
     - R0, pins west
     - faces the central channel
   * - window, odd words, banks 2 and 3 (outer)
     - 16.72
     - MY, pins east
     - faces the east column
   * - east column
     - the rest, 24.43
     - (rows)
     - the outer east macros' captures, muxes and gates, the cost array's window side
   * - target, half 0
     - 16.72
     - MY, pins east
     - faces the target channel
   * - target channel
     - 16.0
     - (rows)
     - the ping-pong write and read muxes
   * - target, half 1
     - 16.72
     - R0, pins west
     - at the east edge of the core

Every macro stands flush with the north edge, so no row piece too short for a tap is left above it. A window column is 2 x 42.0 um with 0.48 um between the two macros (the lowest pins lie 48 nm above a macro's edge, closer than M4's spacing to the macro below), 84.48 um, the target macros 84.0 um and the line-motion stack 84.48 um. That leaves a south strip of about 48 um under all of them, 9,900 um2 of rows, which takes the stream input stages, the target former, the prediction builder, the cost array and the result logic. Rows keep 2.16 um from every macro, and the mouths of the central and target channels are capped at 50% over 6 um above and below the macros' south edge.

The central channel has no density cap. Its rows are 25.68 x 84.48 um, 2,169 um2, and on the compact layout a channel of the same width held 1,683 um2 of the same kinds of logic; a 60% cap would allow 1,302 um2 and push the loop's registers out, as it did on the released outline, where ``center_cost`` was placed south-east of the cluster with 143 um of wire on the worst loop path. B0's room is beside the loop's spare clusters, which follow the compare-select's registers. The placement of the loop's registers (``center_cost``, ``best_cost``, the address sets) is read at global placement of each attempt.

The cells are a smaller share of this core than of the released one (about 5,420 of 17,100 um2 of rows outside the keep-outs, 32%), so density is no constraint; the placer keeps the released target of 0.60.

Pins, routing and grid
~~~~~~~~~~~~~~~~~~~~~~

The south edge takes 383 stream pins in the neighbor's order, with ``win_addr[9]`` after ``win_addr[8]``, on M5 at 213.840 / 384 = 0.5569 um. The west edge takes the same 96 pins as before on M4, 134.460 / 97 = 1.386 um apart. The pin order file (``doc/integration.rst``) gives the wide derivative's south list in a section of its own.

.. list-table::
   :header-rows: 1

   * - group
     - pins (from the west)
     - x of first and last (um)
   * - ``fmv_valid``, ``fmv_ready``, ``fmv_data[0:39]``
     - 1 to 42
     - 0.557 to 23.389
   * - ``res_valid``, ``res_ready``, ``res_data[0:63]``
     - 43 to 108
     - 23.946 to 60.143
   * - ``win_valid``, ``win_ready``, ``win_last``, ``win_addr[0:9]``
     - 109 to 121
     - 60.699 to 67.382
   * - ``win_data[0:127]``
     - 122 to 249
     - 67.939 to 138.662
   * - ``patch_valid``, ``patch_ready``, ``patch_last``, ``patch_data[0:63]``
     - 250 to 316
     - 139.219 to 175.973
   * - ``src_valid``, ``src_ready``, ``src_last``, ``src_data[0:63]``
     - 317 to 383
     - 176.529 to 213.283

The window's fill pins lie under the cluster (west edge of the outer even column at 42.0 um, east edge of the outer odd column at 138.9 um on the die), the source and patch pins under the target macros and the east column, and the finalized-motion and result pins under the register column, the line-motion stack and the west column, in the order of the units above them.

The grid is the released one on the larger core with the core's M5 straps at 2.7 um: M1 and M2 rails, M5 straps at 2.7 um, M6 and M7 straps, the M8 and M9 mesh, and M5 straps over each macro at 2.7 um to pick up its M4 supply bars. The feed points are bumps at a 50 um pitch for each rail, fed at the M9 strap points under a 16 um pad, on a lattice centered on the die, which ``make check-ir`` derives from the routed grid and the configurations take. On the wide die that lattice gives 12 VDD and 8 VSS bumps, as many as on the released die, for more current (the stated macro power rises from 20.0 to 21.6 mW) over a larger area. The VDD columns leave about 44 um of die east of the last one, so the point farthest from a VDD bump is about 50 um away (42 um on the released die), in target half 1 and the target channel, and the point farthest from a VSS bump, about 60 um, is at the south-west corner beside the line-motion stack. The derivative's own check gave 2.66% (VDD) with straps at 5.4 um, 0.34 points under the limit, so the wide grid starts at 2.7 um, which the 0.9 ns grade uses for its tenth more current; the compact outline showed that rail ends fed from one strap decide the drop, and closer straps shorten them. On the first wide layouts our own check gave 1.25% (VDD) and 1.72% (VSS), both worst in the south strip under the east column, where the cost array and the target former draw most (``wide-4``).

The router takes M2 to M7 for signals. The released derivative used 13.4% of the global router's resource; the wide die is 22% larger with about 10% more wire (the cluster is wider and the read data cross it), so we expect about 12% with no overflow. The hot spots to judge are the central channel's mouth (four macros' pin fields, the fill bus from the south and the captures), the M6 tracks over the inner macros that the outer macros' read data take, and the south edge.

Clock tree, spares, scan and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tree is built as for the low-power derivative: one ``clk`` tree with each macro's gate beside its clock pin, just outside the keep-out, and a subtree behind each bank gate. The inner window macros' gates lie in the central channel, the outer ones' in the west and east columns, the upper macros' at the top of the cluster and the lower macros' at its middle. The gated macro clock pins must stay within 30 ps of the search-control registers' mean at SS (``make clock-report``).
- The spare set stays: a grid of 5 x 4 units over the core, each field 42.3 x 33.1 um moved out of the macro keep-outs, the loop's clusters (10, 8 and 8 units) beside the compare-select's registers, and the register port's cluster (5) in the register column. On the wide layout one loop cluster stands in the central channel beside the address sets and two in the south strip beside ``best_cost`` and ``center_cost`` (``runs/gates_wide.png``).
- The eight chains are stitched by location on the new placement and balanced within 2%, with a lockup latch where a chain passes from ``reg_clk`` to ``clk`` flops. No new crossing is added.
- Hold at the port inputs is repaired once more on the routed extraction (``HOLD_AFTER_ROUTE``), as on the compact outline, to the flow's 5 ps margin.
- The first block after a core reset: every gate's enable is ORed with the reset, so each gated macro sees the reset's edges wherever its gate stands.

B0 and the pick net
~~~~~~~~~~~~~~~~~~~

B0's patch adds the operand register and its saturating subtractor, two flops that load the compare-select's move decision, and a third input to the center-cost register's mux. On the compact B0 the mux's select came from an A0 net driven by an AO21x2 (the kit's largest AO21), with 14 loads in A0 and 19 in B0 at 179 ps of slew, and B0's worst path (+11.3 ps) ran through it. The ECO stage holds A0's cells as they are, so it cannot strengthen that driver. The wide A0 therefore builds the load in: after A0's timing repair, the flow finds the nets of more than 8 loads that feed the center-cost registers' input muxes (the compare-select comparator's move decision, ``best_cost < center_cost``, and its buffers) and sizes their drivers up until their slew at SS is under 80 ps (``PICK_SLEW``). Where the largest size of a driver's type does not reach it, the flow splits the net with a buffer that takes the half of its loads farthest from the driver. These nets feed the center registers only, not the address AND-OR, so the loop loses nothing. B0's worst path through them is judged in B0's sign-off, and the loop keeps at least 40 ps in A0 for B0 (``make loop-report``).

What the layouts showed
~~~~~~~~~~~~~~~~~~~~~~~

The attempts are the rows ``wide-*`` of ``runs/runs.csv``, and ``runs/wide.rst`` keeps their record.

- The comparator's registers. The timing-driven placer puts ``best_cost`` and ``center_cost`` in the south strip beside the cost array, whose totals feed the rank stage, while the address sets and the pick's AND-OR stay in the central channel. The worst loop path then runs from ``best_cost`` at (112, 11) um through the comparator to the channel and on to an outer macro's address pin, 203 um of wire from pin to pin, and keeps +54.5 ps in sign-off's extraction. Holding the compare-select's registers in the channel by an inclusive region (``wide-2``) pulled the cost array north after them, added 16% of wire, raised the global route's tightest area from 105% to 119% and left the loop at +27.7 ps, so the registers are left to the placer.
- Hold pads on the loop. The repairs pad every end that meets hold narrowly, and at the window address pins the pads stand between the pick's AND-OR and the pins, so on the loop. On the routed extraction 24 of them had 26 to 47 ps of hold slack at FF (``wide-3``). After the last hold repair the flow extracts the layout and takes out each such buffer whose hold slack, less its delay and that of the buffers already taken from the same pins, still keeps the 5 ps margin and 5 ps more (``LOOP_HOLD_RECOVERY``, ``flow/fill.tcl``). That took 23 of 25 and brought the loop from +39.7 to +46.3 ps on the flow's extraction, with the address pins' hold at FF +9.8 ps.
- The gated macro clocks. The tree builder spends up to its 30 ps skew bound on setup, and on this cluster it brings the gated window macro pins 13.5 to 28.0 ps after the search control's mean at SS (target 21 ps, line motion 17 ps), which the loop, captured at those pins, takes as margin. Holding the bound to 12 ps (``wide-5``) put the pins within 6.4 ps, but every register's insertion rose from 247 to 322 ps and the loop fell to +37.9 ps. The wide build keeps the bound of 30 ps, and ``make clock-report`` holds its gated macro pins to within 30 ps of the search control's mean (``MACRO_CLOCK_SPREAD``). The paths that the later macro clock costs, a macro's read data into the capture registers and hold at the macros' inputs, are timed by sign-off and pass.
- B0's mux. On the ``wide-4`` A0 the paths from ``best_cost`` into the center-cost registers had 110 ps, and B0's isolation buffer and new mux (an OA21 with 14 loads, two inverters and an RVT OA331) added about 160 ps: B0 missed by 49.3 ps in sign-off (``signoff-b0-wide-1``), and its stage, which holds A0's cells, stopped at -73 ps on estimated wires. B0's stage taps the move nets through isolation buffers, so their slew did not decide it. The wide A0 therefore repairs the paths into the center-cost registers to a 700 ps budget after global routing and takes the budget away again (``CENTER_COST_BUDGET``, ``flow/global_route.tcl``), which left them 348.5 ps and made the comparator on the loop faster too, and B0's stage repairs its own cells to 40 ps of estimated slack (``ECO_SETUP_MARGIN``, ``flow/eco.tcl``). B0 then meets with +41.3 ps on those paths in sign-off and its loop keeps +47.4 ps (``wide-6``).
- The pick nets. On the wide A0 (``wide-4``) the flow found four nets of more than 8 loads at the center-cost muxes: three drivers were sized up one step (two BUFx3 to BUFx4 and an INVx2 to INVx3), to 69 to 79 ps, and an INVx11 with 40 loads met the limit at 76.8 ps as it stood. The split with a buffer was not needed there; it was seen to act on ``wide-2``, whose netlist gave an AO21x2 with 10 loads, an AND2x6 with 23 and an INVx13 with 25.

Own checks' bounds
~~~~~~~~~~~~~~~~~~

The floorplan check holds the wide layout to 52% starting utilization within the rounding and to the 12 macros of their types (eight ``fakeram_256x64``, two ``fakeram_256x128``, two ``fakeram7_256x34``), each in the orientation of the table above. ``make check-netlist`` keeps the released 70% ceiling and counts the 20 clock gates. ``make clock-report`` gives the gated macro pins by type, with the window type named ``fakeram_256x64``, and holds each within 30 ps of the search control's mean at SS, the tree's skew bound, where the released derivative holds 10 ps (above). The power feed points are the wide grid's. Each fault target runs on the wide layout.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative
     - wide, expected
     - derivation
   * - die
     - 23,671.9 um2
     - about 28,985 um2
     - the outline above
   * - loop at SS
     - +97.6 ps
     - +65 to +90 ps
     - the low-power derivative's +97.6 ps (its worst loop path had 143 um of wire) and the compact's +76.4 ps bound it; the outer banks' 120 um row nets and one more address bit
   * - setup at SS
     - +26.3 ps
     - +20 to +40 ps
     - the same datapaths; the prediction builder's paths set it
   * - B0's worst path
     - +30.6 ps
     - +25 ps or more
     - the move decision's nets sized in A0
   * - hold at FF
     - +2.3 ps
     - +5 ps or more
     - the repair on the routed extraction
   * - power on the workload
     - 51.84 mW
     - 53.5 to 54.5 mW
     - the window macros' stated 1.7 mW, which sign-off adds whatever the access (+1.6 mW, a floor of 53.44 mW, since the 256x64 macro's Liberty power equals the 128x64's), and about 10% more wire; 0.5 to 1.5 mW are left to the 55 mW goal
   * - drop, worst rail (own check)
     - 2.66%
     - under 2.5%
     - M5 straps at 2.7 um, as many bumps for 8% more macro power, judged on the first routed layout
   * - cells after layout
     - 40,400
     - 40,600 to 41,500
     - the wider addressing and more repair on longer wires
   * - B0's cells
     - 351
     - 340 to 380
     - the same patch; no A0 cell moves
