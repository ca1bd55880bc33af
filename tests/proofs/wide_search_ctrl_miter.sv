module wide_search_ctrl_miter (
  input logic         clk,
  input logic         reset,
  input logic         next_valid,
  input logic         next_half,
  input logic         next_ctx,
  input logic [1:0]   next_wcode,
  input logic [1:0]   next_hcode,
  input logic [6:0]   next_px,
  input logic [5:0]   next_py,
  input logic [13:0]  next_start_x,
  input logic [13:0]  next_start_y,
  input logic [13:0]  next_pred_x,
  input logic [13:0]  next_pred_y,
  input logic [19:0]  next_plain_cost,
  input logic [5:0]   next_tag,
  input logic [1:0]   win_loaded,
  input logic [123:0] lane_sum,
  input logic         res_ready,
  input logic [3:0]   cfg_steps,
  input logic [7:0]   cfg_lambda,
  input logic [15:0]  cfg_bias,
  input logic [7:0]   cfg_margin,
  input logic [127:0] rate_table,
  input logic         rate_wr_pending
);

  localparam int SEGMENT_WIDTH = 128;
  localparam int OUTPUT_BITS = 1 + 1 + 1 + 8 + 1 + 1 + 4 + 4 + 16 + 4 + 4 + 2 + 4 + 1 + 1 + 1 + 1 + 64 + 1 + 1;

  logic [OUTPUT_BITS-1:0] reference_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  search_ctrl #(
    .SEGMENT_WIDTH (SEGMENT_WIDTH)
  ) reference (
    .clk, .reset, .next_valid, .next_half, .next_ctx, .next_wcode, .next_hcode, .next_px, .next_py,
    .next_start_x, .next_start_y, .next_pred_x, .next_pred_y, .next_plain_cost, .next_tag,
    .next_take       (reference_outputs[0]),
    .tgt_rd_en       (reference_outputs[1]),
    .tgt_rd_half     (reference_outputs[2]),
    .tgt_rd_addr     (reference_outputs[10:3]),
    .block_end       (reference_outputs[11]),
    .block_end_ctx   (reference_outputs[12]),
    .win_loaded,
    .fill_allow      (reference_outputs[16:13]),
    .rd_bank_en      (reference_outputs[20:17]),
    .rd_row          (reference_outputs[36:21]),
    .rd_col_even     (reference_outputs[40:37]),
    .rd_col_odd      (reference_outputs[44:41]),
    .fetch_bank      (reference_outputs[46:45]),
    .fetch_offset    (reference_outputs[50:47]),
    .fetch_valid     (reference_outputs[51]),
    .fetch_first     (reference_outputs[52]),
    .fetch_part      (reference_outputs[53]),
    .lane_sum,
    .res_valid       (reference_outputs[54]),
    .res_ready,
    .res_data        (reference_outputs[118:55]),
    .cfg_steps, .cfg_lambda, .cfg_bias, .cfg_margin, .rate_table, .rate_wr_pending,
    .rate_wr_grant   (reference_outputs[119]),
    .search_busy     (reference_outputs[120])
  );

  search_ctrl_mutant #(
    .SEGMENT_WIDTH (SEGMENT_WIDTH)
  ) mutant (
    .clk, .reset, .next_valid, .next_half, .next_ctx, .next_wcode, .next_hcode, .next_px, .next_py,
    .next_start_x, .next_start_y, .next_pred_x, .next_pred_y, .next_plain_cost, .next_tag,
    .next_take       (mutant_outputs[0]),
    .tgt_rd_en       (mutant_outputs[1]),
    .tgt_rd_half     (mutant_outputs[2]),
    .tgt_rd_addr     (mutant_outputs[10:3]),
    .block_end       (mutant_outputs[11]),
    .block_end_ctx   (mutant_outputs[12]),
    .win_loaded,
    .fill_allow      (mutant_outputs[16:13]),
    .rd_bank_en      (mutant_outputs[20:17]),
    .rd_row          (mutant_outputs[36:21]),
    .rd_col_even     (mutant_outputs[40:37]),
    .rd_col_odd      (mutant_outputs[44:41]),
    .fetch_bank      (mutant_outputs[46:45]),
    .fetch_offset    (mutant_outputs[50:47]),
    .fetch_valid     (mutant_outputs[51]),
    .fetch_first     (mutant_outputs[52]),
    .fetch_part      (mutant_outputs[53]),
    .lane_sum,
    .res_valid       (mutant_outputs[54]),
    .res_ready,
    .res_data        (mutant_outputs[118:55]),
    .cfg_steps, .cfg_lambda, .cfg_bias, .cfg_margin, .rate_table, .rate_wr_pending,
    .rate_wr_grant   (mutant_outputs[119]),
    .search_busy     (mutant_outputs[120])
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assert (reference_outputs == mutant_outputs);
  end

endmodule
