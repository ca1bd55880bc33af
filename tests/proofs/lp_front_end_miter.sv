module lp_front_end_miter (
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         src_valid,
  input logic         src_last,
  input logic [63:0]  src_data,
  input logic         patch_valid,
  input logic         patch_last,
  input logic [63:0]  patch_data,
  input logic         fmv_valid,
  input logic [39:0]  fmv_data,
  input logic         res_ready,
  input logic [1:0]   win_loaded,
  input logic [123:0] lane_sum,
  input logic [3:0]   cfg_steps,
  input logic [7:0]   cfg_lambda,
  input logic [15:0]  cfg_bias,
  input logic [7:0]   cfg_margin,
  input logic [127:0] rate_table,
  input logic         rate_wr_pending,
  input logic [67:0]  bank_read_data   // both copies' bank read data, connected by the proof script
);

  localparam int MOTION_BITS = 3 + 4 * 34;
  localparam int PRED_BITS = 1 + 1 + 1 + 64 + 1 + 5 + 2 + 1;

  // SHARED SURROUNDINGS
  // One target former and one search control serve both copies and see the reference copy's outputs. While the two
  // copies' outputs agree, this is the whole design seen from either copy. The macros, the window store, the cost
  // array and the register port are cut, and their outputs here are free inputs.
  logic             lookup_request;
  logic [8:0]       block_x;
  logic [2:0]       block_y_low;
  logic [1:0]       block_wcode;
  logic [1:0]       block_hcode;
  logic             block_ctx;
  logic             block_above_avail;
  logic             block_left_avail;
  logic [5:0]       block_tag;
  logic             tiles_start;
  logic             pred_ready;
  logic             res_valid;
  logic             res_fire;

  logic             next_valid;
  logic             next_half;
  logic             next_ctx;
  logic [1:0]       next_wcode;
  logic [1:0]       next_hcode;
  logic [5:0]       next_px;
  logic [5:0]       next_py;
  logic [13:0]      next_start_x;
  logic [13:0]      next_start_y;
  logic [13:0]      next_pred_x;
  logic [13:0]      next_pred_y;
  logic [19:0]      next_plain_cost;
  logic [5:0]       next_tag;
  logic             next_take;
  logic             tgt_rd_en;
  logic             tgt_rd_half;
  logic [7:0]       tgt_rd_addr;

  logic [MOTION_BITS-1:0] reference_motion;
  logic [MOTION_BITS-1:0] mutant_motion;
  logic [PRED_BITS-1:0]   reference_pred;
  logic [PRED_BITS-1:0]   mutant_pred;
  logic [3:0][33:0]       reference_left;
  logic [3:0][33:0]       mutant_left;

  assign res_fire = res_valid && res_ready;

  target_former u_target_former (
    .clk, .reset, .scan_en, .src_valid, .src_last, .src_data,
    .src_ready         (),
    .front_busy        (),
    .lookup_request,
    .lookup_done       (reference_motion[2]),
    .block_x, .block_y_low, .block_wcode, .block_hcode, .block_ctx, .block_above_avail, .block_left_avail, .block_tag,
    .tiles_start,
    .pred_valid        (reference_pred[2]),
    .pred_ready,
    .pred_pixels       (reference_pred[66:3]),
    .pred_side         (reference_pred[67]),
    .pred_row          (reference_pred[72:68]),
    .pred_column       (reference_pred[74:73]),
    .pred_last         (reference_pred[75]),
    .next_valid, .next_half, .next_ctx, .next_wcode, .next_hcode, .next_px, .next_py, .next_start_x, .next_start_y,
    .next_pred_x, .next_pred_y, .next_plain_cost, .next_tag, .next_take,
    .tgt_rd_en, .tgt_rd_half, .tgt_rd_addr,
    .tgt_rd_data       ()
  );

  search_ctrl u_search_ctrl (
    .clk, .reset,
    .next_valid, .next_half, .next_ctx, .next_wcode, .next_hcode, .next_px, .next_py, .next_start_x, .next_start_y,
    .next_pred_x, .next_pred_y, .next_plain_cost, .next_tag, .next_take,
    .tgt_rd_en, .tgt_rd_half, .tgt_rd_addr,
    .block_end       (),
    .block_end_ctx   (),
    .win_loaded,
    .fill_allow      (),
    .rd_bank_en      (),
    .rd_row          (),
    .rd_col_even     (),
    .rd_col_odd      (),
    .fetch_bank      (),
    .fetch_offset    (),
    .fetch_valid     (),
    .fetch_first     (),
    .fetch_part      (),
    .lane_sum,
    .res_valid,
    .res_ready,
    .res_data        (),
    .cfg_steps, .cfg_lambda, .cfg_bias, .cfg_margin, .rate_table, .rate_wr_pending,
    .rate_wr_grant   (),
    .search_busy     ()
  );

  // NEIGHBOR MOTION AND PREDICTION, TWO COPIES
  nbr_motion reference (
    .clk, .reset, .scan_en, .fmv_valid, .fmv_data, .res_fire, .lookup_request, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_ctx, .block_above_avail, .block_left_avail, .block_tag,
    .fmv_ready       (reference_motion[0]),
    .fmv_dropped_set (reference_motion[1]),
    .lookup_done     (reference_motion[2]),
    .above_motion    (reference_motion[138:3]),
    .left_motion     (reference_left)
  );

  nbr_motion_mutant mutant (
    .clk, .reset, .scan_en, .fmv_valid, .fmv_data, .res_fire, .lookup_request, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_ctx, .block_above_avail, .block_left_avail, .block_tag,
    .fmv_ready       (mutant_motion[0]),
    .fmv_dropped_set (mutant_motion[1]),
    .lookup_done     (mutant_motion[2]),
    .above_motion    (mutant_motion[138:3]),
    .left_motion     (mutant_left)
  );

  nbr_pred reference_builder (
    .clk, .reset, .scan_en, .patch_valid, .patch_last, .patch_data, .tiles_start, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_above_avail, .block_left_avail, .pred_ready,
    .above_motion       (reference_motion[138:3]),
    .left_motion        (reference_left),
    .patch_ready        (reference_pred[0]),
    .patch_mismatch_set (reference_pred[1]),
    .pred_valid         (reference_pred[2]),
    .pred_pixels        (reference_pred[66:3]),
    .pred_side          (reference_pred[67]),
    .pred_row           (reference_pred[72:68]),
    .pred_column        (reference_pred[74:73]),
    .pred_last          (reference_pred[75])
  );

  nbr_pred mutant_builder (
    .clk, .reset, .scan_en, .patch_valid, .patch_last, .patch_data, .tiles_start, .block_x, .block_y_low,
    .block_wcode, .block_hcode, .block_above_avail, .block_left_avail, .pred_ready,
    .above_motion       (mutant_motion[138:3]),
    .left_motion        (mutant_left),
    .patch_ready        (mutant_pred[0]),
    .patch_mismatch_set (mutant_pred[1]),
    .pred_valid         (mutant_pred[2]),
    .pred_pixels        (mutant_pred[66:3]),
    .pred_side          (mutant_pred[67]),
    .pred_row           (mutant_pred[72:68]),
    .pred_column        (mutant_pred[74:73]),
    .pred_last          (mutant_pred[75])
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (mutant.left_store == reference.left_store);
    end
    assert (reference_motion == mutant_motion);
    assert (reference_pred == mutant_pred);
  end

  // MOTION BANKS
  // Both copies read the same free bank data, which stands for two real banks only while they drive them alike.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      assert (mutant.line_enable[line] == reference.line_enable[line]);
      if (reference.line_enable[line]) begin
        assert (mutant.line_write[line] == reference.line_write[line]);
        assert (mutant.line_address[line] == reference.line_address[line]);
        if (reference.line_write[line]) begin
          assert (mutant.line_write_data == reference.line_write_data);
        end
      end
    end
  end

  // INVARIANTS
  // The copies' left_motion differ whenever no block uses it, so the output comparison alone is not inductive.
  // These assertions make it so. They state that a block's left entries cannot be written from its lookup to its
  // last prediction row, which rests on the target former, the search's result path and the pending queue together.
  localparam logic [2:0] FRONT_LOOKUP = 3'd2;
  localparam logic [2:0] FRONT_WAIT_HALF = 3'd3;
  localparam logic [2:0] FRONT_SOURCE = 3'd4;
  localparam logic [2:0] FRONT_BLEND = 3'd5;
  localparam logic [2:0] FRONT_DONE = 3'd6;
  localparam logic [2:0] LOOKUP_IDLE = 3'd0;
  localparam logic [2:0] LOOKUP_CHECK = 3'd1;
  localparam logic [2:0] LOOKUP_READ = 3'd2;
  localparam logic [2:0] LOOKUP_MARK = 3'd3;
  localparam logic [2:0] LOOKUP_DONE = 3'd4;
  localparam logic [1:0] TILE_IDLE = 2'd0;

  logic [2:0] front_state;
  logic [2:0] lookup_state;
  logic       forming;        // the block's tiles and blending may run
  logic       marked;         // the block's own entry is in the queue
  logic       neighbors_read; // the block's left entries have been taken
  logic [3:0] queue_count;
  logic [4:0] blocks_ahead;
  logic [2:0] newest;

  assign front_state = 3'(u_target_former.front_state);
  assign lookup_state = 3'(reference.lookup_state);
  assign forming = front_state == FRONT_WAIT_HALF || front_state == FRONT_SOURCE || front_state == FRONT_BLEND;
  assign marked = lookup_state == LOOKUP_DONE || forming || front_state == FRONT_DONE;
  assign neighbors_read = (lookup_state == LOOKUP_READ && reference.read_phase) || lookup_state == LOOKUP_MARK || marked;
  assign newest = reference.queue_tail - 3'd1;

  always_comb begin
    queue_count = 4'd0;
    for (int entry = 0; entry < 8; entry++) begin
      queue_count = queue_count + {3'd0, reference.pending_valid[entry]};
    end
    blocks_ahead = {1'b0, reference.results_waiting} + {4'd0, u_search_ctrl.active} + {4'd0, u_search_ctrl.decide}
                   + {4'd0, u_search_ctrl.queue_valid} + {4'd0, u_search_ctrl.queue_second_valid}
                   + {4'd0, next_valid} + {4'd0, marked};
  end

  always_comb begin
    // encodings
    assert (front_state <= FRONT_DONE);
    assert (lookup_state <= LOOKUP_DONE);
    assert (reference_builder.tile_state != 2'd3);

    // lookup within the front end
    if (lookup_state != LOOKUP_IDLE) begin
      assert (front_state == FRONT_LOOKUP);
    end

    // queue entries, one for each block from its mark to its beat
    for (int offset = 0; offset < 8; offset++) begin
      assert (reference.pending_valid[3'(reference.queue_head + 3'(offset))] == (offset < queue_count));
    end
    assert (reference.queue_tail == 3'(reference.queue_head + 3'(queue_count)));
    assert ({1'b0, queue_count} == blocks_ahead);
    if (reference.fmv_writing) begin
      assert (reference.pending_valid[reference.queue_head]);
      assert (reference.results_waiting != 4'd0);
    end

    // search sequence
    if (u_search_ctrl.active) begin
      assert (u_search_ctrl.block_groups >= 10'd16 && u_search_ctrl.block_groups <= 10'd256);
    end
    if (u_search_ctrl.compare) begin
      assert (u_search_ctrl.active);
      assert (u_search_ctrl.phase == u_search_ctrl.block_groups + 10'd8);
      assert (!u_search_ctrl.decide);
    end
    if (u_search_ctrl.decide && u_search_ctrl.active) begin
      assert (u_search_ctrl.phase == 10'd1);
    end
    if (u_search_ctrl.start && u_search_ctrl.active) begin
      assert (u_search_ctrl.compare && u_search_ctrl.last_step);
      assert (!u_search_ctrl.queue_valid);
    end
    if (u_search_ctrl.decide && (u_search_ctrl.active || u_search_ctrl.start)) begin
      assert (!u_search_ctrl.queue_valid);
    end

    // result path
    if (u_search_ctrl.start) begin
      assert (next_valid);
      assert (!u_search_ctrl.queue_second_valid);
    end
    if (u_search_ctrl.queue_second_valid) begin
      assert (u_search_ctrl.queue_valid);
      assert (!u_search_ctrl.active);
      assert (!u_search_ctrl.decide);
    end
    if (front_state == FRONT_SOURCE || front_state == FRONT_BLEND || front_state == FRONT_DONE) begin
      assert (!next_valid);
    end

    // interlock
    if (lookup_state == LOOKUP_CHECK && !reference.blocked) begin
      assert (reference.covers == '0);
      assert (!reference.pending_valid[reference.queue_tail]);
    end
    if (lookup_state == LOOKUP_READ || lookup_state == LOOKUP_MARK) begin
      assert (reference.covers == '0);
      assert (!reference.pending_valid[reference.queue_tail]);
    end
    if (marked) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (reference.pending_valid[entry] && 3'(entry) != newest) begin
          assert (!(reference.pending_ctx[entry] == block_ctx && (reference.pending_left[entry] & reference.block_left) != 8'd0));
        end
      end
    end

    // left entries taken
    assert (mutant.left_store == reference.left_store);
    if (neighbors_read && block_left_avail) begin
      for (int row = 0; row < 4; row++) begin
        if (row < 32'(reference.block_rows)) begin
          assert (reference_left[row] == reference.left_store[block_ctx][3'(block_y_low + 3'(row))]);
          assert (mutant_left[row] == reference_left[row]);
        end
      end
    end

    // tiles and blending within the block
    if (reference_builder.tile_state != TILE_IDLE) begin
      assert (forming);
      assert (block_above_avail || block_left_avail);
      assert (reference_builder.tile_index <= reference_builder.last_index);
      if (reference_builder.tile_side) begin
        assert (block_left_avail);
      end
    end
    if (u_target_former.blend_active) begin
      assert (front_state == FRONT_BLEND);
      if (u_target_former.blend_last) begin
        assert (reference_builder.tile_state == TILE_IDLE);
        assert (!reference_builder.filter_valid);
        assert (!reference_builder.pred_valid);
      end
    end
    if (reference_builder.pred_valid && reference_builder.pred_last) begin
      assert (reference_builder.tile_state == TILE_IDLE);
      assert (!reference_builder.filter_valid);
    end
    if (reference_builder.filter_valid && reference_builder.filter_last) begin
      assert (reference_builder.tile_state == TILE_IDLE);
    end
    if (!forming || !(block_above_avail || block_left_avail)) begin
      assert (!reference_builder.pred_valid);
      assert (!reference_builder.filter_valid);
      assert (!u_target_former.blend_active);
    end
  end

  // COPIES AGREE
  // The induction has no signal correspondence, so every register of the two copies outside left_motion is stated
  // equal here.
  always_comb begin
    assert (mutant.fmv_main_valid == reference.fmv_main_valid);
    assert (mutant.fmv_main_data == reference.fmv_main_data);
    assert (mutant.fmv_spare_valid == reference.fmv_spare_valid);
    assert (mutant.fmv_spare_data == reference.fmv_spare_data);
    assert (mutant.fmv_ready == reference.fmv_ready);
    assert (mutant.pending_valid == reference.pending_valid);
    assert (mutant.pending_ctx == reference.pending_ctx);
    assert (mutant.pending_x == reference.pending_x);
    assert (mutant.pending_count == reference.pending_count);
    assert (mutant.pending_left == reference.pending_left);
    assert (mutant.pending_tag == reference.pending_tag);
    assert (mutant.queue_head == reference.queue_head);
    assert (mutant.queue_tail == reference.queue_tail);
    assert (mutant.results_waiting == reference.results_waiting);
    assert (mutant.blocked == reference.blocked);
    assert (mutant.fmv_writing == reference.fmv_writing);
    assert (mutant.fmv_dropped_set == reference.fmv_dropped_set);
    assert (mutant.fmv_entry == reference.fmv_entry);
    assert (mutant.lookup_state == reference.lookup_state);
    assert (mutant.read_phase == reference.read_phase);
    assert (mutant.read_issued == reference.read_issued);
    assert (mutant.read_issued_phase == reference.read_issued_phase);
    assert (mutant.above_motion == reference.above_motion);
    assert (mutant_builder.patch_main_valid == reference_builder.patch_main_valid);
    assert (mutant_builder.patch_main_last == reference_builder.patch_main_last);
    assert (mutant_builder.patch_main_data == reference_builder.patch_main_data);
    assert (mutant_builder.patch_spare_valid == reference_builder.patch_spare_valid);
    assert (mutant_builder.patch_spare_last == reference_builder.patch_spare_last);
    assert (mutant_builder.patch_spare_data == reference_builder.patch_spare_data);
    assert (mutant_builder.patch_ready == reference_builder.patch_ready);
    assert (mutant_builder.tile_state == reference_builder.tile_state);
    assert (mutant_builder.tile_side == reference_builder.tile_side);
    assert (mutant_builder.tile_index == reference_builder.tile_index);
    assert (mutant_builder.tile_half == reference_builder.tile_half);
    assert (mutant_builder.tile_beat == reference_builder.tile_beat);
    assert (mutant_builder.tile_row == reference_builder.tile_row);
    assert (mutant_builder.patch_mismatch_set == reference_builder.patch_mismatch_set);
    assert (mutant_builder.tile_pixels == reference_builder.tile_pixels);
    assert (mutant_builder.filter_valid == reference_builder.filter_valid);
    assert (mutant_builder.pred_valid == reference_builder.pred_valid);
    assert (mutant_builder.filter_side == reference_builder.filter_side);
    assert (mutant_builder.filter_row == reference_builder.filter_row);
    assert (mutant_builder.filter_column == reference_builder.filter_column);
    assert (mutant_builder.filter_last == reference_builder.filter_last);
    assert (mutant_builder.pred_pixels == reference_builder.pred_pixels);
    assert (mutant_builder.pred_side == reference_builder.pred_side);
    assert (mutant_builder.pred_row == reference_builder.pred_row);
    assert (mutant_builder.pred_column == reference_builder.pred_column);
    assert (mutant_builder.pred_last == reference_builder.pred_last);
    assert (mutant_builder.filter_sums == reference_builder.filter_sums);
    assert (mutant_builder.filter_fy == reference_builder.filter_fy);
  end

endmodule
