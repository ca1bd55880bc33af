Forktail-OMS interface
======================

The unit talks to the fetch and mode-decision neighbor through five valid/ready streams on its south edge and to software through a request/acknowledge register port on its west edge. This document gives what is seen at the ports and registers. The behaviour behind them is in the design plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz, or 1.11 GHz (0.9 ns) in the 0.9 ns grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``src_valid``, ``src_ready``, ``src_last``
     - in, out, in
     - 1
     - clk
     - source stream handshake; ``src_last`` marks a block's last pixel beat
   * - ``src_data``
     - in
     - 64
     - clk
     - block header beats, then source pixels
   * - ``win_valid``, ``win_ready``, ``win_last``
     - in, out, in
     - 1
     - clk
     - window fill handshake; ``win_last`` marks a segment's last beat
   * - ``win_addr``
     - in
     - 9
     - clk
     - bits 5 to 0 row, bits 8 to 6 pair (bit 8 is the context)
   * - ``win_data``
     - in
     - 128
     - clk
     - 16 pixels of one row
   * - ``patch_valid``, ``patch_ready``, ``patch_last``
     - in, out, in
     - 1
     - clk
     - reference patch handshake; ``patch_last`` marks a patch's last beat
   * - ``patch_data``
     - in
     - 64
     - clk
     - patch header beat, then patch pixels
   * - ``fmv_valid``, ``fmv_ready``
     - in, out
     - 1
     - clk
     - finalized-motion handshake
   * - ``fmv_data``
     - in
     - 40
     - clk
     - finalized motion entry and result tag
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - result handshake
   * - ``res_data``
     - out
     - 64
     - clk
     - result
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - request and write enable
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - scan chain ends

A transfer on a stream happens in a cycle in which both valid and ready are high at the rising edge of ``clk``. Valid must not depend on ready, and data must be held while valid is high and ready is low. Ready outputs come from registers and are low while the core is in reset.

Source packet
-------------

A source packet is two header beats followed by w·h/8 pixel beats in raster order, byte k of a pixel beat holding the pixel of column 8q + k within its row, q being the beat's index within the row. ``src_last`` is high on the last pixel beat and low on every other beat. Block sizes are coded as 0 for 8, 1 for 16 and 2 or 3 for 32.

.. list-table:: Header beat 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - X
     - block column in the frame, in units of 8 pixels
   * - 17:9
     - Y
     - block row in the frame, in units of 8 pixels
   * - 19:18
     - WCODE
     - block width code
   * - 21:20
     - HCODE
     - block height code
   * - 22
     - CTX
     - block context, 0 or 1
   * - 23
     - ABOVE_AVAIL
     - the above neighbor exists in the same tile
   * - 24
     - LEFT_AVAIL
     - the left neighbor exists in the same tile
   * - 30:25
     - PX
     - column of the block's top-left pixel in its window segment at the start vector
   * - 36:31
     - PY
     - row of the block's top-left pixel in its window segment at the start vector
   * - 56:37
     - PLAIN_COST
     - cost of plain prediction at the start vector
   * - 63:57
     -
     - zero

.. list-table:: Header beat 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - START_X
     - start vector, integer pel, two's complement
   * - 27:14
     - START_Y
     - start vector, integer pel
   * - 41:28
     - PRED_X
     - rate predictor, integer pel
   * - 55:42
     - PRED_Y
     - rate predictor, integer pel
   * - 63:56
     -
     - zero

A candidate at window position (PX + dx, PY + dy) has the integer vector (START_X + dx, START_Y + dy). The fetch side places the start inside the segment, that is, its top-left pixel; a start whose block reaches past the segment is never costed, like any candidate outside.

Window segment
--------------

A segment is the 64x64 reference area of one block, sent as beats of 16 pixels. ``win_addr`` names the row (0 to 63) and the pair (0 to 7) of the 128-pixel window line; pairs 0 to 3 belong to context 0 and pairs 4 to 7 to context 1, so the context of a beat is bit 8 of its address. Byte k of ``win_data`` is the pixel of column 16·pair + k, which is column 16·(pair mod 4) + k of that context's segment. Beats may come in any order and may leave pixels unwritten; pixels of a candidate that were never written give an undefined cost. The two contexts' segments may be interleaved beat by beat, and a beat to an address already written in the segment replaces it. The beat with ``win_last`` ends the segment; the context's loaded flag is set when that beat has been written, which can be some cycles after its handshake while it waits for its row's bank. While the flag of a beat's context is set, the beat is not written until that context's block has been searched. It waits on the port with ``win_ready`` low or in the two-entry input buffer, which can take up to two such beats, and the beats behind it wait too.

The order of the beats sets how fast the unit takes them while it searches, because each beat waits for its row's bank to be free of reads. With 16x16 blocks of eight steps and full 256-beat segments the block interval is 576 cycles in row order; orders with fewer than four consecutive beats of a row, such as column order or a random order, are slower.

Wide-window derivative
~~~~~~~~~~~~~~~~~~~~~~

In the wide-window derivative (``forktail_wide``, ``forktail_b0_wide``) a segment is 64 rows by 128 pixels and the window line 256 pixels. Two fields change, and every other port, field and register stays as above.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``win_addr``
     - 10
     - bits 5 to 0 row (0 to 63), bits 9 to 6 pair (0 to 15); pairs 0 to 7 belong to context 0 and pairs 8 to 15 to context 1, so bit 9 is the context
   * - header beat 0, PX
     - 57, 30:25
     - column of the block's top-left pixel in its segment at the start vector, 0 to 127; bit 57 is PX bit 6

Byte k of ``win_data`` is the pixel of column 16·pair + k of the line, which is column 16·(pair mod 8) + k of that context's segment. A candidate is costed only where the whole block lies inside its context's 64x128 segment, so a block whose right edge is column 127 has no right neighbor costed, and the fetch side places the start inside the segment as before. A full segment is 512 beats. Beats may still come in any order, and the order sets how fast the unit takes them while it searches, because each beat waits for its row's bank to be free of reads. Half-line order (pairs 0 to 3 of the segment for rows 0 to 63, then pairs 4 to 7) is the fastest: with full segments and 16x16 blocks that all run eight steps, one block's interval is then 576 to 614 cycles (614 when the search moves up at every step), the neighbor sending 13.3 to 14.2 bytes a cycle. In row order it grows to about 840 cycles, and orders with fewer than four consecutive beats of a row are slower still (``doc/plan.rst``, section "Wide window").

Reference patches
-----------------

The fetch side sends one patch for each neighbor tile, in this order for each block:

1. if ABOVE_AVAIL: for each above entry i = 0 to w/8 − 1, and for each half (one half if h/2 ≤ 8, two if h/2 = 16), an above tile of 8 columns (block columns 8i to 8i + 7) by min(h/2, 8) rows (block rows 8·half onwards);
2. if LEFT_AVAIL: for each left entry j = 0 to h/8 − 1, and for each half (one half if w/2 ≤ 8, two if w/2 = 16), a left tile of min(w/2, 8) columns (block columns 8·half onwards, only the first 4 used when w = 8) by 8 rows (block rows 8j to 8j + 7).

A tile of t rows (t = min(h/2, 8) above, 8 left) is sent as a header beat, t + 1 row beats and ceil((t + 1)/8) column beats, ``patch_last`` being high on the last column beat only. Row beat r holds patch pixels (r, 0) to (r, 7) in bytes 0 to 7. Column beat q holds pixel (8q + k, 8) in byte k; unused bytes are zero. Patch pixel (r, c) is the reference pixel at (floor(X0 + vx/8) + c, floor(Y0 + vy/8) + r), where (X0, Y0) is the frame position of the tile's top-left pixel and (vx, vy) the neighbor's vector in 1/8 pel.

.. list-table:: Patch header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - VX
     - vector the patch was fetched at, 1/8 pel
   * - 33:17
     - VY
     - vector, 1/8 pel
   * - 34
     - SIDE
     - 0 above, 1 left
   * - 35
     - HALF
     - tile half
   * - 44:36
     - UNIT
     - above-row entry index (X + i), or left-column entry index ((Y + j) mod 8)
   * - 63:45
     -
     - zero

The unit predicts tile pixel (r, c) as ((8 − fx)(8 − fy)·p(r, c) + fx(8 − fy)·p(r, c + 1) + (8 − fx)fy·p(r + 1, c) + fx·fy·p(r + 1, c + 1) + 32) >> 6, with fx and fy the low three bits of its own entry's vector. If the header's VX, VY, SIDE, HALF or UNIT differ from what the unit expects, ``STATUS.PATCH_MISMATCH`` is set when the unit takes the tile's header, before the tile's last beat is taken; the patch is used all the same.

Finalized motion
----------------

.. list-table:: fmv_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - MV_X
     - finalized vector, 1/8 pel, two's complement
   * - 33:17
     - MV_Y
     - finalized vector, 1/8 pel
   * - 39:34
     - TAG
     - tag of the result it finalizes

Bits 33 to 0 form the 34-bit motion entry. The beat writes it to the above-row entries X to X + w/8 − 1 (modulo 512) and to the left-column entries (Y mod 8) to (Y mod 8) + h/8 − 1 of the block's context, wrapping modulo 8.

Result
------

.. list-table:: res_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - MV_X
     - chosen vector, 1/8 pel (integer pel times 8)
   * - 33:17
     - MV_Y
     - chosen vector, 1/8 pel
   * - 53:34
     - COST
     - overlapped cost of the final center, or PLAIN_COST
   * - 54
     - OVERLAPPED
     - 1 if the final cost plus BIAS is below PLAIN_COST
   * - 55
     - CTX
     - block context
   * - 61:56
     - TAG
     - block tag, header count modulo 64 since reset
   * - 63:62
     -
     - zero

With OVERLAPPED = 1 the vector is the final center's, START plus its displacement, and COST its overlapped cost. With OVERLAPPED = 0 the vector is START and COST is PLAIN_COST. Vectors are taken modulo 2^17, so the fetch side keeps START within 8,000 pixels of zero. Results come in header order.

Registers
---------

An access starts when ``reg_req`` rises; ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held stable from ``reg_req``'s rise until ``reg_ack`` rises. ``reg_ack`` rises when the access is done, with ``reg_rdata`` valid for a read; the requester then drops ``reg_req``, and the unit drops ``reg_ack``. The requester starts the next access only after ``reg_ack`` has fallen. Unlisted indices read as zero and ignore writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0
     - ID
     - read
     - 0x4654_A004 (A0), 0x4654_B004 (B0) or 0x4654_A104 (A1) at P = 4
     - bits 31:16 0x4654, bits 15:8 revision (0xA0, 0xB0 or 0xA1), bits 3:0 PIXELS_PER_CYCLE
   * - 1
     - SEARCH_CTRL
     - read/write
     - 0x0000_0408
     - bits 3:0 STEPS (a write of 0 stores 1), bits 15:8 LAMBDA, bits 23:16 MARGIN (B0 and A1; reserved in A0, where it reads 0 and ignores writes)
   * - 2
     - BIAS
     - read/write
     - 0
     - bits 15:0 decision bias
   * - 3
     - STATUS
     - read; write 1 to clear bits 2 and 3
     - 0
     - bit 0 SEARCH_BUSY (1 while a block is searched, from its first reads to its last compare-select cycle, so it stays 1 between back-to-back blocks), bit 1 FRONT_BUSY (1 while the front end holds a block, from taking its first header beat until its target is complete, waits for the interlock and for a free target half included; a header can wait in the source input register while the block before is formed, and between two such blocks the bit reads 0 for one cycle), bit 2 PATCH_MISMATCH, bit 3 FMV_DROPPED, bit 4 WIN0_LOADED, bit 5 WIN1_LOADED, bits 15:8 RESULT_COUNT (results sent modulo 256)
   * - 4 to 7
     - RATE0 to RATE3
     - read/write
     - entry e = e
     - RATEn holds rate entries 4n to 4n + 3, entry 4n + k in bits 8k + 7 to 8k

The vector rate of a candidate is RATE[min(|vx − PRED_X|, 15)] + RATE[min(|vy − PRED_Y|, 15)] in integer pel.

Revisions A0, B0 and A1
-----------------------

The revisions have the same ports, pins, timing and stream formats. They differ in the ID register's revision byte and in ``SEARCH_CTRL.MARGIN``, which B0 uses to end a block's search early. A1 is B0's function built as a metal change of A0, and behaves at the ports and registers exactly as B0 but for its ID.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0 and A1
   * - ID
     - 0x4654_A00P
     - 0x4654_B00P (B0), 0x4654_A10P (A1)
   * - SEARCH_CTRL bits 23:16
     - reserved: reads 0, writes ignored
     - MARGIN, read/write, reset 0
   * - when MARGIN takes effect
     -
     - copied with STEPS, LAMBDA and BIAS when a block starts; a write during a block affects the next block
   * - steps run by a block
     - exactly STEPS
     - STEPS, or fewer when the center wins early (below)
   * - result fields
     - as above
     - as above, with COST the true cost of the final center

In B0 and A1 a step moves the center to the ranked neighbor only if the neighbor's cost is below max(C − MARGIN, 0), where C is the current center's cost. On step 1 the center has no cost and the bound is the maximum, 0xFFFFF, whatever MARGIN holds, so step 1 moves to its best valid neighbor as in A0. When a step before the last does not move the center, the block ends: its result is taken 8 cycles after that step's compare-select cycle, where a block that runs all STEPS steps is taken in the compare-select cycle itself. The next block's first reads leave in that cycle if the next block is eligible, as at the end of any block. A block whose center first stays at step k < STEPS therefore takes k steps and 8 cycles.

Cases that follow from the rule:

- MARGIN = 0. Each step chooses as in A0, so every result field equals A0's for the same input. A0 would go on costing the same center until STEPS, so a B0 block is never longer than the A0 block.
- A neighbor that beats the center by exactly MARGIN (cost C − MARGIN) does not move it, and the block ends.
- A center cost at or below MARGIN makes the bound 0, which no cost is below, so the center stays and the block ends.
- Step 1 ends the block only if no neighbor is valid, because its bound is the maximum. A0 keeps the center in that case too.
- The last step of STEPS ends the block whether the center moves or not, as in A0.
- A block that ends early still waits at the boundary for the next block's target and window segment and for a waiting rate-table write, as in A0.

The decision, the result format and the order of results are unchanged. A result of B0 is never later than A0's for the same block at the same position in the traffic; later blocks may start earlier.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - window fill against search reads, same macro
     - the search read wins; the fill beat waits until its bank is free, in the input buffer and then with ``win_ready`` low, never in a compare-select cycle or the cycle after it
   * - fill of a context whose loaded flag is set
     - waits until that context's block has been searched
   * - finalized-motion write against a neighbor read, same motion macro
     - the order is free: the interlock keeps them on different entries, and the one that loses waits a cycle
   * - block header for entries that a pending block covers
     - waits until that block's finalized-motion beat has been written; then reads, then marks
   * - finalized-motion beat with an unexpected tag
     - dropped, ``STATUS.FMV_DROPPED`` set
   * - SEARCH_CTRL or BIAS write while a block runs
     - takes effect at the next block start; the running block keeps the values it copied
   * - rate-table write while a block runs
     - waits for the block boundary; the next block starts after it, so the write is acknowledged within one block time
   * - STATUS read while a block runs
     - served at once
   * - register write against the loaded flags
     - none: the flags are read-only
   * - two results and their finalized-motion beats
     - in result order only
