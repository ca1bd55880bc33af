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
