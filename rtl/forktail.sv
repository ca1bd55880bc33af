// Forktail-OMS, the overlapped-block motion search and decision unit.
module forktail #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // SOURCE PACKETS
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_last,
  input  logic [63:0]  src_data,

  // WINDOW FILL
  input  logic         win_valid,
  output logic         win_ready,
  input  logic         win_last,
  input  logic [8:0]   win_addr,
  input  logic [127:0] win_data,

  // REFERENCE PATCHES
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic         patch_last,
  input  logic [63:0]  patch_data,

  // FINALIZED MOTION
  input  logic         fmv_valid,
  output logic         fmv_ready,
  input  logic [39:0]  fmv_data,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // An undefined module stops elaboration in every tool, where an elaboration $fatal
  // is only a warning to some simulators.
  if (PIXELS_PER_CYCLE != 2 && PIXELS_PER_CYCLE != 4) begin : g_pixels_per_cycle_check
    pixels_per_cycle_must_be_2_or_4 u_check ();
  end

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS

  logic reset;
  logic reg_reset;
  logic rst_sync_q;
  logic reg_rst_sync_q;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_q)
  );

  sync_2ff u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync_q)
  );

  assign reset = !rst_sync_q;
  assign reg_reset = !reg_rst_sync_q;

  // FRONT END

  logic             lookup_request;
  logic             lookup_done;
  logic [8:0]       block_x;
  logic [2:0]       block_y_low;
  logic [1:0]       block_wcode;
  logic [1:0]       block_hcode;
  logic             block_ctx;
  logic             block_above_avail;
  logic             block_left_avail;
  logic [5:0]       block_tag;
  logic [3:0][33:0] above_motion;
  logic [3:0][33:0] left_motion;
  logic             tiles_start;
  logic             pred_valid;
  logic             pred_ready;
  logic [63:0]      pred_pixels;
  logic             pred_side;
  logic [4:0]       pred_row;
  logic [1:0]       pred_column;
  logic             pred_last;
  logic             res_fire;
  logic             fmv_dropped_set;
  logic             patch_mismatch_set;
  logic             front_busy;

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
  logic [127:0]     tgt_rd_data;

  assign res_fire = res_valid && res_ready;

  nbr_motion u_nbr_motion (
    .clk               (clk),
    .reset             (reset),
    .fmv_valid         (fmv_valid),
    .fmv_ready         (fmv_ready),
    .fmv_data          (fmv_data),
    .res_fire          (res_fire),
    .fmv_dropped_set   (fmv_dropped_set),
    .lookup_request    (lookup_request),
    .block_x           (block_x),
    .block_y_low       (block_y_low),
    .block_wcode       (block_wcode),
    .block_hcode       (block_hcode),
    .block_ctx         (block_ctx),
    .block_above_avail (block_above_avail),
    .block_left_avail  (block_left_avail),
    .block_tag         (block_tag),
    .lookup_done       (lookup_done),
    .above_motion      (above_motion),
    .left_motion       (left_motion)
  );

  nbr_pred u_nbr_pred (
    .clk                (clk),
    .reset              (reset),
    .patch_valid        (patch_valid),
    .patch_ready        (patch_ready),
    .patch_last         (patch_last),
    .patch_data         (patch_data),
    .patch_mismatch_set (patch_mismatch_set),
    .tiles_start        (tiles_start),
    .block_x            (block_x),
    .block_y_low        (block_y_low),
    .block_wcode        (block_wcode),
    .block_hcode        (block_hcode),
    .block_above_avail  (block_above_avail),
    .block_left_avail   (block_left_avail),
    .above_motion       (above_motion),
    .left_motion        (left_motion),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_pixels        (pred_pixels),
    .pred_side          (pred_side),
    .pred_row           (pred_row),
    .pred_column        (pred_column),
    .pred_last          (pred_last)
  );

  target_former u_target_former (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .src_valid         (src_valid),
    .src_ready         (src_ready),
    .src_last          (src_last),
    .src_data          (src_data),
    .front_busy        (front_busy),
    .lookup_request    (lookup_request),
    .lookup_done       (lookup_done),
    .block_x           (block_x),
    .block_y_low       (block_y_low),
    .block_wcode       (block_wcode),
    .block_hcode       (block_hcode),
    .block_ctx         (block_ctx),
    .block_above_avail (block_above_avail),
    .block_left_avail  (block_left_avail),
    .block_tag         (block_tag),
    .tiles_start       (tiles_start),
    .pred_valid        (pred_valid),
    .pred_ready        (pred_ready),
    .pred_pixels       (pred_pixels),
    .pred_side         (pred_side),
    .pred_row          (pred_row),
    .pred_column       (pred_column),
    .pred_last         (pred_last),
    .next_valid        (next_valid),
    .next_half         (next_half),
    .next_ctx          (next_ctx),
    .next_wcode        (next_wcode),
    .next_hcode        (next_hcode),
    .next_px           (next_px),
    .next_py           (next_py),
    .next_start_x      (next_start_x),
    .next_start_y      (next_start_y),
    .next_pred_x       (next_pred_x),
    .next_pred_y       (next_pred_y),
    .next_plain_cost   (next_plain_cost),
    .next_tag          (next_tag),
    .next_take         (next_take),
    .tgt_rd_en         (tgt_rd_en),
    .tgt_rd_half       (tgt_rd_half),
    .tgt_rd_addr       (tgt_rd_addr),
    .tgt_rd_data       (tgt_rd_data)
  );

  // SEARCH

  logic                           block_end;
  logic                           block_end_ctx;
  logic [1:0]                     win_loaded;
  logic [3:0]                     fill_allow;
  logic [3:0]                     rd_bank_en;
  logic [15:0]                    rd_row;
  logic [2:0]                     rd_col_even;
  logic [2:0]                     rd_col_odd;
  logic [1:0]                     fetch_bank;
  logic [3:0]                     fetch_offset;
  logic [32*PIXELS_PER_CYCLE-1:0] cand_pixels;
  logic                           fetch_valid;
  logic                           fetch_first;
  logic                           fetch_part;
  logic [123:0]                   lane_sum;
  logic                           search_busy;

  logic [3:0]                     cfg_steps;
  logic [7:0]                     cfg_lambda;
  logic [15:0]                    cfg_bias;
  logic [7:0]                     cfg_margin;
  logic [127:0]                   rate_table;
  logic                           rate_wr_pending;
  logic                           rate_wr_grant;

  window_store #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_window_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_last      (win_last),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .block_end     (block_end),
    .block_end_ctx (block_end_ctx),
    .win_loaded    (win_loaded),
    .fill_allow    (fill_allow),
    .rd_bank_en    (rd_bank_en),
    .rd_row        (rd_row),
    .rd_col_even   (rd_col_even),
    .rd_col_odd    (rd_col_odd),
    .fetch_bank    (fetch_bank),
    .fetch_offset  (fetch_offset),
    .cand_pixels   (cand_pixels)
  );

  cost_array #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_cost_array (
    .clk         (clk),
    .reset       (reset),
    .fetch_valid (fetch_valid),
    .fetch_first (fetch_first),
    .fetch_part  (fetch_part),
    .tgt_rd_data (tgt_rd_data),
    .cand_pixels (cand_pixels),
    .lane_sum    (lane_sum)
  );

  search_ctrl #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_search_ctrl (
    .clk             (clk),
    .reset           (reset),
    .next_valid      (next_valid),
    .next_half       (next_half),
    .next_ctx        (next_ctx),
    .next_wcode      (next_wcode),
    .next_hcode      (next_hcode),
    .next_px         (next_px),
    .next_py         (next_py),
    .next_start_x    (next_start_x),
    .next_start_y    (next_start_y),
    .next_pred_x     (next_pred_x),
    .next_pred_y     (next_pred_y),
    .next_plain_cost (next_plain_cost),
    .next_tag        (next_tag),
    .next_take       (next_take),
    .tgt_rd_en       (tgt_rd_en),
    .tgt_rd_half     (tgt_rd_half),
    .tgt_rd_addr     (tgt_rd_addr),
    .block_end       (block_end),
    .block_end_ctx   (block_end_ctx),
    .win_loaded      (win_loaded),
    .fill_allow      (fill_allow),
    .rd_bank_en      (rd_bank_en),
    .rd_row          (rd_row),
    .rd_col_even     (rd_col_even),
    .rd_col_odd      (rd_col_odd),
    .fetch_bank      (fetch_bank),
    .fetch_offset    (fetch_offset),
    .fetch_valid     (fetch_valid),
    .fetch_first     (fetch_first),
    .fetch_part      (fetch_part),
    .lane_sum        (lane_sum),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .cfg_steps       (cfg_steps),
    .cfg_lambda      (cfg_lambda),
    .cfg_bias        (cfg_bias),
    .cfg_margin      (cfg_margin),
    .rate_table      (rate_table),
    .rate_wr_pending (rate_wr_pending),
    .rate_wr_grant   (rate_wr_grant),
    .search_busy     (search_busy)
  );

  // REGISTER PORT

  reg_port #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_reg_port (
    .clk                (clk),
    .reset              (reset),
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_steps          (cfg_steps),
    .cfg_lambda         (cfg_lambda),
    .cfg_bias           (cfg_bias),
    .cfg_margin         (cfg_margin),
    .rate_table         (rate_table),
    .rate_wr_pending    (rate_wr_pending),
    .rate_wr_grant      (rate_wr_grant),
    .search_busy        (search_busy),
    .front_busy         (front_busy),
    .patch_mismatch_set (patch_mismatch_set),
    .fmv_dropped_set    (fmv_dropped_set),
    .win_loaded         (win_loaded),
    .res_fire           (res_fire)
  );

endmodule
